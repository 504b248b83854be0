Spare cells ahead of global placement
=====================================

The spare cell stage (``flow/spares.tcl``, commit 9478f5d) was run on copies of the release 1.1 build's
databases up to ``pdn.odb`` (build of commit 097b552), followed by ``make ci``, ``make check-floorplan-bad``,
``make place``, ``make check-scan`` and ``make cts``. No flow script after the power grid differs between the two builds
except for the spare exclusions, so the release 1.1 figures serve as the reference.

The stage placed 138 groups: 78 on the lattice and 60 in the gaps along the macros and the core edge, with
33,802 um² of cells (0.96% of the standard-cell area). Every check of ``make ci`` passed, and the floorplan
check failed the bad database as planned::

    FAIL spare group 125 has 0 xor2, planned 1
    FAIL 59 spare groups, planned 138 within 10%
    FAIL spare spread 1122.5 um over 150 um: 54337 logic cells out of reach, the farthest u_core/u_demapper/_3890_

.. list-table:: Release 1.1 build and the build with spares, slow corner, func mode, placement parasitics
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - 097b552
     - 9478f5d
   * - Spare groups
     - none
     - 138
   * - Farthest logic cell from a group, global and detailed placement
     -
     - 145.3 um, 145.5 um
   * - Chain lengths (flip-flops), spare flip-flops left out
     - 1,577 to 1,578
     - 1,577 to 1,578, 276
   * - Buffers of the electrical repair
     - 13,341
     - 13,521
   * - Legalized wire length (HPWL)
     - 5.30 m
     - 5.40 m
   * - Utilization at detailed placement
     -
     - 58.93%
   * - Setup WNS, TNS at detailed placement
     - -0.164 ns, -0.823 ns
     - -0.993 ns, -19.434 ns
   * - Hold WNS at detailed placement
     - -0.543 ns
     - -0.552 ns
   * - Registers on the register tree, tree buffers
     - 8,672, 1,611
     - 8,672, 1,614
   * - Worst ``clk_core`` setup slack after the tree stage
     - -0.02 ns
     - +0.07 ns

The worst setup paths belong to the same family in both builds: from ``u_core/hold_capture`` in the
middle of the core through the capture enable logic in the west strip and back to the
``u_capture/wr_count`` registers, which stand near x = 1,600 um, some 2.2 mm of wire in all. With the spares
the placer moved the enable gate ``u_capture/_5289_`` from x = 692 um to x = 451 um, and the slack at
``wr_count[23]`` fell from -0.08 to -0.99 ns. This run does not separate the effect of the spares, which
take 0.6 points of utilization, from the placer's response to any change of its input. After the tree
stage's repairs the worst ``clk_core`` path has +0.07 ns against -0.02 ns in the release 1.1 build
(``flow/report_timing.tcl`` with ``STAGE=cts`` on both ``cts.odb``, func mode). The host outputs read -3.01
and -3.02 ns there in the two builds and were not looked into further. The capture counter's distance from
its enable logic is a weakness of the placement with or without spares.

No spare joined the clock tree. A query of ``cts.odb`` found all 276 spare flip-flops fixed, every spare pin
on its own tie net, every spare clock pin driven by a ``sg13g2_tielo`` and no ``spare`` name in the tree
stage's log. Routing, the ECO rounds, fill and sign-off were not run with the spares.

One flip-flop a group
---------------------

With two flip-flops a group took 244.9 um², and the 138 groups took 2.0% of the placed cell area of the
release 1.1 build (1.70 mm² without fill), twice the share the stage was sized for. From commit be607a2 a
group holds one ``sg13g2_sdfrbpq_1``, the flip-flop and the a21oi on one row and the other gates on the
other, with three tie cells. In the build of that commit the stage placed 139 groups (80 on the lattice, 59
in the gaps) with 24,211 um² of cells, 0.69% of the rows and 1.7% of the synthesized cell area, and the
floorplan check at global placement found the farthest logic cell 144.8 um from a group
(``u_core/u_viterbi/u_acs/_10752_``).

Sign-off's structure check lists no spare cell. Their outputs drive no net, so none is a constant output
in its sense, and an ``[[allow]]`` entry of ``constant_output`` for ``spare_*`` failed the first start of the
whole run on the build of commit f9a8c01 as a name that matches no finding::

    FAIL  structure    6 of 7 items passed, 66 s
            fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

The entry was removed, so sign-off is told nothing about the spares. Equivalence passed with them in that
start (6 of 6 items).
