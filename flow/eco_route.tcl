# Timing ECO on the routed database, last session: replay the changes of the flow/eco_edit.tcl sessions and
# route them
#
# Reads a fresh copy of the routed database, replays the netlist and placement changes of every repair
# session in their order, routes the touched nets again, repairs antennas (also those that
# detailed routing left) and fills the rows.

read_db $::env(BUILD_DIR)/$::env(ECO_INPUT).odb
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/eco_netlist.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(CLOCK_MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Replay the changes and route the touched nets again
remove_fillers
global_route -start_incremental
foreach file $::env(ECO_CHANGES) {
  source $file
}
proc route_detail {} {
  detailed_route \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $::env(BUILD_DIR)/reports/$::env(ECO_OUTPUT)_drc.rpt \
    -verbose 1
}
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

# Repair the antennas that the routed wires break, also those left by detailed routing, and route again,
# up to three times. After an incremental route the guides keep the congestion that its global route
# allowed, and the detailed router stops on congested guides (DRT-0352) unless the diode repair allows it.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin 10 -allow_congestion
  route_detail
}
check_antennas -report_file $::env(BUILD_DIR)/reports/$::env(ECO_OUTPUT)_antennas.rpt

# Fill the rows again
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/global_connect.tcl
check_placement -verbose

write_db $::env(BUILD_DIR)/$::env(ECO_OUTPUT).odb
