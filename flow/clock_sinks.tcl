# Clock sink ECO on the routed database: a register that the tree builder put on a leaf buffer far from it
#
# The tree builder clusters the sinks of each clock into leaves and can leave a register that lies far from
# the rest of its cluster on that cluster's leaf buffer. Its clock pin then sits at the end of a long wire:
# on the build of commit 1a06942, u_core/u_capture/u_fifo/entry[175] was 1.2 mm from its clk_sample leaf
# buffer, and its clock-pin slew at the typical corner was 298 ps against the 150 ps limit. This stage moves
# every register whose clock pin lies more than CLOCK_SINK_MAX_DISTANCE (um, Manhattan) from its leaf
# buffer to the nearest leaf buffer of the same clock that has a free fanout place (the fanout limit of 8
# loads, antenna diodes not counted). Where no such leaf lies within that distance, as for entry[175], whose
# clock has no leaf within 400 um of it, a clock buffer (CLOCK_SINK_BUFFER) is put halfway along the wire
# and drives that pin alone, which halves the wire on each side. The stage then routes the touched nets
# again and fills the rows.
#
# CLOCK_SINK_INPUT and CLOCK_SINK_OUTPUT name the databases; CLOCK_SINK_DRY_RUN=1 reports only.

read_db $::env(BUILD_DIR)/$::env(CLOCK_SINK_INPUT).odb
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(CLOCK_MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_distance [expr {$::env(CLOCK_SINK_MAX_DISTANCE) * $dbu}]
set max_fanout 8
set dry_run [expr {[info exists ::env(CLOCK_SINK_DRY_RUN)] && $::env(CLOCK_SINK_DRY_RUN)}]

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Loads that count against the fanout limit: every input but the antenna diodes
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Leaf nets of the tree, by the clock they belong to: net names clknet_leaf_N_CLOCK
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> clock]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "clock_sinks: leaf net [$net getName] has no driver"
  }
  dict lappend leaves $clock $net
}
if {[dict size $leaves] == 0} {
  error "clock_sinks: no leaf net of the clock tree found"
}

# Find the far sinks and their new leaves
set moves {}
set added [dict create]
dict for {clock nets} $leaves {
  foreach net $nets {
    lassign [pin_point [net_driver $net]] dx dy
    foreach load [net_loads $net] {
      # Register, clock gate and macro clock pins only; a clock mux input that taps a leaf is a branch
      if {![string match "*CLK" [[$load getMTerm] getName]]} {
        continue
      }
      lassign [pin_point $load] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance <= $max_distance} {
        continue
      }
      set best ""
      set best_distance $max_distance
      foreach other $nets {
        if {$other eq $net} {
          continue
        }
        set count [expr {[llength [net_loads $other]] + [dict get [dict merge [dict create [$other getName] 0] $added] [$other getName]]}]
        if {$count >= $max_fanout} {
          continue
        }
        lassign [pin_point [net_driver $other]] ox oy
        set other_distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      if {$best eq ""} {
        set mx [expr {($x + $dx) / 2}]
        set my [expr {($y + $dy) / 2}]
        puts [format "Clock sink %s: %.0f um from %s, no other leaf of %s nearer than %.0f um: buffer at (%.1f, %.1f)" \
          $name [expr {double($distance) / $dbu}] [$net getName] $clock $::env(CLOCK_SINK_MAX_DISTANCE) \
          [expr {double($mx) / $dbu}] [expr {double($my) / $dbu}]]
        lappend moves [list buffer $load $net $mx $my]
        continue
      }
      puts [format "Clock sink %s: %.0f um from %s, %.0f um from %s" $name [expr {double($distance) / $dbu}] \
        [$net getName] [expr {double($best_distance) / $dbu}] [$best getName]]
      dict incr added [$best getName]
      lappend moves [list leaf $load $net $best]
    }
  }
}
puts "Clock sinks moved: [llength $moves]"
if {$dry_run} {
  exit
}

# Move them and route the touched nets again
remove_fillers
global_route -start_incremental
set touched [dict create]
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_SINK_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "clock_sinks: no cell $::env(CLOCK_SINK_BUFFER)"
}
set new_cells {}
set index 0
foreach move $moves {
  set kind [lindex $move 0]
  if {$kind eq "leaf"} {
    lassign $move kind load from to
    $load disconnect
    $load connect $to
  } else {
    lassign $move kind load from x y
    set to [odb::dbNet_create $block "clock_sink_net_$index"]
    $to setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master "clock_sink_buf_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $to
    $load disconnect
    $load connect $to
    lappend new_cells $buffer
    incr index
  }
  dict set touched [$from getName] $from
  dict set touched [$to getName] $to
}
# Legalize the new buffers alone: every other cell stays where it is
if {[llength $new_cells] > 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach buffer $new_cells {
    puts "Clock sink buffer [$buffer getName] placed at [$buffer getLocation]"
  }
}
source $::env(FLOW_DIR)/global_connect.tcl
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
proc route_detail {} {
  detailed_route \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -output_drc $::env(BUILD_DIR)/reports/$::env(CLOCK_SINK_OUTPUT)_drc.rpt \
    -verbose 1
}
if {[llength $moves] > 0} {
  route_detail
}
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin 10 -allow_congestion
  route_detail
}
check_antennas -report_file $::env(BUILD_DIR)/reports/$::env(CLOCK_SINK_OUTPUT)_antennas.rpt
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/global_connect.tcl
check_placement -verbose
write_db $::env(BUILD_DIR)/$::env(CLOCK_SINK_OUTPUT).odb
