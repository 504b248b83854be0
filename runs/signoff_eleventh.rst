Eleventh whole sign-off run: the build of commit 0c68f98
========================================================

Build
-----

Commit b00890a was cloned fresh with an empty build folder, and ``make place`` started at 23:30 (8 flow and
12 router threads). The two flow commits below were pulled into the clone before the stages they change
had run, so the folder holds a clean build of commit 0c68f98, no stage of it reused from an earlier build.
Against the build of commit dc0852c (release 1.2, ``runs/signoff_tenth.rst``) it carries:

* commit 12f5da9: the tree stage holds every clock net ``dont_touch`` through its timing repairs and stops
  on any cell that the repairs put on one (``flow/cts.tcl``); the ECO rounds' slow flow sessions repair hold
  once more after their slew buffers (``flow/eco_edit.tcl``); the port bypass and clock sink stages share
  the legalization of new cells and the removal of touched wires (``flow/eco_common.tcl``), and the port
  bypass stage looks its buffer up once and skips a pin that an earlier path already moved;
* commit 0c68f98: the antenna buffer stage (``flow/antenna_buffers.tcl``) between the clock sink stage and
  the final stage (below).

The first ``make all handoff`` at commit 12f5da9 reached the clock sink stage (03:23), whose database still
held one antenna violation; it was stopped there, and ``make all handoff`` at commit 0c68f98 ran the new
stage and the stages after it in the same folder. Every stage is stamped by the content of its inputs, and
commit 0c68f98 changes no input of the stages before the new one.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Stage
     - Ended (UTC)
     - Result
   * - Synthesis to detailed placement
     - 23:48
     - setup +0.380 ns at placement with ideal clocks, as in the build of commit dc0852c
       (func and bist, slow corner)
   * - Clock tree
     - 23:51
     - 2,825 clock nets held from the repairs, 0 cells put on them (four in the build of commit dc0852c);
       8 feeds built again, groups -0.003 to +0.088 ns from their wanted arrival; longest clock net
       1,171.9 um; 596 hold buffers in the first hold repair (932 in the build of commit dc0852c)
   * - Global route
     - 00:36
     - 0 overflow, 8.61 m. Setup +0.016 ns in func and bist at the slow corner, hold -0.221 ns before the ECO
   * - Detailed route
     - 00:54
     - 0 violations, 6.616 m, 753,913 vias, 57 antenna nets
   * - First ECO round
     - 01:35
     - 1,894 changes over the four sessions; the slow flow session buffered six nets still over their slew
       limit, which left a hold miss of -0.211 ns on its estimate, and its new hold repair mended it
   * - Second ECO round
     - 02:08
     - 455 changes; no slew buffer
   * - Third ECO round
     - 02:43
     - 58 changes; no slew buffer
   * - Port bypass
     - 03:06
     - one pin moved ahead of a hold delay cell (``spi_cs_n`` to ``spi_miso``, -0.270 ns in func at the slow
       corner), one buffer
   * - Clock sink stage
     - 03:23
     - nothing to move; one antenna violation left (below)
   * - Antenna buffers (commit 0c68f98)
     - 03:32
     - one buffer beside a history macro's input; 0 antenna nets
   * - Final, GDS, hand-off views and test pin tables
     - 03:43
     - chains of 1,580 to 1,581 flops, 6 lockup latches; the LEF and the pin map tables equal those of the
       build of commit dc0852c, the three Liberty views differ

Clock tree
----------

On the build of commit dc0852c the tree stage's setup repair had put four buffers on clock nets:
``rebuffer16288`` (``sg13g2_buf_4``) between the core clock's root feed and the register tree, and
``rebuffer15337``, ``15338`` and ``15339`` ahead of seven branch buffers of
``clknet_4_15_0_clk_core_in_regs``. With both corners loaded, the tree stage reads about -11 ns of setup on
the host bus outputs (the forwarded clock's latency mixes the corners; sign-off times one corner at a time),
and the repair worked on those paths. The routed core clock insertion was then 2.129 to 3.104 ns against the
specification's 3.0 ns.

The stage now sets ``dont_touch`` on every clock net before its repairs, clears it after them (the later
stages connect clock pins through odb, which refuses a ``dont_touch`` net), and stops with an error if any
cell that the repairs added sits on a clock net. On this build's placement (``logs/cts.log``)::

   Clock nets held from the repairs: 2825, with 15488 cells on them
   Cells put on clock nets by the repairs: 0

The tree stage's own estimate of the latest core clock latency at the slow corner fell from 3.358 ns to
2.727 ns. ``make clock-figures`` on the final database, with the final extraction at the slow corner:

.. code-block:: text

   clock          registers     min    mean     max    skew
   clk_core         12124   2.360   2.445   2.760   0.400
     macros            20   2.291   2.356   2.464   0.172
   clk_sample         264   1.394   1.416   1.459   0.065
   clk_tck            240   1.693   1.718   2.646   0.953
   clk_host            16   4.132   4.143   4.160   0.028
   spi_*    clk_core             5   2.414   2.461   2.494   0.080
   CLOCK FIGURES PASS

Release 1.2 read 2.129 / 2.399 / 3.104 ns (skew 0.975 ns) for ``clk_core``.

The five SPI port registers lie 1,021 um apart in this placement (and in that of the build of commit
dc0852c), over the 1,000 um within which ``cluster_port_registers`` gives a port group one branch, so the
stage leaves them in the tree's own clusters (``WARNING: 5 registers at the spi ports spread over 1021 um``
in ``logs/cts.log``); the SPI branch of ``runs/cts_feeds.rst`` is therefore not built in either build. No
clock net is longer than the feeds' bound (1,171.9 um against 1,200 um), and the SPI registers' skew is
0.080 ns.

Antenna buffer stage
--------------------

One net kept an antenna violation through all three ECO rounds, the port bypass and the clock sink stage:
``net16952``, from ``wire16953`` (``sg13g2_buf_8``) about 400 um away to
``u_core/g_hist[7].u_hist/u_mem/A_DIN[12]``, with a cumulative Metal3 ratio of 260 against 200 at the macro
pin, although the diode repair had put 13 diodes on it. The macro's LEF gives that pin its gate area from
Metal2 up, so the long Metal3 run reaches the gate before any diffusion on the net. Sign-off's ``antenna``
check (``check_antennas``) would have failed on it.

The new stage ``flow/antenna_buffers.tcl`` reads ``check_antennas``'s report, stops on a violating pin that is
not a macro input, puts an ``sg13g2_buf_2`` beside each violating macro input (just outside the macro, on the
pin's edge), moves the pin onto the buffer's output, and routes, repairs antennas and fills as the other
routed-database stages do (``logs/antenna_buffers.log``)::

   antenna_buffers: check_antennas reports 1 nets, 1 violating pins
   antenna_buffers: u_core/g_hist\[7\].u_hist/u_mem/A_DIN[12] moves from net16952 onto antenna_buffer_0
   Antenna buffer antenna_buffer_0 placed at 775200 2619540
   [INFO ANT-0002] Found 0 net violations.

The buffer adds one cell delay to that macro input's setup path and the same to its hold.

Eleventh whole run
------------------

``signoff run signoff/cashew_rx.toml -j 12 --record --out build/signoff/whole`` at commit d0ca8c9 (this
build's hand-off views), from 03:46, with ``make own-checks`` beside it (below). Its whole run took 93
minutes, and its last line is::

   SIGNOFF OPEN cashew_rx (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record

The open ``electrical`` item lists 18 pins over their slew limit in each mode at each corner, the bond pads
alone: 2.811 ns at the slow corner, 1.834 ns typical and 1.298 ns fast.

.. list-table:: Eleventh whole run against the tenth
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tenth (dc0852c)
     - Eleventh (0c68f98)
   * - Setup, slow corner, func, bist and jtag (ns)
     - +0.470
     - +0.410
   * - Setup, typical and fast (ns)
     - +2.064, +2.426
     - +2.064, +2.426
   * - Hold, worst (fast), slow corner (ns)
     - +0.035, +0.069
     - +0.050, +0.074
   * - Clock-pin slew (ps), port register skew (ns)
     - 50.0, 0.861
     - 60.1, 0.878
   * - Power (mW), of it in the clock network
     - 106.23, 46.78
     - 106.25, 46.86
   * - Static IR drop, worse rail
     - 0.618%
     - 0.615%
   * - Wire, vias
     - 6.643 m, 760,450
     - 6.629 m, 757,827
   * - Logic cells in the size check, synthesized cells
     - 79,685, 85,838
     - 79,685, 85,838
   * - Registers, placed cells
     - 12,644, 107,291
     - 12,644, 106,692
   * - Mutants, all and control; coverage of lines and branches
     - 93.3%, 90.0%; 98.0%, 97.0%
     - 93.3%, 90.0%; 98.0%, 97.0%
   * - LVS
     - 288,650 instances, 103,398 nets
     - 288,661 instances, 102,811 nets

Worst paths
-----------

The layout of this build is ``runs/layout.png`` (signal metals Metal2 to Metal5) and its placement
``runs/placement.png``. ``make path-table`` times ``final.odb`` with the whole run's SPEF of each corner in
func and bist; bist gives the same paths as func.

.. list-table:: Ten worst setup paths, func, slow corner
   :header-rows: 1
   :widths: 8 30 30 6 6 6 14

   * - Slack (ns)
     - Start
     - End
     - Logic cells
     - Buffers
     - Longest buffer run
     - Start, end (core um); extent
   * - 0.410
     - ``u_core/u_correlator/seen_ch[2]``
     - ``u_core/u_correlator/gain[24]``
     - 21
     - 7
     - 4
     - (884, 1622), (934, 1678); 239 um
   * - 0.412
     - ``u_core/u_correlator/seen_ch[2]``
     - ``u_core/u_correlator/gain[45]``
     - 21
     - 7
     - 4
     - (884, 1622), (917, 1659); 239 um
   * - 0.418
     - ``u_core/u_correlator/seen_ch[2]``
     - ``u_core/u_correlator/gain[38]``
     - 21
     - 7
     - 4
     - (884, 1622), (919, 1648); 239 um
   * - 0.418
     - ``u_core/u_correlator/seen_ch[2]``
     - ``u_core/u_correlator/gain[17]``
     - 21
     - 7
     - 4
     - (884, 1622), (924, 1675); 239 um
   * - 0.420
     - ``u_core/u_correlator/seen_ch[2]``
     - ``u_core/u_correlator/gain[31]``
     - 21
     - 7
     - 4
     - (884, 1622), (915, 1656); 239 um
   * - 0.424
     - ``u_core/u_correlator/seen_ch[2]``
     - ``u_core/u_correlator/gain[52]``
     - 21
     - 7
     - 4
     - (884, 1622), (922, 1663); 239 um
   * - 0.425
     - ``u_core/u_correlator/seen_ch[2]``
     - ``u_core/u_correlator/gain[10]``
     - 21
     - 7
     - 4
     - (884, 1622), (922, 1641); 239 um
   * - 0.426
     - ``u_core/u_correlator/seen_ch[2]``
     - ``u_core/u_correlator/gain[3]``
     - 21
     - 7
     - 4
     - (884, 1622), (931, 1644); 239 um
   * - 0.429
     - ``u_core/u_correlator/seen_ch[2]``
     - ``u_core/u_correlator/gain[23]``
     - 21
     - 7
     - 4
     - (884, 1622), (931, 1724); 239 um
   * - 0.433
     - ``u_core/u_correlator/seen_ch[2]``
     - ``u_core/u_correlator/gain[44]``
     - 21
     - 7
     - 4
     - (884, 1622), (930, 1712); 239 um

.. list-table:: Five worst hold paths, func, fast corner
   :header-rows: 1
   :widths: 8 30 30 6 6 6 14

   * - Slack (ns)
     - Start
     - End
     - Logic cells
     - Buffers
     - Longest buffer run
     - Start, end (core um); extent
   * - 0.050
     - ``u_core/u_fft/derotated_im[13]``
     - ``u_core/u_fft_buf0/u_mem/A_DIN[13]``
     - 3
     - 3
     - 2
     - (1462, 2056), (1311, 2147); 388 um
   * - 0.052
     - ``u_core/u_capture/hist_a_addr[2]``
     - ``u_core/g_hist[0].u_hist/u_mem/A_ADDR[2]``
     - 0
     - 1
     - 1
     - (500, 60), (110, 87); 910 um
   * - 0.057
     - ``u_core/u_correlator/rd_addr[2]``
     - ``u_core/g_hist[2].u_hist/u_mem/B_ADDR[2]``
     - 2
     - 1
     - 1
     - (858, 1365), (110, 680); 1444 um
   * - 0.059
     - ``u_core/u_capture/hist_a_din[153]``
     - ``u_core/g_hist[4].u_hist/u_mem/A_DIN[25]``
     - 0
     - 1
     - 1
     - (804, 1512), (110, 1274); 944 um
   * - 0.059
     - ``u_core/u_viterbi/u_acs/decisions[13]``
     - ``u_core/u_surv_mem/u_mem/A_DIN[13]``
     - 2
     - 1
     - 1
     - (1456, 193), (1311, 0); 351 um

The ten worst setup paths run as in the build of commit dc0852c (the same start, nine of the same ten
ends), from the correlator's ``seen_ch[2]`` to channel 3's gain registers, each through two short fanout trees of ``sg13g2_buf_1`` and
``buf_2`` (seven buffers, four stages in a row with an inverter, within 239 um), now 0.06 ns tighter. What to
try next on them: size the two trees' buffers up, or give ``seen_ch[2]`` a copy for the gain registers, as
the FFT and Viterbi control copies did. The five worst hold paths end at macro data and address inputs,
through at most three logic cells and three buffers.

Own checks
----------

``make own-checks`` ran beside the whole run (03:47 to 04:52) and passed 11 of 11: the clock figures above,
BIST 20 of 20 and both planted faults read back, no unknown control output, every chain shifts exactly,
the chain check on the final database, detect latency at most 15 core cycles over 28 events on the RTL and
on the final netlist, the bond pad nets, the slew check, and the antennas at macro edges, where two nets
read 202.5 (Metal2, a hold delay cell's input in the capture FIFO) and 201.8 (Metal4, a history output
register's scan input) against 200 and may stand, with none over 220.

``make handoff-check`` after the whole run (05:20 to 05:25) passed: every view read back, the worst setup and
hold of every mode and corner from the netlist, SPEF and SDC equal to the whole run's within 0.1 ps, and
the host bus timed from each Liberty view 0.12 to 0.35 ns below sign-off's (worst setup 1.116 ns from the
views against 1.388 ns, on ``host_data[7]``), within the bound of 0.678 ns.

``make eco-round-check`` ran beside the whole run at low priority and had not finished when this record was
written. Not run on this build: ``make own-checks-bad``, ``make handoff-check-bad``, ``make sim-results``,
and the release run (``make release``), which is the next step; until it passes its bars but the bond pads'
row, release 1.2 stays the declared release.
