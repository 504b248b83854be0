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
source "$root/scripts/sim_models.sh"
mkdir -p "$work"

# Take each model given as a replacement for the kit's model of the same macro
for file in "$@"; do
  [ -s "$file" ] || fail "missing $file"
  module=$(awk '$1 == "module" { sub(/[ (#;].*/, "", $2); print $2; exit }' "$file")
  echo "$macros" | grep -q "/$module.v" || fail "$file defines $module, which is not one of the macros"
  macros=$(echo "$macros" | sed "s|[^ ]*/$module.v|$file|")
  echo "Replacing the kit's model of $module with $file"
done

# Build cell models
liberty_models "$work"
physical_cells "$netlist" "$work" "$work/liberty_cells.v" "$root/scripts/sim_cells.v" $macros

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
timeout "$time_limit" "$work/obj/Vbist_sim_tb" +verilator+rand+reset+2 +verilator+seed+11 ${BIST_PLUSARGS:-} |
  tee "$work/run.log"
status=${PIPESTATUS[0]}
set -e
echo "Simulated in $(( $(date +%s) - start )) s"
[ "$status" != 124 ] || fail "no result within $time_limit s"
reason=$(grep -m1 "^BIST SIM FAIL" "$work/run.log" || true)
[ -z "$reason" ] || fail "${reason#BIST SIM FAIL: } (log $work/run.log)"
[ "$status" = 0 ] || fail "simulation ended with status $status"
grep -q "^BIST SIM PASS" "$work/run.log" || fail "no pass line from the simulation"
echo "BIST SIM PASS"
