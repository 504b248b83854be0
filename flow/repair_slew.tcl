# Slew repair

# Repair slew, capacitance and fanout in two passes. The first pass splits nets over the fanout limit with
# sg13g2_buf_1 and leaves the slew of those buffers' own nets unchecked (up to 1.8 ns with the global routes
# of commit df276c9, and 1.22 ns at fanout18860 of its second ECO round). The margin allows for the
# extracted wires, which are slower than the estimates that the repair sees.
proc repair_slew {} {
  repair_design -slew_margin $::env(SLEW_MARGIN)
  repair_design -slew_margin $::env(SLEW_MARGIN)
}

# Pins over their slew limit as the timer reads them, ports and the pads' own pins aside
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -format end
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)" $line]} {
      continue
    }
    regexp {^\s*(\S+)} $line -> name
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      if {[get_ports -quiet $name] eq ""} {
        error "slew_violators: no pin or port $name in the report line: $line"
      }
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_IOPad* $master] || [string match bondpad* $master]} {
      continue
    }
    lappend pins $name
  }
  return $pins
}

# Buffer each net that still has a pin over its slew limit on the extracted wires, with a buffer at its
# driver. repair_design judges routed nets on its own estimate of their wires: in the third ECO round of the
# build of commit 5f67089 it left three pins 32 to 37 ps over at the slow corner, whose drivers (a hold delay
# cell and an sg13g2_a21oi_2) have no stronger size.
proc buffer_slew_violators {} {
  set nets {}
  foreach name [slew_violators] {
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set round [lindex [split [file tail $::env(ECO_CHANGES)] _] 0]
  set count 0
  foreach name $nets {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "buffer_slew_violators: $name has no single driving pin, left as it is"
      continue
    }
    set location [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation]
    set x [expr {[lindex $location 0] / double($dbu)}]
    set y [expr {[lindex $location 1] / double($dbu)}]
    set buffer slew_${round}_$count
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list $x $y] -buffer_name $buffer \
      -net_name ${buffer}_net
    puts "buffer_slew_violators: $name buffered at its driver [get_full_name $driver]"
    incr count
  }
  set left [slew_violators]
  puts "Nets buffered for slew: $count, pins left over their limit: [llength $left] [lrange $left 0 9]"
}
