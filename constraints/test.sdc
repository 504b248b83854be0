# Scan test clocks and tester timing

set test_period 40.0

# Core clock from the tester, which the test muxes pass to every domain
create_clock -name clk_core -period $test_period [get_ports clk_core]

# Margins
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

# Scan chain heads on the sample pads and tails on the host data pads, 45% of the period each way at the pins
set scan_inputs [get_ports {smp_data[0] smp_data[1] smp_data[2] smp_data[3] smp_data[4] smp_data[5] smp_data[6] smp_data[7]}]
set_input_delay -clock clk_core -max [expr {0.45 * $test_period}] $scan_inputs
set_input_delay -clock clk_core -min 0.0 $scan_inputs
set scan_outputs [get_ports {host_data[*]}]
set_output_delay -clock clk_core -max [expr {0.45 * $test_period}] $scan_outputs
set_output_delay -clock clk_core -min 0.0 $scan_outputs

# Other tester pins, with the same budgets
set tester_inputs [get_ports {smp_data[8] smp_data[9] smp_data[10] smp_data[11] smp_data[12] smp_data[13]
  smp_data[14] smp_data[15] smp_data[16] smp_data[17] smp_data[18] smp_data[19] smp_data[20] smp_data[21]
  smp_data[22] smp_data[23] smp_frame smp_valid spi_sclk spi_cs_n spi_mosi jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay -clock clk_core -max [expr {0.45 * $test_period}] $tester_inputs
set_input_delay -clock clk_core -min 0.0 $tester_inputs
set tester_outputs [get_ports {host_tag[*] host_valid spi_miso irq jtag_tdo}]
set_output_delay -clock clk_core -max [expr {0.45 * $test_period}] $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs

# The test mux passes the inverted core clock to the host_clk pad. Name it there as the forwarded clock, as
# in the mission modes, so that the pad is a clock source and not a data output. Take the clk_core port as
# its source, because the timer does not finish with the mux output as the source in this mode.
create_generated_clock -name clk_host_out -source [get_ports clk_core] -divide_by 1 -invert \
  [get_ports host_clk]

# The tester holds rst_n still around every capture and shift, and rst_n drives the asynchronous resets
# directly in test mode. Bound its paths to one test period and drop the hold check.
set_max_delay $test_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
