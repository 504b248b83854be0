# Macro input antennas on the routed database: a buffer beside each macro input that still breaks the
# antenna rules
#
# The ECO rounds repair antennas with diodes and jumpers (flow/eco_common.tcl). On the build of commit
# 12f5da9 one net kept its violation through every round and the two stages after them:
# net16952, from wire16953 (sg13g2_buf_8) about 400 um away to u_core/g_hist[7].u_hist/u_mem/A_DIN[12], with a
# cumulative Metal3 ratio of 260 against 200 at the macro pin, although 13 diodes sat on the net. The
# macro's LEF gives that pin a gate area from Metal2 up, so the long Metal3 run reaches the gate before
# any diffusion. This stage puts an ANTENNA_BUFFER beside each macro input pin that check_antennas still
# reports, so that the pin sees only the short wire from the buffer's output, then routes the touched nets
# again, repairs antennas and fills the rows. A violation on a pin that is not a macro input stops the
# stage, since a buffer would not mend it.
#
# ANTENNA_BUFFER_INPUT and ANTENNA_BUFFER_OUTPUT name the databases.

read_db $::env(BUILD_DIR)/$::env(ANTENNA_BUFFER_INPUT).odb
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(CLOCK_MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set output $::env(ANTENNA_BUFFER_OUTPUT)

set buffer_master [[ord::get_db] findMaster $::env(ANTENNA_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "antenna_buffers: no cell $::env(ANTENNA_BUFFER) (ANTENNA_BUFFER) in the libraries"
}

# The violating pins of the report: each "Pin:" section of a "Net:" that holds a VIOLATED line
set report $::env(BUILD_DIR)/reports/${output}_input_antennas.rpt
set count [check_antennas -report_file $report]
set stream [open $report]
set lines [split [read $stream] \n]
close $stream
set violations {}
set net_name ""
set pin_name ""
foreach line $lines {
  if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
    set pin_name ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
  } elseif {[string match *VIOLATED* $line]} {
    if {$net_name eq "" || $pin_name eq ""} {
      error "antenna_buffers: a violation outside a net and pin section of $report: $line"
    }
    if {[lsearch -exact $violations [list $net_name $pin_name]] < 0} {
      lappend violations [list $net_name $pin_name]
    }
  }
}
puts "antenna_buffers: check_antennas reports $count nets, [llength $violations] violating pins"
if {$count > 0 && [llength $violations] == 0} {
  error "antenna_buffers: $count violating nets, but no violating pin read from $report"
}

# Find each pin in the database; only macro inputs are mended here
set targets {}
foreach violation $violations {
  lassign $violation net_name pin_name
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    error "antenna_buffers: no instance for the violating pin $pin_name"
  }
  set pin [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne $net_name} {
    error "antenna_buffers: the violating pin $pin_name is not on $net_name"
  }
  if {![[$inst getMaster] isBlock] || ![$pin isInputSignal]} {
    error "antenna_buffers: the violating pin $pin_name on $net_name is no macro input"
  }
  lappend targets $pin
}

# Put a buffer beside each pin, just outside the macro, and move the pin onto the buffer's output
remove_fillers
global_route -start_incremental
set new_cells {}
set touched [dict create]
set index 0
foreach pin $targets {
  set old_net [$pin getNet]
  set name antenna_buffer_$index
  set buffer [eco_buffer_beside_pin $buffer_master $name $pin]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType SIGNAL
  [$buffer findITerm A] connect $old_net
  [$buffer findITerm X] connect $net
  $pin disconnect
  $pin connect $net
  lappend new_cells $buffer
  dict set touched [$old_net getName] $old_net
  dict set touched [$net getName] $net
  puts "antenna_buffers: [[$pin getInst] getName]/[[$pin getMTerm] getName] moves from [$old_net getName] onto $name"
  incr index
}
puts "Macro inputs given an antenna buffer: $index"

eco_route_buffers $new_cells "Antenna buffer" $touched $output
