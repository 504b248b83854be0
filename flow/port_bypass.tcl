# Port-to-port paths taken off the hold delay cells of a shared input trunk, after the last ECO round
#
# The ECO rounds' test sessions repair hold from the tester's inputs, whose minimum input delay is 0 against
# the propagated core clock. For spi_cs_n that puts delay cells on the pad's net ahead of the point where it
# branches to the register that needs them and to the logic that drives spi_miso. The mission constraints
# bound spi_cs_n to spi_miso by one core period, and the flow sessions that repair setup see those cells too
# late: on the build of commit 4e2fa3c two delay cells (1.74 ns) on that trunk left spi_cs_n to spi_miso at
# -0.235 ns in func, bist and jtag at the slow corner.
#
# This stage times the database in func mode at the slow corner on its extracted parasitics (BYPASS_SPEF),
# finds each failing path from an input port to an output port that runs through delay cells, and moves the
# path's first logic pin after them onto the net ahead of the first delay cell, through a new buffer placed
# beside that cell. It moves a pin only if its cell reaches output ports alone, with no register or macro
# in its fan-out, so that no register's hold check loses delay; the output ports' hold in the test modes
# (minimum output delay 0) is then met by the pad delays alone. It then routes the touched nets again,
# repairs antennas and fills the rows, as the clock sink stage does.
#
# BYPASS_INPUT and BYPASS_OUTPUT name the databases.

if {$::env(CORNERS) ne "slow"} {
  error "port_bypass: run at the slow corner alone, not $::env(CORNERS)"
}
read_db $::env(BUILD_DIR)/$::env(BYPASS_INPUT).odb
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(CLOCK_MAX_ROUTING_LAYER)
set block [ord::get_db_block]
read_constraints func
read_spef $::env(BYPASS_SPEF)

set delay_masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set buffer_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# True when every path from the output of inst ends at output ports, through combinational cells only
proc reaches_outputs_only {inst} {
  set seen [dict create]
  set todo [list $inst]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        set master [$next getMaster]
        set type [$master getType]
        if {$type eq "BLOCK" || [regexp {^sg13g2_(s?df|dl[hl]|dll|s?lgcp)} [$master getName]]} {
          return 0
        }
        if {[string match "PAD*" $type] || $type ne "CORE"} {
          continue
        }
        lappend todo $next
      }
    }
  }
  return 1
}

set moves {}
set moved [dict create]
set failing [find_timing_paths -from [all_inputs] -to [all_outputs] -path_delay max -slack_max 0 \
  -group_path_count 100 -endpoint_path_count 1]
puts "port_bypass: [llength $failing] failing paths from input to output ports in func mode at the slow corner"
foreach path_end $failing {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  # The path's pins in the order of the signal, from the start point on
  set pins [[$path_end path] pins]
  if {[get_full_name [lindex $pins 0]] ne $start} {
    set pins [lreverse $pins]
  }
  if {[get_full_name [lindex $pins 0]] ne $start} {
    error "port_bypass: the pins of the path from $start to $end do not begin at its start point"
  }
  set first_delay ""
  set head_net ""
  set target ""
  set in_run 0
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    set slash [string last / $pin_name]
    if {$slash < 0} {
      continue
    }
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {$master in $delay_masters} {
      if {$first_delay eq ""} {
        set first_delay $inst
        set head_net [[$inst findITerm A] getNet]
      }
      set in_run 1
    } elseif {$in_run && $master in $buffer_masters} {
      continue
    } elseif {$in_run} {
      set target [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      break
    }
  }
  if {$target eq ""} {
    puts "port_bypass: $start to $end, slack [get_property $path_end slack] ns, has no delay cell ahead of a logic pin; left"
    continue
  }
  if {![reaches_outputs_only [$target getInst]]} {
    puts "port_bypass: $start to $end: [[$target getInst] getName] reaches a register or macro; left"
    continue
  }
  set target_name "[[$target getInst] getName]/[[$target getMTerm] getName]"
  if {[dict exists $moved $target_name]} {
    puts "port_bypass: $start to $end: $target_name already moves for an earlier path"
    continue
  }
  dict set moved $target_name 1
  puts "port_bypass: $start to $end, slack [get_property $path_end slack] ns: [[$target getInst] getName]/[[$target getMTerm] getName] moves from [[$target getNet] getName] to [$head_net getName], ahead of [$first_delay getName]"
  lappend moves [list $target $head_net $first_delay]
}

# Make the moves: a buffer beside the first delay cell, on the trunk's head net, drives the moved pin
set bypass_master [[ord::get_db] findMaster $::env(BYPASS_BUFFER)]
if {$bypass_master eq "NULL"} {
  error "port_bypass: no cell $::env(BYPASS_BUFFER) (BYPASS_BUFFER) in the libraries"
}
remove_fillers
global_route -start_incremental
set new_cells {}
set touched [dict create]
set count 0
foreach move $moves {
  lassign $move target head_net first_delay
  set old_net [$target getNet]
  set name port_bypass_$count
  set buffer [odb::dbInst_create $block $bypass_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType SIGNAL
  [$buffer findITerm A] connect $head_net
  [$buffer findITerm X] connect $net
  $target disconnect
  $target connect $net
  set loc [$first_delay getLocation]
  $buffer setLocation [lindex $loc 0] [lindex $loc 1]
  $buffer setOrient [$first_delay getOrient]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  foreach touched_net [list $old_net $head_net $net] {
    dict set touched [$touched_net getName] $touched_net
  }
  incr count
}
puts "Pins moved ahead of hold delay cells: $count"

# Legalize the new buffers alone and route the touched nets again
eco_legalize_new_cells $new_cells "Bypass buffer"
eco_destroy_wires $touched
global_route -end_incremental -allow_congestion
if {$count > 0} {
  eco_route_detail $::env(BYPASS_OUTPUT)
}
eco_repair_antennas $::env(BYPASS_OUTPUT)
eco_fill
write_db $::env(BUILD_DIR)/$::env(BYPASS_OUTPUT).odb
