#!/usr/bin/env bash
# Detect latency simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: detect_latency.sh [-n NETLIST] [SCENARIO...]"
netlist=""
while getopts n: option; do
  case $option in
    n) netlist=$OPTARG ;;
    *) echo "$usage"; exit 1 ;;
  esac
done
shift $((OPTIND - 1))
work=${LATENCY_DIR:-$root/build/dft/detect_latency}
threads=${SIM_THREADS:-2}
time_limit=${LATENCY_TIME_LIMIT:-1800}
scenarios=${*:-alldetect mixed workload}
fail() {
  echo "DETECT LATENCY FAIL: $*"
  exit 1
}

# Check the tools, the kit and the vectors
for tool in yosys verilator timeout; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
source "$root/scripts/sim_models.sh"
for scenario in $scenarios; do
  for kind in samples config; do
    [ -s "$root/tests/cases/${scenario}_$kind.hex" ] || fail "missing tests/cases/${scenario}_$kind.hex"
  done
done
mkdir -p "$work"
liberty_models "$work"

# Take the RTL, or the netlist with its physical-only cells and probes on the correlator nets
if [ -z "$netlist" ]; then
  design="$root/rtl/rx_pkg.sv $(ls "$root"/rtl/*.sv | grep -v '/rx_pkg.sv$')"
  options=""
  run_options=""
  echo "Simulating the RTL"
else
  [ -s "$netlist" ] || fail "missing netlist $netlist"
  physical_cells "$netlist" "$work" "$work/liberty_cells.v" "$root/scripts/sim_cells.v" $macros
  design="$work/physical_cells.v $netlist"
  lanes=$(grep -cE '^ *wire \\u_core/u_correlator/chain_active\[[0-9]+\] ;' "$netlist" || true)
  lanes=$((lanes - 1))
  [ "$lanes" -gt 0 ] || fail "no correlator lane nets in $netlist"
  options="+define+NETLIST -GLANES=$lanes -Wno-MULTIDRIVEN --x-assign unique --x-initial unique"
  run_options="+verilator+rand+reset+2 +verilator+seed+5"
  echo "Simulating $netlist with $lanes lanes"

  # List one probe a bit. A net that the netlist lacks stops the build.
  {
    for signal in chain_active chain_parity chain_seg_end chain_last_seg; do
      for ((lane = 1; lane <= lanes; lane++)); do
        echo "assign $signal[$lane] = dut.\\u_core/u_correlator/$signal[$lane] ;"
      done
    done
    for ((bit = 0; bit < 6; bit++)); do
      echo "assign pass_ch[$bit] = dut.\\u_core/u_correlator/pass_ch[$bit] ;"
    done
    for ((bit = 0; bit < 48; bit++)); do
      echo "assign pass_first[$bit] = dut.\\u_core/u_correlator/pass_first[$bit] ;"
    done
  } > "$work/detect_probes.svh"
fi

# Build the design with the testbench
echo "Compiling"
start=$(date +%s)
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL $options \
  -I"$root/scripts" -I"$work" --top-module detect_latency_tb -Mdir "$work/obj" \
  $design $macros $cores "$work/liberty_cells.v" "$root/scripts/sim_cells.v" "$root/scripts/detect_latency_tb.sv" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "verilator could not build the design"; }
echo "Compiled in $(( $(date +%s) - start )) s"

# Run each scenario from the repository root, where the testbench finds the vectors
failed=""
for scenario in $scenarios; do
  start=$(date +%s)
  set +e
  (cd "$root" && timeout "$time_limit" "$work/obj/Vdetect_latency_tb" $run_options +scenario="$scenario") |
    tee "$work/$scenario.log"
  status=${PIPESTATUS[0]}
  set -e
  echo "Simulated $scenario in $(( $(date +%s) - start )) s"
  [ "$status" != 124 ] || echo "No result for $scenario within $time_limit s"
  if [ "$status" != 0 ] || ! grep -q "^DETECT LATENCY PASS" "$work/$scenario.log"; then
    failed="$failed $scenario"
  fi
done
[ -z "$failed" ] || fail "scenarios$failed"
echo "DETECT LATENCY PASS"
