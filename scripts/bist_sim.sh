#!/usr/bin/env bash
# Memory self-test simulation on a netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: bist_sim.sh NETLIST [MACRO_MODEL...]"
netlist=${1:?$usage}
shift
work=${BIST_DIR:-$root/build/dft/bist}
threads=${SIM_THREADS:-2}
time_limit=${BIST_TIME_LIMIT:-600}
fail() {
  echo "BIST SIM FAIL: $*"
  exit 1
}

# Check the inputs and tools
[ -s "$netlist" ] || fail "missing netlist $netlist"
for tool in yosys verilator timeout; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
macros="$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
cores="$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $macros $cores; do
  [ -s "$file" ] || fail "missing kit model $file"
done
mkdir -p "$work"

# Take each model given as a replacement for the kit's model of the same macro
for file in "$@"; do
  [ -s "$file" ] || fail "missing $file"
  module=$(awk '$1 == "module" { sub(/[ (#;].*/, "", $2); print $2; exit }' "$file")
  echo "$macros" | grep -q "/$module.v" || fail "$file defines $module, which is not one of the macros"
  macros=$(echo "$macros" | sed "s|[^ ]*/$module.v|$file|")
  echo "Replacing the kit's model of $module with $file"
done

# Build cell models from Liberty
lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
pads=$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
echo "Reading cell models from Liberty"
TMPDIR=/tmp yosys -q -l "$work/cells.log" -p "
  read_liberty -ignore_miss_func $lib
  read_liberty -ignore_miss_func $pads
  write_verilog -noattr $work/liberty_cells.v" || fail "yosys could not read the Liberty files"

# Give the physical-only cells in the netlist (fillers, pad corners) empty models
grep -hoE '^module [A-Za-z0-9_]+' "$work/liberty_cells.v" "$root/scripts/sim_cells.v" $macros |
  awk '{ print $2 }' | sort -u > "$work/defined.txt"
{ grep -oE '^ *[A-Za-z][A-Za-z0-9_]* +[^ ]+ +\(\);' "$netlist" || true; } | awk '{ print $1 }' | sort -u |
  comm -23 - "$work/defined.txt" | awk '{ printf "module %s;\nendmodule\n", $1 }' > "$work/physical_cells.v"
echo "Physical-only cells without a model: $(grep -c '^module' "$work/physical_cells.v" || true)"

# Compile the netlist with the testbench
echo "Compiling $netlist"
start=$(date +%s)
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  +define+FUNCTIONAL -I"$root/scripts" --x-assign unique --x-initial unique --top-module bist_sim_tb -Mdir "$work/obj" \
  "$work/liberty_cells.v" "$root/scripts/sim_cells.v" "$work/physical_cells.v" $macros $cores \
  "$netlist" "$root/scripts/bist_sim_tb.sv" > "$work/compile.log" 2>&1 ||
  { tail -20 "$work/compile.log"; fail "verilator could not build the netlist"; }
echo "Compiled in $(( $(date +%s) - start )) s"

# Run from random flop and memory states
start=$(date +%s)
set +e
timeout "$time_limit" "$work/obj/Vbist_sim_tb" +verilator+rand+reset+2 +verilator+seed+11 | tee "$work/run.log"
status=${PIPESTATUS[0]}
set -e
echo "Simulated in $(( $(date +%s) - start )) s"
[ "$status" != 124 ] || fail "no result within $time_limit s"
reason=$(grep -m1 "^BIST SIM FAIL" "$work/run.log" || true)
[ -z "$reason" ] || fail "${reason#BIST SIM FAIL: } (log $work/run.log)"
[ "$status" = 0 ] || fail "simulation ended with status $status"
grep -q "^BIST SIM PASS" "$work/run.log" || fail "no pass line from the simulation"
echo "BIST SIM PASS"
