# Floorplan and pad ring

# Read the kit views and the netlist
source $::env(FLOW_DIR)/read_libraries.tcl
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Count the synthesized cells
set all_cells 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isBlock]} {
    continue
  }
  incr all_cells
  if {![regexp {^sg13g2_(buf|tiehi|tielo)} [$master getName]]} {
    incr logic_cells
  }
}
puts "Synthesized cells: $all_cells, logic cells without buffers and ties: $logic_cells"

# Strip the buffers that ABC inserted
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isPad]} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]

# Keep the synthesized areas in the database, for the floorplan check
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
odb::dbDoubleProperty_create $block macro_area $macro_area

# Fix the core at the RTL-freeze outline, so that later netlist changes move no pad, macro or strap. It was
# sized then for 52% of the synthesized cells and macros at 1.2:1, and the utilization is only reported here.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
puts [format "Core %.2f x %.2f um, starting utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Pad order, west and east from south to north, south and north from west to east
set west_pads {
  u_pad_smp_data_0 u_pad_smp_data_1 u_pad_smp_data_2 u_pad_iovss_w0
  u_pad_smp_data_3 u_pad_smp_data_4 u_pad_smp_data_5 u_pad_smp_data_6 u_pad_smp_data_7 u_pad_vdd_w0
  u_pad_smp_data_8 u_pad_smp_data_9 u_pad_smp_data_10 u_pad_smp_data_11
  u_pad_smp_valid u_pad_smp_clk u_pad_smp_frame
  u_pad_smp_data_12 u_pad_smp_data_13 u_pad_smp_data_14 u_pad_smp_data_15 u_pad_vss_w0
  u_pad_smp_data_16 u_pad_smp_data_17 u_pad_smp_data_18 u_pad_smp_data_19 u_pad_smp_data_20 u_pad_iovdd_w0
  u_pad_smp_data_21 u_pad_smp_data_22 u_pad_smp_data_23
}
set east_pads {
  u_pad_iovss_e0 u_pad_host_data_0 u_pad_host_data_1 u_pad_host_data_2 u_pad_host_data_3 u_pad_vdd_e0
  u_pad_host_data_4 u_pad_host_data_5 u_pad_host_data_6 u_pad_host_data_7
  u_pad_host_valid u_pad_host_clk
  u_pad_host_tag_0 u_pad_host_tag_1 u_pad_host_tag_2 u_pad_host_tag_3 u_pad_host_tag_4
  u_pad_vss_e0 u_pad_iovdd_e0
}
set south_pads {
  u_pad_iovss_s0 u_pad_jtag_tck u_pad_jtag_tms u_pad_jtag_tdi u_pad_jtag_tdo u_pad_jtag_trst_n
  u_pad_vdd_s0 u_pad_vss_s0 u_pad_rst_n u_pad_clk_core u_pad_test_mode u_pad_scan_en
  u_pad_vss_s1 u_pad_vdd_s1 u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso u_pad_irq
  u_pad_iovdd_s0
}
set north_pads {
  u_pad_iovss_n0 u_pad_vdd_n0 u_pad_vss_n0 u_pad_vss_n1 u_pad_vdd_n1 u_pad_iovdd_n0
}

# Size the die from the west pad row or from the core, whichever is larger
set pad_width $::env(IO_PAD_WIDTH)
set pad_depth $::env(IO_PAD_DEPTH)
set corner $::env(IO_CORNER_SIZE)
set offset $::env(IO_OFFSET)
set filler_gap $::env(IO_SUPPLY_GAP)
set ring_depth [expr {$offset + $pad_depth}]
set supply_count [llength [lsearch -all -regexp $west_pads {_(io)?v(dd|ss)_}]]
set west_length [expr {[llength $west_pads] * $pad_width + 2 * $supply_count * $filler_gap}]
set die_height [expr {max(2 * ($offset + $corner) + $west_length,
                          $core_height + 2 * ($ring_depth + $::env(CORE_PAD_GAP)))}]
set die_height [expr {ceil($die_height)}]
set die_width [expr {ceil($core_width + 2 * ($ring_depth + $::env(CORE_PAD_GAP)))}]
set site_width 0.48
set row_height 3.78
set core_x [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_height - $core_height) / 2 / $row_height) * $row_height}]
puts [format "Die %.0f x %.0f um, core at (%.2f, %.2f)" $die_width $die_height $core_x $core_y]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Put every routing track on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Make the pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner -height $corner
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $offset

# Pack the west and east pads into rows centred on their sides, with a filler gap beside every supply pad
set row_start [expr {$offset + $corner}]
set side_length [expr {$die_height - 2 * $row_start}]
foreach {row pads} [list IO_WEST $west_pads IO_EAST $east_pads] {
  set supply_count [llength [lsearch -all -regexp $pads {_(io)?v(dd|ss)_}]]
  set length [expr {[llength $pads] * $pad_width + 2 * $supply_count * $filler_gap}]
  set position [expr {$row_start + floor(($side_length - $length) / 2)}]
  foreach pad $pads {
    set supply [regexp {_(io)?v(dd|ss)_} $pad]
    if {$supply} {
      set position [expr {$position + $filler_gap}]
    }
    place_pad -row $row -location $position $pad
    set position [expr {$position + $pad_width}]
    if {$supply} {
      set position [expr {$position + $filler_gap}]
    }
  }
}

# Spread the south and north pads evenly along their rows
set side_length [expr {$die_width - 2 * $row_start}]
foreach {row pads} [list IO_SOUTH $south_pads IO_NORTH $north_pads] {
  set pitch [expr {floor($side_length / [llength $pads])}]
  set position [expr {$row_start + floor(($side_length - [llength $pads] * $pitch + $pitch - $pad_width) / 2)}]
  foreach pad $pads {
    place_pad -row $row -location $position $pad
    set position [expr {$position + $pitch}]
  }
}

# Connect pad and cell supplies
source $::env(FLOW_DIR)/global_connect.tcl

# Close the ring with corners and fillers
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Add the bond pads as the platform does
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

# Put the signal ports on the bond pads' Metal5, because no signal may use a layer above it
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal5 {*}$corners
    $bpin setPlacementStatus FIRM
  }
}

# Spread the tie cells
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
global_connect

write_db $::env(BUILD_DIR)/floorplan.odb
