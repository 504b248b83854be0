# Timing ECO on the routed database, first session: timing repairs, written as netlist changes
#
# Reads the routed database, extracts its parasitics, repairs timing and legalizes the changed cells, then
# writes the netlist and placement changes to ECO_CHANGES for flow/eco_route.tcl, which replays them on a
# fresh copy of the database and routes them. The routing runs in a session of its own because extraction
# rewrites the wires in memory (it drops the router's patches), and the detailed router then stops on the
# non-orthogonal segments that it leaves (DRT-1010). Timing read from a SPEF in place of the extraction
# crashed the setup repair (signal 11).

# Load one corner only. With two corners in one session the generated and forwarded clocks mix their
# latencies across corners, which hides hold misses and invents setup misses.
if {[llength $::env(CORNERS)] != 1} {
  error "eco_edit: run with one corner, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
read_db $::env(BUILD_DIR)/$::env(ECO_INPUT).odb
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/corner_slack.tcl
source $::env(FLOW_DIR)/eco_netlist.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time the routed wires
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_slack "Routed"

# Note the netlist without the fillers, to find what the repairs change
remove_fillers
set before [eco_snapshot $block]

# Repair setup at the slow corner, then hold, with the host outputs out of both repairs. The host
# outputs launch on the falling host edge, and their budgets are judged at sign-off.
set_false_path -to [get_ports {host_data[*] host_tag[*] host_valid}]
if {$corner eq "slow"} {
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(SETUP_REPAIR_PASSES) -skip_last_gasp
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_corner_slack "Repaired"

# Put a delay cell in front of each hold miss that the repair left (RSZ-0064), where the pin has at least
# 1 ns of setup slack, for two rounds
set delay_cells 0
for {set round 0} {$round < 2} {incr round} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    lappend misses [get_property $path endpoint]
  }
  foreach pin $misses {
    set setup [get_property [find_timing_paths -to $pin -path_delay max] slack]
    if {$setup eq "" || $setup < 1.0} {
      puts "eco_edit: hold miss at [get_full_name $pin] left, setup slack $setup ns"
      continue
    }
    set name hold_eco_${corner}_$delay_cells
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name $name -net_name ${name}_net
    incr delay_cells
  }
}
puts "Delay cells put in front of hold misses: $delay_cells"
report_corner_slack "Delay cells added"

# Legalize only the new and resized cells
set unchanged [dict get [lindex $before 0]]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $unchanged $name] && [lindex [dict get $unchanged $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changes [eco_write_changes $before [eco_snapshot $block] $::env(ECO_CHANGES)]
puts "ECO at the $corner corner: $changes netlist and placement changes written to $::env(ECO_CHANGES)"
