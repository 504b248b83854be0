# Netlist changes of an ECO, written by the timing session and replayed on a fresh copy of the routed
# database by the routing session

# Snapshot of the signal netlist and placement: instance -> {master x y orient}, instance pin -> net
proc eco_snapshot {block} {
  set insts [dict create]
  set pins [dict create]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set insts $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set pins [list $name [[$iterm getMTerm] getName]] [$net getName]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
  return [list $insts $pins $nets]
}

# Write the changes from snapshot `before` to snapshot `after` as replay commands, and return their count
proc eco_write_changes {before after file} {
  lassign $before insts0 pins0 nets0
  lassign $after insts1 pins1 nets1
  set out [open $file w]
  puts $out "# ECO netlist changes, written by flow/eco_edit.tcl"
  set count 0
  dict for {name _} $nets1 {
    if {![dict exists $nets0 $name]} {
      puts $out [list eco_add_net $name]
      incr count
    }
  }
  dict for {name place} $insts1 {
    if {![dict exists $insts0 $name]} {
      puts $out [list eco_add_inst $name {*}$place]
      incr count
    } elseif {[dict get $insts0 $name] ne $place} {
      puts $out [list eco_set_inst $name {*}$place]
      incr count
    }
  }
  dict for {key net} $pins1 {
    if {![dict exists $pins0 $key] || [dict get $pins0 $key] ne $net} {
      puts $out [list eco_connect {*}$key $net]
      incr count
    }
  }
  dict for {key net} $pins0 {
    if {[dict exists $insts1 [lindex $key 0]] && ![dict exists $pins1 $key]} {
      puts $out [list eco_connect {*}$key ""]
      incr count
    }
  }
  dict for {name _} $insts0 {
    if {![dict exists $insts1 $name]} {
      puts $out [list eco_remove_inst $name]
      incr count
    }
  }
  dict for {name _} $nets0 {
    if {![dict exists $nets1 $name]} {
      puts $out [list eco_remove_net $name]
      incr count
    }
  }
  close $out
  return $count
}

# Replay commands. Each notes the nets whose wires must go, in ::eco_touched, and the instances and nets
# that it deletes, in ::eco_removed (name -> inst or net).
set ::eco_touched [dict create]
set ::eco_removed [dict create]
proc eco_touch_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::eco_touched [$net getName] 1
    }
  }
}
proc eco_find {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    error "eco replay: no [string tolower $kind] $name"
  }
  return $object
}
proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco replay: no master $name"
  }
  return $master
}
proc eco_add_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}
proc eco_place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
proc eco_add_inst {name master x y orient} {
  set inst [odb::dbInst_create [ord::get_db_block] [eco_master $master] $name]
  eco_place $inst $x $y $orient
}
proc eco_set_inst {name master x y orient} {
  set inst [eco_find Inst $name]
  eco_touch_inst $inst
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [eco_master $master]
  }
  eco_place $inst $x $y $orient
}
proc eco_connect {inst_name pin net_name} {
  set inst [eco_find Inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco replay: no pin $inst_name/$pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] 1
    $iterm disconnect
  }
  if {$net_name ne ""} {
    $iterm connect [eco_find Net $net_name]
    dict set ::eco_touched $net_name 1
  }
}
proc eco_remove_inst {name} {
  set inst [eco_find Inst $name]
  eco_touch_inst $inst
  odb::dbInst_destroy $inst
  dict set ::eco_removed $name inst
}
proc eco_remove_net {name} {
  dict unset ::eco_touched $name
  odb::dbNet_destroy [eco_find Net $name]
  dict set ::eco_removed $name net
}

# Copy a SPEF without the nets in the dict `drop`, whose wires an earlier session's changes made stale, and
# without the nets and instances in the dict `gone` (name -> inst or net), which those changes deleted. A
# coupling capacitor to a node of a deleted net or instance goes too, since that wire is gone and the STA
# cannot find the node (STA-1648, STA-1650). Names compare without their escapes. Returns the count of nets
# left out.
proc eco_spef_without {in out drop gone} {
  set names [dict create]
  dict for {name _} $drop {
    dict set names [string map {\\ {}} $name] 1
  }
  set deleted [dict create]
  dict for {name kind} $gone {
    dict set deleted [string map {\\ {}} $name] 1
    if {$kind eq "net"} {
      dict set names [string map {\\ {}} $name] 1
    }
  }
  set map [dict create]
  set fin [open $in r]
  set fout [open $out w]
  set section header
  set dropped 0
  set couplings 0
  set skip 0
  set capacitors 0
  set coupled [expr {[dict size $deleted] > 0}]
  while {[gets $fin line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      set section map
    } elseif {$line eq "*PORTS"} {
      set section ports
    } elseif {$section eq "map" && [string match {\*[0-9]*} $line]} {
      dict set map [lindex [split $line] 0] [string map {\\ {}} [string range $line [string first " " $line]+1 end]]
    } elseif {[string match {\*D_NET *} $line]} {
      set section nets
      set key [lindex [split $line] 1]
      if {$key eq ""} {
        error "eco_spef_without: no net on line: $line"
      }
      set name [expr {[dict exists $map $key] ? [dict get $map $key] : [string map {\\ {}} $key]}]
      set skip [dict exists $names $name]
      incr dropped $skip
    } elseif {[string index $line 0] eq "*"} {
      set capacitors [expr {$line eq "*CAP"}]
    } elseif {$capacitors && !$skip && $coupled && [llength [set fields [split $line]]] == 4} {
      set stale 0
      foreach node [lrange $fields 1 2] {
        set key [string range $node 0 [string last : $node]-1]
        if {$key eq ""} {
          set key $node
        }
        if {[dict exists $deleted [expr {[dict exists $map $key] ? [dict get $map $key] : [string map {\\ {}} $key]}]]} {
          set stale 1
        }
      }
      if {$stale} {
        incr couplings
        continue
      }
    }
    if {!$skip} {
      puts $fout $line
    }
    if {$skip && $line eq "*END"} {
      set skip 0
    }
  }
  close $fin
  close $fout
  if {$section ne "nets"} {
    error "eco_spef_without: no *D_NET in $in"
  }
  puts "eco_spef_without: $dropped of [dict size $drop] changed and [dict size $gone] deleted nets and\
    instances left out of $out, with $couplings coupling capacitors to deleted ones"
  return $dropped
}

# Parasitics as the repair sessions time them: an estimate on every net, from placement or from a global
# route over the detailed wires, then the SPEF on every net that it names. Returns the nets with loads that
# the SPEF leaves on the estimate. Port nets, which join the pads by abutment, and drivers without loads
# have no wires.
proc eco_read_parasitics {estimate spef} {
  if {$estimate eq "placement"} {
    estimate_parasitics -placement
  } elseif {$estimate eq "global_routing"} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  } else {
    error "eco_read_parasitics: no estimate $estimate"
  }
  read_spef $spef

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found \d+ partially unannotated drivers\.(.*)} \
      $annotation -> drivers partial]} {
    error "eco_read_parasitics: cannot read the parasitic annotation report"
  }
  set estimated {}
  foreach line [split "$drivers\n$partial" \n] {
    set name [string trim $line]
    if {$name eq "" || [llength [get_ports -quiet $name]] || [string match u_pad_*/pad $name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend estimated [get_full_name $net]
    }
  }
  set estimated [lsort -unique $estimated]
  puts "eco_read_parasitics: $spef read, [llength $estimated] loaded nets left on the $estimate estimate"
  return $estimated
}
