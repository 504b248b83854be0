#!/usr/bin/env bash
# Antennas across macro edges
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
gds=${1:?usage: macro_antennas.sh GDS WORK_DIR [TOP]}
work=${2:?usage: macro_antennas.sh GDS WORK_DIR [TOP]}
top=${3:-cashew_rx}
threads=${ANTENNA_THREADS:-4}
time_limit=${ANTENNA_TIME_LIMIT:-10800}
fail() {
  echo "MACRO ANTENNAS FAIL: $*"
  exit 1
}

# Check the tools, the deck and the layout
for tool in klayout python3 timeout; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -s "$decks/antenna.drc" ] || fail "missing kit deck $decks/antenna.drc"
[ -s "$gds" ] || fail "missing layout $gds"
mkdir -p "$work"

# Count a diode only on the metal levels that already join it. The kit's deck takes any diffusion on the
# finished net as protection, so a macro input whose driver is joined on a higher metal passes unseen.
deck=$work/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"

# Check that every edit took
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  [ "$(grep -cF "$edit" "$deck")" = 1 ] || fail "the kit's deck no longer takes the edit giving: $edit"
done
echo "Deck $deck, edited from $decks/antenna.drc"

# Run the deck
report=$work/antenna.lyrdb
rm -f "$report"
echo "Running the deck on $gds ($top, $threads threads)"
start=$(date +%s)
set +e
timeout "$time_limit" klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd topcell="$top" -rd report="$report" \
  -rd threads="$threads" -rd log="$work/deck.log" 2>&1 | tee "$work/klayout.log" | grep --line-buffered -E "Executing|Error|ERROR"
status=${PIPESTATUS[0]}
set -e
echo "Deck ran in $(( $(date +%s) - start )) s"
[ "$status" != 124 ] || fail "no result within $time_limit s"
[ "$status" = 0 ] || fail "klayout ended with status $status (log $work/klayout.log)"
[ -s "$report" ] || fail "no report $report"

# Judge the ratios, then name the nets when a database is given
status=0
python3 "$root/scripts/antenna_report.py" --report "$report" --points "$work/nets.txt" || status=$?
if [ -n "${CHECK_DB:-}" ] && [ -s "$work/nets.txt" ]; then
  [ -s "$CHECK_DB" ] || fail "missing database $CHECK_DB"
  ANTENNA_POINTS=$work/nets.txt openroad -no_init -no_splash -exit -threads 1 -log "$work/nets.log" \
    "$root/scripts/antenna_nets.tcl" > /dev/null || fail "could not name the nets in $CHECK_DB"
  grep -v "^OpenROAD\|^\[INFO" "$work/nets.log" || true
fi
exit $status
