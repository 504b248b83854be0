# Hand-off view read-back

set script [file normalize [info script]]
set design cashew_rx

source [file join [file dirname $script] .. flow corner_libraries.tcl]

# Run one step in the tool that reads its view, when HANDOFF_STEP names it
if {[info exists ::env(HANDOFF_STEP)]} {
  switch $::env(HANDOFF_STEP) {
    lef {
      read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
      read_lef $::env(HANDOFF_FILE)
      set master [[ord::get_db] findMaster $design]
      if {$master eq "NULL"} {
        error "no macro $design in $::env(HANDOFF_FILE)"
      }
      puts "size [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]"
      foreach term [$master getMTerms] {
        puts "port [$term getName] [string tolower [$term getIoType]] [$term getSigType]"
      }
      puts "obstructions [llength [$master getObstructions]]"
    }

    netlist {
      foreach lef [concat $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
          $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
      }
      read_verilog $::env(HANDOFF_FILE)
      link_design $design
      set block [ord::get_db_block]
      foreach term [$block getBTerms] {
        puts "port [$term getName] [string tolower [$term getIoType]] [$term getSigType]"
      }
      puts "instances [llength [$block getInsts]]"
    }

    liberty {
      read_liberty $::env(HANDOFF_FILE)
      set cell [get_lib_cells */$design]
      if {[llength $cell] != 1} {
        error "no cell $design in $::env(HANDOFF_FILE)"
      }
      set ports [$cell liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        set bits [list $port]
        if {[$port is_bus]} {
          set bits {}
          set members [$port member_iterator]
          while {[$members has_next]} {
            lappend bits [$members next]
          }
          $members finish
        }
        foreach bit $bits {
          puts "port [get_full_name $bit] [sta::liberty_port_direction $bit]"
        }
      }
      $ports finish

      # Give the delay of every clock-to-output and combinational arc, at no load, in a one-instance design
      set wrapper [file join $::env(HANDOFF_WORK) [file rootname [file tail $::env(HANDOFF_FILE)]]_wrapper.v]
      set output [open $wrapper w]
      puts $output "module wrapper ();\n  $design u_chip ();\nendmodule"
      close $output
      read_verilog $wrapper
      link_design wrapper
      foreach arcs [$cell timing_arc_sets] {
        if {[$arcs from] eq "NULL"} {
          continue
        }
        set from [[$arcs from] bus_name]
        set to [[$arcs to] bus_name]
        set delays {}
        if {[$arcs role] in {"Reg Clk to Q" combinational}} {
          sta::redirect_string_begin
          report_dcalc -from [get_pins u_chip/$from] -to [get_pins u_chip/$to] -digits 4
          set text [sta::redirect_string_end]
          set delays [regexp -all -inline {Delay = [-0-9.]+} $text]
          if {[llength $delays] == 0} {
            error "no delay for the arc from $from to $to"
          }
        }
        puts "arc $from $to {[$arcs role]} [tcl::mathfunc::max 0 {*}[lmap delay $delays { lindex $delay 2 }]]"
      }
    }

    host {
      read_liberty $::env(HANDOFF_FILE)
      set input [open $::env(HANDOFF_FILE)]
      set liberty [read $input]
      close $input

      # Put the chip on a board that clocks it and captures the host bus with host_clk
      set ports {input clk_core output host_clk output host_valid}
      foreach bus {host_data host_tag} {
        if {![regexp [format {type \("%s"\) \{[^\}]*bit_from : (\d+);[^\}]*bit_to : (\d+);} $bus] $liberty -> from to]} {
          error "no bus $bus in $::env(HANDOFF_FILE)"
        }
        lappend ports "output \[$from:$to\]" $bus
      }
      set board [file join $::env(HANDOFF_WORK) board_$::env(HANDOFF_CORNER).v]
      set output [open $board w]
      puts $output "module board ([join [lmap {direction name} $ports { set name }] {, }]);"
      foreach {direction name} $ports {
        puts $output "  $direction $name;"
      }
      puts $output "  $design u_chip ([join [lmap {direction name} $ports { string cat . $name ( $name ) }] {, }]);"
      puts $output "endmodule"
      close $output
      read_verilog $board
      link_design board

      # Take the clocks, margins, derates, loads and host bus budget from the func SDC view, with host_clk
      # generated on the board from clk_core through the Liberty arc, as the chip divides it
      set input [open $::env(HANDOFF_SDC)]
      set lines [split [read $input] \n]
      close $input
      set divide 1
      set constraints {}
      foreach line $lines {
        if {[regexp {^create_generated_clock -name (clk_host|clk_host_out) .*-divide_by (\d+)} $line -> name ratio]} {
          set divide [expr {$divide * $ratio}]
          if {$name eq "clk_host_out"} {
            lappend constraints "create_generated_clock -name clk_host_out -source \[get_ports clk_core\]\
              -divide_by $divide \[get_ports host_clk\]"
          }
        } elseif {[regexp {^(create_clock -name clk_core |set_timing_derate )} $line]
            || [regexp {^(set_clock_uncertainty|set_propagated_clock) .*\m(clk_core|clk_host_out)\M} $line]
            || [regexp {^(set_output_delay|set_load) .*get_ports \{host_} $line]} {
          lappend constraints $line
        }
      }

      # The bus leaves on the falling clk_host edge, the rising clk_core edge two core periods before the
      # host_clk edge that captures it, where the Liberty arcs start. Move the setup launch edge back by one
      # core period from the default, and check hold against the host_clk edge half a host period before
      # each launch, as the chip's own constraints do.
      lappend constraints "set_multicycle_path -setup -start 2 -from \[get_clocks clk_core\] -to \[get_clocks clk_host_out\]"
      lappend constraints "set_multicycle_path -hold -start 3 -from \[get_clocks clk_core\] -to \[get_clocks clk_host_out\]"
      set sdc [file join $::env(HANDOFF_WORK) board_$::env(HANDOFF_CORNER).sdc]
      set output [open $sdc w]
      puts $output [join $constraints \n]
      close $output
      read_sdc $sdc
      set_operating_conditions -analysis_type on_chip_variation
      report_checks -path_delay min_max -to [get_ports host_valid] -format full_clock_expanded

      puts "period [get_property [get_clocks clk_host_out] period]"
      foreach port [get_ports {host_data[*] host_tag[*] host_valid}] {
        puts "slack [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
      }
    }

    timing {
      read_corner_libraries $::env(HANDOFF_CORNER)
      read_verilog $::env(HANDOFF_FILE)
      link_design $design
      read_sdc $::env(HANDOFF_SDC)
      read_spef $::env(HANDOFF_SPEF)

      # Time as sign-off does, with on-chip variation, recovery, removal and clock gating checks
      set_operating_conditions -analysis_type on_chip_variation
      set ::sta_recovery_removal_checks_enabled 1
      set ::sta_gated_clock_checks_enabled 1

      # Count the drivers that the SPEF leaves without parasitics although they have loads. Port nets, which
      # join the pads by abutment, and drivers without loads have no wires.
      sta::redirect_string_begin
      report_parasitic_annotation -report_unannotated
      set annotation [sta::redirect_string_end]
      if {![regexp {Found \d+ unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "cannot read the parasitic annotation report"
      }
      set unannotated 0
      foreach line [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1] \n] {
        set name [string trim $line]
        if {$name eq "" || [llength [get_ports -quiet $name]] || [string match u_pad_*/pad $name]} {
          continue
        }
        set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
        if {[llength $loads] > 0} {
          incr unannotated
        }
      }
      puts "unannotated [expr {$unannotated + $partial}]"
      puts "period [get_property [get_clocks clk_core] period]"
      puts "setup [expr {1e9 * [sta::worst_slack_cmd max]}]"
      puts "hold [expr {1e9 * [sta::worst_slack_cmd min]}]"
    }

    default {
      error "handoff_check: unknown step $::env(HANDOFF_STEP)"
    }
  }
  puts "step $::env(HANDOFF_STEP) done"
  exit 0
}

package require json
set failures 0
set dir $::env(HANDOFF_DIR)
set corners $::env(HANDOFF_CORNERS)
set modes $::env(HANDOFF_MODES)
set ::env(HANDOFF_WORK) [file join $dir check]
file mkdir $::env(HANDOFF_WORK)
puts "handoff_check: views in $dir, sign-off figures from $::env(HANDOFF_REFERENCE)"

source [file join [file dirname $script] steps.tcl]

# Give the values of the lines of one kind, each without its first word
proc lines_of {lines kind} {
  lmap line [lsearch -all -inline -regexp $lines "^$kind "] { lrange $line 1 end }
}

# Check that every view is there
set views [list $design.gds $design.lef $design.v ${design}_pg.v]
foreach corner $corners {
  lappend views ${design}_$corner.lib ${design}_$corner.spef
}
foreach mode $modes {
  lappend views ${design}_$mode.sdc
}
foreach view $views {
  set file [file join $dir $view]
  if {![file exists $file] || [file size $file] == 0} {
    fail "$view is missing or empty"
  } else {
    puts "handoff_check: found $view ([file size $file] bytes)"
  }
}
if {$failures > 0} {
  puts "HANDOFF CHECK FAIL ($failures)"
  exit 1
}

# Read the abstract and both netlists in OpenROAD, and each Liberty in OpenSTA
set jobs [list \
  [list lef "openroad -threads 1" [list HANDOFF_STEP lef HANDOFF_FILE [file join $dir $design.lef]]] \
  [list netlist:plain "openroad -threads 1" [list HANDOFF_STEP netlist HANDOFF_FILE [file join $dir $design.v]]] \
  [list netlist:supplies "openroad -threads 1" \
    [list HANDOFF_STEP netlist HANDOFF_FILE [file join $dir ${design}_pg.v]]]]
foreach corner $corners {
  lappend jobs [list liberty:$corner sta \
    [list HANDOFF_STEP liberty HANDOFF_FILE [file join $dir ${design}_$corner.lib]]]
  lappend jobs [list host:$corner sta [list HANDOFF_STEP host HANDOFF_CORNER $corner \
    HANDOFF_FILE [file join $dir ${design}_$corner.lib] HANDOFF_SDC [file join $dir ${design}_func.sdc]]]
}
set results [run_steps $jobs $::env(HANDOFF_JOBS) $::env(HANDOFF_WORK) $script handoff_check]

# Compare the ports of every view with the plain netlist
set netlist_ports [lsort [lmap port [lines_of [dict get $results netlist:plain] port] { lrange $port 0 1 }]]
set instances [lindex [lines_of [dict get $results netlist:plain] instances] 0 0]
puts "handoff_check: netlist has [llength $netlist_ports] ports, $instances instances"
set supply_ports [lsort [lmap port [lines_of [dict get $results netlist:supplies] port] { lrange $port 0 1 }]]
set signal_ports [lsort [lmap port [lines_of [dict get $results lef] port] {
  if {[lindex $port 2] ne "SIGNAL"} continue
  lrange $port 0 1
}]]
if {[llength $netlist_ports] == 0} {
  fail "the netlist has no ports"
}
foreach {label ports} [list "netlist with supplies" $supply_ports "LEF abstract" $signal_ports] {
  foreach port $netlist_ports {
    if {$port ni $ports} {
      fail "$label lacks port $port"
    }
  }
}
set size [lindex [lines_of [dict get $results lef] size] 0]
puts "handoff_check: LEF abstract $size um, [llength $signal_ports] signal pins"

# Compare the Liberty views: the same ports and arcs at every corner, and every delay slower at the slower corner
set previous ""
foreach corner $corners {
  set lines [dict get $results liberty:$corner]
  set ports [lsort [lines_of $lines port]]
  set arcs [lines_of $lines arc]
  foreach port $netlist_ports {
    if {$port ni $ports} {
      fail "liberty $corner lacks port $port"
    }
  }
  if {[llength $arcs] == 0} {
    fail "liberty $corner has no arcs"
  }
  if {$previous ne ""} {
    lassign $previous previous_corner previous_arcs
    if {[lmap arc $arcs { lrange $arc 0 2 }] ne [lmap arc $previous_arcs { lrange $arc 0 2 }]} {
      fail "liberty $corner has other arcs than $previous_corner"
    } else {
      foreach arc $arcs previous_arc $previous_arcs {
        if {[lindex $arc 3] > 0 && [lindex $arc 3] >= [lindex $previous_arc 3]} {
          fail "liberty $corner: [lrange $arc 0 2] takes [lindex $arc 3] ns,\
            not less than [lindex $previous_arc 3] ns at $previous_corner"
        }
      }
    }
  }
  puts "handoff_check: liberty $corner has [llength $ports] ports and [llength $arcs] arcs"
  set previous [list $corner $arcs]
}

# Compare the output slack of the host bus, timed on a board from each Liberty view, with sign-off's in func
# mode, within 2% of the host_clk period. The two arcs of a path cannot share the clock path that launch and
# capture have in common inside the chip, so the views read lower by the reconvergence credit that sign-off
# gives it, a few tenths of a nanosecond.
set reference_dir [file join [file dirname $::env(HANDOFF_REFERENCE)] timing func]
puts [format "%-16s %-14s %-6s %10s %10s %9s %9s" corner port check sign-off liberty "diff" limit]
foreach corner $corners {
  set lines [dict get $results host:$corner]
  set period [lindex [lines_of $lines period] 0 0]
  set slacks [lines_of $lines slack]
  if {![string is double -strict $period] || [llength $slacks] == 0} {
    fail "host bus $corner: no slack from the Liberty view"
    continue
  }
  set table [file join $reference_dir $corner sta.tsv]
  set reference [dict create]
  if {[catch {open $table} input]} {
    fail "host bus $corner: cannot read sign-off's $table"
    continue
  }
  while {[gets $input line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 2] in {"output setup" "output hold"}} {
      set key [list [lindex $fields 5] [lindex [lindex $fields 2] 1]]
      set value [lindex $fields 4]
      if {![dict exists $reference $key] || $value < [dict get $reference $key]} {
        dict set reference $key $value
      }
    }
  }
  close $input
  set limit [expr {0.02 * $period}]
  foreach slack $slacks {
    lassign $slack port setup hold
    foreach check {setup hold} value [list $setup $hold] {
      if {![dict exists $reference [list $port $check]]} {
        fail "host bus $corner: sign-off gives no $check slack of $port in $table"
        continue
      }
      set signoff [dict get $reference [list $port $check]]
      if {![string is double -strict $value]} {
        fail "host bus $corner: no $check slack of $port from the Liberty view"
        continue
      }
      set difference [expr {$value - $signoff}]
      puts [format "%-16s %-14s %-6s %10.4f %10.4f %9.4f %9.4f" $corner $port $check $signoff $value $difference $limit]
      if {abs($difference) > $limit} {
        fail "host bus $corner: $check slack of $port $value ns from the Liberty view against sign-off's $signoff ns"
      }
    }
  }
}

# Time the netlist with each SPEF and SDC in OpenSTA
set jobs {}
foreach mode $modes {
  foreach corner $corners {
    lappend jobs [list timing:$mode:$corner sta [list HANDOFF_STEP timing HANDOFF_CORNER $corner \
      HANDOFF_FILE [file join $dir $design.v] HANDOFF_SDC [file join $dir ${design}_$mode.sdc] \
      HANDOFF_SPEF [file join $dir ${design}_$corner.spef]]]
  }
}
set results [run_steps $jobs $::env(HANDOFF_JOBS) $::env(HANDOFF_WORK) $script handoff_check]

# Compare the worst slack of each mode and corner with sign-off's, within 2% of the mode's period
set input [open $::env(HANDOFF_REFERENCE)]
set figures [dict get [json::json2dict [read $input]] figures]
close $input
puts [format "%-8s %-16s %-6s %10s %10s %9s %9s" mode corner check sign-off handoff "diff" limit]
foreach mode $modes {
  foreach corner $corners {
    set lines [dict get $results timing:$mode:$corner]
    set period [lindex [lines_of $lines period] 0 0]
    if {[llength $lines] > 0 && [lindex [lines_of $lines unannotated] 0 0] != 0} {
      fail "$mode $corner: [lindex [lines_of $lines unannotated] 0 0] drivers without parasitics"
    }
    foreach check {setup hold} {
      set key ${check}_slack_${mode}_${corner}_ns
      set value [lindex [lines_of $lines $check] 0 0]
      if {![dict exists $figures $key] || ![string is double -strict $value] || ![string is double -strict $period]} {
        fail "$mode $corner: no $check slack to compare ($key)"
        continue
      }
      set reference [dict get $figures $key]
      set difference [expr {$value - $reference}]
      set limit [expr {0.02 * $period}]
      puts [format "%-8s %-16s %-6s %10.4f %10.4f %9.4f %9.4f" $mode $corner $check $reference $value $difference $limit]
      if {abs($difference) > $limit} {
        fail "$mode $corner: $check slack $value ns against sign-off's $reference ns"
      }
    }
  }
}

if {$failures > 0} {
  puts "HANDOFF CHECK FAIL ($failures)"
  exit 1
}
puts "HANDOFF CHECK PASS"
