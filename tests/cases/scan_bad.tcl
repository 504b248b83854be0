# Broken scan chains for the scan checks

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Find the scan data pin fed by a net
proc scan_load {net} {
  foreach term [$net getITerms] {
    set pin [[$term getMTerm] getName]
    set master [[[$term getInst] getMaster] getName]
    if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
      return $term
    }
  }
  return ""
}

# Bypass the first lockup latch, so that its chain changes clock domain without one
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
    set input [[$inst findITerm D] getNet]
    set next [scan_load [[$inst findITerm Q] getNet]]
    $next disconnect
    $next connect $input
    puts "Bypassed [$inst getName] ahead of [[$next getInst] getName]"
    break
  }
}

# Swap the inputs of the TDO clock mux, so that the TDO register shifts on the falling test edge
set mux [$block findInst u_core/u_tap/u_tdo_mux/u_cell]
set inverted [[$mux findITerm A0] getNet]
set direct [[$mux findITerm A1] getNet]
[$mux findITerm A0] disconnect
[$mux findITerm A1] disconnect
[$mux findITerm A0] connect $direct
[$mux findITerm A1] connect $inverted
puts "Swapped the inputs of [$mux getName]"

# Take the hundredth flop out of chain 5, which shortens it by one
set net [[[$block findInst u_pad_smp_data_5] findITerm p2c] getNet]
set flops 0
while {$flops < 100} {
  set term [scan_load $net]
  set net [[[$term getInst] findITerm Q] getNet]
  if {[[$term getMTerm] getName] eq "SCD"} {
    incr flops
  }
}
set dropped [$term getInst]
set before [$term getNet]
set after [scan_load [[$dropped findITerm Q] getNet]]
$term disconnect
$after disconnect
$after connect $before
puts "Took [$dropped getName] out of chain 5"

write_db $::env(BAD_DB)
write_verilog $::env(BAD_NETLIST)
