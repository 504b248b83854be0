# Clock gates opened by test_mode for the scan checks

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the test pins
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]

# Drive every clock gate's test enable from test_mode | scan_en, as a gate that stays open in capture
set or_gate [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] gate_enable_bad_or]
set test_enable [odb::dbNet_create $block gate_enable_bad_test_en]
[$or_gate findITerm A] connect $test_mode
[$or_gate findITerm B] connect $scan_enable
[$or_gate findITerm X] connect $test_enable
$or_gate setLocation {*}[[$block findInst u_pad_scan_en] getLocation]
$or_gate setPlacementStatus PLACED
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SCE]
  $pin disconnect
  $pin connect $test_enable
  incr gates
}
puts "Clock gates with test_mode | scan_en on their test enable: $gates"

write_db $::env(BAD_DB)
