# Timing ECO on the routed database, last session: replay the changes of the flow/eco_edit.tcl sessions and
# route them
#
# Reads a fresh copy of the routed database, replays the netlist and placement changes of every repair
# session in their order, routes the chip or the touched nets again, repairs antennas (also those that
# detailed routing left) and fills the rows.

read_db $::env(BUILD_DIR)/$::env(ECO_INPUT).odb
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/eco_netlist.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Replay the changes. With ECO_FULL_ROUTE set, every signal wire is then removed and the whole chip routed
# again with the settings of the global and detailed route stages: after a slew repair, an incremental route
# of some 1,400 nets left 707 router violations after 15 iterations and 0.97 m more wire, for a cause not yet
# found (runs/eco_first.rst). Otherwise only the touched nets are routed again.
set full [expr {$::env(ECO_FULL_ROUTE) == 1}]
remove_fillers
if {!$full} {
  global_route -start_incremental
}
foreach file $::env(ECO_CHANGES) {
  source $file
}
proc route_detail {} {
  detailed_route \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $::env(BUILD_DIR)/reports/$::env(ECO_OUTPUT)_drc.rpt \
    -verbose 1
}
if {$full} {
  set removed 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "ECO: [dict size $::eco_touched] nets touched, all $removed routed nets routed again"
  foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route \
    -congestion_iterations 30 \
    -congestion_report_file $::env(BUILD_DIR)/reports/$::env(ECO_OUTPUT)_congestion.rpt \
    -verbose
  # Repair antennas on the global routes first, as the global route stage does. Without it the new routes
  # left 270 antenna nets, and diodes put in after detailed routing took the router more than an hour to
  # route around.
  repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 10
  check_placement -verbose
  route_detail
} else {
  dict for {name _} $::eco_touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $::eco_touched] nets to route again"

  # The incremental global route counts the detailed wires of every other net against its capacity and
  # reports congestion around the new cells, which the detailed router then resolves, so congestion is
  # allowed here and judged by the router's violation count.
  global_route -end_incremental -allow_congestion
  if {[dict size $::eco_touched] > 0} {
    route_detail
  }
}

# Repair the antennas that the routed wires break, also those left by detailed routing, and route again,
# up to three times. After an incremental route the guides keep the congestion that its global route
# allowed, and the detailed router stops on congested guides (DRT-0352) unless the diode repair allows it.
set congestion [expr {$full ? {} : {-allow_congestion}}]
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin 10 {*}$congestion
  route_detail
}
check_antennas -report_file $::env(BUILD_DIR)/reports/$::env(ECO_OUTPUT)_antennas.rpt

# Fill the rows again
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/global_connect.tcl
check_placement -verbose

write_db $::env(BUILD_DIR)/$::env(ECO_OUTPUT).odb
