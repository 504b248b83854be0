# Spare cells

read_db $::env(BUILD_DIR)/pdn.odb
source $::env(FLOW_DIR)/read_libraries.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {$::env(SPARE_REACH) * $dbu}]

# Group contents, one list for each of the two rows that a group spans. Each row also gets a sg13g2_tielo
# for every eight inputs, since the fanout limit of 8 holds on the tie nets too.
set group_rows {
  {sg13g2_sdfrbpq_1 sg13g2_a21oi_1}
  {sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1
   sg13g2_inv_1 sg13g2_buf_1}
}
set tie_master [$db findMaster sg13g2_tielo]

# Give the signal input pins of a master
proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Check the kinds against the Liberty of every corner and the flow's barred cells, and size the rows
set row_widths {}
set row_ties {}
foreach cells $group_rows {
  set width 0
  set inputs 0
  foreach name $cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no cell $name"
    }
    if {[llength [get_lib_cells -quiet */$name]] < [llength $::env(CORNERS)]} {
      error "spares: $name is not in the Liberty of every corner"
    }
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        error "spares: $name is in DONT_USE_CELLS"
      }
    }
    incr width [$master getWidth]
    incr inputs [llength [input_pins $master]]
  }
  set ties [expr {($inputs + 7) / 8}]
  incr width [expr {$ties * [$tie_master getWidth]}]
  lappend row_widths $width
  lappend row_ties $ties
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# Collect the row levels of the core, each with its segments and orientation
set levels [dict create]
set site_width 0
set row_height 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set box [$row getBBox]
  dict lappend levels $y [list [$box xMin] [$box xMax]]
  set orient($y) [$row getOrient]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set level_ys [lsort -integer [dict keys $levels]]
puts "Row levels: [llength $level_ys], site [expr {$site_width / double($dbu)}] um"

# Find what a spare must not cover: macros, pads and every cell placed so far, the halos, channel mouths
# and other placement blockages, and the TopMetal1 straps, whose via stacks to the rails block Metal2 to
# Metal5 and with them the pins below. The history channels stay open to spares, since they hold the
# memory wrappers' logic.
set obstacles {}
set hard {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] isBlock]} {
      lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![$blockage isSoft]} {
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set strap_margin $dbu
set straps 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDX] > [$box getDY]} {
        continue
      }
      lappend obstacles [list [expr {[$box xMin] - $strap_margin}] [$box yMin] \
        [expr {[$box xMax] + $strap_margin}] [$box yMax]]
      incr straps
    }
  }
}
puts "Obstacles: [llength $obstacles], of them TopMetal1 straps: $straps"

# Give what is left of a row level's spans {xMin xMax} outside the obstacles
proc cut_spans {spans y obstacles} {
  set top [expr {$y + $::row_height}]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y1 <= $y || $y0 >= $top} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {$x1 <= $a || $x0 >= $b} {
        lappend cut $span
        continue
      }
      if {$x0 > $a} {
        lappend cut [list $a $x0]
      }
      if {$x1 < $b} {
        lappend cut [list $x1 $b]
      }
    }
    set spans $cut
  }
  return $spans
}

# Give the spans where a group fits on two neighbouring levels
proc group_spans {index} {
  set lower [lindex $::level_ys $index]
  set upper [lindex $::level_ys [expr {$index + 1}]]
  if {$upper eq "" || $upper - $lower != $::row_height} {
    return {}
  }
  set both {}
  set a $::free($lower)
  set b $::free($upper)
  set i 0
  set j 0
  while {$i < [llength $a] && $j < [llength $b]} {
    lassign [lindex $a $i] a0 a1
    lassign [lindex $b $j] b0 b1
    set x0 [expr {max($a0, $b0)}]
    set x1 [expr {min($a1, $b1)}]
    if {$x1 - $x0 >= $::group_width + 2 * $::site_width} {
      lappend both [list $x0 $x1]
    }
    if {$a1 < $b1} {
      incr i
    } else {
      incr j
    }
  }
  return $both
}

foreach y $level_ys {
  set free($y) [cut_spans [lsort -integer -index 0 [dict get $levels $y]] $y $obstacles]
}

# Give the legal place nearest to a point for a group centred there, as {level x distance}, searching the
# levels outwards from the point
proc nearest_place {x y} {
  set best {}
  set best_distance 1e18
  set count [expr {[llength $::level_ys] - 1}]
  set start 0
  while {$start < $count - 1 && [lindex $::level_ys [expr {$start + 1}]] + $::row_height <= $y} {
    incr start
  }
  for {set offset 0} {$offset <= $count} {incr offset} {
    set searched 0
    foreach index [list [expr {$start - $offset}] [expr {$start + $offset + 1}]] {
      if {$index < 0 || $index >= $count} {
        continue
      }
      set dy [expr {abs([lindex $::level_ys $index] + $::row_height - $y)}]
      if {$dy >= $best_distance} {
        continue
      }
      set searched 1
      foreach span [group_spans $index] {
        lassign $span x0 x1
        set low [expr {(($x0 + $::site_width - 1) / $::site_width) * $::site_width}]
        set high [expr {(($x1 - $::group_width) / $::site_width) * $::site_width}]
        set left [expr {(int($x - $::group_width / 2) / $::site_width) * $::site_width}]
        set left [expr {min(max($left, $low), $high)}]
        set distance [expr {hypot($left + $::group_width / 2 - $x, $dy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $index $left $distance]
        }
      }
    }
    if {!$searched && $offset > 0} {
      break
    }
  }
  return $best
}

# Sample the placeable area, every row outside the macros and hard blockages, channels included, at both
# ends of each span and every step between. Covering each sample to within half a step less than the reach
# puts every site within reach.
set samples {}
set step [expr {10 * $dbu}]
set cover [expr {$reach - $step / 2}]
foreach y $level_ys {
  foreach span [cut_spans [dict get $levels $y] $y $hard] {
    lassign $span x0 x1
    for {set x $x0} {$x < $x1} {incr x $step} {
      lappend samples $x [expr {$y + $row_height / 2}]
    }
    lappend samples $x1 [expr {$y + $row_height / 2}]
  }
}
puts "Sample sites of the placeable area: [expr {[llength $samples] / 2}]"

# Place groups on a staggered lattice, each at the legal place nearest its lattice point. The first row and
# column lie half the reach inside the core, so the core edge between two lattice points is within reach. A
# point whose place is more than half a lattice row away, inside a macro, or within reach of a group already
# placed gets no group.
set groups {}
proc add_group {place} {
  lassign $place index left
  set lower [lindex $::level_ys $index]
  set upper [lindex $::level_ys [expr {$index + 1}]]
  set x [expr {$left + $::group_width / 2}]
  set y [expr {$lower + $::row_height}]
  lappend ::groups [list $index $left $x $y]
  foreach level [list $lower $upper] {
    set ::free($level) [cut_spans $::free($level) $level [list [list $left $lower [expr {$left + $::group_width}] \
      [expr {$upper + $::row_height}]]]]
  }
}
proc nearest_group {x y} {
  set best 1e18
  foreach group $::groups {
    set best [expr {min($best, hypot($x - [lindex $group 2], $y - [lindex $group 3]))}]
  }
  return $best
}
set pitch_x [expr {$::env(SPARE_PITCH_X) * $dbu}]
set pitch_y [expr {$::env(SPARE_PITCH_Y) * $dbu}]
set lattice_rows 0
for {set y [expr {[$core yMin] + $reach / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch_y}]} {
  set shift [expr {$lattice_rows % 2 ? $pitch_x / 2 : 0}]
  for {set x [expr {[$core xMin] + $reach / 2 + $shift}]} {$x < [$core xMax]} {set x [expr {$x + $pitch_x}]} {
    set place [nearest_place $x $y]
    if {$place eq "" || [lindex $place 2] > $pitch_y / 2} {
      continue
    }
    lassign $place index left
    if {[nearest_group [expr {$left + $group_width / 2}] [expr {[lindex $level_ys $index] + $row_height}]] < $reach} {
      continue
    }
    add_group $place
  }
  incr lattice_rows
}
set lattice_groups [llength $groups]
puts "Groups on the lattice: $lattice_groups"

# Add groups until every sample is covered. Each goes to the middle of the uncovered samples within reach of
# the worst covered one, or where that place cannot reach it, next to that sample. A sample that no legal
# place can serve is reported and left.
set distance {}
foreach {x y} $samples {
  lappend distance [nearest_group $x $y]
}
set unserved 0
while {1} {
  set worst -1
  set worst_distance 0
  for {set index 0} {$index < [llength $distance]} {incr index} {
    if {[lindex $distance $index] > $worst_distance} {
      set worst_distance [lindex $distance $index]
      set worst $index
    }
  }
  if {$worst_distance <= $cover} {
    break
  }
  set x [lindex $samples [expr {2 * $worst}]]
  set y [lindex $samples [expr {2 * $worst + 1}]]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  for {set index 0} {$index < [llength $distance]} {incr index} {
    set sample_x [lindex $samples [expr {2 * $index}]]
    set sample_y [lindex $samples [expr {2 * $index + 1}]]
    if {[lindex $distance $index] > $cover && hypot($sample_x - $x, $sample_y - $y) <= $cover} {
      set sum_x [expr {$sum_x + $sample_x}]
      set sum_y [expr {$sum_y + $sample_y}]
      incr count
    }
  }
  set place [nearest_place [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
  if {$place ne ""} {
    lassign $place index left
    if {hypot($left + $group_width / 2 - $x, [lindex $level_ys $index] + $row_height - $y) > $cover} {
      set place ""
    }
  }
  if {$place eq ""} {
    set place [nearest_place $x $y]
  }
  if {$place eq "" || [lindex $place 2] > $cover} {
    puts [format "spares: no place within reach of the site at (%.1f, %.1f) um" [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]]
    lset distance $worst 0
    incr unserved
    continue
  }
  add_group $place
  lassign [lindex $groups end] -> -> group_x group_y
  for {set index 0} {$index < [llength $distance]} {incr index} {
    set gap [expr {hypot([lindex $samples [expr {2 * $index}]] - $group_x, \
      [lindex $samples [expr {2 * $index + 1}]] - $group_y)}]
    if {$gap < [lindex $distance $index]} {
      lset distance $index $gap
    }
  }
}
puts "Groups added for coverage: [expr {[llength $groups] - $lattice_groups}], sites left unserved: $unserved"

# Build each group on its two rows, abutted from the west, every input on a tie cell of its own row
set area 0
set tie_count 0
set report {}
set group_index 0
foreach group $groups {
  lassign $group index left center_x center_y
  set kind_counts [dict create]
  for {set row 0} {$row < 2} {incr row} {
    set y [lindex $level_ys [expr {$index + $row}]]
    set x $left
    set inputs {}
    set cells [lindex $group_rows $row]
    for {set tie 0} {$tie < [lindex $row_ties $row]} {incr tie} {
      lappend cells sg13g2_tielo
    }
    foreach name $cells {
      set master [$db findMaster $name]
      if {$name eq "sg13g2_tielo"} {
        set kind tie_lo
      } else {
        regexp {^sg13g2_(.*)_1$} $name -> kind
      }
      set number [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]
      dict set kind_counts $kind [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master spare_${group_index}_${kind}_$number]
      $inst setOrient $orient($y)
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      if {$kind eq "tie_lo"} {
        set net [odb::dbNet_create $block spare_${group_index}_low_$number]
        [$inst findITerm L_LO] connect $net
        foreach pin [lrange $inputs [expr {8 * ($number - [lindex $row_ties 0] * $row)}] \
          [expr {8 * ($number - [lindex $row_ties 0] * $row) + 7}]] {
          $pin connect $net
        }
        incr tie_count
      } else {
        foreach pin [input_pins $master] {
          lappend inputs [$inst findITerm $pin]
        }
      }
    }
  }
  lappend report [format "spare_%d %.2f %.2f" $group_index [expr {$center_x / double($dbu)}] \
    [expr {$center_y / double($dbu)}]]
  incr group_index
}

# Connect the supplies of the new cells
source $::env(FLOW_DIR)/global_connect.tcl

# Check that no spare input is left open
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach pin [input_pins [$inst getMaster]] {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      error "spares: [$inst getName]/$pin is not tied"
    }
  }
}

# Write the group list for later metal changes
set report_file $::env(BUILD_DIR)/reports/spares.rpt
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "# Spare groups: name prefix, centre x and y in um"
puts $out [join $report \n]
close $out

set worst 0
foreach {x y} $samples {
  set worst [expr {max($worst, [nearest_group $x $y])}]
}
puts [format "Spare groups: %d, %d tie cells, %.0f um2 of cells, farthest placeable site %.1f um from a group" \
  [llength $groups] $tie_count [expr {$area / $dbu / $dbu}] [expr {$worst / $dbu}]]

write_db $::env(BUILD_DIR)/spares.odb
