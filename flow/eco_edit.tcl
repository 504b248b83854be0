# Timing ECO on the routed database, first session: timing repairs, written as netlist changes
#
# Reads the routed database and the parasitics that flow/extract.tcl wrote from it for this corner,
# replays the changes of the sessions before it (ECO_PRIOR), repairs for one corner and one set of
# constraints, legalizes the changed cells, and writes the netlist and placement changes to ECO_CHANGES.
# flow/eco_route.tcl replays every session's changes on a fresh copy of the routed database and routes the
# chip again. The routing runs in a session of its own because extraction rewrites the wires in memory (it
# drops the router's patches), and the detailed router then stops on the non-orthogonal segments that it
# leaves (DRT-1010).
#
# ECO_MODE flow: the flow constraints; slew, capacitance and fanout, setup at the slow corner, then hold.
# ECO_MODE test: test mode on with the tester's timing, scan enable free; hold only. The flow constraints
# leave the pad paths of the scan modes out (flow.sdc), so their hold misses are repaired here.
#
# The resizer needs an estimate for the nets that it changes. A global route over the routed database's
# guides gives that, and the SPEF then replaces the estimate on every routed net that no earlier session
# changed. Without the global-route estimate the setup repair crashed on the SPEF alone (signal 11), and
# before that extraction in this session gave the STA no wire parasitics at all.

# Load one corner only. With two corners in one session the generated and forwarded clocks mix their
# latencies across corners, which hides hold misses and invents setup misses.
if {[llength $::env(CORNERS)] != 1} {
  error "eco_edit: run with one corner, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
set mode $::env(ECO_MODE)
if {$mode ni {flow test}} {
  error "eco_edit: no ECO mode $mode"
}
set estimate $::env(ECO_ESTIMATE)
if {$estimate ni {placement global_routing}} {
  error "eco_edit: no ECO estimate $estimate"
}
read_db $::env(BUILD_DIR)/$::env(ECO_INPUT).odb
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/corner_slack.tcl
source $::env(FLOW_DIR)/repair_slew.tcl
source $::env(FLOW_DIR)/eco_netlist.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Replay the changes of the sessions before this one, and keep the extracted parasitics of the nets that
# they left alone
foreach file $::env(ECO_PRIOR) {
  source $file
}

# Remove the old wires of the changed nets, so that the global route below routes them to their new pins.
# With the old wires left in, the resizer found one pin of eight on a changed net's route (RSZ-0074).
dict for {name _} $::eco_touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set spef $::env(ECO_SPEF)
if {[dict size $::eco_touched] + [dict size $::eco_removed] > 0} {
  set spef [file rootname $::env(ECO_CHANGES)]_kept.spef
  eco_spef_without $::env(ECO_SPEF) $spef $::eco_touched $::eco_removed
}

# Time the routed wires
set ::clock_tree_built 1
if {$mode eq "flow"} {
  read_constraints flow
} else {
  read_sdc constraints/test.sdc
  set_case_analysis 1 [get_ports test_mode]
  # Scan enable is static through each shift and capture
  set_false_path -hold -from [get_ports scan_en]
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Note the netlist without the fillers, to find what the repairs change
remove_fillers
set before [eco_snapshot $block]

# Estimate from the global routes, then the extracted parasitics on every routed net. With ECO_ESTIMATE
# placement the changed nets are estimated from their placement instead: on the first round's database the
# global route over the detailed wires reached 3 of the 4 pins of a net that the first round had buffered,
# and the slew repair stopped (RSZ-0074).
set estimated [eco_read_parasitics $estimate $spef]

# Stop on a routed net that the SPEF leaves on the estimate: the SPEF is then not an extraction of this
# database, and the repairs would act on estimated wires
set touched [lmap name [dict keys $::eco_touched] { string map {\\ {}} $name }]
set missing {}
foreach net $estimated {
  if {[string map {\\ {}} $net] ni $touched} {
    lappend missing $net
  }
}
if {[llength $missing] > 0} {
  error "eco_edit: [llength $missing] routed nets have no parasitics in $spef, such as [lrange $missing 0 4]"
}
report_corner_slack "Routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end

# Repair slew, capacitance and fanout, then setup, at the slow corner with the flow constraints, with the
# host outputs out of the timing repairs. The host outputs launch on the falling host edge, and their
# budgets are judged at sign-off. The slow corner has the largest slews. At the fast corner, after the slow
# corner's changes were replayed, repair_design stopped on a net that no session had changed (RSZ-0074, its
# global route reached 1 of 8 pins), so the later sessions repair hold only.
if {$mode eq "flow"} {
  set_false_path -to [get_ports {host_data[*] host_tag[*] host_valid}]
  report_corner_slack "Routed, host outputs aside"
}
set slew_repair [expr {$mode eq "flow" && $corner eq "slow"}]
if {$slew_repair} {
  repair_slew
  report_corner_slack "Slew, capacitance and fanout repaired"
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
    set name hold_eco_${corner}_${mode}_$delay_cells
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name $name -net_name ${name}_net
    incr delay_cells
  }
}
puts "Delay cells put in front of hold misses: $delay_cells"
report_corner_slack "Delay cells added"

# Repair the slew of the hold buffers and delay cells, then buffer the nets that the repair leaves over their
# limits on the extracted wires
if {$slew_repair} {
  repair_slew
  report_corner_slack "Slew repaired after hold"
  buffer_slew_violators
  report_corner_slack "Slew buffers added"

  # Repair hold once more, since the slew repairs above come after the hold repair and speed up the paths
  # whose slews they mend: in the first round of the build of commit dc0852c they left a hold miss of
  # -0.192 ns on this session's estimate, which no later session of that round repairs.
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  report_corner_slack "Hold repaired after the slew repairs"
}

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
puts "ECO at the $corner corner, $mode constraints: $changes netlist and placement changes written to $::env(ECO_CHANGES)"
