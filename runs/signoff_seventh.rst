Seventh whole sign-off run
==========================

The build of commit 097b552 takes ``detail_place.odb`` of the build of commit d511e0c, whose stamps matched,
through the new clock tree stage (``runs/cts_feeds.rst``), global and detailed routing, the three ECO rounds,
the clock sink stage, the final database and the GDS, at 8 flow and 12 router threads (21:05 to 23:05). The
only change since the sixth run's build is at the tree stage: the clock gates and the host test inverter are
fed from the register tree through feed buffers beside their taps, and far clock sinks are moved before
timing repair. The ECO and clock sink stages now share their route, antenna and fill procedures
(``flow/eco_common.tcl``) and the far-sink moves (``flow/clock_sink_moves.tcl``). ``make`` at commit 097b552
and at every later commit of this record finds the build up to date.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Synthesis to detailed placement
     - unchanged from the build of commit d511e0c: 85,844 synthesized cells, setup -0.164 ns at placement
       with ideal clocks (``reports/place_timing.rpt``)
   * - Clock tree
     - 19 feeds for 104 clock gate and inverter pins, fitted 0.136 ns a feed buffer and 0.064 ns per mm,
       groups -0.025 to +0.110 ns from their wanted arrival; one far sink buffered
       (``u_capture/u_fifo/entry[175]``, 1,212 um from its leaf); 586 hold buffers (1,403 before). Core
       insertion at the slow corner with placement parasitics 2.285 to 2.633 ns
   * - Global route
     - 0 overflow after the first route and after each repair, 8.74 m. Setup +0.018 ns in func and bist at
       the slow corner with propagated clocks, TNS 0; hold -0.209 ns before the ECO
   * - Detailed route
     - 0 violations, 6.782 m, 749,859 vias, 63 antenna nets, 13 minutes
   * - First ECO round
     - slow flow session: setup -0.153 ns after its slew repair, 0 after setup repair; 40 hold buffers over
       the four sessions; 1,180 nets routed again, 209 diodes
   * - Second ECO round
     - setup -0.945 ns on the first round's rerouted nets after the slew repair, 0 after setup repair; 16
       hold buffers over the four sessions; 216 nets routed again
   * - Third ECO round
     - setup -1.578 ns after the slew repair, 0 after setup repair; 3 hold buffers; 18 nets routed again
   * - Clock sink stage
     - no clock pin more than 400 um from its leaf; nothing moved
   * - Final and GDS
     - ``final.odb``, netlists, ``final.spef``; seal ring and fill

Seventh whole run
-----------------

``signoff run signoff/cashew_rx.toml -j 10 --record --out build/signoff/whole`` at commit 56f3624 (the
hand-off views of this build and the pending rows), with ``make own-checks`` beside it and ``make
handoff-check`` after it; that is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` with its own checks
run in parallel. It took 66 minutes, most of it in DRC (3,973 s). Its last line::

   SIGNOFF OPEN cashew_rx (not signed off): 29 passed; open: electrical; not applicable: frozen, levels,
   faults, record

.. list-table:: Seventh whole run
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - lock, rebuilt, design, size, structure, placement, equiv, crossings, grid, parasitics, corners,
       macros, exceptions, constrained, sdc, gatesim, antenna, goals
     - pass; rebuilt compares the committed LEF, Liberty, SDC and pin map tables with the rebuilt ones
       (11 of 11); size 79,655 cells against 99,000
   * - bench, coverage, mutants, rtl
     - pass: 15 of 15 bench runs; 98.0% of lines and 97.0% of branches; 86.7% of all mutants and 80.0% in
       control logic caught, the same eight survivors as in the sixth run; the RTL comparison on every
       register (34 of 40,628 compare points rest on 20,000 random cycles)
   * - slack
     - pass, 105 of 105: setup +0.018 ns at the slow corner in func, bist and jtag, +2.096 ns typical,
       +2.440 ns fast, shift and capture +13.064 ns; hold +0.050 ns worst (fast), +0.126 ns at the slow
       corner
   * - electrical
     - open: the 18 bond pads alone (2.811, 1.834 and 1.298 ns), under the ``tool:`` row
   * - clocks
     - pass, 43 of 43: clock-pin slew 94.5 ps, port register skew 0.866 ns worst
   * - power, ir
     - 106.71 mW with the BIST workload at the typical corner (clock network 47.03 mW); static drop 0.579%
       VDD (6.95 mV), 0.521% VSS (6.26 mV), fed at the pads
   * - routing, drc, lvs
     - 0 router violations, 6.767 m of wire, 753,989 vias; DRC 863 rules and density, 0 markers; LVS
       288,077 instances, 100,996 nets, 0 opens, 0 shorts

.. list-table:: Sign-off figures by build
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Sixth run, d511e0c
     - Seventh run, 097b552
   * - Setup, slow corner, func
     - +0.002 ns
     - +0.018 ns
   * - Hold, worst
     - +0.050 ns
     - +0.050 ns
   * - Clock-pin slew, typical
     - 117.4 ps
     - 94.5 ps
   * - Port register skew, worst
     - 0.877 ns
     - 0.866 ns
   * - Core insertion, routed (own check)
     - 3.194 ns, over the 3.0 ns limit
     - 2.716 ns
   * - Power, BIST workload
     - 106.34 mW
     - 106.71 mW
   * - Cell area
     - 1.742 mm²
     - 1.725 mm²

Own checks
----------

``make own-checks`` on the same build, beside the whole run: 10 passed, 0 failed.

- ``scan-sim``, ``check-scan-final``: 8 chains of 1,577 to 1,578 flops, 10 lockup latches, each pattern out
  after exactly its length;
- ``bist-sim``, ``bist-fault-sim``, ``xprop-sim``, ``detect-latency``, ``detect-latency-netlist``: pass
  (``runs/sim_results.rst``);
- ``check-bond-pads``: pass;
- ``clock-figures``: pass, at the slow corner with ``final.spef``::

     clock          registers     min    mean     max    skew
     clk_core         12099   2.160   2.445   2.716   0.556
       macros            20   2.005   2.337   2.426   0.421
     spi_*    clk_core             5   2.160   2.166   2.169   0.009
     Core utilization 61.78% (at most 70% after the tree)
     CLOCK FIGURES PASS

- ``macro-antennas`` (the kit's antenna deck made strict, 1,427 s): pass, 3 nets over 200 and none over 220
  (``runs/macro_antennas.rst``).

``make own-checks-bad`` on this build: every own check failed its bad input, as expected.

Release run
-----------

``make release SIGNOFF_JOBS=10`` at commit eee3b43, that is ``signoff run signoff/cashew_rx.toml --release -j
10``, on the same build once the seventh whole run had written ``runs/signoff.csv``. It ran beside ``make
sim-results`` and the CI check and took 53 minutes (DRC 1,801 s, LVS 3,165 s). Its last line::

   SIGNOFF FAIL cashew_rx (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels,
   faults

Every check that passed in the whole run passed again, and ``record`` passed (16 of 16 figures within 2% of
the whole run's). ``electrical`` fails under the release bars on the same 18 bond pads that the whole run
left open on the ``tool:`` row, since a release allows no open item. The run notes that the kit's extra DRC
rules were not run, the design being over 10,000 cells.
