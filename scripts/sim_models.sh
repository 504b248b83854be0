# Simulation models from the kit

# Check the kit models. The script that sources this file defines fail().
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
macros="$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
cores="$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $macros $cores; do
  [ -s "$file" ] || fail "missing kit model $file"
done

# Write the standard and pad cells from Liberty to WORK/liberty_cells.v, then run any further Yosys commands
liberty_models() {
  local work=$1
  shift
  echo "Reading cell models from Liberty"
  TMPDIR=/tmp yosys -q -l "$work/cells.log" -p "
    read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    write_verilog -noattr $work/liberty_cells.v
    $*" || fail "yosys could not read the Liberty files"
}

# Give the physical-only cells of a netlist (fillers, pad corners) empty models in WORK/physical_cells.v
physical_cells() {
  local netlist=$1
  local work=$2
  shift 2
  grep -hoE '^module [A-Za-z0-9_]+' "$@" | awk '{ print $2 }' | sort -u > "$work/defined.txt"
  { grep -oE '^ *[A-Za-z][A-Za-z0-9_]* +[^ ]+ +\(\);' "$netlist" || true; } | awk '{ print $1 }' | sort -u |
    comm -23 - "$work/defined.txt" | awk '{ printf "module %s;\nendmodule\n", $1 }' > "$work/physical_cells.v"
  echo "Physical-only cells without a model: $(grep -c '^module' "$work/physical_cells.v" || true)"
}
