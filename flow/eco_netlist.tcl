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

# Replay commands. Each notes the nets whose wires must go, in ::eco_touched.
set ::eco_touched [dict create]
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
}
proc eco_remove_net {name} {
  dict unset ::eco_touched $name
  odb::dbNet_destroy [eco_find Net $name]
}
