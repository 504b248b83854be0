# Worst paths with their stages and place

read_db $::env(CHECK_DB)
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]] core_x core_y

set delay max
if {[info exists ::env(PATH_DELAY)]} {
  set delay $::env(PATH_DELAY)
}
set count 10
if {[info exists ::env(PATH_COUNT)]} {
  set count $::env(PATH_COUNT)
}
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}

# Read the parasitics, or fail: an estimate would give other paths than sign-off's. PARASITICS=placement
# asks for the estimate on purpose, for a placed database before the clock tree.
set placement [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"}]
if {$placement} {
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clocks but the host clocks"
} else {
  if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
    puts "PATH TABLE FAIL: no SPEF given"
    exit 1
  }
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
}

proc is_buffer {master} {
  foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_antennanp} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Give a place in core coordinates, um
proc place {inst} {
  lassign [$inst getLocation] x y
  return [format "(%.0f, %.0f)" [expr {($x - $::core_x) / double($::dbu)}] [expr {($y - $::core_y) / double($::dbu)}]]
}

set rows {}
read_constraints $mode
if {$placement} {
  foreach clock [get_clocks -quiet {clk_host clk_host_out}] {
    set_propagated_clock $clock
  }
} else {
  set_propagated_clock [all_clocks]
}
foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  set logic 0
  set buffers 0
  set longest_chain 0
  set chain 0
  foreach inst [lrange $cells 1 end-1] {
    if {[is_buffer [[$inst getMaster] getName]]} {
      incr buffers
      incr chain
      set longest_chain [expr {max($longest_chain, $chain)}]
    } else {
      incr logic
      set chain 0
    }
  }
  set xs {}
  set ys {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
    [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  lappend rows [list $mode [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] $logic $buffers $longest_chain \
    [place [lindex $cells 0]] [place [lindex $cells end]] [format %.0f $extent]]
}

# Print the worst paths
if {[llength $rows] == 0} {
  puts "PATH TABLE FAIL: no paths found"
  exit 1
}
puts "Worst $delay paths, mode $mode, corner $::env(CORNERS), parasitics $parasitics"
puts "mode|slack|startpoint|endpoint|logic cells|buffers|longest buffer run|start (x, y) um|end (x, y) um|path extent um"
foreach row [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]] {
  lset row 1 [format %.3f [lindex $row 1]]
  puts [join $row |]
}
puts "PATH TABLE DONE"
