#!/bin/sh
# Bad hand-off views
set -eu
good=$1
bad=$2

# Link every good view
rm -rf "$bad"
mkdir -p "$bad"
for view in "$good"/cashew_rx*; do
  ln -s "$view" "$bad/"
done

# Relate the jtag_tdo arc of the typical Liberty to the wrong clock
rm "$bad/cashew_rx_typ_1p20V_25C.lib"
awk '/pin\("jtag_tdo"\)/ { inside = 1 }
     inside && /related_pin : "jtag_tck"/ { sub(/jtag_tck/, "clk_core"); inside = 0; changed = 1 }
     { print }
     END { if (!changed) exit 1 }' "$good/cashew_rx_typ_1p20V_25C.lib" > "$bad/cashew_rx_typ_1p20V_25C.lib"
echo "handoff_bad: jtag_tdo related to clk_core in $bad/cashew_rx_typ_1p20V_25C.lib"

# Give the rising host_clk arc of the fast Liberty the delays of the release 1.1 view, whose host_clk arc on
# the falling edge of its own clock rose at -16.84 ns
rm "$bad/cashew_rx_fast_1p32V_m40C.lib"
awk '/pin\("host_clk"\)/ { inside = 1 }
     inside && /cell_rise/ { rise = 1 }
     inside && rise && /values\(/ {
       sub(/values\(".*"\)/, "values(\"-16.84141,-16.62823,-16.29619,-16.14123,-15.91235,-15.68372\")")
       inside = 0; changed = 1
     }
     { print }
     END { if (!changed) exit 1 }' "$good/cashew_rx_fast_1p32V_m40C.lib" > "$bad/cashew_rx_fast_1p32V_m40C.lib"
echo "handoff_bad: host_clk rises at -16.84 ns in $bad/cashew_rx_fast_1p32V_m40C.lib"

# Cut the slow SPEF at half its size
rm "$bad/cashew_rx_slow_1p08V_125C.spef"
size=$(stat -c %s "$good/cashew_rx_slow_1p08V_125C.spef")
head -c $((size / 2)) "$good/cashew_rx_slow_1p08V_125C.spef" > "$bad/cashew_rx_slow_1p08V_125C.spef"
echo "handoff_bad: $bad/cashew_rx_slow_1p08V_125C.spef cut to $((size / 2)) of $size bytes"
