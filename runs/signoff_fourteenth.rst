Fourteenth whole sign-off run: the build of commit 04498a4
==========================================================

Build
-----

This is the first build of the hunt restart (commit 079d355 and the commits around it: an SFD hunt keeps an
FSK level and restarts its window on an FSK result an octave above it; ``runs/search_hunts.rst``). Its RTL
is that of the head of the repository. ``make all handoff NUM_CORES=8`` ran every stage from synthesis on in
a build folder of its own from 16:58; the folder was then moved into ``build/cashew_rx`` and the same command
finished it at commit 04498a4 (20:48 to 22:23). The stamps follow the content of the inputs, and every
stage's inputs are those of commit 04498a4:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Stage
     - Ended (UTC)
     - Result
   * - Synthesis to detailed placement
     - 17:21
     - setup at placement -2.128 ns in func and bist at the slow corner with ideal clocks (TNS -150.89 ns),
       the worst paths ending at ``u_demod/finish_pos[20..23]`` and ``u_demod/finish_phase[11]`` (not traced)
   * - Clock tree, global route
     - 18:16
     - 0 overflow, 9.22 m; setup -0.065 ns (TNS -0.238 ns) and hold -0.234 ns at the slow corner
   * - Detailed route
     - 18:37
     - 0 violations, 7.12 m
   * - ECO rounds
     - 21:50
     - inputs in func at the slow corner on each round's own extraction (host outputs aside): setup 0,
       0 and -0.559 ns (one endpoint), hold -0.320, 0 and 0 ns; each repaired to 0
   * - Port bypass, input trim, later stages, GDS, views
     - 22:23
     - port bypass: ``spi_cs_n`` to ``spi_miso`` at -0.465 ns, its logic pin moved ahead of a hold delay
       cell; input trim: 0 failing input paths; macro loads: two survivor memory outputs (73.3 and 72.3 fF
       against 64 fF) buffered; antenna buffers: none needed

The hand-off views and the test pin chain table were committed by ``make handoff-commit`` at commit 0e6a60e.
The scan chains hold 1,671 or 1,672 flip-flops each, with 11 lockup latches.

Whole run
---------

``signoff run signoff/cashew_rx.toml -j 12 --record --out build/signoff/whole`` at commit 0e6a60e, from 22:24
to 23:50::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      11 of 11 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  antenna      1 of 1 items passed, 91 s
   PASS  placement    3 of 3 items passed, 127 s
   PASS  bench        17 of 17 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 318 s
   PASS  crossings    18 of 18 items passed, 364 s
   PASS  grid         11 of 11 items passed, 423 s
   PASS  parasitics   3 of 3 items passed, 482 s
   OPEN  electrical   31 of 46 items passed, 488 s
   PASS  slack        99 of 99 items passed, 497 s
   PASS  corners      21 of 21 items passed, 497 s
   PASS  exceptions   3 of 3 items passed, 985 s
   PASS  constrained  40 of 40 items passed, 986 s
   PASS  clocks       43 of 43 items passed, 986 s
   PASS  sdc          49 of 49 items passed, 986 s
   PASS  power        5 of 5 items passed, 1073 s
   PASS  macros       15 of 15 items passed, 1410 s
   PASS  ir           2 of 2 items passed, 1521 s
   PASS  routing      6 of 6 items passed, 1573 s
   PASS  gatesim      24 of 24 items passed, 2225 s
   PASS  rtl          6 of 6 items passed, 2320 s
   PASS  mutants      2 of 2 items passed, 2324 s
   PASS  lvs          26 of 26 items passed, 3501 s
   PASS  drc          3 of 3 items passed, 5176 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cashew_rx (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record

The one open check is the bond pads' slew, whose pending row's reason starts with ``tool:``; in every mode
and corner its slew items hold the 18 output bond pads alone (2.811 ns slow, 1.834 ns typical, 1.298 ns
fast, against 0.75 ns). A copy of the configuration that named ``IO_BOND_u_pad_host_data_*/pad`` under
``[[timing.macro_pin]]`` (``--only electrical -j 2``, own output folder, not committed) stopped with
``[[timing.macro_pin]] IO_BOND_u_pad_host_data_*/pad matches no macro or pad pin (INSTANCE/PIN)``, as
before. Figures from the run (``runs/signoff.csv`` and the run's report):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, slow corner, func, bist and jtag
     - +0.233 ns (``u_viterbi/u_acs/g_unit[30].metric_even[1]`` to ``g_unit[15].metric_even[5]``); typical
       +1.297 ns, fast +1.840 ns; shift and capture +12.738 ns slow
   * - Hold slack, worst
     - +0.050 ns (fast corner, ``u_capture/hist_a_din[107]`` to ``g_hist[3]``'s ``A_DIN[11]``); +0.074 ns
       slow
   * - Clock-pin slew, port register skew
     - 68.6 ps; 0.815 ns (``clk_tck``, at most 1.2 ns)
   * - Logic cells in the size check, synthesized cells, registers
     - 83,696; 90,311; 13,369
   * - Cell area, utilization
     - 1,838,160 um² with the macros' 1,534,231 um²; 63.92%
   * - Wire, vias, router violations
     - 7.126 m, 802,024, 0
   * - Power at the BIST workload, typical corner
     - 110.34 mW (48.14 mW in the clock network)
   * - Static IR drop
     - 0.599% (7.18 mV) on VDD, 0.526% (6.31 mV) on VSS
   * - Bench, coverage, mutants
     - 17 of 17 items in 62 s; 98.3% of lines, 97.3% of branches; 93.3% of all mutants, 90.0% in control
       logic, survivors at ``rx_demapper.sv`` lines 90 and 189, ``rx_demod.sv`` line 508 and
       ``rx_capture.sv`` line 185, the four traced in runs/mutants.rst
   * - DRC, LVS
     - 0 markers; LVS 26 of 26 items

Release run
-----------

``make release SIGNOFF_JOBS=10 NUM_CORES=8`` at commit 75df6e0, from 01:25 to 02:27, beside a CI run of that
commit::

   FAIL  electrical   31 of 46 items passed, 1016 s
   PASS  lvs          26 of 26 items passed, 3684 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL cashew_rx (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

Every other check passed, as in the whole run. ``electrical`` failed on the 18 output bond pads in each mode and
corner and on no other pin; a release run does not accept the pending row. The build is declared as release
1.4.

After the run
-------------

``make own-checks NUM_CORES=8`` ran beside the whole run (22:24 to 23:40) and passed 13 of 13:
``bist-sim``, ``bist-fault-sim``, ``bist-status-sim``, ``xprop-sim``, ``scan-sim`` (chains of 1,671 and
1,672 shift cycles), ``clock-figures``, ``check-scan-final``, ``detect-latency`` and
``detect-latency-netlist`` (at most 15 core cycles), ``check-bond-pads``, ``check-slew``, ``macro-antennas``
and ``check-spi-read-build``::

   SPI READ CHECK PASS: 35.387 ns and 43.180 ns within 37.922 ns and 46.396 ns

``make macro-antennas``: 10 markers in the strict deck's 31 rules, all on one net at a ratio of 200.1, which
may stand (``u_core/u_capture/net13658``, no macro pin).

``make handoff-check NUM_CORES=4`` after the run: ``HANDOFF CHECK PASS``. Every mode and corner read the same
worst setup and hold from the views as from sign-off, to 0.1 ps, and the host bus from the Liberty views
0.13 to 0.36 ns below sign-off's (bound 0.678 ns); its worst setup slack from the slow view is 1.151 ns
(sign-off 1.444 ns). That command was started together with ``make own-checks-bad``, and the two raced on the
synthesis stamp: the first reran synthesis, which wrote the same netlist (no later stage ran again), and the
second stopped on the stamp file before any check. The race had left the stamp incomplete, so the next
command reran synthesis once more, again with the same netlist. ``make own-checks-bad`` then ran alone (01:12 to 01:22): ``every own check failed its bad input as
expected``. ``make handoff-check-bad`` then printed ``handoff_check failed the three bad views as expected``. ``make
sim-results`` was not run on this build.

``make clock-figures``: ``clk_core`` 12,847 registers at 2.309 to 2.722 ns (mean 2.432 ns, skew 0.413 ns),
``clk_sample`` 1.499 to 1.696 ns, ``clk_tck`` 2.361 to 3.291 ns; the SPI port registers within 0.009 ns of
each other; utilization 63.92%. At the tree stage the longest clock net was ``clknet_2_2_0_clk_core_in`` at
1,446.2 um, over the feeds' 1.2 mm (``logs/cts.log``); the next were 1,172.0 um and 1,140.7 um.

``make -o .../final.odb path-table`` on the run's parasitics: the worst setup path of func and bist (+0.233
ns) runs from ``u_viterbi/u_acs/g_unit[30].metric_even[1]`` at (1723, 601) um to ``g_unit[15].metric_even[5]``
at (1418, 348) um through 23 logic cells and 6 buffers, four of them in a row. Four of the ten worst are such
add-compare-select paths (+0.233 to +0.309 ns); four run from the detector's ``s3_state[1]`` to channel 0's
``mark_q`` bits (+0.250 to +0.310 ns, 10 logic cells and 11 buffers, a run of six), and ``spi_cs_n``
(+0.263 ns) and ``spi_mosi`` (+0.320 ns) to their synchronizers are fifth and tenth. The five worst hold
paths at the fast corner (+0.050 to +0.053 ns) end at macro data inputs.
