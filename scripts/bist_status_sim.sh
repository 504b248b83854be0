#!/usr/bin/env bash
# BIST status crossing simulation with late synchronizers
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: bist_status_sim.sh [-r RTL_DIR]"
rtl=$root/rtl
while getopts r: option; do
  case $option in
    r) rtl=$OPTARG ;;
    *) echo "$usage"; exit 1 ;;
  esac
done
work=${BIST_STATUS_DIR:-$root/build/dft/bist_status}
threads=${SIM_THREADS:-2}
time_limit=${BIST_STATUS_TIME_LIMIT:-900}
runs=${BIST_STATUS_RUNS:-48}
seed=${BIST_STATUS_SEED:-3}
fail() {
  echo "BIST STATUS SIM FAIL: $*"
  exit 1
}

# Check the tools, the kit and the RTL
for tool in yosys verilator timeout; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
source "$root/scripts/sim_models.sh"
for file in rx_pkg.sv rx_sync.sv rx_tap.sv rx_mbist.sv; do
  [ -s "$rtl/$file" ] || fail "missing $rtl/$file"
done
mkdir -p "$work"
liberty_models "$work"

# Take the RTL with the late synchronizer model in place of rx_sync
design="$rtl/rx_pkg.sv $(ls "$rtl"/*.sv | grep -v -e '/rx_pkg.sv$' -e '/rx_sync.sv$') $root/scripts/sync_late.sv"
echo "Simulating the RTL of $rtl with scripts/sync_late.sv for rx_sync"

# Build the design with the testbench
echo "Compiling"
start=$(date +%s)
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  -I"$root/scripts" --top-module bist_status_sim_tb -Mdir "$work/obj" \
  $design $macros $cores "$work/liberty_cells.v" "$root/scripts/sim_cells.v" "$root/scripts/bist_status_sim_tb.sv" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "verilator could not build the design"; }
echo "Compiled in $(( $(date +%s) - start )) s"

# Run the BIST runs with their polls and resets
start=$(date +%s)
set +e
timeout "$time_limit" "$work/obj/Vbist_status_sim_tb" +verilator+seed+"$seed" +runs="$runs" | tee "$work/run.log"
status=${PIPESTATUS[0]}
set -e
echo "Simulated in $(( $(date +%s) - start )) s"
[ "$status" != 124 ] || fail "no result within $time_limit s"
reason=$(grep -m1 "^BIST STATUS SIM FAIL" "$work/run.log" || true)
[ -z "$reason" ] || fail "${reason#BIST STATUS SIM FAIL: } (log $work/run.log)"
[ "$status" = 0 ] || fail "simulation ended with status $status"
grep -q "^BIST STATUS SIM PASS" "$work/run.log" || fail "no pass line from the simulation"
echo "BIST STATUS SIM PASS"
