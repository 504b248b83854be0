Release build and sixth whole sign-off run
==========================================

The build of commit 1a06942 was made from an empty build folder in a fresh clone with ``make gds`` at 8 flow
threads and 12 router threads (14:54 to 17:21, 2 h 27 min). The same folder then took the clock sink stage of
commit d511e0c, ``final.odb``, the GDS and the hand-off views: that is the build of commit d511e0c, on which
the sixth whole run was made. ``make`` at commit d511e0c and at every later commit of this record finds it up
to date, since every stage is stamped by the content of its inputs and no stage before the clock sink stage
changed. It differs from the fifth run's build (commit 4ea3408) in two changes, each made at the stage that
caused its miss:

- the vectoring CORDIC (``rx_fft_angle``) takes each of its nine steps in two cycles, registering the shifted
  operands before the adder (RTL commit 1ce2449, reason: the fifth run's timing, below);
- a clock sink stage after the last ECO round puts a clock buffer halfway along the 1.2 mm clock wire of one
  register that the tree builder had hung on a distant leaf (commit d511e0c, reason: sign-off's clocks check
  on the build of commit 1a06942, below).

The angle CORDIC
----------------

The fifth whole run left setup at -0.163 ns on ``u_fft/u_angle/g_shift_count[0].shift_count[0]`` to
``y[20]``. Global route had read -0.985 ns on the same path (``reports/global_route_timing_func.rpt`` of that
build): the shift count's buffer tree, the barrel shifter of ``x >>> step``, the sign select and a 22-bit
ripple adder, 45 cells and two chains of four repeaters in one cycle, and the ECO had taken nearly 1 ns off
it. Each step now registers ``x >>> step`` and ``y >>> step`` in its first cycle and adds them in its
second, so the adder alone lies between registers. The two kept copies of the shift count are gone; the
step count drives the shifters into registers. The angle takes 18 cycles in place of 9, a symbol step 1,498
to 1,500 cycles and a fine offset step 306 to 307 (counted, not measured again), against 1,770 cycles
available with eight OFDM channels (``doc/spec/demod.rst``).

``signoff run signoff/cashew_rx.toml --only lock,design,bench,coverage,mutants -j 8`` on the new RTL::

   PASS  bench        15 of 15 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 95 s
   PASS  mutants      2 of 2 items passed, 573 s

with eight survivors at the same eight lines as in the fifth whole run (``runs/mutants.rst``); none of them is
in the angle unit.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Synthesis
     - 79,660 logic cells without buffers and ties, 12,619 flip-flops, 85,788 cells with them
       (``doc/size_split.inc``, ``make size-split``)
   * - Placement
     - setup -0.164 ns in func, bist and jtag at the slow corner with ideal clocks
       (``u_capture/level_work[7]``, TNS -0.823 ns), shift and capture met; ``reports/place_timing.rpt``
   * - Global route
     - 0 overflow after the first route and after each repair, 8.76 m. Setup +0.008 ns in func and bist at
       the slow corner with propagated clocks (``u_viterbi/u_acs/g_unit[16].metric_odd[6]``), TNS 0; the
       angle unit is off the list. Hold -0.428 ns before the ECO.
       ``reports/global_route_timing.rpt``; the fifth run's build read -0.985 ns here
   * - Detailed route
     - 0 violations, 6.774 m, 751,845 vias, 49 antenna nets, 16 minutes
   * - First ECO round
     - slow flow session: setup -0.309 ns after its slew repair (132 slew buffers, 175 resized cells), 0
       after setup repair; 36 hold buffers; the slow test session left -0.115 ns of hold on
       ``u_spi/u_pad_sync/meta[2]`` after 4 delay cells. 1,716 nets routed again, 124 diodes
   * - Second ECO round
     - the first round's rerouted nets read setup -1.265 ns after the slew repair (34 buffers), 0 after setup
       repair; 31 hold buffers over the four sessions; 186 nets routed again
   * - Third ECO round
     - setup -0.150 ns after the slew repair, 0 after setup repair; 2 hold buffers; 30 nets routed again
   * - Clock sink stage
     - one register clock pin more than 400 um from its leaf: ``u_capture/u_fifo/entry[175]/CLK``, 1,213 um,
       no other ``clk_sample`` leaf within 400 um; ``clock_sink_buf_0`` (``sg13g2_buf_8``) at
       (495.4, 1546.0) um; 2 nets routed again, 0 violations, no antenna net
   * - Final and GDS
     - ``final.odb``, netlists, ``final.spef``; seal ring and fill

The first round's second view (-1.265 ns) is the ECO's own routing, not the global route: the first round
routes 1,716 nets again, and some of them detour. The later rounds repair those.

Judging before the whole run
----------------------------

``signoff run signoff/cashew_rx.toml --only slack,clocks,electrical -j 6`` on the build of commit 1a06942
(its own ``--out``):

- slack: all items pass (setup +0.002 ns, hold +0.050 ns), so the setup row left ``signoff/pending``;
- electrical: only the 18 output bond pads, under the ``tool:`` row;
- clocks: 38 of 43, one clock pin over the slew limit at the typical corner in every mode,
  ``u_core/u_capture/u_fifo/entry[175]$_DFFE_PN0P_/CLK``, 297.62 ps against 150 ps.

The register sat at (478.6, 2147.0) um from detailed placement on, and the tree builder had put it on
``clknet_leaf_24_u_core/clk_sample``, whose buffer is at (496.3, 945.0) um and whose other eight registers lie
between 567 and 1,009 um up. The clock sink stage answers it on the routed database. The same run on the
build of commit d511e0c::

   OPEN  electrical   31 of 46 items passed, 245 s
   PASS  slack        105 of 105 items passed, 245 s
   PASS  clocks       43 of 43 items passed, 492 s
   figures: period_ns=8.474 setup_slack_ns=0.002125 hold_slack_ns=0.050202

Sixth whole run
---------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` at commit 9b8725d, that is ``signoff run
signoff/cashew_rx.toml -j 12 --record`` on the build of commit d511e0c, with the pending rows and hand-off
views of that commit, while a second clean build ran at the lowest priority beside it. It took 74 minutes,
68 of them in DRC. Its last line::

   SIGNOFF OPEN cashew_rx (not signed off): 29 passed; open: electrical; not applicable: frozen, levels,
   faults, record

.. list-table:: Sixth whole run
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - lock, rebuilt, design, size, structure, placement, equiv, crossings, grid, parasitics, corners,
       macros, exceptions, constrained, sdc, gatesim, antenna
     - pass; rebuilt compares the committed LEF, Liberty, SDC and pin map tables with the rebuilt ones
       (11 of 11); size 79,655 cells against 99,000
   * - bench, coverage, mutants, rtl
     - pass: 15 of 15 bench runs; 98.0% of lines and 97.0% of branches; 86.7% of all mutants and 80.0% in
       control logic caught; the RTL comparison on every register (34 of 40,628 compare points rest on
       20,000 random cycles)
   * - slack
     - pass, 105 of 105: setup +0.002 ns at the slow corner in func, bist and jtag, +2.102 ns typical,
       +2.431 ns fast, shift and capture +12.387 ns; hold +0.050 ns worst (fast)
   * - electrical
     - open: the 18 bond pads alone (2.811, 1.834 and 1.298 ns), under the ``tool:`` row
   * - clocks
     - pass, 43 of 43: clock-pin slew 117.4 ps, port register skew 0.877 ns worst
   * - power, ir
     - 106.34 mW with the BIST workload at the typical corner (clock network 46.62 mW); static drop 0.581%
       VDD (6.97 mV), 0.511% VSS (6.13 mV), fed at the pads
   * - routing, drc, lvs
     - 0 router violations, 6.783 m of wire, 756,908 vias; DRC 863 rules and density, 0 markers; LVS
       288,376 instances, 102,062 nets, 0 opens, 0 shorts

.. list-table:: Sign-off figures by build
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Fifth run, 4ea3408
     - Sixth run, d511e0c
   * - Setup, slow corner, func
     - -0.163 ns (3 endpoints)
     - +0.002 ns
   * - Setup at global route, func
     - -0.985 ns
     - +0.008 ns
   * - Hold, worst
     - +0.044 ns
     - +0.050 ns
   * - Slew pins over, slow corner
     - 18 (bond pads)
     - 18 (bond pads)
   * - Clock-pin slew, typical
     - 84.7 ps
     - 117.4 ps
   * - Port register skew, worst
     - 0.879 ns
     - 0.877 ns
   * - Core insertion, routed (own check)
     - 2.946 ns
     - 3.194 ns, over the 3.0 ns limit
   * - Power, BIST workload
     - 105.66 mW
     - 106.34 mW

Own checks
----------

``make signoff`` runs the project's own checks after the whole run. On this build:

- ``scan-sim``, ``check-scan-final``: 8 chains of 1,577 to 1,578 flops, 10 lockup latches, each pattern out
  after exactly its length;
- ``bist-sim``, ``bist-fault-sim``, ``xprop-sim``, ``detect-latency``, ``detect-latency-netlist``: pass, as in
  ``runs/sim_results.rst``;
- ``check-bond-pads``: pass;
- ``clock-figures``: **fail**, core clock insertion 3.194 ns at the slow corner against 3.0 ns::

     clock          registers     min    mean     max    skew
     clk_core         12099   2.131   2.705   3.194   1.063
     FAIL: core clock insertion delay 3.194 ns over 3.0 ns

  190 of the 12,119 core clock register pins lie over 3.0 ns. 34 of them, the latest (up to 3.194 ns), are in
  ``u_detector/g_channel[7]`` behind its state clock gate ``u_state_gate``; the other 156 lie at 3.00 to
  3.074 ns, 108 in ``u_capture``, 15 in ``rx_core`` itself and the rest in ``u_fft`` and ``u_fft_buf0/1``
  (a one-off STA script on final.odb and final.spef at the slow corner, listing each register clock pin's
  arrival). The tree builder tapped channel 7's gate from ``clkbuf_7_55_0_clk_core_in_regs``, at the seventh level of the core tree (2.801 ns at the gate's
  output), where channel 6's gate hangs from ``clkbuf_2_3_0_clk_core_in_regs`` at the second level
  (1.968 ns); the gated tree below each adds two ``sg13g2_buf_16`` levels. Sign-off's clocks check has no
  insertion limit and passes. A fix belongs in the tree stage (where the gates are tapped), and needs
  another route and whole run; it was not made in this build;
- ``macro-antennas`` (the kit's antenna deck made strict, 1,504 s): pass, 2 nets over 200 and none over 220:
  200.6 on Metal3 at ``u_core/fanout14998/A`` and 200.4 on Metal2 at ``channel_buffer_18/A``, no macro pin on
  either;
- ``handoff-check``: pass, the worst setup and hold of every mode and corner from the hand-off netlist, SPEF
  and SDC equal the whole run's within 0.1 ps.

``make signoff`` therefore exits 1 (own checks: 9 passed, 1 failed).

Release run
-----------

``make release SIGNOFF_JOBS=10`` at commit 9b8725d, that is ``signoff run signoff/cashew_rx.toml --release -j
10``, on the same build once the whole run had written ``runs/signoff.csv`` (signoff refuses ``--record``
with ``--release``: "CI and releases compare figures with the record; write it in a run of your own"). It
ran beside the own checks and took 47 minutes (DRC 1,841 s, LVS 2,761 s). Its last line::

   SIGNOFF FAIL cashew_rx (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels,
   faults

Every check that passed in the whole run passed again, and ``record`` passed (16 of 16 figures within 2% of
the whole run's). ``electrical`` fails under the release bars on the same 18 bond pads that the whole run
left open on the ``tool:`` row, since a release allows no open item. The run notes that the kit's extra DRC
rules were not run, the design being over 10,000 cells.

Clean rebuild
-------------

A second clone of commit d511e0c built ``make gds`` from an empty build folder at the same thread counts (8
flow, 12 router), at the lowest priority beside the two sign-off runs, from 17:53 to 20:31. Compared with the
released build (sha256 of each file; for the GDS a one-off script that hashes the sorted list of its records
without the BGNLIB and BGNSTR date records, not committed):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Files
     - Result
   * - ``1_synth.v``, ``scan_stitch.v``, ``floorplan.odb``, ``global_place.odb``
     - equal
   * - ``detail_place.odb``, ``cts.odb``, ``global_route.odb``
     - differ in bytes (cause not looked into)
   * - ``detail_route.odb``, ``eco.odb``, ``eco2.odb``, ``eco3.odb``, ``clock_sinks.odb``, ``final.odb``,
       ``final.v``, ``final_pg.v``, ``gds/final.def``
     - equal
   * - ``final.spef``
     - equal without its ``*DATE`` line
   * - ``gds/sealed.gds``
     - differs only in its date records
   * - ``final.gds``
     - differs in bytes; the same 23,801,340 records once sorted, dates left out

The fill writes its tiles in the order its threads finish them, so the GDS bytes differ while its shapes do
not.
