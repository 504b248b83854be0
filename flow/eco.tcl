# Timing ECO on the routed database

# Load one corner only. With two corners in one session the generated and forwarded clocks mix their
# latencies across corners, which hides hold misses and invents setup misses.
if {[llength $::env(CORNERS)] != 1} {
  error "eco: run with one corner, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
read_db $::env(BUILD_DIR)/$::env(ECO_INPUT).odb
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/corner_slack.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time the routed wires
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_slack "Routed"

# Note every cell's master and place, to find what the repairs change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair setup at the slow corner, then hold, with the host outputs out of both repairs. The host
# outputs launch on the falling host edge, and their budgets are judged at sign-off.
remove_fillers
global_route -start_incremental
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
      puts "eco: hold miss at [get_full_name $pin] left, setup slack $setup ns"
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
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins were added, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO at the $corner corner: [dict size $touched] nets to route again"

# Route the touched nets. The incremental global route counts the detailed wires of every other net
# against its capacity and reports congestion around the new cells, which the detailed router then
# resolves, so congestion is allowed here and judged by the router's violation count.
global_route -end_incremental -allow_congestion
if {[dict size $touched] > 0} {
  detailed_route \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $::env(BUILD_DIR)/reports/eco_${corner}_drc.rpt \
    -verbose 1
}

# Repair the antennas that the routed wires break, also those left by detailed routing, and route again,
# up to three times
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin 10
  detailed_route \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $::env(BUILD_DIR)/reports/eco_${corner}_drc.rpt \
    -verbose 1
}
check_antennas -report_file $::env(BUILD_DIR)/reports/eco_${corner}_antennas.rpt

# Fill the rows again
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/global_connect.tcl
check_placement -verbose

write_db $::env(BUILD_DIR)/eco_$corner.odb
