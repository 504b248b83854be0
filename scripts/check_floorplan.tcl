# Floorplan and scan targets

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures {}
puts "Checking the floorplan of $::env(CHECK_DB)"

proc fail {message} {
  lappend ::failures $message
  puts "  FAIL $message"
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Read the flow settings
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach {name expected} {CORE_WIDTH 2095.68 CORE_HEIGHT 2517.48 MAX_ROUTING_LAYER Metal5} {
  if {![dict exists $settings $name]} {
    fail "flow/config.mk does not set $name"
  } elseif {[dict get $settings $name] ne $expected} {
    fail "flow/config.mk sets $name to [dict get $settings $name], not $expected"
  }
}
puts "Settings read: [dict size $settings]"

# Core outline: the freeze figures, 1.2 times as tall as wide, near 52% of the synthesized cells and the macros
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set ratio [expr {$core_height / $core_width}]
puts [format "Core %.2f x %.2f um, height over width %.3f" $core_width $core_height $ratio]
if {abs($core_width - 2095.68) > 0.01 || abs($core_height - 2517.48) > 0.01} {
  fail [format "core %.2f x %.2f um, not the freeze outline 2095.68 x 2517.48 um" $core_width $core_height]
}
if {abs($ratio - 1.2) > 0.012} {
  fail [format "core aspect ratio %.3f, not 1.2 with west and east long" $ratio]
}
set cell_property [odb::dbDoubleProperty_find $block synthesized_cell_area]
set macro_property [odb::dbDoubleProperty_find $block macro_area]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
  fail "the database does not record the synthesized areas that sized the core"
} else {
  set start [expr {100.0 * ([$cell_property getValue] + [$macro_property getValue]) / ($core_width * $core_height)}]
  puts [format "Starting utilization %.2f%%" $start]
  if {abs($start - 52.0) > 1.5} {
    fail [format "starting utilization %.2f%%, not within 1.5 points of 52%%" $start]
  }
}

# Current utilization, for the record
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Utilization now %.2f%% (cells %.0f um2, macros %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $cell_area $macro_area]

# Pad sides: samples west, host east, clocks, reset, SPI, JTAG and test south, supplies only north
set die [$block getDieArea]
proc side_of {inst} {
  set box [$inst getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}
set supply_counts {}
set signal_pads 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set name [$inst getName]
  set side [side_of $inst]
  if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master -> kind]} {
    dict incr supply_counts $side/$kind
    continue
  }
  incr signal_pads
  if {[regexp {^u_pad_smp_} $name]} {
    set planned west
  } elseif {[regexp {^u_pad_host_} $name]} {
    set planned east
  } elseif {[regexp {^u_pad_(clk_core|rst_n|spi_|irq|jtag_|test_mode|scan_en)} $name]} {
    set planned south
  } else {
    set planned unknown
  }
  if {$side ne $planned} {
    fail "$name is on the $side side, planned $planned"
  }
}
puts "Signal pads: $signal_pads"
if {$signal_pads != 56} {
  fail "$signal_pads signal pads, planned 56"
}
foreach {side counts} {west {1 1 1 1} east {1 1 1 1} south {2 2 1 1} north {2 2 1 1}} {
  foreach kind {Vdd Vss IOVdd IOVss} count $counts {
    set found [expr {[dict exists $supply_counts $side/$kind] ? [dict get $supply_counts $side/$kind] : 0}]
    if {$found != $count} {
      fail "$found $kind pads on the $side side, planned $count"
    }
  }
}

# Macro orientations: facing pairs, pins into the channels
set history {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {g_hist\\?\[(\d)\\?\]\.u_hist/u_mem$} $name -> channel]} {
    dict set history $channel $inst
  } elseif {[regexp {u_(fft_buf0|fft_buf1|surv_mem|ctx_mem)/u_mem$} $name -> role]} {
    set macro($role) $inst
  }
}
if {[dict size $history] != 8 || [array size macro] != 4} {
  fail "found [dict size $history] history macros and [array size macro] others, planned 8 and 4"
} else {
  proc check_pair {lower upper channel} {
    set lower_name [$lower getName]
    if {[$lower getOrient] ne "MX"} {
      fail "$lower_name is [$lower getOrient], planned MX with its pins up"
    }
    if {[$upper getOrient] ne "R0"} {
      fail "[$upper getName] is [$upper getOrient], planned R0 with its pins down"
    }
    set gap [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    if {$gap < $channel} {
      fail [format "channel above %s is %.1f um, planned at least %s um" $lower_name $gap $channel]
    }
  }
  for {set pair 0} {$pair < 4} {incr pair} {
    check_pair [dict get $history [expr {2 * $pair}]] [dict get $history [expr {2 * $pair + 1}]] 80
  }
  check_pair $macro(fft_buf0) $macro(fft_buf1) 100
  check_pair $macro(surv_mem) $macro(ctx_mem) 80
  foreach channel [dict keys $history] {
    set box [[dict get $history $channel] getBBox]
    if {[microns [expr {[$box xMin] - [$core xMin]}]] > 200} {
      fail "history macro $channel is not beside the west edge"
    }
  }
  foreach role {fft_buf0 fft_buf1 surv_mem ctx_mem} {
    if {[microns [expr {[$core xMax] - [[$macro($role) getBBox] xMax]}]] > 20} {
      fail "$role is not against the east edge"
    }
  }
  puts "Macros: [expr {[dict size $history] + [array size macro]}]"
}

# Keep-outs around every macro, on each side that is not the core edge
foreach inst [concat [dict values $history] [lmap role [array names macro] {set macro($role)}]] {
  set box [$inst getBBox]
  set kept 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft]} {
      continue
    }
    set covers [expr {
      ([$area xMin] < [$box xMin] || [$box xMin] == [$core xMin]) &&
      ([$area yMin] < [$box yMin] || [$box yMin] == [$core yMin]) &&
      ([$area xMax] > [$box xMax] || [$box xMax] == [$core xMax]) &&
      ([$area yMax] > [$box yMax] || [$box yMax] == [$core yMax]) &&
      [$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] &&
      [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]}]
    if {$covers} {
      set kept 1
      break
    }
  }
  if {!$kept} {
    fail "[$inst getName] has no keep-out around it"
  }
}

# No signal pin or wire above the top routing layer
set top_level [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
set wired 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  incr wired
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "net [$net getName] is wired on [$layer getName]"
        break
      }
    }
  }
}
puts "Routed signal nets: $wired"

# Spare cells: the groups of the floorplan section in doc/spec/floorplan.rst, their count and their spread
set spare_groups 139
set spare_count_margin 0.1
set spare_area_percent 1.0
set spare_reach 150.0
set spare_mix {sdfrbpq 1 nand2 2 nor2 2 inv 2 a21oi 1 xor2 1 mux2 1 buf 1 tie_lo 3}
set spare_kinds [dict create]
set spare_boxes [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^spare_(\d+)_([a-z0-9_]+)_\d+$} $name -> group kind]} {
    fail "spare $name does not follow the spare_GROUP_KIND_N names"
    continue
  }
  if {($kind eq "tie_lo" && $master ne "sg13g2_tielo") || ($kind ne "tie_lo" && $master ne "sg13g2_${kind}_1")} {
    fail "spare $name is a $master"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "spare $name is [$inst getPlacementStatus], not fixed"
  }
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {[$pin isOutputSignal] && $kind ne "tie_lo" && $net ne "NULL"} {
      fail "spare $name drives [$net getName]"
    } elseif {[$pin isInputSignal]} {
      set driver [expr {$net eq "NULL" ? "NULL" : [odb::dbNet_getFirstOutput $net]}]
      if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        fail "spare input $name/[[$pin getMTerm] getName] is not on a tie cell"
      }
    }
  }
  dict set spare_kinds $group $kind [expr {[dict exists $spare_kinds $group $kind] ? [dict get $spare_kinds $group $kind] + 1 : 1}]
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $spare_boxes $group]} {
    lassign [dict get $spare_boxes $group] x0 y0 x1 y1
    set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set spare_boxes $group $bounds
  set spare_area [expr {$spare_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set wrong_mix 0
dict for {group kinds} $spare_kinds {
  foreach {kind count} $spare_mix {
    set found [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    if {$found != $count} {
      incr wrong_mix
      if {$wrong_mix <= 10} {
        fail "spare group $group has $found $kind, planned $count"
      }
    }
  }
  foreach kind [dict keys $kinds] {
    if {![dict exists $spare_mix $kind]} {
      fail "spare group $group holds $kind, which is not in the plan"
    }
  }
}
if {$wrong_mix > 10} {
  fail "$wrong_mix kinds in spare groups differ from the plan"
}

# Standard-cell area: the rows outside the macros and their hard keep-outs
set hard_areas {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_areas [$blockage getBBox]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [$box dx]
  set covered {}
  foreach area $hard_areas {
    if {[$area yMin] < [$box yMax] && [$area yMax] > [$box yMin] && [$area xMin] < [$box xMax] && [$area xMax] > [$box xMin]} {
      lappend covered [list [expr {max([$area xMin], [$box xMin])}] [expr {min([$area xMax], [$box xMax])}]]
    }
  }
  set reach_x [$box xMin]
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span x0 x1
    if {$x1 > $reach_x} {
      set length [expr {$length - ($x1 - max($x0, $reach_x))}]
      set reach_x $x1
    }
  }
  set row_area [expr {$row_area + [microns $length] * [microns [$box dy]]}]
}
set group_count [dict size $spare_boxes]
set spare_percent [expr {100.0 * $spare_area / max($row_area, 1.0)}]
puts [format "Spare groups: %d (planned %d), %.0f um2, %.2f%% of %.0f um2 of rows" $group_count $spare_groups \
  $spare_area $spare_percent $row_area]
if {abs($group_count - $spare_groups) > $spare_count_margin * $spare_groups} {
  fail [format "%d spare groups, planned %d within %.0f%%" $group_count $spare_groups [expr {100 * $spare_count_margin}]]
}
if {$spare_percent > $spare_area_percent} {
  fail [format "spare cells take %.2f%% of the standard-cell area, over %.1f%%" $spare_percent $spare_area_percent]
}

# Spread: the farthest logic cell from the centre of its nearest spare group, found through bins as wide as
# the reach. A cell that global placement left over a macro or a keep-out has no legal place yet and is
# counted apart.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend hard_areas [$inst getBBox]
  }
}
set bin [expr {int($spare_reach * $dbu)}]
set bins [dict create]
dict for {group bounds} $spare_boxes {
  lassign $bounds x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $y]
}
set spread 0.0
set farthest ""
set logic_cells 0
set out_of_reach 0
set over_keepouts 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} ||
      [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside 0
  foreach area $hard_areas {
    if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
      set inside 1
      break
    }
  }
  if {$inside} {
    incr over_keepouts
    continue
  }
  incr logic_cells
  set nearest 1e18
  for {set column [expr {$x / $bin - 1}]} {$column <= $x / $bin + 1} {incr column} {
    for {set line [expr {$y / $bin - 1}]} {$line <= $y / $bin + 1} {incr line} {
      if {[dict exists $bins "$column $line"]} {
        foreach center [dict get $bins "$column $line"] {
          set nearest [expr {min($nearest, hypot($x - [lindex $center 0], $y - [lindex $center 1]))}]
        }
      }
    }
  }
  if {$nearest > $bin} {
    foreach center [concat {*}[dict values $bins]] {
      set nearest [expr {min($nearest, hypot($x - [lindex $center 0], $y - [lindex $center 1]))}]
    }
    incr out_of_reach
  }
  if {$nearest > $spread} {
    set spread $nearest
    set farthest [$inst getName]
  }
}
set spread [microns $spread]
puts [format "Spare spread: %d logic cells, the farthest %.1f um from a group (%s), %d cells over keep-outs left out" \
  $logic_cells $spread $farthest $over_keepouts]
if {$spread > $spare_reach} {
  fail [format "spare spread %.1f um over %.0f um: %d logic cells out of reach, the farthest %s" $spread \
    $spare_reach $out_of_reach $farthest]
}

# Scan: every flop but the spares a scan flop, and once stitched, eight chains within ten flops of each other
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  } elseif {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
puts "Scan flops: [llength $scan_flops], plain flops: $plain_flops"
if {![llength $scan_flops]} {
  fail "no scan flops"
}
if {$plain_flops} {
  fail "$plain_flops flops were not replaced by scan flops"
}
# Follow a scan data net back through repair buffers and lockup latches to the flop that launches it
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [odb::dbNet_getFirstOutput $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    switch -glob -- [[$cell getMaster] getName] {
      sg13g2_sdf* {
        return $cell
      }
      sg13g2_buf_* -
      sg13g2_dlygate* {
        set net [[$cell findITerm A] getNet]
      }
      sg13g2_dllrq* {
        set net [[$cell findITerm D] getNet]
      }
      default {
        return ""
      }
    }
  }
  return ""
}

set successor {}
set heads {}
foreach inst $scan_flops {
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set from [scan_source $net]
  if {$from eq ""} {
    lappend heads $inst
  } else {
    dict set successor $from $inst
  }
}
if {![llength $heads] && ![dict size $successor]} {
  puts "Scan chains: not stitched yet"
} else {
  set lengths {}
  foreach head $heads {
    set length 1
    set inst $head
    while {[dict exists $successor $inst] && $length <= [llength $scan_flops]} {
      set inst [dict get $successor $inst]
      incr length
    }
    lappend lengths $length
  }
  puts "Scan chains: [llength $lengths], lengths $lengths"
  if {[llength $lengths] != 8} {
    fail "[llength $lengths] scan chains, planned 8"
  } elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 10} {
    fail "scan chain lengths differ by more than ten flops"
  }
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: PASS"
