# Liberty of one corner

# Read the cell, pad and macro Liberty of one corner, named by its first word (slow, typ or fast)
proc read_corner_libraries {corner} {
  set libs [dict create \
    slow [concat $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(ADDITIONAL_SLOW_LIBS)] \
    typ [concat $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $::env(ADDITIONAL_TYP_LIBS)] \
    fast [concat $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(ADDITIONAL_FAST_LIBS)]]
  foreach lib [dict get $libs [lindex [split $corner _] 0]] {
    read_liberty $lib
  }
}
