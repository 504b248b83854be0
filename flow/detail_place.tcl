# Electrical repair and detailed placement

read_db $::env(BUILD_DIR)/scan_stitch.odb
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/read_constraints.tcl
read_constraints flow
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Give each history channel its own buffer on every net that reaches several channels
source $::env(FLOW_DIR)/channels.tcl
set block [ord::get_db_block]
puts "Channel buffers inserted: [split_channel_nets $block [history_channels $block] sg13g2_buf_4 channel_buffer]"

# Buffer long and high-fanout nets, then fix slew, capacitance and fanout. Setup repair waits for the clock
# tree, because at placement it strung dozens of buffers onto paths that the RTL cannot close.
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(BUILD_DIR)/detail_place.odb
