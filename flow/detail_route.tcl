# Fill and detailed routing

read_db $::env(BUILD_DIR)/global_route.odb

# Fill the rows before routing, with filler cells and no decap
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/global_connect.tcl
check_placement -verbose

# Route on the global-route guides
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt \
  -verbose 1

# Check antennas on the routed wires
check_antennas -report_file $::env(BUILD_DIR)/reports/route_antennas.rpt

write_db $::env(BUILD_DIR)/detail_route.odb
