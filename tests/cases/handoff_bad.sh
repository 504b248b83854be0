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

# Cut the slow SPEF at half its size
rm "$bad/cashew_rx_slow_1p08V_125C.spef"
size=$(stat -c %s "$good/cashew_rx_slow_1p08V_125C.spef")
head -c $((size / 2)) "$good/cashew_rx_slow_1p08V_125C.spef" > "$bad/cashew_rx_slow_1p08V_125C.spef"
echo "handoff_bad: $bad/cashew_rx_slow_1p08V_125C.spef cut to $((size / 2)) of $size bytes"
