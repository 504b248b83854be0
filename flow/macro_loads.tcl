# Macro outputs over their capacitance limit on the routed database: a buffer beside each
#
# The survivor memory's read data registers lie some 250 um from its pins: on the build of commit 5eaeb79
# five of its A_DOUT nets carried 66 to 74.5 fF at the slow corner against the macro's 64 fF limit (sign-off
# electrical, twelfth whole run), which the ECO rounds' repair sessions did not mend. This stage extracts
# nothing itself: it times func mode at the slow corner on MACRO_LOAD_SPEF, the extraction of its input,
# and puts a MACRO_LOAD_BUFFER just outside the macro beside each macro output pin whose load is over its
# limit, so that the pin drives only the short wire to the buffer. It then routes the touched nets again,
# repairs antennas and fills the rows, as the antenna buffer stage does.
#
# MACRO_LOAD_INPUT and MACRO_LOAD_OUTPUT name the databases.

if {$::env(CORNERS) ne "slow"} {
  error "macro_loads: run at the slow corner alone, not $::env(CORNERS)"
}
read_db $::env(BUILD_DIR)/$::env(MACRO_LOAD_INPUT).odb
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(CLOCK_MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set output $::env(MACRO_LOAD_OUTPUT)
set ::clock_tree_built 1
read_constraints func
read_spef $::env(MACRO_LOAD_SPEF)
set_propagated_clock [all_clocks]

set buffer_master [[ord::get_db] findMaster $::env(MACRO_LOAD_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "macro_loads: no cell $::env(MACRO_LOAD_BUFFER) (MACRO_LOAD_BUFFER) in the libraries"
}

# The pins over their capacitance limit: each line "PIN LIMIT CAPACITANCE SLACK (VIOLATED)" of the report
set report $::env(BUILD_DIR)/reports/${output}_capacitance.rpt
report_check_types -max_capacitance -violators -digits 4 > $report
set stream [open $report]
set lines [split [read $stream] \n]
close $stream
set over {}
set listed 0
foreach line $lines {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin_name limit load slack]} {
    error "macro_loads: cannot read '$line' in $report"
  }
  incr listed
  set slash [string last / $pin_name]
  if {$slash < 0} {
    continue
  }
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$pin eq "NULL" || ![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
    error "macro_loads: $pin_name over its capacitance limit is no connected macro output"
  }
  if {[llength [[$pin getNet] getBTerms]] > 0} {
    error "macro_loads: [[$pin getNet] getName] reaches a port"
  }
  puts "macro_loads: $pin_name drives $load pF against $limit pF"
  lappend over $pin
}
puts "macro_loads: $listed pins over their capacitance limit, [llength $over] of them macro outputs"

# Put a buffer beside each pin, just outside the macro, and move the pin's loads onto the buffer's output
remove_fillers
global_route -start_incremental
set new_cells {}
set touched [dict create]
set index 0
foreach pin $over {
  set old_net [$pin getNet]
  set name macro_load_$index
  set buffer [eco_buffer_beside_pin $buffer_master $name $pin]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType SIGNAL
  foreach load [$old_net getITerms] {
    if {$load ne $pin} {
      $load disconnect
      $load connect $net
    }
  }
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm X] connect $net
  lappend new_cells $buffer
  dict set touched [$old_net getName] $old_net
  dict set touched [$net getName] $net
  puts "macro_loads: the loads of [[$pin getInst] getName]/[[$pin getMTerm] getName] move onto $name"
  incr index
}
puts "Macro outputs given a buffer: $index"

eco_route_buffers $new_cells "Macro load buffer" $touched $output
