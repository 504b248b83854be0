#!/bin/bash
# RTL equivalence against an earlier commit
#
# scripts/equiv_rtl.sh [-b MODULE]... [-t PORT=SOURCE]... [-g RTL_DIR] BASE TOP
#
# -b  keeps MODULE as a black box on both sides; its file must be unchanged since BASE
# -t  drives input PORT, which only the new TOP has, from its input SOURCE
# -g  reads the new RTL from RTL_DIR in place of rtl/

set -euo pipefail

blackboxes=()
ties=()
gate_rtl=rtl
while getopts "b:t:g:" option; do
  case $option in
    b) blackboxes+=("$OPTARG") ;;
    t) ties+=("$OPTARG") ;;
    g) gate_rtl=$OPTARG ;;
    *) echo "EQUIV FAIL: unknown option"; exit 1 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -ne 2 ]; then
  echo "EQUIV FAIL: give the base commit and the top module"
  exit 1
fi
base=$1
top=$2
work=${EQUIV_DIR:-build/equiv}/$top
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Take the base RTL from git
rm -rf "$work"
mkdir -p "$work/base"
git archive "$base" rtl | tar -x -C "$work/base"
echo "equiv $top: $gate_rtl against $base"

# Refuse a black box whose source changed
for module in "${blackboxes[@]}"; do
  if ! cmp -s "$work/base/rtl/$module.sv" "$gate_rtl/$module.sv"; then
    echo "EQUIV FAIL: black box $module differs from $base"
    exit 1
  fi
done

# Read the kit cells and macros as black boxes
{
  echo "read_liberty -lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  echo "read_liberty -lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
  for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    echo "read_liberty -lib $sram/${macro}_slow_1p08V_125C.lib"
  done
} > "$work/libraries.ys"

slang_options="--top $top"
for module in "${blackboxes[@]}"; do
  slang_options+=" --blackboxed-module $module"
done

# Flatten each side into one module. Asynchronous resets become synchronous for the SAT model, and ROMs
# become logic.
for side in gold gate; do
  if [ $side = gold ]; then
    rtl=$work/base/rtl
  else
    rtl=$gate_rtl
  fi
  files="$rtl/rx_pkg.sv $(ls "$rtl"/*.sv | grep -v '/rx_pkg.sv$' | tr '\n' ' ')"
  {
    echo "script $work/libraries.ys"
    echo "read_slang $slang_options $files"
    echo "hierarchy -top $top"
    echo "proc -norom"
    echo "memory"
    echo "flatten"
    echo "chformal -remove"
    echo "async2sync"
    echo "opt_clean"
    if [ $side = gate ]; then
      for tie in "${ties[@]}"; do
        port=${tie%%=*}
        source=${tie#*=}
        echo "delete -port $top/$port"
        echo "connect -set $port $source $top"
      done
    fi
    echo "rename $top $side"
    if [ $side = gold ]; then
      echo "select $side"
      echo "write_rtlil -selected $work/$side.il"
    else
      echo "write_rtlil $work/$side.il"
    fi
  } > "$work/$side.ys"
  yosys -q -l "$work/$side.log" "$work/$side.ys" > /dev/null
done

# Match the two by names, prove each point over two cycles, then by induction over four. The gate side
# brings the black boxes, so their port directions are known.
cat > "$work/equiv.ys" <<EOF
read_rtlil $work/gate.il
read_rtlil $work/gold.il
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 4 -ignore-unknown-cells
equiv_status -assert
EOF
if ! yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null; then
  grep -E "unproven|Unproven|ERROR" "$work/equiv.log" | head -20
  echo "EQUIV FAIL: $top differs from $base, or the proof is undecided ($work/equiv.log)"
  exit 1
fi

# Report the points proved and the ports that they cover
points=$(sed -n 's/^Found \([0-9]*\) \$equiv cells in equiv:/\1/p' "$work/equiv.log" | tail -1)
unproven=$(sed -n 's/^ *Of those cells [0-9]* are proven and \([0-9]*\) are unproven./\1/p' "$work/equiv.log" | tail -1)
if [ -z "$points" ] || [ "$unproven" != 0 ]; then
  echo "EQUIV FAIL: no proof count in $work/equiv.log"
  exit 1
fi
ports=$(grep -c '^  wire .*\(input\|output\)' "$work/gold.il")
matched=0
for port in $(sed -n 's/^  wire .*\(input\|output\) [0-9]* \\\([^ ]*\)$/\2/p' "$work/gold.il"); do
  if grep -q "^Presumably equivalent wires: ${port}_gold " "$work/equiv.log"; then
    matched=$((matched + 1))
  fi
done
if [ "$matched" -ne "$ports" ]; then
  echo "EQUIV FAIL: $matched of $ports ports of $top matched"
  exit 1
fi
echo "EQUIV PASS $top: $points points proved, $ports of $ports ports matched"
