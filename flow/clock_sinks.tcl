# Clock sink ECO on the routed database: a register clock pin far from its leaf buffer
#
# The tree builder can leave a register that lies far from the rest of its cluster on that cluster's leaf
# buffer: on the build of commit 1a06942, u_core/u_capture/u_fifo/entry[175] was 1.2 mm from its clk_sample
# leaf buffer, and its clock-pin slew at the typical corner was 298 ps against the 150 ps limit. The tree
# stage (flow/cts.tcl) now moves such clock pins once the tree is built. This stage, after the last ECO
# round, looks for them again on the routed database, where the repairs have moved cells, and makes the same
# moves (flow/clock_sink_moves.tcl). It then routes the touched nets again, repairs antennas and
# fills the rows.
#
# CLOCK_SINK_INPUT and CLOCK_SINK_OUTPUT name the databases; CLOCK_SINK_DRY_RUN=1 reports only.

read_db $::env(BUILD_DIR)/$::env(CLOCK_SINK_INPUT).odb
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(CLOCK_MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dry_run [expr {[info exists ::env(CLOCK_SINK_DRY_RUN)] && $::env(CLOCK_SINK_DRY_RUN)}]
source $::env(FLOW_DIR)/clock_sink_moves.tcl

# Find the far sinks and their new leaves
set moves [find_clock_sink_moves]
if {$dry_run} {
  exit
}

# Move them and route the touched nets again
remove_fillers
global_route -start_incremental
lassign [make_clock_sink_moves $moves clock_sink] new_cells touched

# Legalize the new buffers alone and route the touched nets again
eco_legalize_new_cells $new_cells "Clock sink buffer"
eco_destroy_wires $touched
global_route -end_incremental -allow_congestion
if {[llength $moves] > 0} {
  eco_route_detail $::env(CLOCK_SINK_OUTPUT)
}
eco_repair_antennas $::env(CLOCK_SINK_OUTPUT)
eco_fill
write_db $::env(BUILD_DIR)/$::env(CLOCK_SINK_OUTPUT).odb
