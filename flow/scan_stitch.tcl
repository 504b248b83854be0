# Scan chain stitching

read_db $::env(BUILD_DIR)/global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

source $::env(FLOW_DIR)/test_clock.tcl

# Order points in vertical strips, up one strip and down the next, from west to east
proc scan_serpentine {points} {
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach {id x y} $points {
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set count [expr {[llength $points] / 3}]
  set area [expr {max(1.0, ($x_max - $x_min) * ($y_max - $y_min))}]
  set strip [expr {max(10000.0, sqrt(3.0 * $area / $count))}]
  set keyed {}
  foreach {id x y} $points {
    set column [expr {int(($x - $x_min) / $strip)}]
    set height [expr {$column % 2 ? $y_max - $y : $y - $y_min}]
    lappend keyed [list $column $height $id]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc scan_distance {ax ay bx by} {
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc scan_permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [scan_permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

# Find the pin that takes scan_out in the test mux of a host pad: the only input in the
# output cone that a tie cell holds, since scan_out is tied low until the chains exist.
proc scan_out_pin {block pad} {
  set frontier [list [[[$block findInst $pad] findITerm c2p] getNet]]
  set found {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
          continue
        }
        set cell [$term getInst]
        if {[[$cell getMaster] isPad] || [string match sg13g2_sdf* [[$cell getMaster] getName]]} {
          continue
        }
        foreach input [$cell getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
          }
          set tied 0
          foreach source [[$input getNet] getITerms] {
            if {[$source isOutputSignal] && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
              set tied 1
            }
          }
          if {$tied} {
            lappend found $input
          } else {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] != 1} {
    error "scan: expected one tied scan_out input behind $pad, found [llength $found]"
  }
  return [lindex $found 0]
}

# Find the test pins
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]

# Collect the scan flops and their clock domains. The spare flops stay off the chains, with every pin tied,
# so that a later metal change can use them without touching a chain.
set flops {}
set domain [dict create]
set edge [dict create]
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    incr spares [string match sg13g2_sdf* $master]
    continue
  }
  if {[string match sg13g2_df* $master]} {
    error "scan: [$inst getName] ($master) was not replaced by a scan flop"
  }
  if {![string match sg13g2_sdf* $master]} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "scan: [$inst getName] is already stitched"
  }
  lassign [test_clock_of [$inst findITerm CLK]] clock active
  dict set domain $inst $clock
  dict set edge $inst $active
  lappend flops $inst
}
set flop_count [llength $flops]
puts "Scan flops: $flop_count, spare flops left out: $spares"

# Check the scan enable
foreach inst $flops {
  if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
    error "scan: SCE of [$inst getName] is not on the scan_en pad"
  }
}

# Capture must clock each gate through its functional enable, so the test enable may repeat scan_en and
# nothing else. A term of test_mode there would hold every gate open through capture.
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set source [buffered_from [[$inst findITerm SCE] getNet]]
  if {$source ne $scan_enable} {
    set name [expr {$source eq "NULL" ? "no net" : "net [$source getName]"}]
    error "scan: test enable of clock gate [$inst getName] comes from $name, not from the scan_en pad alone"
  }
  incr gates
}
if {$gates == 0} {
  error "scan: no clock gate found"
}
puts "Clock gates with scan_en alone on their test enable: $gates"

# Pair each synchronizer first stage with its second stage, so that the pair is never split
set follower [dict create]
set paired [dict create]
foreach inst $flops {
  if {![string match */meta* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach term [[[$inst findITerm Q] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  set second [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] ne [[$second getMaster] findMTerm D]} {
    error "scan: synchronizer stage [$inst getName] does not drive its second stage alone"
  }
  dict set follower $inst $second
  dict set paired $second 1
}
puts "Synchronizer pairs kept together: [dict size $follower]"

# Form units of one flop or one synchronizer pair, with their places
set rising_units {}
set falling_units {}
set unit_members [dict create]
set where [dict create]
foreach inst $flops {
  if {[dict exists $paired $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  dict set unit_members $inst $members
  dict set where $inst [$inst getLocation]
  if {[dict get $edge $inst] eq "fall"} {
    lappend falling_units $inst
  } else {
    lappend rising_units $inst
  }
}

# Give every falling-edge flop to the chain whose scan input pad is nearest to one of them. The
# first of them takes scan_in on the falling edge, half a cycle after the pad is driven, so that
# path must be short. A rising-edge flop ahead of a falling-edge one would pass its bit on in the
# same cycle, so falling-edge flops only ever lead a chain.
set falling_chain -1
set falling_gap ""
foreach inst $falling_units {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set gap [scan_distance {*}[[$block findInst u_pad_smp_data_$chain] getLocation] {*}[dict get $where $inst]]
    if {$falling_gap eq "" || $gap < $falling_gap} {
      set falling_gap $gap
      set falling_chain $chain
    }
  }
}

# Cut the rising-edge flops into horizontal bands, one chain each from bottom to top, so that
# every chain holds the same number of flops
set targets {}
set sum 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set sum [expr {$sum + double($flop_count) / $chain_count}]
  if {$chain == $falling_chain} {
    set sum [expr {$sum - [llength $falling_units]}]
  }
  lappend targets $sum
}
set by_height {}
foreach inst $rising_units {
  lappend by_height [list [lindex [dict get $where $inst] 1] $inst]
}
set bands [lrepeat $chain_count {}]
set before 0.0
set band 0
foreach item [lsort -real -index 0 $by_height] {
  set inst [lindex $item 1]
  set size [llength [dict get $unit_members $inst]]
  while {$band < $chain_count - 1 && $before + $size / 2.0 > [lindex $targets $band]} {
    incr band
  }
  lset bands $band [concat [lindex $bands $band] [list $inst]]
  set before [expr {$before + $size}]
}
if {$falling_chain >= 0} {
  lset bands $falling_chain [concat $falling_units [lindex $bands $falling_chain]]
}

# Order each chain by clock groups, each group in a serpentine. Take the falling-edge groups first,
# each starting nearest to the chain so far. Then try every order and direction of the rising-edge
# groups and keep the one with the shortest hops between them and to the tail pad.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set groups [dict create]
  foreach inst [lindex $bands $chain] {
    dict lappend groups "[dict get $edge $inst] [dict get $domain $inst]" $inst {*}[dict get $where $inst]
  }
  set paths [dict create]
  dict for {key points} $groups {
    dict set paths $key [scan_serpentine $points]
  }
  set here [[$block findInst u_pad_smp_data_$chain] getLocation]
  set tail [[$block findInst u_pad_host_data_$chain] getLocation]
  set ordered {}

  set falling_groups [lsearch -all -inline [dict keys $groups] fall*]
  while {[llength $falling_groups] > 0} {
    set best_gap ""
    foreach key $falling_groups {
      set path [dict get $paths $key]
      foreach candidate [list $path [lreverse $path]] {
        set gap [scan_distance {*}$here {*}[dict get $where [lindex $candidate 0]]]
        if {$best_gap eq "" || $gap < $best_gap} {
          set best_gap $gap
          set best_key $key
          set best_path $candidate
        }
      }
    }
    lappend ordered {*}$best_path
    set here [dict get $where [lindex $best_path end]]
    set falling_groups [lsearch -all -inline -exact -not $falling_groups $best_key]
  }

  set rising_groups [lsearch -all -inline [dict keys $groups] rise*]
  set best_cost ""
  foreach order [scan_permutations $rising_groups] {
    for {set flips 0} {$flips < (1 << [llength $order])} {incr flips} {
      set point $here
      set cost 0
      for {set index 0} {$index < [llength $order]} {incr index} {
        set path [dict get $paths [lindex $order $index]]
        set ends [list [lindex $path 0] [lindex $path end]]
        if {($flips >> $index) & 1} {
          set ends [lreverse $ends]
        }
        set cost [expr {$cost + [scan_distance {*}$point {*}[dict get $where [lindex $ends 0]]]}]
        set point [dict get $where [lindex $ends 1]]
      }
      set cost [expr {$cost + [scan_distance {*}$point {*}$tail]}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best_order $order
        set best_flips $flips
      }
    }
  }
  for {set index 0} {$index < [llength $best_order]} {incr index} {
    set path [dict get $paths [lindex $best_order $index]]
    if {($best_flips >> $index) & 1} {
      set path [lreverse $path]
    }
    lappend ordered {*}$path
  }

  set members {}
  foreach inst $ordered {
    lappend members {*}[dict get $unit_members $inst]
  }
  lappend chains $members
}

# Stitch the chains, with a lockup latch on the launching clock wherever the domain changes.
# A falling-edge flop ahead of a rising-edge one needs none, since half a cycle separates them.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set report {}
set body {}
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set source [[[$block findInst u_pad_smp_data_$chain] findITerm p2c] getNet]
  set previous ""
  set position 0
  set lockups 0
  set here [[$block findInst u_pad_smp_data_$chain] getLocation]
  set wire 0
  set lines {}
  foreach inst [lindex $chains $chain] {
    set clock [dict get $domain $inst]
    set active [dict get $edge $inst]
    if {$previous ne ""} {
      set previous_clock [dict get $domain $previous]
      set previous_edge [dict get $edge $previous]
      if {$previous_edge eq "rise" && $active eq "fall"} {
        error "scan: chain $chain puts falling-edge [$inst getName] behind a rising-edge flop"
      }
      if {$previous_clock ne $clock && !($previous_edge eq "fall" && $active eq "rise")} {
        set name scan_lockup_${chain}_$lockups
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        lassign [$previous getLocation] x y
        foreach cell [list $latch $tie] {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        set reset [odb::dbNet_create $block ${name}_reset]
        [$tie findITerm L_HI] connect $reset
        [$latch findITerm RESET_B] connect $reset
        [$latch findITerm D] connect $source
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        set source [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $source
        lappend lines [list $chain $position lockup $previous_clock $previous_edge $name]
        incr position
        incr lockups
      }
    }
    [$inst findITerm SCD] connect $source
    set source [[$inst findITerm Q] getNet]
    set wire [expr {$wire + [scan_distance {*}$here {*}[$inst getLocation]]}]
    set here [$inst getLocation]
    lappend lines [list $chain $position flop $clock $active [$inst getName]]
    incr position
    set previous $inst
  }

  # Hand the tail to the host pad in place of the tie cell
  set pin [scan_out_pin $block u_pad_host_data_$chain]
  set tied [$pin getNet]
  $pin disconnect
  $pin connect $source
  if {[llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }

  set length [llength [lindex $chains $chain]]
  set shift [expr {$length - ([dict get $edge [lindex $chains $chain 0]] eq "fall")}]
  set wire [expr {($wire + [scan_distance {*}$here {*}[[$block findInst u_pad_host_data_$chain] getLocation]]) / 1e6}]
  puts [format "Chain %d: %d flops, %d shift cycles, %d lockup latches, %.1f mm between cells" \
    $chain $length $shift $lockups $wire]
  lappend report "chain $chain head smp_data\[$chain\] tail host_data\[$chain\] flops $length shift $shift lockups $lockups"
  lappend body {*}$lines
  incr lockup_total $lockups
}

# Connect the supplies of the new cells
source $::env(FLOW_DIR)/global_connect.tcl

# Write the chain report
set report_file $::env(BUILD_DIR)/reports/scan_chains.rpt
if {[info exists ::env(SCAN_REPORT)]} {
  set report_file $::env(SCAN_REPORT)
}
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "# Scan chains: chain, head and tail pads, flops, shift cycles, lockup latches"
puts $out [join $report \n]
puts $out "# Elements from head to tail: chain, position, kind, clock, active edge, instance"
foreach line $body {
  puts $out [join $line " "]
}
close $out
puts "Scan chains: $chain_count, $flop_count flops, $lockup_total lockup latches, report $report_file"

write_db $::env(BUILD_DIR)/scan_stitch.odb
write_verilog $::env(BUILD_DIR)/scan_stitch.v
