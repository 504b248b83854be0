# Mission-mode clocks and interfaces

set core_period 8.474
set sample_period 93.75
set tck_period 100.0
set host_period [expr {4 * $core_period}]

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Sample clock, forwarded with the samples
create_clock -name clk_sample -period $sample_period [get_ports smp_clk]

# JTAG clock
create_clock -name clk_tck -period $tck_period [get_ports jtag_tck]

# The host clock is named on the output of the test mux behind the divide-by-4 register, because a clock
# on the register's own output stops the clock tree builder.
create_generated_clock -name clk_host -source [get_ports clk_core] -divide_by 4 \
  [get_pins u_core/u_clocks/u_host_mux/u_cell/X]

# Forwarded host clock on its pad
create_generated_clock -name clk_host_out -source [get_pins u_core/u_clocks/u_host_mux/u_cell/X] -divide_by 1 \
  [get_ports host_clk]

# Margins on every clock
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 0.75 [current_design]

# Sample bus, 45% of the sample period before smp_clk at the pins
set sample_inputs [get_ports {smp_data[*] smp_frame smp_valid}]
set_input_delay -clock clk_sample -max [expr {0.45 * $sample_period}] $sample_inputs
set_input_delay -clock clk_sample -min 0.0 $sample_inputs

# Host bus, 40% of the host period after host_clk at the pins
set host_outputs [get_ports {host_data[*] host_tag[*] host_valid}]
set_output_delay -clock clk_host_out -max [expr {0.40 * $host_period}] $host_outputs
set_output_delay -clock clk_host_out -min 0.0 $host_outputs

# JTAG, 40% of the TCK period each way
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock clk_tck -max [expr {0.40 * $tck_period}] $jtag_inputs
set_input_delay -clock clk_tck -min 0.0 $jtag_inputs
set_output_delay -clock clk_tck -max [expr {0.40 * $tck_period}] [get_ports jtag_tdo]
set_output_delay -clock clk_tck -min 0.0 [get_ports jtag_tdo]

# The resets are asynchronous and pass two-flop synchronizers. Bound each path to one core period and drop
# the hold check, which has no meaning without a clock.
set reset_inputs [get_ports {rst_n jtag_trst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The interrupt is a level that the host samples with its own clock. Bound it to one core period, with no
# hold check for the same reason.
set_max_delay $core_period -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# SPI inputs, oversampled through two-flop synchronizers. A falling SCLK edge moves the spi_miso register at
# most 3 core periods after the set-up it just missed, and the eighth rising edge loads bit 15 within 4, so the
# read timing at the pins is the input set-up plus those periods plus the clk_core to spi_miso delay. Bound the
# set-up with the clock insertion counted, which -ignore_clock_latency would leave out. No hold check applies.
set spi_input_setup 3.0
set spi_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]
set_max_delay $spi_input_setup -from $spi_inputs -to [all_registers -data_pins]
set_false_path -hold -from $spi_inputs

# SPI data out, from the rising clk_core edge at its pin into the board load. With the set-up above, MISO is
# valid within 3.0 + 3 x 8.474 + 9.5 = 37.9 ns of a falling SCLK edge and bit 15 within 46.4 ns of the eighth
# rising edge. No hold check applies, because the host samples a level.
set spi_miso_delay 9.5
set_max_delay $spi_miso_delay -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]

# The spi_cs_n pad also forces spi_miso to 0 through a gate, a path that no clock starts. Hold it to one core
# period, which this pair of ports needs in place of the two bounds above.
set_max_delay $core_period -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# Sample FIFO: Gray pointers and the FIFO words cross between the sample and core clocks, the words qualified
# by a synchronized pointer. Bound every crossing to one core period, so that pointer bits arrive within a
# capture cycle of each other, and drop its hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]

# TAP and core: the BIST request and status handshakes pass synchronizers both ways, bounded and without
# hold checks like the FIFO.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_tck] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tck]
set_false_path -hold -from [get_clocks clk_tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tck]
