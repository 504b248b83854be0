# Hold slack through each hold delay cell, in one mode at one corner, for the input trim stage
#
# For every instance of a delay cell this writes its name, the worst hold slack of any path through its
# output (slack_min, extracted parasitics, propagated clocks) and the larger of its rise and fall delays from
# A to X at this corner without derates, which is more than any path loses when the cell goes. Cells that
# no hold check reaches are left out. flow/input_trim.tcl reads one such file for each mode and corner.
#
# TRIM_INPUT names the database, SPEF its parasitics at this corner, MODE the constraint set and
# TRIM_REPORT the file to write.

read_db $::env(BUILD_DIR)/$::env(TRIM_INPUT).odb
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/read_constraints.tcl
set ::clock_tree_built 1
read_constraints $::env(MODE)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set delay_masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set out [open $::env(TRIM_REPORT).tmp w]
puts $out "# mode $::env(MODE), corner $::env(CORNERS): instance, hold slack through X (ns), delay A to X (ns)"
set cells 0
set written 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $delay_masters} {
    continue
  }
  incr cells
  set name [$inst getName]
  set slack [get_property [get_pins $name/X] slack_min]
  if {![string is double -strict $slack] || $slack > 1e20} {
    continue
  }
  set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/X]]
  if {[llength $edge] != 1} {
    error "input_trim_report: $name has [llength $edge] timing edges from A to X"
  }
  set delay 0.0
  foreach property {delay_min_rise delay_min_fall delay_max_rise delay_max_fall} {
    set value [get_property $edge $property]
    if {![string is double -strict $value]} {
      error "input_trim_report: $name has no $property ($value)"
    }
    set delay [expr {max($delay, $value)}]
  }
  puts $out [format "%s %.4f %.4f" $name $slack $delay]
  incr written
}
close $out
file rename -force $::env(TRIM_REPORT).tmp $::env(TRIM_REPORT)
puts "input_trim_report: $written of $cells delay cells with a hold check in mode $::env(MODE) at the $::env(CORNERS) corner"
if {$cells == 0} {
  error "input_trim_report: the database has no delay cell"
}
