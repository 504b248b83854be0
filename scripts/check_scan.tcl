# Scan chain check

set chain_count 8
set length_spread 10
set failures 0

proc fail {text} {
  puts "FAIL: $text"
  incr ::failures
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "Checking scan chains in $::env(CHECK_DB)"

source $::env(FLOW_DIR)/test_clock.tcl

# Give the clock and edge of a pin in test mode, or where its trace stops
proc clock_of {pin} {
  if {[catch {test_clock_of $pin} result]} {
    return [list $result rise]
  }
  return $result
}

# Give the input pins that a net reaches directly or through buffers that repair put on the way
proc loads_through_buffers {net} {
  set loads {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      if {$item eq "NULL"} {
        continue
      }
      foreach term [$item getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set cell [$term getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
          lappend next [[$cell findITerm X] getNet]
        } else {
          lappend loads $term
        }
      }
    }
    set frontier $next
  }
  return $loads
}

# Give the scan loads on a net: scan data pins of flops and data pins of lockup latches. A chain
# through an inverter is not followed and so fails.
proc scan_loads {net} {
  set loads {}
  foreach term [loads_through_buffers $net] {
    set master [[[$term getInst] getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
      lappend loads [$term getInst]
    }
  }
  return $loads
}

# Tell whether a net reaches a pad input through at most eight gates
proc reaches_pad {net pad} {
  set frontier [list $net]
  for {set depth 0} {$depth <= 8} {incr depth} {
    set next {}
    foreach item $frontier {
      foreach term [$item getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set cell [$term getInst]
        if {[$cell getName] eq $pad} {
          return 1
        }
        set master [$cell getMaster]
        if {[$master isPad] || [$master isBlock] || [string match sg13g2_sdf* [$master getName]]} {
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# Collect the scan flops and the sequential cells that must not remain. Spare flops are on no chain.
set scan_flops [dict create]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops [string match sg13g2_sdf* $master]
    continue
  }
  if {[string match sg13g2_df* $master]} {
    fail "[$inst getName] ($master) is not a scan flop"
  }
  if {[string match sg13g2_dl* $master] && ![string match sg13g2_dlygate* $master] && ![string match scan_lockup_* [$inst getName]]} {
    fail "[$inst getName] ($master) is a latch outside the chains"
  }
  if {![string match sg13g2_sdf* $master]} {
    continue
  }
  dict set scan_flops $inst 0
  if {[buffered_from [[$inst findITerm SCE] getNet]] ne $scan_enable} {
    fail "scan enable of [$inst getName] is not on the scan_en pad"
  }
}
puts "Scan flops: [dict size $scan_flops], spare flops left out: $spare_flops"

# Check that every clock gate's test enable repeats scan_en alone, so that capture tests its enable
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  if {[buffered_from [[$inst findITerm SCE] getNet]] ne $scan_enable} {
    fail "clock gate [$inst getName] has a test enable that is not the scan_en pad alone"
  }
  incr gates
}
if {$gates == 0} {
  fail "no clock gate found"
}
puts "Clock gates checked: $gates"

# Walk each chain from its scan input pad
set lengths {}
set chain_lists [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set loads [scan_loads [[[$block findInst u_pad_smp_data_$chain] findITerm p2c] getNet]]
  if {[llength $loads] != 1} {
    fail "chain $chain: smp_data\[$chain\] feeds [llength $loads] scan inputs"
    lappend lengths 0
    continue
  }
  set element [lindex $loads 0]
  set previous ""
  set previous_kind ""
  set flops 0
  set lockups 0
  set names {}
  while {$element ne ""} {
    if {[llength $names] > [dict size $scan_flops] + 100} {
      fail "chain $chain: runs in a loop"
      break
    }
    set master [[$element getMaster] getName]
    set name [$element getName]
    lappend names $name
    if {[string match sg13g2_dllrq* $master]} {
      incr lockups
      if {$previous_kind ne "flop"} {
        fail "chain $chain: lockup $name does not follow a flop"
      } elseif {[clock_of [$element findITerm GATE_N]] ne [clock_of [$previous findITerm CLK]]} {
        fail "chain $chain: lockup $name is not clocked like the flop ahead of it"
      }
      set tie [odb::dbNet_getFirstOutput [[$element findITerm RESET_B] getNet]]
      if {$tie eq "NULL" || ![string match sg13g2_tiehi* [[[$tie getInst] getMaster] getName]]} {
        fail "chain $chain: lockup $name has its reset not tied high"
      }
      set previous_kind lockup
      set lockup_after $previous
    } elseif {[string match sg13g2_sdf* $master]} {
      if {![dict exists $scan_flops $element]} {
        fail "chain $chain: $name is not a scan flop"
      } elseif {[dict get $scan_flops $element] != 0} {
        fail "chain $chain: $name was reached twice"
        break
      } else {
        dict set scan_flops $element [expr {$chain + 1}]
      }
      incr flops
      lassign [clock_of [$element findITerm CLK]] clock edge
      if {![string match clk_* $clock]} {
        fail "chain $chain: clock of $name comes from $clock"
      }
      if {$previous_kind eq "flop" || $previous_kind eq "lockup"} {
        set launcher [expr {$previous_kind eq "flop" ? $previous : $lockup_after}]
        lassign [clock_of [$launcher findITerm CLK]] launch_clock launch_edge
        if {$launch_edge eq "rise" && $edge eq "fall"} {
          fail "chain $chain: falling-edge $name follows a rising-edge flop"
        }
        set needs_lockup [expr {$launch_clock ne $clock && !($launch_edge eq "fall" && $edge eq "rise")}]
        if {$needs_lockup && $previous_kind eq "flop"} {
          fail "chain $chain: no lockup latch from $launch_clock to $clock ahead of $name"
        }
        if {!$needs_lockup && $previous_kind eq "lockup"} {
          fail "chain $chain: lockup latch ahead of $name where no domain changes"
        }
      }
      if {$previous_kind eq "flop" && [string match */meta* [$previous getName]]} {
        set follower ""
        foreach term [loads_through_buffers [[$previous findITerm Q] getNet]] {
          if {[[$term getMTerm] getName] eq "D"} {
            set follower [$term getInst]
          }
        }
        if {$follower ne $element} {
          fail "chain $chain: synchronizer stage [$previous getName] feeds $name, not its second stage"
        }
      }
      set previous_kind flop
    } else {
      fail "chain $chain: $name ($master) sits in the chain"
    }
    set previous $element
    set next [scan_loads [[$element findITerm Q] getNet]]
    if {[llength $next] > 1} {
      fail "chain $chain: $name feeds [llength $next] scan inputs"
    }
    set element [lindex $next 0]
  }

  # Check the tail reaches its host pad
  if {$previous ne ""} {
    if {$previous_kind ne "flop"} {
      fail "chain $chain: ends on a lockup latch"
    } elseif {[string match */meta* [$previous getName]]} {
      fail "chain $chain: ends on synchronizer stage [$previous getName]"
    }
    if {![reaches_pad [[$previous findITerm Q] getNet] u_pad_host_data_$chain]} {
      fail "chain $chain: tail [$previous getName] does not reach host_data\[$chain\]"
    }
  }
  puts "Chain $chain: $flops flops, $lockups lockup latches, head smp_data\[$chain\], tail [$previous getName]"
  lappend lengths $flops
  dict set chain_lists $chain $names
}

# Check the balance and that every scan flop is on a chain
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "Chain lengths from $shortest to $longest flops"
if {$longest - $shortest > $length_spread} {
  fail "chain lengths differ by [expr {$longest - $shortest}] flops, more than $length_spread"
}
set missing 0
dict for {inst chain} $scan_flops {
  if {$chain == 0} {
    if {$missing < 10} {
      fail "[$inst getName] is on no chain"
    }
    incr missing
  }
}
if {$missing > 0} {
  fail "$missing scan flops are on no chain"
}

# Compare the chain report with the database
if {[info exists ::env(SCAN_REPORT)]} {
  set input [open $::env(SCAN_REPORT)]
  set listed [dict create]
  while {[gets $input line] >= 0} {
    if {[regexp {^#} $line] || [regexp {^chain } $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\d+) \d+ (flop|lockup) \S+ (rise|fall) (\S+)$} $line -> chain kind edge name]} {
      fail "report line not understood: $line"
      continue
    }
    dict lappend listed $chain $name
  }
  close $input
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $listed $chain] || ![dict exists $chain_lists $chain] ||
        [dict get $listed $chain] ne [dict get $chain_lists $chain]} {
      fail "chain $chain in $::env(SCAN_REPORT) differs from the database"
    }
  }
  puts "Report $::env(SCAN_REPORT) compared"
}

if {$failures > 0} {
  puts "SCAN CHECK FAIL ($failures)"
  exit 1
}
puts "SCAN CHECK PASS"
