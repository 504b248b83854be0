# Antenna nets by location

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set micron [$block getDefUnits]
set tile [expr {20 * $micron}]
set diode_cell $::env(DIODE_CELL)
set limit 100
if {[info exists ::env(ANTENNA_NAMED)]} {
  set limit $::env(ANTENNA_NAMED)
}

# Bucket the instances by 20 um tiles
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $tile}]} {$x <= [$box xMax] / $tile} {incr x} {
    for {set y [expr {[$box yMin] / $tile}]} {$y <= [$box yMax] / $tile} {incr y} {
      lappend tiles($x,$y) $inst
    }
  }
}

proc distance {box x y} {
  set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
  set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
  return [expr {hypot($dx, $dy)}]
}

# Name the instance, its nearest signal input and the net of each location
set file [open $::env(ANTENNA_POINTS)]
set lines [split [string trim [read $file]] "\n"]
close $file
puts "Naming [expr {min([llength $lines], $limit)}] of [llength $lines] antenna nets in $::env(CHECK_DB)"
set named 0
foreach line $lines {
  if {$named >= $limit} {
    break
  }
  incr named
  lassign $line x_um y_um ratio rule state
  set x [expr {round($x_um * $micron)}]
  set y [expr {round($y_um * $micron)}]
  set found ""
  if {[info exists tiles([expr {$x / $tile}],[expr {$y / $tile}])]} {
    foreach inst $tiles([expr {$x / $tile}],[expr {$y / $tile}]) {
      if {[distance [$inst getBBox] $x $y] == 0 && ($found eq "" || [[$inst getMaster] isBlock])} {
        set found $inst
      }
    }
  }
  if {$found eq ""} {
    puts "$rule $ratio $state at $x_um $y_um: no instance"
    continue
  }

  # Take the nearest signal input, or for a macro the nearest signal pin
  set pin ""
  set best ""
  foreach term [$found getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![$term isInputSignal] && ![[$found getMaster] isBlock]} {
      continue
    }
    set gap [distance [$term getBBox] $x $y]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set pin $term
    }
  }
  if {$pin eq ""} {
    puts "$rule $ratio $state at $x_um $y_um: [$found getName] ([[$found getMaster] getName]), no signal pin"
    continue
  }

  # Describe the net: driver, macro pins and diodes
  set net [$pin getNet]
  set driver "-"
  set macro_pins {}
  set diodes 0
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$term isOutputSignal]} {
      set driver "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    if {[$master isBlock]} {
      lappend macro_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    if {[$master getName] eq $diode_cell} {
      incr diodes
    }
  }
  puts [format "%s %s %s at %s %s: %s/%s (%s) net %s, driver %s, diodes %d, macro pins %s" $rule $ratio $state \
    $x_um $y_um [$found getName] [[$pin getMTerm] getName] [[$found getMaster] getName] [$net getName] $driver \
    $diodes [expr {[llength $macro_pins] ? [join $macro_pins ,] : "none"}]]
}
