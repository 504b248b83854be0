# Slew check beside the bond pad row

# Sign-off's slew items are pending whole on the bond pads' tool row, so a miss on any other pin would pass
# unseen there. This check reads the final database with its extracted wires at one corner and fails on every
# pin over its slew limit that is not a port, a pad cell's pin or a bond pad.
if {[llength $::env(CORNERS)] != 1} {
  puts "SLEW CHECK FAIL: load a single corner (CORNERS=slow)"
  exit 1
}
if {![file exists $::env(SPEF)]} {
  puts "SLEW CHECK FAIL: no parasitics $::env(SPEF)"
  exit 1
}

read_db $::env(CHECK_DB)
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/read_constraints.tcl
read_constraints func
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "Slew check of $::env(CHECK_DB) with $::env(SPEF), corner $::env(CORNERS)"

# Pins over their slew limit as the timer reads them, ports and the pads' own pins aside
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -format end
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)" $line]} {
      continue
    }
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      if {[get_ports -quiet $name] eq ""} {
        puts "SLEW CHECK FAIL: no pin or port $name in the report line: $line"
        exit 1
      }
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_IOPad* $master] || [string match bondpad* $master]} {
      continue
    }
    lappend pins $name
  }
  return $pins
}

# List every pin over its limit
set violators [slew_violators]
foreach name $violators {
  set pin [get_pins $name]
  puts "FAIL: $name slew [format %.3f [get_property $pin slew_max]] ns over its limit"
}
if {[llength $violators] > 0} {
  puts "SLEW CHECK FAIL: [llength $violators] pins over their slew limit, bond pads and pad pins aside"
  exit 1
}
puts "SLEW CHECK PASS: no pin over its slew limit, bond pads and pad pins aside"
