Clock gate feeds at the tree stage
==================================

The sixth whole run (build of commit d511e0c) passed sign-off's clocks check, but the project's own
``clock-figures`` check failed: the core clock reached its registers after up to 3.194 ns against the
specification's 3.0 ns, routed, at the slow corner. 190 registers were over 3.0 ns, 34 of them behind
``u_detector/g_channel[7].u_state_gate`` at up to 3.194 ns and the rest at 3.00 to 3.074 ns.

Cause
-----

``flow/cts.tcl`` measures the register tree's mean arrival once the tree is built, then moves the clock pin
of each clock gate, and the host clock mux's test inverter, onto the register-tree net whose arrival plus
the gate's own subtree comes nearest that mean. Each moved pin hung on a trunk buffer at the end of a wire
of up to 1.3 mm. 104 such wires on the upper levels of the tree slowed every register below them. A copy of
the stage with the register arrivals printed after each step, run on ``detail_place.odb`` of that build
(slow corner, placement parasitics, clock wires on Metal4 and Metal5; not committed), gave:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Step of flow/cts.tcl
     - Register tree mean (ns)
     - Register tree latest (ns)
   * - Tree built
     - 2.391
     - 2.750
   * - Gates and inverter moved onto trunk nets
     - 2.828
     - 3.104
   * - Trunk registers moved, tree balanced
     - 2.829
     - 2.981

The gates had been balanced against the mean taken before the move, 2.391 ns, so the gated registers came
out 0.3 to 0.6 ns ahead of the rest (``u_viterbi`` behind its gate at 2.20 ns, against 2.83 ns for the
register tree). The early levels also ran out of free loads: the eight detector channels' state gates took
the free loads of the second level in turn, and the last, channel 7's, went to a seventh-level buffer. Its
34 registers came out at 3.26 ns, the latest of the chip.

Fix
---

``flow/cts.tcl`` (the same commit as this record):

* Each gate's clock pin and the inverter's input get a wanted arrival as before. The pins are grouped, eight
  at most, within 100 um of the group's first pin and 0.1 ns of its wanted arrival: 19 groups for 104 pins.
* Each group gets a feed: a ``sg13g2_buf_16`` beside a register-tree buffer with a free load, which drives
  the wire to the group, and one more buffer every 1.2 mm of the way. One buffer for 1.8 to 2.0 mm of wire
  left 320 to 400 ps of slew at the gates at the slow corner; with a buffer every 1.2 mm the worst was
  165 ps (placement parasitics).
* The tap is the one whose arrival, plus a delay for each feed buffer and for each mm of wire, comes
  nearest the wanted arrival. The two delays are fitted by least squares to the estimated arrivals of the
  first feeds (0.136 ns a buffer and 0.064 ns per mm on this build), and every feed that misses by more than
  50 ps is built again. The groups then lie -0.025 to +0.110 ns from their wanted arrivals.
* The far-sink moves of the clock sink stage (``flow/clock_sink_moves.tcl``) now also run in the tree
  stage, before timing repair: on this build they buffer ``u_capture/u_fifo/entry[175]``, 1,212 um from its
  ``clk_sample`` leaf, as the routed stage did before.

Results at the tree stage
-------------------------

Before is ``cts.odb`` of the build of commit d511e0c, after is ``cts.odb`` of the same detailed placement
through the new stage, both read by ``scripts/clock_figures.tcl`` at the slow corner with placement
parasitics (func mode). Hold figures are the ``Hold repaired fast`` and ``Clock tree`` lines of the stage
log, in flow mode with both corners loaded.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before
     - After
   * - ``clk_core`` insertion min / mean / max (ns)
     - 2.178 / 2.727 / 3.264
     - 2.285 / 2.446 / 2.633
   * - ``clk_core`` skew (ns)
     - 1.086
     - 0.348
   * - SRAM clock pins min / mean / max (ns)
     - 2.280 / 2.614 / 2.773
     - 2.027 / 2.293 / 2.422
   * - Port registers in shift, worst skew (ns)
     - not measured
     - 0.123 (``host_*``)
   * - Hold buffers inserted by the stage
     - 1,403
     - 586
   * - Hold WNS at the fast corner after the stage, flow mode (ns)
     - -1.721
     - -0.958
   * - Core utilization
     - 60.99%
     - 60.75%

Routed
------

The build of commit 097b552 is ``detail_place.odb`` of the build of commit d511e0c (the stages before the
tree are unchanged, and their stamps matched) taken through the new tree stage, global and detailed routing,
the three ECO rounds, the clock sink stage and the GDS, at 8 flow and 12 router threads (21:05 to 23:05).
Before is the build of commit d511e0c. The clock figures are ``make clock-figures`` (``final.odb`` with
``final.spef``, slow corner, func mode); the global-route figures are ``flow/report_timing.tcl`` at that
stage (func, slow corner, propagated clocks).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before (d511e0c)
     - After (097b552)
   * - ``clk_core`` insertion min / mean / max, routed (ns)
     - 2.131 / 2.705 / 3.194
     - 2.160 / 2.445 / 2.716
   * - ``clk_core`` skew, routed (ns)
     - 1.063
     - 0.556
   * - Registers over 3.0 ns
     - 190
     - 0
   * - ``make clock-figures``
     - fail
     - pass
   * - Setup / hold at global route, func (ns)
     - +0.008 / -0.428
     - +0.018 / -0.209
   * - Global route overflow
     - 0
     - 0
   * - Detailed route violations, antenna nets before the ECO
     - 0, 49
     - 0, 63
   * - Far clock sinks moved by the clock sink stage
     - 1
     - 0 (moved at the tree stage)
   * - Core utilization, routed
     - 62.09%
     - 61.78%

The whole sign-off run on this build is ``runs/signoff_seventh.rst``.

SPI port branch and root wire
-----------------------------

The feeds left one long wire in the core tree. ``cluster_port_registers`` hung the branch of the five SPI
port registers (``clkbuf_port_spi``) straight on the trunk buffer whose arrival came nearest, by a wire
model of 0.3 ns per mm, and that was ``clkbuf_2_2_1_clk_core_in_regs``, 1,874 um away. The stage now builds
that branch's feed like a clock gate's (a ``sg13g2_buf_16`` beside the tap and one every 1.2 mm), measures
the arrival at the branch buffer and builds the feed once more, aimed off by the miss, when it misses by
over 50 ps. The wire from the pad buffer to the two tree roots, 1,317 um, now has a buffer halfway. The
stage lists the ten longest clock nets, driver to farthest load, at its end.

Before is ``cts.odb`` of the build of commit 097b552, after is the same detailed placement through the tree
stage of commit 5dc8998, both read by ``scripts/clock_figures.tcl`` at the slow corner with placement
parasitics. The last column is ``cts.odb`` of the build of commit f9a8c01, whose placement differs (capture
hold copies and spare cells).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 097b552
     - 5dc8998, same placement
     - f9a8c01
   * - Longest clock net, driver to farthest load
     - 1,874 um (``clknet_2_2_1_clk_core_in_regs``)
     - 1,133 um (a clock gate feed)
     - 1,100 um (a leaf net)
   * - Wire from the pad buffer to the roots, driver to farthest load
     - 1,309 um
     - 639 um, then 728 um
     - 585 um, then 728 um
   * - SPI branch
     - on the trunk tap, 1,874 um
     - 2 feed buffers over 1,628 um, +0.088 ns off at first
     - 2 feed buffers over 2,025 um, +0.103 ns off at first
   * - ``clk_core`` insertion min / mean / max (ns)
     - 2.285 / 2.446 / 2.633
     - 2.383 / 2.472 / 2.632
     - 2.373 / 2.464 / 2.614
   * - ``clk_core`` skew (ns)
     - 0.348
     - 0.249
     - 0.241
   * - SPI port registers (ns)
     - 2.285 to 2.291
     - 2.549 to 2.556
     - 2.483 to 2.498

The first feed of the SPI branch missed by 0.19 ns at the registers with the model fitted to the gates'
feeds, so the stage builds it once more aimed off by the miss. The root buffer adds about 0.1 ns to every
register and takes it back in slew at the roots, so the mean rose by 0.03 ns and the earliest register
by 0.1 ns, which narrowed the skew.
