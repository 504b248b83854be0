#!/usr/bin/env bash
# Four-state start-up simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:?usage: xprop_sim.sh NETLIST}
work=${XPROP_DIR:-$root/build/dft/xprop}
time_limit=${XPROP_TIME_LIMIT:-3600}
fail() {
  echo "XPROP SIM FAIL: $*"
  exit 1
}

# Check the tools, the kit and the netlist
for tool in iverilog vvp timeout stdbuf; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -s "$netlist" ] || fail "missing netlist $netlist"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $models; do
  [ -s "$file" ] || fail "missing kit model $file"
done
mkdir -p "$work"

# Give Q of every flop and latch 100 ps, in a copy of the kit's models. In a simulation without delays a
# flop at the end of a deeper clock branch (clock gate, clock mux, tree buffers) can otherwise take the
# value that its neighbour launched on the same edge.
sed -E 's/buf \((Q|Q_N), (int_fwire_IQN?)\);/buf #(0.1) (\1, \2);/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/stdcell_q_delay.v"
delayed=$(grep -c 'buf #(0.1)' "$work/stdcell_q_delay.v" || true)
[ "$delayed" -gt 10 ] || fail "found only $delayed flop outputs to delay in the kit's cell models"
echo "Cell models: kit four-state models, $delayed flop and latch outputs delayed by 100 ps"
models=$(echo "$models" | sed "s|$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v|$work/stdcell_q_delay.v|")

# Give the bond pads and the physical-only cells an empty model, and stop on any other cell without one
grep -hoE '^module [A-Za-z0-9_]+' $models | awk '{ print $2 }' > "$work/defined.txt"
grep -oE '^module +[^ (]+' "$netlist" | awk '{ print $2 }' | sed 's/^\\//' >> "$work/defined.txt"
grep -oE '^ *[A-Za-z][A-Za-z0-9_]* +[^ ]+ +\(' "$netlist" | awk '$1 != "module" { print $1 }' | sort -u |
  comm -23 - <(sort -u "$work/defined.txt") > "$work/undefined.txt"
: > "$work/physical_cells.v"
while read -r cell; do
  if [[ $cell == bondpad_* ]]; then
    printf 'module %s (pad);\n  inout pad;\nendmodule\n' "$cell" >> "$work/physical_cells.v"
  elif ! grep -qE "^ *$cell +[^ ]+ +\([^)]" "$netlist"; then
    printf 'module %s;\nendmodule\n' "$cell" >> "$work/physical_cells.v"
  else
    fail "no model for cell $cell"
  fi
done < "$work/undefined.txt"
echo "Cells given an empty model: $(grep -c '^module' "$work/physical_cells.v" || true)"

# Compile the netlist. Icarus notes the kit's edge-sensitive ifnone paths, which do not matter
# without delays, so only other lines are shown.
notes='ifnone with an edge-sensitive path'
echo "Compiling $netlist with Icarus"
start=$(date +%s)
if ! iverilog -g2012 -DFUNCTIONAL -I "$root/scripts" -o "$work/xprop.vvp" -s xprop_sim_tb $models "$work/physical_cells.v" \
    "$netlist" "$root/scripts/xprop_sim_tb.sv" > "$work/compile.log" 2>&1; then
  grep -Ev "$notes" "$work/compile.log" | head -40 | sed 's/^/  /'
  fail "Icarus could not compile the netlist (log $work/compile.log)"
fi
echo "Compiled in $(( $(date +%s) - start )) s"

# Run from the repository root, where the testbench finds its sample file
start=$(date +%s)
set +e
(cd "$root" && timeout "$time_limit" stdbuf -oL vvp -n "$work/xprop.vvp") | tee "$work/run.log"
status=${PIPESTATUS[0]}
set -e
echo "Simulated in $(( $(date +%s) - start )) s"
[ "$status" != 124 ] || fail "no result within $time_limit s"
reason=$(grep -m1 "^XPROP SIM FAIL" "$work/run.log" || true)
[ -z "$reason" ] || fail "${reason#XPROP SIM FAIL: } (log $work/run.log)"
[ "$status" = 0 ] || fail "vvp ended with status $status"
grep -q "^XPROP SIM PASS" "$work/run.log" || fail "no pass line from the simulation"
echo "XPROP SIM PASS"
