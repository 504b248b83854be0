# Timing ECO on the routed database, last session: replay the changes of the flow/eco_edit.tcl sessions and
# route them
#
# Reads a fresh copy of the routed database, replays the netlist and placement changes of every repair
# session in their order, routes the touched nets again, repairs antennas (also those that
# detailed routing left) and fills the rows.

read_db $::env(BUILD_DIR)/$::env(ECO_INPUT).odb
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/eco_netlist.tcl
source $::env(FLOW_DIR)/eco_common.tcl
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
  eco_route_detail $::env(ECO_OUTPUT)
}

# Repair the antennas, also those left by detailed routing, and fill the rows again
eco_repair_antennas $::env(ECO_OUTPUT)
eco_fill

write_db $::env(BUILD_DIR)/$::env(ECO_OUTPUT).odb
