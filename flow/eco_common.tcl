# Procedures shared by the stages that edit the routed database (flow/eco_route.tcl, flow/port_bypass.tcl,
# flow/clock_sinks.tcl, flow/antenna_buffers.tcl, flow/macro_loads.tcl)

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

# Legalize the new cells alone, with every other placed cell held where it is, and print where each went
proc eco_legalize_new_cells {new_cells kind} {
  if {[llength $new_cells] == 0} {
    return
  }
  source $::env(FLOW_DIR)/global_connect.tcl
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach cell $new_cells {
    puts "$kind [$cell getName] placed at [$cell getLocation]"
  }
}

# Destroy the wires of the touched nets, given as a dictionary of names to nets, so that the incremental
# global route and the detailed router route them again
proc eco_destroy_wires {touched} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Create a buffer just outside a macro beside one of its pins, below the macro for a pin nearer its bottom
# edge and above it otherwise, and return the instance. The caller connects it.
proc eco_buffer_beside_pin {master name pin} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  set box [$pin getBBox]
  set macro_box [[$pin getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]} {
    set y [expr {[$macro_box yMin] - [$master getHeight]}]
  } else {
    set y [$macro_box yMax]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Legalize the buffers of a stage, route the touched nets again, repair antennas, fill the rows and write
# BUILD_DIR/OUTPUT.odb. The caller has started the incremental global route before its edits.
proc eco_route_buffers {new_cells kind touched output} {
  eco_legalize_new_cells $new_cells $kind
  eco_destroy_wires $touched
  global_route -end_incremental -allow_congestion
  if {[llength $new_cells] > 0} {
    eco_route_detail $output
  }
  eco_repair_antennas $output
  eco_fill
  write_db $::env(BUILD_DIR)/$output.odb
}
