# History pin channels

# Give the pin channels of the history column as a list of {pair xMin yMin xMax yMax} in database units.
# A channel lies between the two macros of a facing pair and reaches 1 um into both, so that it holds their
# pins.
proc history_channels {block} {
  set memories [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_hist\\?\[(\d)\\?\]\.u_hist/u_mem$} [$inst getName] -> channel]} {
      dict set memories $channel $inst
    }
  }
  if {[dict size $memories] != 8} {
    error "channels: expected eight history macros, found [dict size $memories]"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set channels {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set lower [[dict get $memories [expr {2 * $pair}]] getBBox]
    set upper [[dict get $memories [expr {2 * $pair + 1}]] getBBox]
    lappend channels [list $pair [$lower xMin] [expr {[$lower yMax] - $dbu}] \
      [$lower xMax] [expr {[$upper yMin] + $dbu}]]
  }
  return $channels
}

# Give the pair whose channel holds a point, or -1
proc channel_at {channels x y} {
  foreach channel $channels {
    lassign $channel pair x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $pair
    }
  }
  return -1
}

# Give the nets whose pins lie in more than one channel, as {net {pair pins ...}}. Such a net would cross
# the macros between its channels, where no vertical routing layer is free.
proc channel_crossing_nets {block channels} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set by_pair [dict create]
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] ok x y
      dict lappend by_pair [channel_at $channels $x $y] $pin
    }
    set inside [lsearch -all -inline -not [dict keys $by_pair] -1]
    if {[llength $inside] > 1} {
      lappend found [list $net $by_pair]
    }
  }
  return $found
}

# Drive the loads of a crossing net in each channel from a buffer of their own at that channel's mouth
# nearer the driver, so that only the net outside the column joins the channels. The channel that holds
# the driver keeps its loads.
proc split_channel_nets {block channels buffer_cell prefix} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {15 * $dbu}]
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  if {$buffer_master eq "NULL"} {
    error "channels: no cell $buffer_cell"
  }
  if {[$block findInst ${prefix}_0] ne "NULL"} {
    error "channels: buffers named ${prefix}_* exist already"
  }
  set split 0
  foreach item [channel_crossing_nets $block $channels] {
    lassign $item net by_pair
    if {[$net getSigType] eq "CLOCK"} {
      puts "channels: clock net [$net getName] spans several channels, left to the tree"
      continue
    }
    set driver [odb::dbNet_getFirstOutput $net]
    set driver_pair -1
    set driver_x 0
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] ok driver_x driver_y
      set driver_pair [channel_at $channels $driver_x $driver_y]
    }
    foreach pair [dict keys $by_pair] {
      if {$pair < 0 || $pair == $driver_pair} {
        continue
      }
      set loads [lsearch -all -inline -not [lmap pin [dict get $by_pair $pair] {
        expr {[$pin isInputSignal] ? $pin : ""}
      }] ""]
      if {[llength $loads] == 0} {
        continue
      }
      lassign [lindex $channels $pair] -> x0 y0 x1 y1
      set x [expr {abs($driver_x - $x0) < abs($driver_x - $x1) ? $x0 - $margin : $x1 + $margin}]
      set y 0
      foreach pin $loads {
        lassign [$pin getAvgXY] ok load_x load_y
        incr y [expr {int($load_y)}]
      }
      set y [expr {$y / [llength $loads]}]
      set name ${prefix}_$split
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      foreach pin $loads {
        $pin disconnect
        $pin connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr split
    }
  }
  return $split
}
