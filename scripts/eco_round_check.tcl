# ECO round timing against sign-off

set script [file normalize [info script]]

# Time a round's input database as the round's repair sessions see it, when ECO_CHECK_STEP is set: the
# round's own SPEF over its own estimate (eco_read_parasitics), in one sign-off mode at one corner
if {[info exists ::env(ECO_CHECK_STEP)]} {
  read_db $::env(BUILD_DIR)/$::env(ECO_CHECK_INPUT).odb
  source $::env(FLOW_DIR)/read_libraries.tcl
  source $::env(FLOW_DIR)/read_constraints.tcl
  source $::env(FLOW_DIR)/eco_netlist.tcl
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  read_constraints $::env(ECO_CHECK_MODE)
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  remove_fillers
  set estimated [eco_read_parasitics $::env(ECO_CHECK_ESTIMATE) $::env(ECO_VIEW_SPEF)]
  puts "estimated [llength $estimated]"
  puts "setup [expr {1e9 * [sta::worst_slack_cmd max]}]"
  puts "hold [expr {1e9 * [sta::worst_slack_cmd min]}]"
  report_checks -path_delay max -format end -digits 3
  report_checks -path_delay min -format end -digits 3
  puts "step $::env(ECO_CHECK_STEP) done"
  exit 0
}

package require json
set failures 0
set work $::env(ECO_CHECK_DIR)
set rounds $::env(ECO_CHECK_ROUNDS)
set corners $::env(ECO_CHECK_CORNERS)
set modes $::env(ECO_CHECK_MODES)
set jobs $::env(ECO_CHECK_JOBS)
file mkdir $work

source [file join [file dirname $script] steps.tcl]

# Give the first value of the lines of one kind
proc value_of {lines kind} {
  lindex [lsearch -inline -regexp $lines "^$kind "] 1
}

# Time each round's input with the round's own parasitics, in every mode at every corner
set steps {}
foreach round $rounds {
  lassign [split $round :] name input
  foreach corner $corners {
    set flow_corner [lindex [split $corner _] 0]
    set spef $::env(BUILD_DIR)/${name}_${flow_corner}_input.spef
    if {[info exists ::env(ECO_CHECK_SPEF)]} {
      set spef $::env(ECO_CHECK_SPEF)
    }
    if {![file exists $spef]} {
      fail "$name $corner: no SPEF $spef"
      continue
    }
    foreach mode $modes {
      lappend steps [list view:$name:$mode:$corner "openroad -threads 1" [list ECO_CHECK_STEP view ECO_CHECK_INPUT $input \
        ECO_CHECK_MODE $mode CORNERS $flow_corner ECO_VIEW_SPEF $spef \
        ECO_CHECK_ESTIMATE $::env(ECO_ESTIMATE_$name)]]
    }
  }
}
set results [run_steps $steps $jobs $work $script eco_round_check]

# Compare the worst slack of each round, mode and corner with the sign-off run on the round's input, within
# 2% of the core period
set rows {}
foreach round $rounds {
  lassign [split $round :] name input
  set report [file join $work $name so report.json]
  if {![file exists $report]} {
    fail "$name: no sign-off report $report"
    continue
  }
  set channel [open $report]
  set figures [dict get [json::json2dict [read $channel]] figures]
  close $channel
  if {![dict exists $figures period_ns]} {
    fail "$name: no period in $report"
    continue
  }
  set limit [expr {0.02 * [dict get $figures period_ns]}]
  foreach corner $corners {
    foreach mode $modes {
      if {![dict exists $results view:$name:$mode:$corner]} {
        fail "$name $mode $corner: not timed"
        continue
      }
      set lines [dict get $results view:$name:$mode:$corner]
      set estimated [value_of $lines estimated]
      if {$estimated ne "" && $estimated != 0} {
        fail "$name $mode $corner: $estimated loaded nets without parasitics from the SPEF"
      }
      foreach check {setup hold} {
        set key ${check}_slack_${mode}_${corner}_ns
        set value [value_of $lines $check]
        if {![dict exists $figures $key] || ![string is double -strict $value]} {
          fail "$name $mode $corner: no $check slack to compare ($key)"
          continue
        }
        set reference [dict get $figures $key]
        set difference [expr {$value - $reference}]
        lappend rows [format "%-5s %-5s %-8s %-16s %9.4f %9.4f %8.4f %7.4f" $name $check $mode $corner \
          $value $reference $difference $limit]
        if {abs($difference) > $limit} {
          fail "$name $mode $corner: $check slack $value ns in the round against sign-off's $reference ns"
        }
      }
    }
  }
}

puts [format "%-5s %-5s %-8s %-16s %9s %9s %8s %7s" round check mode corner round sign-off diff limit]
foreach row $rows {
  puts $row
}
if {$failures > 0} {
  puts "ECO ROUND CHECK FAIL ($failures)"
  exit 1
}
puts "ECO ROUND CHECK PASS"
