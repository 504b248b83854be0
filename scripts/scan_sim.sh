#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:?usage: scan_sim.sh NETLIST CHAIN_REPORT [WORK_DIR]}
report=${2:?usage: scan_sim.sh NETLIST CHAIN_REPORT [WORK_DIR]}
work=${3:-$root/build/dft/scan_sim}
threads=${SIM_THREADS:-2}
time_limit=${SCAN_TIME_LIMIT:-600}
fail() {
  echo "SCAN SIM FAIL: $*"
  exit 1
}

# Check the inputs and tools
for file in "$netlist" "$report"; do
  [ -s "$file" ] || fail "missing $file"
done
for tool in yosys verilator timeout; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
source "$root/scripts/sim_models.sh"
mkdir -p "$work"

# Take the chain lengths in shift cycles from the report
shifts=$(awk '$1 == "chain" { for (i = 2; i < NF; i++) if ($i == "shift") printf "%s%s", sep, $(i + 1); sep = "," }' "$report")
[ "$(echo "$shifts" | tr ',' '\n' | grep -c '^[0-9][0-9]*$')" = 8 ] || fail "no eight chain lengths in $report"
echo "Chain lengths in shift cycles: $shifts"

# Build cell models, with the macros as empty boxes
liberty_models "$work" "
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  write_verilog -noattr -blackboxes $work/liberty_macros.v"
physical_cells "$netlist" "$work" "$work"/liberty_*.v "$root/scripts/sim_cells.v"

# Compile the netlist with the testbench
echo "Compiling $netlist"
start=$(date +%s)
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -I"$root/scripts" --x-assign unique --x-initial unique --top-module scan_sim_tb -Mdir "$work/obj" \
  "$work"/liberty_*.v "$root/scripts/sim_cells.v" "$work/physical_cells.v" "$netlist" "$root/scripts/scan_sim_tb.sv" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "verilator could not build the netlist"; }
echo "Compiled in $(( $(date +%s) - start )) s"

# Shift from random flop states
start=$(date +%s)
set +e
timeout "$time_limit" "$work/obj/Vscan_sim_tb" +verilator+rand+reset+2 +verilator+seed+7 +shifts="$shifts" | tee "$work/run.log"
status=${PIPESTATUS[0]}
set -e
echo "Simulated in $(( $(date +%s) - start )) s"
[ "$status" != 124 ] || fail "no result within $time_limit s"
reason=$(grep -m1 "^SCAN SIM FAIL" "$work/run.log" || true)
[ -z "$reason" ] || fail "${reason#SCAN SIM FAIL: } (log $work/run.log)"
[ "$status" = 0 ] || fail "simulation ended with status $status"
grep -q "^SCAN SIM PASS" "$work/run.log" || fail "no pass line from the simulation"
echo "SCAN SIM PASS"
