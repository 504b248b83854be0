# Clock tree figures

set failures 0
proc fail {text} {
  puts "FAIL: $text"
  incr ::failures
}

set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}

# Take one corner, since the pin arrivals are the worst over all corners that are loaded
if {[llength $::env(CORNERS)] != 1} {
  puts "CLOCK FIGURES FAIL: load a single corner (CORNERS=slow)"
  exit 1
}

read_db $::env(CHECK_DB)
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/read_constraints.tcl
read_constraints $mode
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
puts "Clock figures of $::env(CHECK_DB) in mode $mode, corners $::env(CORNERS)"

# Find the tree. A database before clock tree synthesis has no clock buffers and no propagated
# latency worth reporting.
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr tree_buffers
  }
}
puts "Clock tree buffers: $tree_buffers"
if {$tree_buffers == 0} {
  puts "CLOCK FIGURES FAIL: no clock tree in the database"
  exit 1
}
# Routed parasitics where the database has them, else the placement estimate with clock wires on their own
# layers. Propagate the clocks first, since the estimate leaves out the wires of ideal clock nets.
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  puts "Parasitics: $::env(SPEF)"
} else {
  set_wire_rc -clock -layers "$::env(CLOCK_MIN_ROUTING_LAYER) $::env(CLOCK_MAX_ROUTING_LAYER)"
  estimate_parasitics -placement
  puts "Parasitics: placement estimate"
}

# Give the insertion delay at a register clock pin, from the clock edge that makes it active. A pin
# whose rising edge comes later than its falling edge sits behind an odd number of inverters, so its
# rising edge starts from the falling edge of the clock, half a period later.
proc insertion {pin clock} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || abs($rise) > 1e6} {
    return ""
  }
  if {[string is double -strict $fall] && abs($fall) < 1e6 && $rise > $fall} {
    set rise [expr {$rise - [get_property $clock period] / 2.0}]
  }
  return $rise
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high]
}

# Sort the register clock pins by clock, macros apart. The spare flops have their clock pins tied.
set pins [dict create]
set macro_pins [dict create]
set clock_of [dict create]
set unclocked {}
set shared 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match spare_* [get_full_name $pin]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[llength $clocks] > 1} {
    incr shared
    continue
  }
  set clock [lindex $clocks 0]
  set delay [insertion $pin $clock]
  set name [get_full_name $pin]
  if {$delay eq ""} {
    fail "no clock arrival at $name"
    continue
  }
  set key [get_name $clock]
  dict set clock_of $name $key
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    dict lappend macro_pins $key $delay
  } else {
    dict lappend pins $key $delay
  }
}

foreach name [lrange $unclocked 0 9] {
  fail "no clock reaches $name"
}
if {[llength $unclocked] > 10} {
  fail "[llength $unclocked] register clock pins have no clock"
}
if {$shared > 0} {
  puts "Register clock pins reached by several clocks, left out: $shared"
}

# Limits of the clock tree section in doc/spec/clocks.rst
set insertion_limit 3.0
set port_skew_percent 1.5
set utilization_limit 70.0

# Report each clock
puts "Insertion delay and skew at the $::env(CORNERS) corner, ns (core clock insertion at most $insertion_limit)"
puts [format "%-14s %7s %7s %7s %7s %7s" clock registers min mean max skew]
foreach clock [all_clocks] {
  set key [get_name $clock]
  if {![dict exists $pins $key]} {
    set source [lindex [get_property $clock sources] 0]
    if {$source ne "" && [get_property $source is_port] && [get_property $source direction] eq "output"} {
      puts [format "%-14s forwarded on port %s, no registers" $key [get_full_name $source]]
      continue
    }
    fail "clock $key reaches no register"
    continue
  }
  set delays [dict get $pins $key]
  lassign [spread $delays] low mean high
  puts [format "%-14s %7d %7.3f %7.3f %7.3f %7.3f" $key [llength $delays] $low $mean $high [expr {$high - $low}]]
  if {$key eq "clk_core" && $high > $insertion_limit} {
    fail [format "core clock insertion delay %.3f ns over %.1f ns" $high $insertion_limit]
  }
  if {[dict exists $macro_pins $key]} {
    lassign [spread [dict get $macro_pins $key]] low mean high
    puts [format "%-14s %7d %7.3f %7.3f %7.3f %7.3f" "  macros" [llength [dict get $macro_pins $key]] \
      $low $mean $high [expr {$high - $low}]]
  }
}

# Registers that face the ports: the first registers behind each input and the last ones ahead of each
# output, by interface and clock. Clock and reset pads are left out.
proc port_registers {port} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -unconstrained -group_path_count 1000 \
      -endpoint_path_count 1]
    set end endpoint
  } else {
    set paths [find_timing_paths -to $port -path_delay max -unconstrained -group_path_count 1000 \
      -endpoint_path_count 1000]
    set end startpoint
  }
  set found {}
  foreach path $paths {
    set pin [get_property $path $end]
    if {[get_property $pin is_port]} {
      continue
    }

    # Skip the chain heads, whose scan data pins also sit on the sample pads
    if {[get_property $pin lib_pin_name] in {SCD SCE}} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"] {
      lappend found [get_full_name $clock_pin]
    }
  }
  return [lsort -unique $found]
}

set skipped {jtag_trst_n}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped [get_full_name $source]
  }
}
puts "Registers at the ports, ns (skew at most $port_skew_percent% of the clock period within an interface and clock)"
puts [format "%-8s %-14s %7s %7s %7s %7s %7s" ports clock registers min mean max skew]
foreach prefix {smp host spi jtag} {
  set found [dict create]
  foreach port [get_ports ${prefix}_*] {
    if {[get_full_name $port] in $skipped} {
      continue
    }
    foreach pin_name [port_registers $port] {
      if {[dict exists $clock_of $pin_name]} {
        dict set found $pin_name [dict get $clock_of $pin_name]
      }
    }
  }
  if {[dict size $found] == 0} {
    fail "no registers found at the ${prefix}_* ports"
    continue
  }
  set by_clock [dict create]
  dict for {pin_name key} $found {
    dict lappend by_clock $key [insertion [get_pins $pin_name] [get_clocks $key]]
  }
  dict for {key delays} $by_clock {
    lassign [spread $delays] low mean high
    puts [format "%-8s %-14s %7d %7.3f %7.3f %7.3f %7.3f" ${prefix}_* $key [llength $delays] $low $mean $high \
      [expr {$high - $low}]]
    set limit [expr {$port_skew_percent / 100.0 * [get_property [get_clocks $key] period]}]
    if {$high - $low > $limit} {
      fail [format "skew %.3f ns at the ${prefix}_* registers of %s, over %.3f ns" [expr {$high - $low}] $key $limit]
    }
  }
}

# Core utilization, cells and macros over the core
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master isCore] && [$master getType] ne "CORE_SPACER")} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "Core utilization %.2f%% (at most %.0f%% after the tree)" $utilization $utilization_limit]
if {$utilization > $utilization_limit} {
  fail [format "core utilization %.2f%% over %.0f%%" $utilization $utilization_limit]
}

if {$failures > 0} {
  puts "CLOCK FIGURES FAIL ($failures)"
  exit 1
}
puts "CLOCK FIGURES PASS"
