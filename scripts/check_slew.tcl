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
source $::env(FLOW_DIR)/repair_slew.tcl
read_constraints func
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "Slew check of $::env(CHECK_DB) with $::env(SPEF), corner $::env(CORNERS)"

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
