# Floorplan with planned faults

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Turn the lowest history macro so its pins face away from its channel
set macro [$block findInst {u_core/g_hist\[0\].u_hist/u_mem}]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus LOCKED
puts "Turned [$macro getName] to R0"

# Swap a sample pad on the west with the scan enable pad on the south
set west [$block findInst u_pad_smp_data_5]
set south [$block findInst u_pad_scan_en]
set west_place [list [$west getLocation] [$west getOrient]]
set south_place [list [$south getLocation] [$south getOrient]]
foreach {pad place} [list $west $south_place $south $west_place] {
  $pad setPlacementStatus PLACED
  $pad setLocation {*}[lindex $place 0]
  $pad setOrient [lindex $place 1]
  $pad setPlacementStatus FIRM
}
puts "Swapped [$west getName] and [$south getName]"

# Drop the keep-outs
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
puts "Removed the hard keep-outs"

# Remove the spare groups of the east half and the xor2 of one group in the west
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
set removed 0
set thinned ""
dict for {group cells} $groups {
  if {[lindex [[lindex $cells 0] getLocation] 0] > $middle} {
    foreach inst $cells {
      odb::dbInst_destroy $inst
    }
    incr removed
  } elseif {$thinned eq ""} {
    set thinned $group
    odb::dbInst_destroy [$block findInst spare_${group}_xor2_0]
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [llength [$net getITerms]] < 2} {
    odb::dbNet_destroy $net
  }
}
puts "Removed $removed of [dict size $groups] spare groups and the xor2 of group $thinned"

write_db $::env(BAD_DB)
