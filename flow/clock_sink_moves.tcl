# Clock sinks far from their leaf buffer: finding them and moving them. Used by flow/cts.tcl after the tree
# is built and by flow/clock_sinks.tcl on the routed database.
#
# The tree builder clusters the sinks of each clock into leaves and can leave a register that lies far from
# the rest of its cluster on that cluster's leaf buffer, at the end of a long wire. Each such clock pin more
# than CLOCK_SINK_MAX_DISTANCE (um, Manhattan) from its leaf buffer moves to the nearest leaf buffer of the
# same clock that has a free fanout place (the fanout limit of 8 loads, antenna diodes not counted), or,
# where no such leaf lies within that distance, gets a clock buffer (CLOCK_SINK_BUFFER) halfway along the
# wire that drives that pin alone.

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

# Give the moves: {leaf PIN FROM_NET TO_NET} or {buffer PIN FROM_NET X Y}
proc find_clock_sink_moves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set max_distance [expr {$::env(CLOCK_SINK_MAX_DISTANCE) * $dbu}]
  set max_fanout 8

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
      error "clock sinks: leaf net [$net getName] has no driver"
    }
    dict lappend leaves $clock $net
  }
  if {[dict size $leaves] == 0} {
    error "clock sinks: no leaf net of the clock tree found"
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
          set count [llength [net_loads $other]]
          if {[dict exists $added [$other getName]]} {
            incr count [dict get $added [$other getName]]
          }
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
  puts "Clock sinks to move: [llength $moves]"
  return $moves
}

# Make the moves, naming new cells and nets PREFIX_buf_N and PREFIX_net_N, and give the new buffers and a
# dict of the touched nets by name
proc make_clock_sink_moves {moves prefix} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::env(CLOCK_SINK_BUFFER)]
  if {$buffer_master eq "NULL"} {
    error "clock sinks: no cell $::env(CLOCK_SINK_BUFFER)"
  }
  set touched [dict create]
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
      set to [odb::dbNet_create $block "${prefix}_net_$index"]
      $to setSigType CLOCK
      set buffer [odb::dbInst_create $block $buffer_master "${prefix}_buf_$index"]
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
  return [list $new_cells $touched]
}
