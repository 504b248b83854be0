# Global routing

read_db $::env(BUILD_DIR)/cts.odb
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/corner_slack.tcl
source $::env(FLOW_DIR)/repair_slew.tcl
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Split again the nets that the tree and the repairs left reaching several history channels
source $::env(FLOW_DIR)/channels.tcl
set channels [history_channels $block]
puts "Channel buffers inserted: [split_channel_nets $block $channels sg13g2_buf_4 channel_route]"
set crossing [channel_crossing_nets $block $channels]
foreach item $crossing {
  puts "Net across history channels: [[lindex $item 0] getName]"
}
puts "Nets across history channels: [llength $crossing]"

# Put a diode beside every macro input and every gate that a macro drives. The router's antenna check sees
# only what the macro views state, so nets across a macro edge are protected whether or not it flags them.
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set diodes 0
proc add_diode {net pin} {
  set box [$pin getBBox]
  set name antenna_macro_$::diodes
  set diode [odb::dbInst_create $::block $::diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  incr ::diodes
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$pin isInputSignal]} {
      add_diode $net $pin
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $net $load
        }
      }
    }
  }
}
puts "Diodes beside macro pins and their loads: $diodes"
source $::env(FLOW_DIR)/global_connect.tcl
detailed_placement
check_placement -verbose

# Route the clock nets at the default width and spacing. The tree's non-default rules took capacity that
# the global router then gave back one net at a time, restarting its overflow iterations for each.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Clock nets taken off their non-default rule: $cleared"

# Route signals on Metal2 to Metal5 and clock nets on Metal4 and Metal5, with the capacity the detailed router
# can use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(CLOCK_MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route. Without -allow_congestion the router stops with an error on any overflow that remains.
pin_access
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $::env(BUILD_DIR)/reports/congestion.rpt \
  -verbose

# Route the whole chip again after a repair. An incremental route keeps every other net's route and can only
# detour the changed ones, and after the slew repair of the tree of commit 0c4ce84 it stopped on one gcell
# over its capacity beside the g_hist[5] pins (GRT-0232). With that placement a full route stopped there too.
# The wrapper placement of commit 0080afd cured the cause, and the full route, about three minutes, stays so
# that each repair gets routes of its own. Its new routes need new parasitics: an incremental route updates
# those of the nets it changes, a full route none, and the setup repair after it then read the old estimate
# and found no violation where the new routes gave -1.278 ns.
proc route_again {after} {
  global_route \
    -congestion_iterations 30 \
    -congestion_report_file $::env(BUILD_DIR)/reports/congestion_$after.rpt \
    -verbose
  estimate_parasitics -global_routing
}

# Repair slew, capacitance and fanout with global-route parasitics, then setup, and route the whole chip
# again after each
estimate_parasitics -global_routing
repair_slew
detailed_placement
route_again design

# Leave the host outputs out of setup repair. With both corners in one session OpenSTA mixes the forwarded
# clock's latency across them (about 11 ns of false setup miss). Sign-off times one corner at a time.
set_false_path -setup -to [get_ports {host_data[*] host_tag[*] host_valid}]
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(SETUP_REPAIR_PASSES) -skip_last_gasp
detailed_placement
route_again setup

# Repair slew again on the final routes. The full route after each repair moves other nets too.
repair_slew
detailed_placement
route_again slew

# Repair antennas by the technology rules
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $::env(BUILD_DIR)/reports/grt_antennas.rpt

# Report timing with global-route parasitics
estimate_parasitics -global_routing
report_corner_slack "Global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $::env(BUILD_DIR)/route.guide
write_db $::env(BUILD_DIR)/global_route.odb
