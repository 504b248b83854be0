# Procedures shared by the stages that edit the routed database (flow/eco_route.tcl, flow/clock_sinks.tcl)

# Detailed routing of the nets whose wires were destroyed, with the violations written to
# reports/OUTPUT_drc.rpt
proc eco_route_detail {output} {
  detailed_route \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $::env(BUILD_DIR)/reports/${output}_drc.rpt \
    -verbose 1
}

# Repair the antennas that the routed wires break, also those left by detailed routing, and route again,
# up to three times. After an incremental route the guides keep the congestion that its global route
# allowed, and the detailed router stops on congested guides (DRT-0352) unless the diode repair allows it.
# The last check is written to reports/OUTPUT_antennas.rpt.
proc eco_repair_antennas {output} {
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $::env(DIODE_CELL) -ratio_margin 10 -allow_congestion
    eco_route_detail $output
  }
  check_antennas -report_file $::env(BUILD_DIR)/reports/${output}_antennas.rpt
}

# Fill the rows again and connect the supplies of every cell
proc eco_fill {} {
  filler_placement $::env(FILL_CELLS)
  source $::env(FLOW_DIR)/global_connect.tcl
  check_placement -verbose
}
