# Cashew-RX sign-off limits, from the requirements

kind = "block"
kit = "ihp-sg13g2"

# Twice the 33,000 cells that the requirements estimate. The size check allows 1.5 times this (99,000
# synthesized cells); the first synthesis at the fewest accepted lanes counted about 79,000 logic cells,
# and the plan was corrected to that figure, neither padded nor cut
cells = 66000

# Setup at the slow corner with maximum RC, hold at the fast corner as well
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# 2% per rail at 1.25 times the worse workload is 1.6% at the workload itself
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Filled chip
[decks]
density = true

# Clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist", "jtag"]
period_ns = 8.474

[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]
period_ns = 40.0

[[timing.clock]]
name = "clk_sample"
modes = ["func", "bist", "jtag"]
period_ns = 93.75

[[timing.clock]]
name = "clk_tck"
modes = ["func", "bist", "jtag"]
period_ns = 100.0

# Divided host clock inside, and its forwarded copy on port host_clk
[[timing.clock]]
name = ["clk_host", "clk_host_out"]
modes = ["func", "bist", "jtag"]
period_ns = 33.896

# West sample bus against the forwarded sample clock
[[timing.port]]
name = ["smp_data*", "smp_frame", "smp_valid"]
modes = ["func", "bist", "jtag"]
input_pct = [0, 45]
against = "pin"

# East host bus against the forwarded host clock
[[timing.port]]
name = ["host_data*", "host_tag*", "host_valid"]
modes = ["func", "bist", "jtag"]
output_pct = [0, 40]
against = "pin"

# JTAG against TCK
[[timing.port]]
name = ["jtag_tms", "jtag_tdi"]
modes = ["func", "bist", "jtag"]
input_pct = [0, 40]
against = "pin"

[[timing.port]]
name = ["jtag_tdo"]
modes = ["func", "bist", "jtag"]
output_pct = [0, 40]
against = "pin"

# Tester timing in scan shift and capture
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0, 45]
output_pct = [0, 45]
against = "pin"

# Eight channels at 1.333 MS/s each, sustained
[[goal]]
figure = "bench_sample_rate_msps"
min = 10.65

# Outline at RTL freeze: the core at 52% starting utilization, 1.2:1, inside the 76-pad ring
[[goal]]
figure = "die_area_um2"
max = 10120000
