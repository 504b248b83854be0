# Global placement

read_db $::env(BUILD_DIR)/spares.odb
source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/read_constraints.tcl
read_constraints flow
source $::env(PLATFORM_DIR)/setRC.tcl

# Route signals on Metal2 to Metal5 only, with the capacity the detailed router can use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Block the history channels to every cell in global placement. Left open, they fill with capture and
# correlator logic whose nets then join one channel to the next straight across the macros. The placer's
# own fences count every macro of the die against each fence and stop (GPL-0304).
source $::env(FLOW_DIR)/channels.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {int($::env(MACRO_HALO) * $dbu)}]
set channels [history_channels $block]
set channel_blockages {}
foreach channel $channels {
  lassign $channel pair x0 y0 x1 y1
  lappend channel_blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
}

global_placement -density $::env(PLACE_DENSITY) -routability_driven

foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# Move the memory wrappers' cells into the channel that their macros face. Each cell goes to the mean of
# the macro pins and wrapper cells that it shares nets with, inside its channel, so that the output
# registers sit at their macro pins. Legalization follows in detailed placement. Nets of more than
# WRAPPER_NET_PINS pins (scan enable, reset, BIST expected data) are left out of the mean: counted, they drew
# every register and compare gate of a wrapper to its middle, and the routes from 64 output pins converged
# there (one gcell over capacity beside the g_hist[5] pins at global route).
set members [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [regexp {g_hist\\?\[(\d)\\?\]\.u_hist/} [$inst getName] -> channel]} {
    dict set members $inst [expr {$channel / 2}]
  }
}
for {set round 0} {$round < 10} {incr round} {
  dict for {inst pair} $members {
    lassign [lindex $channels $pair] -> x0 y0 x1 y1
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
          || [llength [$net getITerms]] > $::env(WRAPPER_NET_PINS)} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[[$cell getMaster] isBlock]} {
          lassign [$other getAvgXY] ok x y
          if {[channel_at $channels $x $y] != $pair} {
            continue
          }
        } elseif {$cell ne $inst && [dict exists $members $cell] && [dict get $members $cell] == $pair} {
          lassign [$cell getLocation] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      set x [expr {int($sum_x / $count)}]
      set y [expr {int($sum_y / $count)}]
    } else {
      lassign [$inst getLocation] x y
    }
    set x [expr {min(max($x, $x0), $x1 - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, $y0 + $halo), $y1 - $halo - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
  }
}
puts "Memory wrapper cells moved into the history channels: [dict size $members]"

write_db $::env(BUILD_DIR)/global_place.odb
