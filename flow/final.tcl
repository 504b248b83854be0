# Final database, netlists and parasitics

read_db $::env(BUILD_DIR)/$::env(FINAL_INPUT).odb
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/corner_slack.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# Stop on an unrouted net
if {![design_is_routed]} {
  error "final: the design has unrouted nets"
}

# Write the database before extraction, which drops the router's patches
write_db $::env(BUILD_DIR)/final.odb

# Write the netlist without physical cells for simulation, and with every cell and its supply pins for LVS
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $::env(BUILD_DIR)/final.v
write_verilog -include_pwr_gnd $::env(BUILD_DIR)/final_pg.v

# Extract and report timing with the flow constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/final.spef
report_corner_slack "Routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators
