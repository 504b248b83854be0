#!/usr/bin/env bash
# Simulation results of a build
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: sim_results.sh REPORT NETLIST LOG_DIR CHECK..."
report=${1:?$usage}
netlist=${2:?$usage}
logs=${3:?$usage}
shift 3
[ $# -gt 0 ] || { echo "$usage"; exit 1; }
make=${MAKE:-make}

# Print the key figures of a check from its log, or nothing when the log lacks them
figures() {
  local log=$2
  case $1 in
    scan-sim)
      awk '/^Shifting/ { cycles = $2 }
        /^Chain [0-9]+: .* after exactly/ { chains++; count = $(NF - 1)
          if (shortest == "" || count < shortest) shortest = count
          if (count > longest) longest = count }
        END { if (chains == 8 && cycles) printf "8 chains of %d to %d shift cycles, each exact, %d cycles shifted", shortest, longest, cycles }' "$log" ;;
    bist-sim)
      awk '/run done/ { time = $5 }
        /^BIST SIM PASS: / { results = $4 }
        END { if (results && time) printf "%d of 20 results pass, done %s us after BIST_START", results, time }' "$log" ;;
    bist-fault-sim)
      awk '/^BIST SIM PASS: result/ { runs++; text = text sep "result " $5 " at address " $9; sep = " and " }
        END { if (runs == 2) printf "planted faults read back as %s, the other 19 results pass", text }' "$log" ;;
    xprop-sim)
      awk '/^XPROP SIM PASS: / { printf "no unknown control output to %.1f us", $(NF - 1) / 1000 }' "$log" ;;
    detect-latency | detect-latency-netlist)
      awk '/^Scenario / { scenario = $2; sub(":", "", scenario) }
        /^Channel .* core cycles after the last tap/ { records++; count = $(NF - 6)
          if (fastest == "" || count < fastest) fastest = count
          if (count > slowest) slowest = count }
        /^DETECT LATENCY PASS: [0-9]/ { runs++; names = names sep scenario; sep = ", " }
        END { if (runs && records) printf "%d detect records in %s, %d to %d core cycles against 16", records, names, fastest, slowest }' "$log" ;;
  esac
}

# Run each check, keeping its log
mkdir -p "$logs" "$(dirname "$report")"
rows=""
failed=0
for check in "$@"; do
  echo "== $check"
  log=$logs/sim_$check.log
  start=$(date +%s)
  $make --no-print-directory -C "$root" "$check" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  seconds=$(( $(date +%s) - start ))
  figure=$(figures "$check" "$log")
  if [ "$status" = 0 ] && [ -n "$figure" ]; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
    reason=$(grep -m1 -E '^[A-Z ]+FAIL|Error' "$log" || true)
    figure=${reason:-"exit status $status, no figures in the log"}
  fi
  rows+=$(printf '%-24s %-6s %7s  %s' "$check" "$result" "$seconds" "$figure")$'\n'
  echo "$result $check in $seconds s"
done

# Write the summary
commit=$(git -C "$root" rev-parse --short HEAD)
git -C "$root" diff --quiet HEAD || commit="$commit with uncommitted changes"
{
  echo "Simulation results of $netlist"
  echo "Checkout $commit, $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo
  printf '%-24s %-6s %7s  %s\n' check result seconds figures
  printf '%s' "$rows"
  echo
  echo "$(( $# - failed )) of $# checks pass"
} > "$report"
cat "$report"
[ "$failed" = 0 ]
