# Host bus in the Liberty views

# write_timing_model relates arcs only to clocks defined on ports, and the host bus leaves on clk_host, which
# the chip divides from clk_core. Read after the func constraints, this file times host_clk and the host bus
# from the clk_core port instead. flow/handoff.tcl sets host_launch_latency beforehand: for the clock pin of
# each register that launches the host bus, its clock arrival in func mode, counted from the rising clk_core
# edge that makes the falling clk_host edge.

# Remove the divided clocks, so that host_clk is timed as data through the divider and the host clock mux.
# Both its edges then follow a rising clk_core edge, as they do in the chip.
delete_generated_clock [get_clocks clk_host_out]
delete_generated_clock [get_clocks clk_host]

# Clock the host bus registers from clk_core. The model writer drops source latency, so each register takes
# the latency of its clk_host edge as ideal latency on its clock pin, and clk_core propagates from its port
# alone.
set host_launch_pins [get_pins [dict keys $host_launch_latency]]
create_clock -name clk_core -period $core_period [concat [get_ports clk_core] $host_launch_pins]
unset_propagated_clock [get_clocks clk_core]
set_propagated_clock [get_ports clk_core]
dict for {pin latency} $host_launch_latency {
  set_clock_latency -clock clk_core -max [lindex $latency 0] [get_pins $pin]
  set_clock_latency -clock clk_core -min [lindex $latency 1] [get_pins $pin]
}
