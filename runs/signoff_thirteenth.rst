Thirteenth whole sign-off run: the build of commit dbda4a7
==========================================================

Build
-----

This is the first build of the search mend of commit 4d819cf (SFD hunts cut by an STF result, and the
first cut of a hunt decides its end; ``runs/search_hunts.rst``). ``make all handoff NUM_CORES=8`` ran in the
build folder of the build of commit 02d7b27, whose stamps follow the content of the inputs, so every stage
from synthesis on ran again for the new RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Stage
     - Ended (UTC)
     - Result
   * - Synthesis to detailed placement
     - 05:15
     - setup at placement -1.141 ns in func and bist at the slow corner with ideal clocks (TNS -17.90 ns),
       the worst path ending at ``u_demod/finish_phase[11]``
   * - Clock tree, global route
     - 06:46
     - 0 overflow, setup -0.244 ns and hold -0.168 ns at the slow corner
   * - Detailed route
     - 07:15
     - 0 violations
   * - ECO rounds
     - 09:53
     - inputs at -0.368, -0.032 and -0.415 ns in func at the slow corner on each round's own extraction
       (host outputs aside), each repaired to 0
   * - Port bypass, input trim, later stages, GDS, views
     - 11:39
     - as in the builds before

A first whole run on that build (``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``, stopped once its
slack check had ended) read::

   FAIL  slack        96 of 99 items passed, 468 s
           fail setup/func/slow_1p08V_125C: -0.047771 ns (at least 0), spi_mosi to
           u_core/u_spi/u_pad_sync/meta[0]$_DFF_PN0_/D; 1 of 15054 endpoints miss, by 0.04777 ns in all

(the same in bist and jtag). The input trim stage had found the path (-0.048 ns on its own extraction),
but none of its four delay cells, put there by the ECO rounds' test sessions, could go: taking one off
would have left the test-mode hold through it at -0.065, -0.049, -0.025 or -0.003 ns at the fast corner,
against a margin of 0.10 ns. The path had 0.283 ns of hold slack in shift and capture at the fast corner,
more than the set-up miss needed, but the stage could only take whole cells off.

Commit dbda4a7 lets the stage swap a cell that cannot go for the shortest delay cell that keeps the hold
margin (doc/spec/floorplan.rst). ``make all handoff NUM_CORES=8`` ran the input trim stage and the stages
after it again (15:11 to 16:22)::

   input_trim: spi_mosi to u_core/u_spi/u_pad_sync/meta[0]$_DFF_PN0_/D, slack -0.048 ns:
   u_core/u_spi/u_pad_sync/hold17987 becomes sg13g2_dlygate4sd1_1 (gains 0.395 ns, keeps 0.55 of its
   delay, hold room 0.127 ns)

The antenna buffer stage gave one macro input a buffer (``u_core/g_hist[7].u_hist/u_mem/A_DIN[12]``), as in
the builds before. The hand-off views were committed by ``make handoff-commit`` at commit 31ce34a.

Whole run
---------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 NUM_CORES=8`` at commit 31ce34a, from 16:23 to 17:56::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      11 of 11 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  antenna      1 of 1 items passed, 95 s
   PASS  bench        17 of 17 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  grid         11 of 11 items passed, 191 s
   PASS  crossings    18 of 18 items passed, 284 s
   PASS  coverage     3 of 3 items passed, 353 s
   PASS  parasitics   3 of 3 items passed, 468 s
   OPEN  electrical   31 of 46 items passed, 470 s
   PASS  slack        99 of 99 items passed, 476 s
   PASS  corners      21 of 21 items passed, 476 s
   PASS  power        5 of 5 items passed, 1165 s
   PASS  routing      6 of 6 items passed, 1561 s
   PASS  macros       15 of 15 items passed, 1567 s
   PASS  ir           2 of 2 items passed, 1884 s
   PASS  exceptions   3 of 3 items passed, 2083 s
   PASS  clocks       43 of 43 items passed, 2084 s
   PASS  constrained  40 of 40 items passed, 2084 s
   PASS  sdc          49 of 49 items passed, 2086 s
   PASS  gatesim      24 of 24 items passed, 2610 s
   PASS  rtl          6 of 6 items passed, 2683 s
   PASS  mutants      2 of 2 items passed, 2758 s
   PASS  lvs          26 of 26 items passed, 3815 s
   PASS  drc          3 of 3 items passed, 5375 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cashew_rx (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record

The one open check is the bond pads' slew, whose pending row's reason starts with ``tool:``; in every mode
and corner its slew items hold the 18 output bond pads alone (2.811 ns slow, 1.834 ns typical, 1.298 ns
fast, against 0.75 ns). A copy of the configuration that named ``IO_BOND_u_pad_host_data_*/pad`` under
``[[timing.macro_pin]]`` (``--only electrical``, own output folder, not committed) stopped with
``[[timing.macro_pin]] IO_BOND_u_pad_host_data_*/pad matches no macro or pad pin``, as before. Figures
from the run (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, slow corner, func, bist and jtag
     - +0.0002 ns (``u_viterbi/u_acs/g_unit[17].metric_even[0]`` to ``g_unit[24].metric_odd[7]``); typical
       +1.309 ns, fast +1.876 ns; shift and capture +13.068 ns slow
   * - Hold slack, worst
     - +0.050 ns (slow corner, ``u_capture/hist_a_din[75]`` to a history macro's ``A_DIN[11]``); +0.053 ns
       fast
   * - Clock-pin slew, port register skew
     - 91.9 ps; 0.813 ns (``clk_tck``)
   * - Logic cells in the size check, synthesized cells, registers
     - 83,431; 90,058; 13,260
   * - Cell area, utilization
     - 1,823,269 um² with the macros' 1,534,231 um²; 63.64%
   * - Wire, vias, router violations
     - 7.100 m, 796,680, 0
   * - Power at the BIST workload, typical corner
     - 109.31 mW (47.67 mW in the clock network)
   * - Static IR drop
     - 0.589% (7.07 mV) on VDD, 0.516% (6.20 mV) on VSS
   * - Bench, coverage, mutants
     - 17 of 17 items in 53.0 s; 98.3% of lines, 97.3% of branches; 93.3% of all mutants, 90.0% in control
       logic, survivors at ``rx_demapper.sv`` lines 90 and 189, ``rx_demod.sv`` line 508 and
       ``rx_capture.sv`` line 185, the four traced in runs/mutants.rst
   * - DRC, LVS
     - 0 markers; LVS 26 of 26 items

Setup is met by 0.2 ps. The ECO rounds repair each mode and corner to 0 on their own extraction and stop
there, so the layout keeps no setup margin. No release run was made on this build.

After the run
-------------

``make signoff`` went on to the own checks, twelve of which passed in it (17:56 to 19:07): ``bist-sim``,
``bist-fault-sim``, ``bist-status-sim``, ``xprop-sim``, ``scan-sim``, ``clock-figures``,
``check-scan-final``, ``detect-latency``, ``detect-latency-netlist``, ``check-bond-pads``, ``check-slew`` and
``macro-antennas``. The checkout had meanwhile moved to the commits of the hunt restart, which change the
RTL, so the next step's ``make`` began to rebuild the folder from synthesis; it was stopped, with the final
database, GDS, parasitics and views of this build untouched, and the last checks were run without their
prerequisites:

- ``python3 scripts/check_spi_read.py constraints/mission.sdc`` on the build's slow view::

     SPI READ CHECK PASS: 35.373 ns and 43.128 ns within 37.922 ns and 46.396 ns

- ``make -o handoff handoff-check``: ``HANDOFF CHECK PASS``. Every mode and corner read the same worst setup
  and hold from the views as from sign-off, to 0.1 ps, and the host bus from the Liberty views 0.12 to 0.33
  ns below sign-off's (bound 0.678 ns); its worst setup slack from the slow view is 1.260 ns.
- ``make -o .../final.odb path-table`` on the run's parasitics (below).

The stopped rebuild overwrote the stage databases from synthesis to the clock tree in the folder, so the
folder no longer holds a whole build of commit dbda4a7; its final database, GDS, parasitics, hand-off views
and whole-run folder are those signed off above. ``make own-checks-bad`` and ``make handoff-check-bad`` were
not run on this build.

``make clock-figures``: ``clk_core`` 12,738 registers at 2.328 to 2.853 ns (mean 2.449 ns, skew 0.524 ns),
its 20 macro clock pins at 2.293 to 2.627 ns, ``clk_sample`` 1.415 to 1.876 ns, ``clk_tck`` 1.891 to 2.831
ns; the SPI port registers within 0.006 ns of each other; utilization 63.64%. At the tree stage the longest
clock net was ``clknet_2_1_0_clk_core_in`` at 1,195.2 um, within the feeds' 1.2 mm.

``make path-table``: the worst setup path of func and bist (+0.0002 ns) runs from
``u_viterbi/u_acs/g_unit[17].metric_even[0]`` at (1516, 680) um to ``g_unit[24].metric_odd[7]`` at (1579, 181)
um through 24 logic cells and 6 buffers, three of them in a row. Six of the ten worst are such
add-compare-select paths (+0.000 to +0.234 ns); ``spi_mosi`` (+0.201 ns, through the swapped delay cell)
and ``spi_cs_n`` (+0.215 ns) to their synchronizers are fifth and seventh, and the detector's ``r3_count[11]``
to ``fsk_code_q[1]`` of channels 0 and 2 (+0.235 ns, 12 logic cells and 14 buffers) ninth and tenth. The
five worst hold paths at the fast corner (+0.054 to +0.055 ns) end at macro data and address inputs.
