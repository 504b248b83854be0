# Clock tree and timing repair

read_db $::env(BUILD_DIR)/detail_place.odb
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/corner_slack.tcl
read_constraints flow
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Estimate clock wires on the layers that global routing gives them, so that the tree is sized for their RC
set_wire_rc -clock -layers "$::env(CLOCK_MIN_ROUTING_LAYER) $::env(CLOCK_MAX_ROUTING_LAYER)"
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Take the macro clock pins off the clock nets. The tree builder would give the macros a tree of their own,
# balanced only roughly against the registers, so they are hung back on the register tree after it.
set macro_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[string match *CLK [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      dict lappend macro_clock_pins $inst $pin
      $pin disconnect
    }
  }
}
puts "Macro clock pins taken off: [llength [concat {*}[dict values $macro_clock_pins]]] on [dict size $macro_clock_pins] macros"

# Build the tree. The fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks within
# CTS_CLUSTER_DIAMETER, and the trunk gets a buffer every CTS_BUF_DISTANCE. With the diameter given, the
# builder bounds clusters by size and diameter and not by an estimate of their capacitance, which left many
# registers in clusters of one and hung them on trunk nets.
repair_clock_inverters
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) \
  -dont_use_dummy_load \
  -repair_clock_nets

# Add a clock buffer of the given master fed from a net, and return it with its new output net
proc add_clock_buffer {master name input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return [list $buffer $output]
}

# Split each clock net over the fanout limit into two halves, each behind a buffer like its driver. In a small
# gated tree the segments are shorter than CTS_BUF_DISTANCE, so the root drives every buffer of the last level.
set split 0
set crowded 1
while {$crowded > 0} {
  set crowded 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [[$inst findITerm X] getNet] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lassign [[$pin getInst] getLocation] x y
        lappend loads [list $pin $x $y]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    incr crowded
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
      set name clkbuf_split_$split
      lassign [add_clock_buffer [$inst getMaster] $name $net] buffer group_net
      set x 0
      set y 0
      foreach load $group {
        lassign $load pin load_x load_y
        $pin disconnect
        $pin connect $group_net
        incr x $load_x
        incr y $load_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr split
    }
  }
}
puts "Buffers added to split clock nets over 8 loads: $split"

# Drive the core clock from a buffer beside its pad. The pad itself drove the 1.5 mm of wire to the tree root,
# and once routed its slew of 0.7 ns cost the root buffer 0.4 ns.
foreach pin [[[$block findBTerm clk_core] getNet] getITerms] {
  if {[[[$pin getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
    set pad_output [[$pin getInst] findITerm p2c]
  }
}
set root_loads {}
foreach pin [[$pad_output getNet] getITerms] {
  if {[$pin isInputSignal]} {
    lappend root_loads $pin
  }
}
lassign [add_clock_buffer [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_pad_clk_core [$pad_output getNet]] \
  pad_buffer pad_net
foreach pin $root_loads {
  $pin disconnect
  $pin connect $pad_net
}
set box [$pad_output getBBox]
set core [$block getCoreArea]
set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
$pad_buffer setLocation $x $y
$pad_buffer setPlacementStatus PLACED
puts "Core clock pad buffered for [llength $root_loads] loads"

# Break the wire from the pad buffer to the tree roots, 1.3 mm long, with a buffer every feed_segment on the
# line to the roots' centre, as the feeds below are broken
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::feed_segment [expr {1200 * $dbu}]
set root_xs {}
set root_ys {}
set root_span 0
foreach pin $root_loads {
  lassign [[$pin getInst] getLocation] root_x root_y
  lappend root_xs $root_x
  lappend root_ys $root_y
  set root_span [expr {max($root_span, abs($root_x - $x) + abs($root_y - $y))}]
}
set root_x [expr {[tcl::mathop::+ {*}$root_xs] / [llength $root_xs]}]
set root_y [expr {[tcl::mathop::+ {*}$root_ys] / [llength $root_ys]}]
set root_stages [expr {int(ceil(double($root_span) / $::feed_segment))}]
for {set stage 1} {$stage < $root_stages} {incr stage} {
  lassign [add_clock_buffer [$pad_buffer getMaster] clkbuf_pad_clk_core_$stage $pad_net] root_buffer pad_net
  $root_buffer setLocation [expr {$x + ($root_x - $x) * $stage / $root_stages}] \
    [expr {$y + ($root_y - $y) * $stage / $root_stages}]
  $root_buffer setPlacementStatus PLACED
}
foreach pin $root_loads {
  $pin disconnect
  $pin connect $pad_net
}
puts [format "Core clock root: %.0f um from the pad buffer, %d buffers between" [expr {$root_span / double($dbu)}] \
  [expr {$root_stages - 1}]]

# Put the host clock mux's test inverter on the mux. The placer left it beside the divider register, about
# 500 um away, where its small drive took 0.3 ns over the wire once routed.
set host_mux [$block findInst u_core/u_clocks/u_host_mux/u_cell]
set host_inverter [[odb::dbNet_getFirstOutput [[$host_mux findITerm A1] getNet]] getInst]
$host_inverter setLocation {*}[$host_mux getLocation]

# Give the clock tap of a register: the input net of the buffer one level above its leaf buffer, or higher
# where that net already has eight loads. Clock gates count as a level.
proc clock_tap {register} {
  set net [[$register findITerm CLK] getNet]
  set leaf ""
  for {set level 0} {$level < 10} {incr level} {
    set driver [odb::dbNet_getFirstOutput $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    switch -glob -- [[$cell getMaster] getName] {
      sg13g2_buf_* {
        set net [[$cell findITerm A] getNet]
        if {$leaf eq ""} {
          set leaf $cell
        }
      }
      sg13g2_slgcp_* {
        set net [[$cell findITerm CLK] getNet]
      }
      default {
        break
      }
    }
    set loads 0
    foreach pin [$net getITerms] {
      incr loads [$pin isInputSignal]
    }
    if {$level >= 1 && $loads < 8 && $leaf ne ""} {
      return [list $net [$leaf getMaster] $level]
    }
  }
  error "cts: no clock tap with a free load above [$register getName]"
}

# Hang each macro on a buffer of its own, fed from the tap above a register that captures one of its
# outputs. The macro clock then runs about one buffer delay ahead of its capture registers, which the 2P
# read path needs, and its inputs gain the same on hold.
foreach macro [dict keys $macro_clock_pins] {
  set capture ""
  foreach pin [$macro getITerms] {
    if {$capture ne "" || ![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach load [[$pin getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        set capture [$load getInst]
        break
      }
    }
  }
  if {$capture eq ""} {
    error "cts: no register captures an output of [$macro getName]"
  }
  lassign [clock_tap $capture] tap master level
  set name clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]
  lassign [add_clock_buffer $master $name $tap] buffer net
  set x 0
  set y 0
  foreach pin [dict get $macro_clock_pins $macro] {
    $pin connect $net
    set box [$pin getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength [dict get $macro_clock_pins $macro]]
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  puts "[$macro getName]: clock from [$tap getName], $level levels above [$capture getName]"
}
# Time with the built tree. The constraints are read again so that port delays follow the clock arrival.
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack "Tree built"

# Arrival of the rising core clock at a pin at the slow corner, in ns
proc rise_arrival {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "cts: no timing pin for [$iterm getName]"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  set arrival [$path arrival]
  if {![string is double -strict $arrival]} {
    return ""
  }
  return [expr {1e9 * $arrival}]
}

# Give the register clock pins that a clock net reaches through buffers and gates
proc clock_sinks {net} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      foreach pin [$item getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set cell [$pin getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          lappend next [[$cell findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
        } elseif {[string match sg13g2_slgcp_* $master]} {
          lappend next [[$cell findITerm GCLK] getNet]
        } elseif {[string match sg13g2_sdf* $master] && [[$pin getMTerm] getName] eq "CLK"} {
          lappend sinks $pin
        }
      }
    }
    set frontier [lsearch -all -inline -not $next NULL]
  }
  return $sinks
}

# Take the mean arrival at the registers on the register tree as the target
set tree_arrivals {}
set taps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [string match *clk_core_in_regs [$net getName]]} {
      lappend tree_arrivals {*}[rise_arrival [$inst findITerm CLK]]
    }
  } elseif {[string match sg13g2_buf_* $master] && [string match *clk_core_in_regs [$inst getName]]} {
    lappend taps $inst
  }
}
set target [expr {[tcl::mathop::+ {*}$tree_arrivals] / [llength $tree_arrivals]}]
puts [format "Register tree: %d registers, mean arrival %.3f ns, %d buffers" [llength $tree_arrivals] $target [llength $taps]]

# Note each tap buffer's output arrival, place and free loads
set tap_data {}
foreach buffer $taps {
  set output [$buffer findITerm X]
  set loads 0
  foreach pin [[$output getNet] getITerms] {
    incr loads [$pin isInputSignal]
  }
  lassign [$buffer getLocation] x y
  lappend tap_data [list $buffer [rise_arrival $output] $x $y [expr {8 - $loads}]]
}

# Give the index of the tap buffer with a free load whose arrival at a point, as the command PREDICT gives
# it from the tap's index and the point, comes nearest the wanted arrival, and take that load
proc take_tap {predict x y want} {
  set best ""
  set best_cost 1e9
  for {set index 0} {$index < [llength $::tap_data]} {incr index} {
    lassign [lindex $::tap_data $index] buffer arrival tap_x tap_y free
    if {$free <= 0 || $arrival eq ""} {
      continue
    }
    set cost [expr {abs([$predict $index $x $y] - $want)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $index
    }
  }
  if {$best eq ""} {
    error "cts: no clock tap with a free load"
  }
  lset ::tap_data $best 4 [expr {[lindex $::tap_data $best 4] - 1}]
  return $best
}

# Clock pins that need an arrival of their own, the host clock mux's test inverter and the clock gates, are
# fed from the register tree through feeder buffers. A long wire hung on a trunk buffer slows every register
# below that buffer: on the build of commit d511e0c, wiring the 103 gates and the inverter straight onto
# trunk taps, up to 1.3 mm away, raised the register tree's mean arrival from 2.391 to 2.828 ns and its
# latest from 2.750 to 3.104 ns at the slow corner with placement parasitics. Each feed starts with a
# buffer beside its tap, so the tap sees one input pin, and drives the wire to a group of pins that lie
# within feed_reach of the group's first pin and want arrivals within feed_spread of each other, eight at
# most.
set feed_reach [expr {100 * $dbu}]
set feed_spread 0.1
set ::feeder_master [[ord::get_db] findMaster sg13g2_buf_16]
set feed_items {}

# Give the host registers in scan shift and capture the register mean: the arrival wanted at the inverter's
# input is the target less the inverter, the mux and the host tree. On a leaf, the inverter, the mux and the
# host tree came on top of the whole register tree, and the host port registers were 1.7 ns late once routed.
proc pin_arrival {iterm edge} {
  return [get_property [sta::find_pin [$iterm getName]] arrival_max_$edge]
}
set host_output [$host_mux findITerm X]
set host_arrivals {}
foreach sink [clock_sinks [$host_output getNet]] {
  lappend host_arrivals [pin_arrival $sink rise]
}
set below [expr {[tcl::mathop::+ {*}$host_arrivals] / [llength $host_arrivals] - [pin_arrival $host_output fall]}]
set mux_edge [get_timing_edges -from [get_pins [[$host_mux findITerm A1] getName]] \
  -to [get_pins [$host_output getName]]]
set mux_delay [get_property $mux_edge delay_max_fall]
set inverter_input [$host_inverter findITerm A]
set inverter_delay [expr {[pin_arrival [$host_mux findITerm A1] fall] - [pin_arrival $inverter_input rise]}]
set branch [expr {$inverter_delay + $mux_delay + $below}]
lassign [$host_inverter getLocation] x y
lappend feed_items [list $inverter_input $x $y [expr {$target - $branch}]]
puts [format "Host registers in test mode: %.3f ns below the inverter's input, %.3f ns before, %.3f ns wanted there" \
  $branch [expr {[pin_arrival $inverter_input rise] + $branch}] [expr {$target - $branch}]]

# Each clock gate wants the arrival that, plus the gate and its own subtree, gives the registers' mean
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  if {[llength $sinks] == 0} {
    continue
  }
  set below_arrivals {}
  foreach sink $sinks {
    lappend below_arrivals {*}[rise_arrival $sink]
  }
  set old [rise_arrival $clock_pin]
  if {[llength $below_arrivals] == 0 || $old eq ""} {
    continue
  }
  set below [expr {[tcl::mathop::+ {*}$below_arrivals] / [llength $below_arrivals] - $old}]
  lassign [$gate getLocation] x y
  lappend feed_items [list $clock_pin $x $y [expr {$target - $below}]]
  puts [format "%s: subtree %.3f ns, clock %.3f ns before, %.3f ns wanted" [$gate getName] $below $old \
    [expr {$target - $below}]]
}

# Group the pins
set feed_groups {}
set left $feed_items
while {[llength $left] > 0} {
  lassign [lindex $left 0] _ seed_x seed_y seed_want
  set group [list [lindex $left 0]]
  set rest {}
  foreach item [lrange $left 1 end] {
    lassign $item _ x y want
    if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $feed_reach &&
        abs($want - $seed_want) <= $feed_spread} {
      lappend group $item
    } else {
      lappend rest $item
    }
  }
  set x 0
  set y 0
  set want 0.0
  foreach item $group {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
    set want [expr {$want + [lindex $item 3]}]
  }
  set count [llength $group]
  lappend feed_groups [list $group [expr {$x / $count}] [expr {$y / $count}] [expr {$want / $count}]]
  set left $rest
}

# Arrival that a group sees from a tap: the tap's arrival, then feed_delay for each buffer of the feed and
# feed_slope per mm of wire (Manhattan) from the tap to the group's centre. A feed longer than feed_segment
# gets a buffer every feed_segment along the line to the group, since one buffer beside the tap left 320 to
# 400 ps of slew at the end of 1.8 to 2.0 mm of wire (slow corner, placement parasitics). The model is
# fitted to the estimated arrivals after the first placement of the feeds, and the feeds that then miss by
# more than 50 ps are built again.
set ::feed_delay 0.12
set ::feed_slope 0.1
proc feed_stages {tap_x tap_y x y} {
  return [expr {max(1, int(ceil(double(abs($tap_x - $x) + abs($tap_y - $y)) / $::feed_segment)))}]
}
proc feed_predict {tap x y} {
  lassign [lindex $::tap_data $tap] buffer arrival tap_x tap_y
  set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu) / 1000.0}]
  return [expr {$arrival + $::feed_delay * [feed_stages $tap_x $tap_y $x $y] + $::feed_slope * $distance}]
}
proc feed_tap {x y want} {
  return [take_tap feed_predict $x $y $want]
}

proc tap_free {index} {
  lset ::tap_data $index 4 [expr {[lindex $::tap_data $index 4] + 1}]
}

# Build the feed of a group from a tap, and return its buffers
proc feed_build {index tap} {
  lassign [lindex $::feed_groups $index] items x y
  lassign [lindex $::tap_data $tap] buffer arrival tap_x tap_y
  set stages [feed_stages $tap_x $tap_y $x $y]
  set net [[$buffer findITerm X] getNet]
  set cells {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    lassign [add_clock_buffer $::feeder_master clkbuf_feed_${index}_$stage $net] cell net
    $cell setLocation [expr {$tap_x + ($x - $tap_x) * $stage / $stages}] \
      [expr {$tap_y + ($y - $tap_y) * $stage / $stages}]
    $cell setPlacementStatus PLACED
    lappend cells $cell
  }
  foreach item $items {
    set pin [lindex $item 0]
    $pin disconnect
    $pin connect $net
  }
  return $cells
}
proc feed_remove {cells} {
  foreach cell $cells {
    set net [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

# Build the feeds
set feeds {}
for {set index 0} {$index < [llength $feed_groups]} {incr index} {
  lassign [lindex $feed_groups $index] items x y want
  set tap [feed_tap $x $y $want]
  lappend feeds [list $tap [feed_build $index $tap]]
}

# Measure each group's arrival: distance, stages, delay from the tap, arrival and wanted arrival
proc feed_measure {} {
  estimate_parasitics -placement
  set rows {}
  foreach group $::feed_groups feed $::feeds {
    lassign $group items x y want
    set tap [lindex $feed 0]
    lassign [lindex $::tap_data $tap] buffer arrival tap_x tap_y
    set sum 0.0
    foreach item $items {
      set sum [expr {$sum + [pin_arrival [lindex $item 0] rise]}]
    }
    set measured [expr {$sum / [llength $items]}]
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu) / 1000.0}]
    lappend rows [list $distance [feed_stages $tap_x $tap_y $x $y] \
      [expr {$measured - [pin_arrival [$buffer findITerm X] rise]}] $measured $want]
  }
  return $rows
}

# Fit the model by least squares: delay = feed_delay * stages + feed_slope * distance
set rows [feed_measure]
set ss 0.0
set sd 0.0
set dd 0.0
set sy 0.0
set dy 0.0
foreach row $rows {
  lassign $row distance stages delay
  set ss [expr {$ss + $stages * $stages}]
  set sd [expr {$sd + $stages * $distance}]
  set dd [expr {$dd + $distance * $distance}]
  set sy [expr {$sy + $stages * $delay}]
  set dy [expr {$dy + $distance * $delay}]
}
set determinant [expr {$ss * $dd - $sd * $sd}]
if {abs($determinant) > 1e-9} {
  set ::feed_delay [expr {($sy * $dd - $sd * $dy) / $determinant}]
  set ::feed_slope [expr {max(0.0, ($ss * $dy - $sd * $sy) / $determinant)}]
}
puts [format "Feeds: %d for %d pins; fitted %.3f ns a buffer plus %.3f ns per mm" [llength $feeds] \
  [llength $feed_items] $::feed_delay $::feed_slope]

# Build again the feeds that miss their arrival by more than 50 ps
set built_again 0
for {set index 0} {$index < [llength $feeds]} {incr index} {
  lassign [lindex $rows $index] distance stages delay measured want
  if {abs($measured - $want) <= 0.05} {
    continue
  }
  lassign [lindex $feed_groups $index] items x y
  lassign [lindex $feeds $index] tap cells
  feed_remove $cells
  tap_free $tap
  set tap [feed_tap $x $y $want]
  lset feeds $index [list $tap [feed_build $index $tap]]
  incr built_again
}
set errors {}
foreach row [feed_measure] group $feed_groups feed $feeds {
  lassign $row distance stages delay measured want
  lappend errors [expr {$measured - $want}]
  lassign $feed tap cells
  puts [format "%s: %d pins, %.3f ns wanted, %.3f ns, %.0f um and %d buffers from %s" [[lindex $cells 0] getName] \
    [llength [lindex $group 0]] $want $measured [expr {$distance * 1000}] $stages \
    [[lindex [lindex $tap_data $tap] 0] getName]]
}
puts [format "Feeds built again: %d; groups %+.3f to %+.3f ns from their wanted arrival" $built_again \
  [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]

proc is_register {master} {
  return [expr {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]}]
}

# Give each group of port registers on the register tree a branch of its own: one buffer at the centre of the
# group, fed like the clock gates with the arrival of the tree two levels above their old leaf buffers, and a
# buffer beside each register. The group then shares one net below its feed, and its skew no longer depends
# on where the tree split it. Hung straight on a trunk tap, the SPI branch took a wire of 1,874 um.
proc cluster_port_registers {name ports} {
  set registers {}
  set pins {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      foreach path [find_timing_paths -from $port -path_delay max -unconstrained -group_path_count 1000 \
        -endpoint_path_count 1] {
        lappend pins [get_property $path endpoint]
      }
    } else {
      foreach path [find_timing_paths -to $port -path_delay max -unconstrained -group_path_count 1000 \
        -endpoint_path_count 1000] {
        lappend pins [get_property $path startpoint]
      }
    }
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set clock_pin [$inst findITerm CLK]
    if {![is_register [[$inst getMaster] getName]] || $clock_pin eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL" || ![string match *clk_core_in_regs [$net getName]]} {
      continue
    }
    dict set registers [$inst getName] $clock_pin
  }
  set count [dict size $registers]
  if {$count == 0 || $count > 8} {
    puts "WARNING: $count registers on the register tree at the $name ports, left in their clusters"
    return
  }

  # Find the centre and the arrival wanted at the group buffer. A group spread over more than 1 mm stays as it
  # is, because one net across it would cost more skew than it saves.
  set xs {}
  set ys {}
  set upper_inputs {}
  foreach clock_pin [dict values $registers] {
    lassign [[$clock_pin getInst] getLocation] register_x register_y
    lappend xs $register_x
    lappend ys $register_y
    set leaf [[odb::dbNet_getFirstOutput [$clock_pin getNet]] getInst]
    set upper [[odb::dbNet_getFirstOutput [[$leaf findITerm A] getNet]] getInst]
    lappend upper_inputs [rise_arrival [$upper findITerm A]]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
    [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  if {$span > 1000} {
    puts [format "WARNING: %d registers at the %s ports spread over %.0f um, left in their clusters" $count $name $span]
    return
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set y [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set want [expr {[tcl::mathop::+ {*}$upper_inputs] / [llength $upper_inputs]}]
  set tap [feed_tap $x $y $want]
  set tap_buffer [lindex $::tap_data $tap 0]

  # Build the branch and its feed
  set master [$leaf getMaster]
  lassign [add_clock_buffer $master clkbuf_port_$name [[$tap_buffer findITerm X] getNet]] center center_net
  $center setLocation $x $y
  $center setPlacementStatus PLACED
  set feed_index [llength $::feed_groups]
  lappend ::feed_groups [list [list [list [$center findITerm A] $x $y $want]] $x $y $want]
  set feed_cells [feed_build $feed_index $tap]

  # Build the feed once more where it misses by over 50 ps, aimed off by the miss. The model fitted to the
  # clock gates' feeds left the SPI registers 0.19 ns late at the end of a 2 mm feed.
  estimate_parasitics -placement
  set miss [expr {[pin_arrival [$center findITerm A] rise] - $want}]
  if {abs($miss) > 0.05} {
    feed_remove $feed_cells
    tap_free $tap
    set tap [feed_tap $x $y [expr {$want - $miss}]]
    set tap_buffer [lindex $::tap_data $tap 0]
    set feed_cells [feed_build $feed_index $tap]
  }
  lappend ::feeds [list $tap $feed_cells]
  set index 0
  foreach clock_pin [dict values $registers] {
    lassign [add_clock_buffer $master clkbuf_port_${name}_$index $center_net] buffer net
    lassign [[$clock_pin getInst] getLocation] register_x register_y
    $buffer setLocation $register_x $register_y
    $buffer setPlacementStatus PLACED
    $clock_pin disconnect
    $clock_pin connect $net
    incr index
  }
  lassign [$tap_buffer getLocation] tap_x tap_y
  puts [format "Port registers at %s: %d over %.0f um on %s, %+.3f ns off at first, fed through %d buffers over %.0f um from %s" \
    $name $count $span [$center getName] $miss [llength $feed_cells] \
    [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}] [$tap_buffer getName]]
}

cluster_port_registers spi {spi_sclk spi_cs_n spi_mosi spi_miso}
cluster_port_registers host {host_data[*] host_tag[*] host_valid}

# Move each register that hangs on a trunk net, beside buffers or gates, onto the nearest leaf net below the
# same trunk net with a free load within 60 um, or else onto a buffer of its own beside it. On a trunk net
# the register takes the slew at the end of a long wire.
proc is_clock_cell {master} {
  foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_mux2_*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

set trunk_registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_* [$inst getName]]} {
    set net [[$inst findITerm X] getNet]
  } elseif {[string match sg13g2_slgcp_* $master]} {
    set net [[$inst findITerm GCLK] getNet]
  } else {
    continue
  }
  if {$net eq "NULL"} {
    continue
  }
  set buffers 0
  set registers {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set load_master [[[$pin getInst] getMaster] getName]
    if {[is_clock_cell $load_master]} {
      incr buffers
    } elseif {[is_register $load_master] && [[$pin getMTerm] getName] eq "CLK"} {
      lappend registers $pin
    }
  }
  if {$buffers > 0} {
    lappend trunk_registers {*}$registers
  }
}

set reach [expr {60 * $dbu}]
set moved 0
set added 0
foreach clock_pin $trunk_registers {
  set trunk [$clock_pin getNet]
  lassign [[$clock_pin getInst] getLocation] rx ry

  # Find the nearest leaf buffer on the same trunk net
  set best ""
  set best_distance $reach
  set sibling ""
  foreach pin [$trunk getITerms] {
    set cell [$pin getInst]
    if {![$pin isInputSignal] || ![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      continue
    }
    set sibling $cell
    set leaf [[$cell findITerm X] getNet]
    set loads 0
    set leaf_only 1
    foreach load [$leaf getITerms] {
      if {[$load isInputSignal]} {
        incr loads
        if {[is_clock_cell [[[$load getInst] getMaster] getName]]} {
          set leaf_only 0
        }
      }
    }
    lassign [$cell getLocation] x y
    set distance [expr {abs($x - $rx) + abs($y - $ry)}]
    if {$leaf_only && $loads < 8 && $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $clock_pin disconnect
  if {$best ne ""} {
    $clock_pin connect $best
    incr moved
    continue
  }

  # Else give it a buffer like its siblings
  if {$sibling ne ""} {
    set master [$sibling getMaster]
  } else {
    set master [[ord::get_db] findMaster sg13g2_buf_8]
  }
  set name clkbuf_trunk_$added
  lassign [add_clock_buffer $master $name $trunk] buffer net
  $clock_pin connect $net
  $buffer setLocation $rx $ry
  $buffer setPlacementStatus PLACED
  incr added
}
puts "Registers on trunk nets: [llength $trunk_registers], $moved moved onto leaf nets, $added given a buffer"

# Move each register clock pin that lies far from its leaf buffer onto a nearer leaf, or give it a buffer
# halfway (flow/clock_sink_moves.tcl). The builder left u_capture/u_fifo/entry[175] 1.2 mm from its leaf.
source $::env(FLOW_DIR)/clock_sink_moves.tcl
lassign [make_clock_sink_moves [find_clock_sink_moves] clkbuf_sink] new_cells touched
puts "Clock sink buffers added: [llength $new_cells]"

# Remove the buffers that no longer drive anything
set removed 1
set removed_total 0
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach pin [$net getITerms] {
        incr loads [$pin isInputSignal]
      }
      incr loads [llength [$net getBTerms]]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  incr removed_total $removed
}
puts "Unused clock buffers removed: $removed_total"

# Legalize the new buffers and time the balanced tree
source $::env(FLOW_DIR)/global_connect.tcl
detailed_placement
estimate_parasitics -placement
report_corner_slack "Tree balanced"

# Keep the timing repairs off the clock tree. With both corners loaded the host bus outputs read about -11 ns
# of setup here (the forwarded clock's latency mixes the corners), and on the build of commit dc0852c setup
# repair put four buffers on tree nets for them: rebuffer16288 (buf_4) between the core clock root and the
# register tree, and rebuffer15337, 15338 and 15339 ahead of seven branch buffers of clknet_4_15_0. They took
# the routed core clock insertion to 3.104 ns at the slow corner. The resizer leaves dont_touch nets alone;
# the flag is taken off again after the repairs, since the stages after this one connect clock pins by odb,
# which refuses a dont_touch net. A cell that the repairs put on a clock net all the same stops the stage.
proc clock_net_cells {block} {
  set cells [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach pin [$net getITerms] {
      dict set cells [[$pin getInst] getName] [$net getName]
    }
  }
  return $cells
}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
set clock_cells_before [clock_net_cells $block]
puts "Clock nets held from the repairs: [llength $clock_nets], with [dict size $clock_cells_before] cells on them"

# Repair setup, then hold at both corners with a margin. Setup repair is bounded, because it cannot
# close paths that miss by several nanoseconds and would only string buffers on them.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(SETUP_REPAIR_PASSES) -skip_last_gasp
report_corner_slack "Setup repaired"
# Leave the host outputs out of hold repair. They launch on the falling host edge, half a host period after
# the forwarded clock's rising edge, so their output hold has about 17 ns to spare. With both corners in one
# session OpenSTA mixes the forwarded clock's latency across them and asked for 4 ns of delay cells on every
# host output. Sign-off times hold one corner at a time.
set_false_path -hold -to [get_ports {host_data[*] host_tag[*] host_valid}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_corner_slack "Hold repaired"

# Repair setup again, then hold. Hold repair can put a delay cell on a register output that also starts
# long paths, and setup repair then splits the loads.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(SETUP_REPAIR_PASSES) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_corner_slack "Setup and hold repaired again"

# Release the clock nets and stop on any cell that the repairs put on one
foreach net $clock_nets {
  $net setDoNotTouch 0
}
set added {}
dict for {name net} [clock_net_cells $block] {
  if {![dict exists $clock_cells_before $name]} {
    lappend added "$name on $net"
  }
}
if {[llength $added] > 0} {
  error "cts: the timing repairs put [llength $added] cells on clock nets: [lrange $added 0 9]"
}
puts "Cells put on clock nets by the repairs: 0"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the tree
estimate_parasitics -placement
report_corner_slack "Clock tree"
foreach corner $::env(CORNERS) {
  puts "Clock latency and skew at the $corner corner"
  report_clock_latency -scenes $corner -digits 3
  report_clock_skew -setup -scenes $corner -digits 3
}
report_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators

# List the longest wires of the clock nets, driver to farthest load, to hold against feed_segment
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [odb::dbNet_getFirstOutput $net]] eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set span 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lassign [[$pin getInst] getLocation] x y
      set span [expr {max($span, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
  }
  lappend spans [list [expr {$span / double($dbu)}] [$net getName]]
}
puts "Longest clock nets, driver to farthest load (feeds hold them to [expr {$::feed_segment / $dbu}] um):"
foreach span [lrange [lsort -real -decreasing -index 0 $spans] 0 9] {
  puts [format "  %8.1f um  %s" {*}$span]
}

write_db $::env(BUILD_DIR)/cts.odb
