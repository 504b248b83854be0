Eighth whole sign-off run
=========================

The build of commit f9a8c01 was made from an empty build folder in a fresh clone: ``make route`` at commit
be607a2 (07:06 to 08:19), then ``make`` and ``make handoff`` at commit f9a8c01 (08:19 to 09:46), at 8 flow
and 12 router threads. The two commits differ in no input of the stages up to detailed routing, and commit
f9a8c01 brings the ECO sessions' SPEF filter and parasitics read (``runs/eco_timing.rst``). Every stage is
stamped by the content of its inputs, so ``make`` at every later commit of this record finds the build up to
date. Its changes against release 1.1 are:

* ten registered copies of the capture unit's hold in place of one (``rtl/rx_core.sv``, ``rtl/rx_capture.sv``),
  whose buffer tree of 16 stages held the worst setup path of release 1.1 (+0.018 ns to
  ``u_capture/wr_count[17]``);
* ``start_ok`` of the correlator registered one compare ahead (``rtl/rx_correlator.sv``), after a placement
  trial put ``pass_upper[37]`` at -0.850 ns behind that compare and its buffer tree;
* 139 spare groups placed before global placement (``flow/spares.tcl``, ``runs/spare_cells.rst``);
* the SPI port branch on a feed and a buffer halfway along the clock root (``runs/cts_feeds.rst``);
* Liberty views with the host bus related to ``clk_core``, written in a fixed order (``runs/handoff_views.rst``).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Synthesis to detailed placement
     - 139 spare groups (24,211 um²), farthest logic cell 144.8 um from a group; 12,629 scan flops in
       eight chains, spare flops left out. Setup -0.971 ns at placement with ideal clocks (func, slow
       corner), on the capture unit's ``pop`` enable: the FIFO read pointers, the sample registers and the
       slot counter stand 2 mm apart in the west strip
   * - Clock tree
     - 20 feeds for 104 clock gate and inverter pins, groups -0.032 to +0.105 ns from their wanted arrival;
       the SPI branch fed through 2 buffers over 2,025 um; root wire 585 and 728 um either side of its new
       buffer; longest clock net 1,100 um; 630 hold buffers. Core insertion 2.373 to 2.614 ns with
       placement parasitics
   * - Global route
     - 0 overflow, 8.67 m. Setup -0.469 ns before repair, +0.016 ns after, in func and bist at the slow
       corner, TNS 0; hold -0.243 ns before the ECO
   * - Detailed route
     - 0 violations, 6.679 m, 755,769 vias, 48 antenna nets
   * - First ECO round
     - slow flow session: setup -0.128 ns with the host outputs aside, 0 after repair; 58 hold buffers over
       the four sessions; 1,069 nets routed again, 143 diodes
   * - Second ECO round
     - no setup or hold miss at its input; 2 hold buffers; 153 nets routed again, 1 diode
   * - Third ECO round
     - no miss at its input; 20 changes of the slow flow session; 26 nets routed again, 2 diodes
   * - Clock sink stage
     - nothing to move
   * - Final and GDS
     - ``final.odb``, netlists, ``final.spef``; seal ring and fill

Eighth whole run
----------------

``signoff run signoff/cashew_rx.toml -j 10 --record --out build/signoff/whole`` at commit fb8dc5b (the
hand-off views of this build and the pending rows), with ``make own-checks`` beside it and ``make
handoff-check`` after it. It took 80 minutes, most of it in DRC. Its last line::

   SIGNOFF OPEN cashew_rx (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record

The open ``electrical`` item holds more than the bond pads. At the slow corner its slew items list 21 pins:
the 18 bond pads and three pins that miss their limits by 32 to 37 ps (the history macro input
``g_hist[5].u_hist/u_mem/A_DIN[24]`` and the net ``u_core/buf_din[4]``). The bond pads' ``tool:`` row covers
those items whole, and this record first read the item as the bond pads alone. The three misses are open,
and ``runs/signoff_ninth.rst`` traces them to the third ECO round.

A first start at commit 6418216 failed ``structure`` on an ``[[allow]]`` entry for the spare cells that
matched no finding (``runs/spare_cells.rst``); the entry was removed and the run started again.

.. list-table:: Eighth whole run against the seventh
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Seventh (097b552)
     - Eighth (f9a8c01)
   * - Setup, slow corner, func, bist and jtag (ns)
     - +0.018
     - +0.083
   * - Setup, typical and fast (ns)
     - +2.096, +2.440
     - +2.078, +2.434
   * - Hold, worst (ns)
     - +0.050
     - +0.051
   * - Clock-pin slew (ps), port register skew (ns)
     - 94.5, 0.866
     - 64.2, 0.872
   * - Power (mW), of it in the clock network
     - 106.71, 47.03
     - 106.83, 47.47
   * - Static IR drop, VDD
     - 0.579%
     - 0.604%
   * - Wire, vias
     - 6.767 m, 753,989
     - 6.693 m, 759,093
   * - Logic cells in the size check, synthesized cells
     - 79,655, 85,844
     - 79,731, 85,908
   * - Mutants, all and control
     - 86.7%, 80.0%
     - 93.3%, 90.0%
   * - Routed core insertion (ns, own check)
     - 2.160 to 2.716, skew 0.556
     - 2.305 to 2.708, skew 0.403
   * - Antennas at macro edges, nets over 200 (own check)
     - 3 (201.0 worst)
     - 0

Worst paths
-----------

The layout of this build is ``runs/layout.png`` (signal metals Metal2 to Metal5) and its placement
``runs/placement.png``.

``make path-table`` (``scripts/path_table.tcl``) times ``final.odb`` with the whole run's SPEF of each corner
in func and bist, and lists for each path its logic cells, its buffers and delay cells, the longest run of
them in a row, and where the path starts and ends in core coordinates. Its slacks are OpenSTA's with the
project's constraints; sign-off reads +0.083 ns on the worst.

.. list-table:: Ten worst setup paths, func, slow corner (bist gives the same ten)
   :header-rows: 1
   :widths: 8 30 30 6 6 6 14

   * - Slack (ns)
     - Start
     - End
     - Logic cells
     - Buffers
     - Longest buffer run
     - Start, end (core um); extent
   * - 0.083
     - ``u_core/u_fft/in_load``
     - ``u_core/u_fft/u_cmul/operand_c[3]``
     - 13
     - 12
     - 7
     - (1694, 2037), (1086, 2362); 1168 um
   * - 0.169
     - ``u_core/u_fft/data_bank``
     - ``u_core/u_fft/estimate_v_im[15]``
     - 25
     - 9
     - 5
     - (1703, 2287), (1454, 1860); 926 um
   * - 0.179
     - ``u_core/u_fft/data_bank``
     - ``u_core/u_fft/estimate_v_im[16]``
     - 25
     - 9
     - 5
     - (1703, 2287), (1465, 1864); 922 um
   * - 0.251
     - ``u_core/u_fft/in_load``
     - ``u_core/u_fft/u_cmul/operand_s[3]``
     - 13
     - 12
     - 7
     - (1694, 2037), (1241, 2355); 1002 um
   * - 0.299
     - ``u_core/u_fft/data_bank``
     - ``u_core/u_fft/estimate_v_im[13]``
     - 23
     - 10
     - 5
     - (1703, 2287), (1464, 1894); 895 um
   * - 0.313
     - ``u_core/u_fft/data_bank``
     - ``u_core/u_fft/estimate_v_im[14]``
     - 23
     - 9
     - 5
     - (1703, 2287), (1460, 1875); 914 um
   * - 0.327
     - ``u_core/u_viterbi/u_acs/g_unit[27].metric_even[1]``
     - ``u_core/u_viterbi/u_acs/g_unit[29].metric_odd[6]``
     - 24
     - 4
     - 4
     - (1666, 469), (1701, 446); 368 um
   * - 0.346
     - ``u_core/hold_viterbi``
     - ``u_core/u_viterbi/byte_value[5]``
     - 6
     - 16
     - 6
     - (1976, 764), (1416, 197); 1156 um
   * - 0.355
     - ``u_core/u_fft/in_load``
     - ``u_core/u_fft/u_cmul/operand_s[2]``
     - 14
     - 12
     - 7
     - (1694, 2037), (1237, 2328); 994 um
   * - 0.357
     - ``u_core/hold_viterbi``
     - ``u_core/u_viterbi/byte_value[4]``
     - 6
     - 16
     - 6
     - (1976, 764), (1410, 181); 1170 um

.. list-table:: Five worst hold paths, func, fast corner (bist gives the same five)
   :header-rows: 1
   :widths: 8 30 30 6 6 6 14

   * - Slack (ns)
     - Start
     - End
     - Logic cells
     - Buffers
     - Longest buffer run
     - Start, end (core um); extent
   * - 0.051
     - ``u_core/u_capture/hist_a_din[62]``
     - ``u_core/g_hist[1].u_hist/u_mem/A_DIN[30]``
     - 0
     - 1
     - 1
     - (801, 401), (110, 438); 729 um
   * - 0.053
     - ``u_core/u_capture/hist_a_ren[4]``
     - ``u_core/g_hist[4].u_hist/u_mem/A_REN``
     - 1
     - 3
     - 2
     - (1227, 1686), (110, 1274); 1529 um
   * - 0.054
     - ``u_core/u_demapper/hold_addr[1]``
     - ``u_core/u_ctx_mem/u_mem/A_ADDR[1]``
     - 1
     - 1
     - 1
     - (2038, 620), (1679, 231); 748 um
   * - 0.055
     - ``u_core/u_viterbi/save_word[10]``
     - ``u_core/u_ctx_mem/u_mem/A_DIN[10]``
     - 3
     - 1
     - 1
     - (1834, 533), (1679, 231); 488 um
   * - 0.056
     - ``u_core/u_viterbi/u_acs/decisions[53]``
     - ``u_core/u_surv_mem/u_mem/A_DIN[53]``
     - 2
     - 1
     - 1
     - (1918, 166), (1311, 0); 831 um

The capture unit's hold, whose 16-buffer tree held the ten worst paths of release 1.1 at +0.018 to
+0.086 ns, is on none of them. The worst paths now start at other registers with wide fanout, and each of
the ten runs through four to seven buffers in a row:

* ``u_fft/in_load`` loads the complex multiplier's operands across the FFT datapath, 1.0 to 1.2 mm of it,
  through 12 buffers. A copy of ``in_load`` for the multiplier's operand registers, placed with them as the
  capture hold copies are, would take the buffer tree off these paths. The FFT schedule (about 1,150 of
  1,770 cycles a symbol) also has room for one more register stage there.
* ``u_fft/data_bank`` selects the buffer bank ahead of 23 to 25 cells of the channel estimate logic. A copy
  for the estimate registers, or the estimate split over two cycles, is next.
* ``u_core/hold_viterbi`` clears the decoder's byte registers through 16 buffers over 1.2 mm: the same fix
  as the capture unit's, a copy for each group of registers.
* The add-compare-select recursion (``g_unit[27]`` to ``g_unit[29]``, 24 cells in 368 um) closes in one
  cycle by design. Its four buffers carry one metric to the units that read it, and placing the units of
  one butterfly closer together would shorten them.

The hold paths are the macro data and address inputs with their delay cells, +0.051 to +0.056 ns at the
fast corner.

ECO rounds against sign-off
---------------------------

``make eco-round-check`` on this build (59 minutes beside the whole run, 2 threads and 3 sign-off jobs)
timed each round's input with the round's own SPEF, as its sessions read it, in all five modes at the slow
and fast corners, and ran ``signoff --only slack`` on the same database. All 60 figures agree to the
printed 0.1 ps, against the bound of 0.169 ns (2% of the period). In func mode:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Round (input)
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - 1 (``detail_route.odb``)
     - -0.128
     - -0.193
     - +2.431
     - -0.147
   * - 2 (``eco.odb``)
     - +0.088
     - +0.111
     - +2.434
     - +0.049
   * - 3 (``eco2.odb``)
     - +0.083
     - +0.111
     - +2.434
     - +0.051

Each figure is the round's own and sign-off's alike. Unlike release 1.1, the second and third rounds
started from no setup miss: no test session put delay cells on the ``spi_cs_n`` trunk in this build.

Own checks and what was not run
-------------------------------

``make own-checks`` passed 10 of 10 beside the run (55 minutes): the chain check (1,578 to 1,579 flops, 139
spare flops left out), the bond pad nets, the clock figures above, the antennas at macro edges (no item in
any rule of the strict deck), and the simulations of scan shift, BIST with and without planted faults,
four-state and detect latency (at most 14 core cycles over 8 events, on the RTL and the final netlist).
``make handoff-check`` after the run passed: every view read back, the worst setup and hold of every mode
and corner from the netlist, SPEF and SDC equal to the run's, and the host bus timed from each Liberty view
0.13 to 0.35 ns below sign-off's (worst setup 1.136 ns from the views against 1.421 ns), within the bound
of 0.678 ns.

``make own-checks-bad``, ``make handoff-check-bad`` and ``make sim-results`` were run on this build later, at
commit 5f67089, whose stage inputs are the same. Each own check failed its bad input, the read-back failed
the three bad views, and the simulations of the final netlist passed:

.. code-block:: text

   check                    result seconds  figures
   scan-sim                 pass        80  8 chains of 1578 to 1579 shift cycles, each exact, 2091 cycles shifted
   bist-sim                 pass       235  20 of 20 results pass, done 125.8 us after BIST_START
   bist-fault-sim           pass       525  planted faults read back as result 19 at address 0 and result 19 at address 165, the other 19 results pass
   xprop-sim                pass       412  no unknown control output to 179.5 us
   detect-latency           pass        24  28 detect records in alldetect, mixed, workload, 11 to 15 core cycles against 16
   detect-latency-netlist   pass       290  28 detect records in alldetect, mixed, workload, 11 to 15 core cycles against 16

Not run on this build: the release run, and a second clean build to compare with this one.
