# Parasitics of a routed database for one corner, in a session of its own
#
# Extraction rewrites the wires in memory (it drops the router's patches), so a session that routes again
# must not extract. The kit's OpenRCX rules give nominal values, and the capacitance is scaled to the
# corner's RC: maximum at the slow corner, minimum at the fast one.

read_db $::env(EXTRACT_INPUT)
source $::env(FLOW_DIR)/read_libraries.tcl
foreach {layer} {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL" || [$cut getResistance] <= 0} {
    error "extract: no cut resistance for $layer in the technology LEF"
  }
}
set scale $::env(ECO_C_SCALE_$::env(CORNERS))
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $::env(EXTRACT_SPEF)
puts "Extracted $::env(EXTRACT_INPUT) for the $::env(CORNERS) corner, capacitance scaled by $scale"
