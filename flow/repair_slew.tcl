# Slew repair

# Repair slew, capacitance and fanout in two passes. The first pass splits nets over the fanout limit with
# sg13g2_buf_1 and leaves the slew of those buffers' own nets unchecked (up to 1.8 ns with the global routes
# of commit df276c9, and 1.22 ns at fanout18860 of its second ECO round). The margin allows for the
# extracted wires, which are slower than the estimates that the repair sees.
proc repair_slew {} {
  repair_design -slew_margin $::env(SLEW_MARGIN)
  repair_design -slew_margin $::env(SLEW_MARGIN)
}
