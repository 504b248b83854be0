#!/usr/bin/env bash
# Detect latency in RTL simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${LATENCY_DIR:-$root/build/dft/detect_latency}
threads=${SIM_THREADS:-2}
scenarios=${*:-alldetect mixed workload}
fail() {
  echo "DETECT LATENCY FAIL: $*"
  exit 1
}

# Check the tools, the kit and the vectors
for tool in yosys verilator; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for scenario in $scenarios; do
  for kind in samples config; do
    [ -s "$root/tests/cases/${scenario}_$kind.hex" ] || fail "missing tests/cases/${scenario}_$kind.hex"
  done
done
mkdir -p "$work"

# Model the kit cells that the RTL instantiates from Liberty, and the SRAMs by the kit's models
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
echo "Reading cell models from Liberty"
TMPDIR=/tmp yosys -q -l "$work/cells.log" -p "
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  write_verilog -noattr $work/liberty_cells.v" || fail "yosys could not read the Liberty files"
sram=$kit/sg13g2_sram/verilog

# Build the RTL with the testbench
echo "Compiling the RTL"
start=$(date +%s)
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  -I"$root/scripts" --top-module detect_latency_tb -Mdir "$work/obj" \
  "$root/rtl/rx_pkg.sv" $(ls "$root"/rtl/*.sv | grep -v '/rx_pkg.sv$') \
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$work/liberty_cells.v" "$root/scripts/sim_cells.v" "$root/scripts/detect_latency_tb.sv" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "verilator could not build the RTL"; }
echo "Compiled in $(( $(date +%s) - start )) s"

# Run each scenario from the repository root, where the testbench finds the vectors
failed=""
for scenario in $scenarios; do
  start=$(date +%s)
  set +e
  (cd "$root" && "$work/obj/Vdetect_latency_tb" +scenario="$scenario") | tee "$work/$scenario.log"
  status=${PIPESTATUS[0]}
  set -e
  echo "Simulated $scenario in $(( $(date +%s) - start )) s"
  if [ "$status" != 0 ] || ! grep -q "^DETECT LATENCY PASS" "$work/$scenario.log"; then
    failed="$failed $scenario"
  fi
done
[ -z "$failed" ] || fail "scenarios$failed"
echo "DETECT LATENCY PASS"
