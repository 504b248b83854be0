# Hold delay cells taken off or shortened on input-to-register paths that miss their mission bound, after the
# port bypass
#
# The ECO rounds' test sessions repair hold from the tester's inputs, whose minimum input delay is 0 against
# the propagated core clock, and each round adds to what the rounds before it left. The mission constraints
# bound the SPI inputs to their synchronizers by a 3.0 ns set-up with the clock insertion counted, which
# the test sessions do not see: on the build of commit 5b5f72b five delay cells on the spi_cs_n trunk
# (3.85 ns at the slow corner) left that path at -0.460 ns in func, bist and jtag at the slow corner, while
# the hold they were put there for was met by 0.490 ns at the fast corner and 1.585 ns at the slow one.
#
# This stage times the database in func mode at the slow corner on its extracted parasitics (TRIM_SPEF) and
# finds each failing path from an input port to a register that runs through delay cells. It takes cells
# off the path, the slowest first, until the path's slack is met with TRIM_SETUP_MARGIN to spare. A cell
# goes only if every path through it keeps TRIM_HOLD_MARGIN of hold slack in every mode at every corner:
# the files in TRIM_SLACK (flow/input_trim_report.tcl, one for each mode and corner) give the worst hold
# slack through each delay cell and the cell's delay. A cell that cannot go is swapped for a shorter delay
# cell where that keeps the margin; the swap keeps the fraction of the delay that the two cells' arcs give at
# the slow corner, and the hold check counts that fraction at every corner. What a cell gives up counts
# against every other cell of the same path, as if all their hold paths ran through it. A removed cell's
# loads move to its input net. It then routes the touched nets again, repairs antennas and fills the rows,
# as the port bypass stage does.
#
# TRIM_INPUT and TRIM_OUTPUT name the databases.

if {$::env(CORNERS) ne "slow"} {
  error "input_trim: run at the slow corner alone, not $::env(CORNERS)"
}
read_db $::env(BUILD_DIR)/$::env(TRIM_INPUT).odb
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(CLOCK_MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints func
read_spef $::env(TRIM_SPEF)
set_propagated_clock [all_clocks]

set delay_masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set setup_margin $::env(TRIM_SETUP_MARGIN)
set hold_margin $::env(TRIM_HOLD_MARGIN)

# Hold slack through each delay cell and its delay in each file, and its largest delay in any file. A cell
# that no file lists has no hold check to lose.
set checks [dict create]
set hold_delay [dict create]
set debit [dict create]
set files 0
foreach file $::env(TRIM_SLACK) {
  set in [open $file r]
  set lines 0
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] \
        || ![string is double -strict [lindex $line 2]]} {
      error "input_trim: cannot read '$line' in $file"
    }
    lassign $line name slack delay
    dict lappend checks $name [list $slack $delay]
    if {![dict exists $hold_delay $name] || $delay > [dict get $hold_delay $name]} {
      dict set hold_delay $name $delay
    }
    incr lines
  }
  close $in
  puts "input_trim: $lines delay cells with a hold check in $file"
  incr files
}
if {$files == 0} {
  error "input_trim: no hold slack file in TRIM_SLACK"
}

# Hold room of a cell that keeps the fraction KEPT of its delay: the least over the modes and corners of its
# hold slack less the delay it gives up, less what other cells of its paths gave up. "none" without a check.
proc hold_room {name kept} {
  if {![dict exists $::checks $name]} {
    return none
  }
  set least inf
  foreach check [dict get $::checks $name] {
    lassign $check slack delay
    set least [expr {min($least, $slack - $delay * (1.0 - $kept))}]
  }
  if {[dict exists $::debit $name]} {
    set least [expr {$least - [dict get $::debit $name]}]
  }
  return $least
}

# The smaller of a cell's late rise and fall delays from A to X at this corner, which a path through it
# gains at least when it goes
proc arc_gain {name} {
  set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/X]]
  if {[llength $edge] != 1} {
    error "input_trim: $name has [llength $edge] timing edges from A to X"
  }
  return [expr {min([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
}

# What a swap of a cell for a shorter delay cell gains at this corner and the fraction of its delay it keeps.
# The swap is undone.
proc swap_gain {name master} {
  set cell [get_cells $name]
  set old_master [get_property $cell ref_name]
  set before [arc_gain $name]
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  set after [arc_gain $name]
  replace_cell $cell [lindex [get_lib_cells */$old_master] 0]
  return [list [expr {$before - $after}] [expr {$after / $before}]]
}

set removals {}
set swaps {}
set changed [dict create]
set failing [find_timing_paths -from [all_inputs] -to [all_registers -data_pins] -path_delay max \
  -slack_max 0 -group_path_count 100 -endpoint_path_count 1]
puts "input_trim: [llength $failing] failing paths from input ports to registers in func mode at the slow corner"
foreach path_end $failing {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  # The delay cells of the path, with what removing each gains
  set cells {}
  foreach pin [[$path_end path] pins] {
    set pin_name [get_full_name $pin]
    set slash [string last / $pin_name]
    if {$slash < 0 || [get_property $pin direction] ne "input"} {
      continue
    }
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ni $delay_masters} {
      continue
    }
    lappend cells [list [$inst getName] [arc_gain [$inst getName]] [[$inst getMaster] getName]]
  }
  if {[llength $cells] == 0} {
    puts [format "input_trim: %s to %s, slack %.3f ns, has no delay cell; left" $start $end $slack]
    continue
  }
  set need [expr {$setup_margin - $slack}]
  foreach cell [lsort -real -decreasing -index 1 $cells] {
    if {$need <= 0} {
      break
    }
    lassign $cell name gain master
    if {[dict exists $changed $name]} {
      set need [expr {$need - [dict get $changed $name]}]
      continue
    }

    # Take the cell off, or else swap it for the shortest delay cell that keeps the hold margin
    set choice {}
    set cell_room [hold_room $name 0.0]
    if {$cell_room eq "none" || $cell_room >= $hold_margin} {
      set choice [list off $gain 0.0 $cell_room]
    } else {
      foreach shorter [lrange $delay_masters 0 [expr {[lsearch -exact $delay_masters $master] - 1}]] {
        lassign [swap_gain $name $shorter] swap_gain kept
        set swap_room [hold_room $name $kept]
        if {$swap_room >= $hold_margin} {
          set choice [list $shorter $swap_gain $kept $swap_room]
          break
        }
      }
    }
    if {[llength $choice] == 0} {
      puts [format "input_trim: %s to %s: %s stays, hold room %.3f ns" $start $end $name $cell_room]
      continue
    }
    lassign $choice action action_gain kept action_room
    dict set changed $name $action_gain
    set need [expr {$need - $action_gain}]
    set room_text [expr {$action_room eq "none" ? "no hold check" : [format "hold room %.3f ns" $action_room]}]
    if {$action eq "off"} {
      lappend removals $name
      puts [format "input_trim: %s to %s, slack %.3f ns: %s goes (gains %.3f ns, %s)" $start $end $slack $name \
        $action_gain $room_text]
    } else {
      lappend swaps [list $name $action]
      puts [format "input_trim: %s to %s, slack %.3f ns: %s becomes %s (gains %.3f ns, keeps %.2f of its delay, %s)" \
        $start $end $slack $name $action $action_gain $kept $room_text]
    }
    if {[dict exists $hold_delay $name]} {
      foreach other $cells {
        set other_name [lindex $other 0]
        if {$other_name ne $name} {
          set lost [expr {[dict get $hold_delay $name] * (1.0 - $kept)}]
          dict set debit $other_name [expr {([dict exists $debit $other_name] ? [dict get $debit $other_name] : 0.0) + $lost}]
        }
      }
    }
  }
  if {$need > 0} {
    puts [format "input_trim: %s to %s: %.3f ns still short after the cells that may go" $start $end $need]
  }
}

# Take the cells off: each load of a cell's output moves to its input net
remove_fillers
global_route -start_incremental
set touched [dict create]
foreach name $removals {
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  if {[llength [$out_net getBTerms]] > 0} {
    error "input_trim: $name drives a port"
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    $iterm disconnect
    $iterm connect $in_net
  }
  set wire [$out_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  dict set touched [$in_net getName] $in_net
}
puts "Delay cells taken off input-to-register paths: [llength $removals]"

# Swap the cells that stay for shorter ones, which are no wider, and route their nets again for the new pins
foreach swap $swaps {
  lassign $swap name shorter
  set inst [$block findInst $name]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$shorter] 0]
  foreach term {A X} {
    set net [[$inst findITerm $term] getNet]
    dict set touched [$net getName] $net
  }
}
puts "Delay cells swapped for shorter ones on input-to-register paths: [llength $swaps]"

# Route the touched nets again
eco_destroy_wires $touched
global_route -end_incremental -allow_congestion
if {[llength $removals] + [llength $swaps] > 0} {
  eco_route_detail $::env(TRIM_OUTPUT)
}
eco_repair_antennas $::env(TRIM_OUTPUT)
eco_fill
write_db $::env(BUILD_DIR)/$::env(TRIM_OUTPUT).odb
