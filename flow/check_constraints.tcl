# Constraint check of one mode

read_db $::env(CHECK_DB)
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/read_constraints.tcl
set mode $::env(MODE)
set failures {}
puts "Checking the $mode constraints on $::env(CHECK_DB)"

# Read the constraints, keeping what the reader reports about names that match nothing
utl::teeStringBegin
read_constraints $mode
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {not found|no valid objects|matches nothing} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# Collect the timer's setup warnings, section by section
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set report [utl::redirectStringEnd]
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    set items($section) {}
  } elseif {$section ne "" && [regexp {^\s+(\S+)} $line -> item]} {
    lappend items($section) $item
  } elseif {[string trim $line] ne ""} {
    lappend failures "unread check_setup line: $line"
  }
}

# Give whether a pin is held by a tie cell
proc tied {name} {
  set pin [[ord::get_db_block] findITerm $name]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  set driver [odb::dbNet_getFirstOutput [$pin getNet]]
  return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# Keep what is left unconstrained. An endpoint with a slack is bounded by a path delay, a scan data pin has
# no driver until the chains are stitched, and a port that carries a clock is that clock's own pin. A spare
# flop has its clock pin on a tie cell until a metal change puts it to use, so it has no clock by design.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach section [array names items] {
  set kept {}
  foreach item $items($section) {
    if {[string match *unclocked* $section] && [string match spare_*/CLK $item] && [tied $item]} {
      continue
    }
    if {[string match *unconstrained* $section]} {
      set pin [get_pins -quiet $item]
      if {$pin eq ""} {
        if {$item in $clock_ports} {
          continue
        }
        set pin [get_ports -quiet $item]
      }
      if {$pin ne "" && [get_property $pin slack_max] ne "INF"} {
        continue
      }
      if {[string match */SCD $item] && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
        continue
      }
    }
    lappend kept $item
  }
  if {[llength $kept]} {
    lappend failures "[llength $kept] left of: $section [lrange $kept 0 9]"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $mode: $failure"
  }
  exit 1
}
puts "PASS $mode: every name matched and every endpoint is constrained"
