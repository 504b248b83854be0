Slew misses by stage and the two-pass slew repair
=================================================

The fourth whole sign-off run (build of commit df276c9) left 57 internal pins over the slew limit at the
slow corner, besides the 18 bond pads of the output pads. Each saved database of that build was timed again
at the slow corner with the flow constraints. Routed databases were extracted with the ECO's OpenRCX rules
and the capacitance scaled by 1.12, as ``flow/extract.tcl`` does for the slow corner. On ``eco2.odb`` this
gave sign-off's figures (1.222 ns at ``fanout18859/A``, 0.702 ns against sign-off's 0.706 ns at
``u_core/g_hist[4].u_hist/u_mem/A_DIN[8]``) and 56 internal misses against sign-off's 57.

.. list-table:: Internal slew misses at the slow corner, pins (nets)
   :header-rows: 1
   :widths: 40 30 30

   * - Database
     - Parasitics
     - Misses
   * - ``global_route.odb``
     - a new global route
     - 399
   * - ``detail_route.odb``
     - extracted
     - 1,244 (279)
   * - ``eco.odb``
     - extracted
     - 319 (66)
   * - ``eco2.odb``
     - extracted
     - 56 (20)

Cause
-----

``repair_design`` splits nets over the fanout limit of 8 with ``sg13g2_buf_1`` and does not check the slew
of the nets that those buffers drive. At the end of the global route stage 108 of the 115 macro pins over
their limit hung on such buffers (the BIST address and data nets of the history macros). On ``eco2.odb`` the
worst three nets are second-round buffers of the same kind (``fanout18860``, ``fanout18856``,
``fanout18831``). A second pass of the repair finds and fixes them.

The repair also aims at the limit itself, with estimates that read lower than the extracted wires. Of the
pins over 0.6 ns on ``eco2.odb``, extraction gave 4% (global-route estimate) and 10% (placement estimate)
more slew for half of them, and 19% and 25% more for nine in ten. The capture registers that drive history
macro pins directly (``hist_a_din[*]``, ``sg13g2_sdfrbpq_1``) passed the repair at 0.68 to 0.70 ns against
0.595 ns in this way. The repair now aims 20% under each limit (``SLEW_MARGIN``).

Neither the diodes nor the hold chains are a cause. Taking all 378 diodes of ``repair_antennas`` off
``global_route.odb`` removed 5 of the 417 misses, and taking all 559 off ``eco2.odb`` removed 6 of 74
(``fanout18859/A`` went from 1.222 to 1.208 ns). No miss at the end of the global route stage and none on
``eco2.odb`` is driven by a delay cell or hold buffer.

Fix and trials
--------------

``flow/repair_slew.tcl`` runs ``repair_design -slew_margin 20`` twice. The global route stage calls it in
place of its one repair, and again after the setup repair, followed by legalization and a full route.
``flow/eco_edit.tcl`` calls it in place of its repair in the slow-corner session with the flow constraints,
and again after the hold repair and the delay cells.

The trials ran in scratch sessions on copies of the databases, each counting the misses in its own view.

.. list-table:: Trials, internal misses at the slow corner
   :header-rows: 1
   :widths: 50 25 25

   * - Trial
     - Before
     - After
   * - ``global_route.odb``, one ``repair_design`` without margin, then a full route
     - 399
     - 101 after the repair, 260 after the route
   * - ``global_route.odb``, repair at 20% twice
     - 399
     - 5, all on one clock net (``clknet_8_130__leaf_clk_core_in_regs``)
   * - ``global_route.odb``, repair at 20%, full route, repair again, full route
     - 399
     - 146 after the first route, 0 after the second repair, 22 (7 nets) after the last route
   * - Second round's slow session with the flow constraints on ``eco.odb`` and its extraction
     - 301
     - 4 (2 nets), with setup WNS -0.258 ns after repair (-0.281 ns before the change) and hold met

The session trial added 294 buffers and resized 595 cells in its slew repair (2,629 changes written), where the committed session added 52 and resized 40 (524 changes). Two nets
stay over the limit in its view and the repair reports them but changes nothing: ``u_core/net3129`` into
``u_core/u_fft_buf0/u_mem/A_DIN[17]`` (0.757 ns against 0.595 ns) and ``u_core/buf_din[3]`` (0.856 ns).

Not measured
------------

No trial was routed in detail or extracted, so the counts above after a repair rest on estimates for the
changed nets. The whole flow was not run with the change, and neither was sign-off. The fast and typical
corners have no internal miss in the fourth sign-off run and were not measured here. The trial with a
margin of 30% did not finish and was stopped.
