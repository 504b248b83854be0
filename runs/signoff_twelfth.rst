Twelfth whole sign-off run: the build of commit 02d7b27
=======================================================

Build
-----

The build folder holds the build of commit 5b5f72b (``runs/receiver_fixes.rst``, Build and early
sign-off): ``make all handoff NUM_CORES=8`` from an empty folder at 18:19, final database at 21:30. Its one
sign-off miss was ``spi_cs_n`` to its pad synchronizer, -0.460 ns against the 3.0 ns set-up bound in func,
bist and jtag at the slow corner, behind five ``sg13g2_dlygate4sd3_1`` (3.85 ns at the slow corner) that
the test sessions of all three ECO rounds had put on the ``spi_cs_n`` trunk. Extracted again at both
corners, that path's test-mode hold was met by 0.490 ns at the fast corner and by 1.585 ns at the slow one.

First attempt: tester timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit bb0e3b2 gave the three SPI inputs a minimum input delay of 4 ns (10% of the test period) in
``constraints/test.sdc``, so that the test sessions would need no delay cell on them, and ``make all
handoff`` began the ECO rounds again. The first round's slow test session then put no cell on any SPI input.
Meanwhile ``signoff run signoff/cashew_rx.toml --only sdc,constrained,exceptions -j 3`` on the build of
commit 5b5f72b, with that constraint, read::

   PASS  constrained  40 of 40 items passed, 1056 s
   PASS  exceptions   3 of 3 items passed, 1056 s
   FAIL  sdc          47 of 49 items passed, 1057 s
           fail input_delay/shift: spi_cs_n, spi_mosi, spi_sclk: [4, 18] ns against the pin edge at
           slow_1p08V_125C (min at most 0, max at least 18)
           fail input_delay/capture: spi_cs_n, spi_mosi, spi_sclk: [4, 18] ns against the pin edge at
           slow_1p08V_125C (min at most 0, max at least 18)

Sign-off's port budgets hold every tester input to a minimum delay of at most 0, so the tester cannot keep
the synchronizers' hold. The build was stopped in the first round's route, and commit c5c990f put the
constraint back. ``make`` then ran the first round's four sessions and its route again (22:33 to 23:16),
and its database came out byte for byte the same as the first time (MD5 01f0016d...), so the second and
third rounds and the port bypass stage, stamped by the content of their inputs, stood.

Input trim stage
~~~~~~~~~~~~~~~~

Commit 5eaeb79 adds the input trim stage (``flow/input_trim.tcl``, doc/spec/floorplan.rst) between the port
bypass and the clock sink stages. ``make all handoff NUM_CORES=8`` ran it and the stages after it:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Stage
     - Ended (UTC)
     - Result
   * - Extraction and hold reports
     - 23:22
     - the port bypass database at the slow and fast corners; 986 delay cells, 776 of them with a hold
       check in func, bist and jtag and all 986 in shift and capture
   * - Input trim
     - 23:30
     - one failing input-to-register path in func at the slow corner (``spi_cs_n`` to
       ``u_core/u_spi/u_pad_sync/meta[1]``, -0.460 ns); ``hold17861`` goes (0.936 ns late at the slow
       corner, hold room 0.125 ns after its own delay), which is enough, so the other four stay; 0 antenna
       violations
   * - Clock sinks, antenna buffers
     - 23:30
     - nothing to move, no macro input over the antenna rule
   * - Final database, GDS
     - 23:36
     - sealed and filled GDS
   * - Hand-off views
     - 23:46
     - ``make handoff``, then ``make handoff-commit`` (commit 1efafac)

The same stage, tried by hand on a copy of the port bypass database before the commit, made the same
choice, and that copy extracted again read +0.218 ns on the ``spi_cs_n`` path in func and bist at the slow
corner, with its test-mode hold at +0.241 ns (fast) and +0.995 ns (slow). The gain is less than the cell's
own 0.936 ns, since the delay cell ahead of it now drives the long wire to the synchronizer.

A whole run stopped on the build of commit 5eaeb79
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on that build (from 23:47) read::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      11 of 11 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         11 of 11 items passed
   PASS  crossings    18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   21 of 46 items passed
           fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_core/u_surv_mem/u_mem/A_DOUT[17]
           74.52 fF (at most 64), u_core/u_surv_mem/u_mem/A_DOUT[12] 73.06 fF (at most 64)
           fail capacitance/func/typ_1p20V_25C: 2 pins over; worst u_core/u_surv_mem/u_mem/A_DOUT[17]
           67.07 fF (at most 64), u_core/u_surv_mem/u_mem/A_DOUT[12] 65.76 fF (at most 64)
           (the same in bist, jtag, shift and capture; the slew items are the bond pads' pending row)
   PASS  slack        99 of 99 items passed
   PASS  corners      21 of 21 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        5 of 5 items passed

Slack passed in every mode at every corner: the input trim stage had mended the one miss. The
capacitance misses are the survivor memory's read data nets: A_DOUT[17], [12], [16], [21] and [18] carry
74.5, 73.1, 72.0, 68.0 and 66.0 fF at the slow corner (the stage's extraction reads the same figures as
sign-off) over about 250 um to their registers, whose paths have 2.4 ns of setup slack. The run was
stopped at 00:01, during DRC, so that a build with the misses mended could be signed off whole.

Macro load stage
~~~~~~~~~~~~~~~~

Commit 02d7b27 adds the macro load stage (``flow/macro_loads.tcl``) between the antenna buffer and the
final stages. It puts a ``sg13g2_buf_4`` just outside the macro beside each macro output over its
capacitance limit on the slow-corner extraction, and moves the pin's loads onto the buffer. Tried on a copy
of the antenna buffer database, it chose the five pins above and placed the buffers 17 to 36 um from
them, past the macro halo. ``make all handoff NUM_CORES=8`` from 00:03 ran it and the stages after it.

The folder therefore holds a build of commit 02d7b27 in which every stage up to the port bypass was made
by the flow inputs of commit 5b5f72b, which no later commit changes.

Whole run
---------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 NUM_CORES=8`` at commit 6f5814f (the hand-off views
of this build committed by ``make handoff-commit``, and the pending rows of the ``spi_cs_n`` miss removed),
from 00:24 to 01:51::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      11 of 11 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  placement    3 of 3 items passed, 118 s
   PASS  bench        17 of 17 items passed, 165 s
   PASS  antenna      1 of 1 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  coverage     3 of 3 items passed, 244 s
   PASS  grid         11 of 11 items passed, 269 s
   PASS  crossings    18 of 18 items passed, 315 s
   PASS  parasitics   3 of 3 items passed, 563 s
   OPEN  electrical   31 of 46 items passed, 697 s
   PASS  macros       15 of 15 items passed, 723 s
   PASS  slack        99 of 99 items passed, 738 s
   PASS  corners      21 of 21 items passed, 740 s
   PASS  exceptions   3 of 3 items passed, 898 s
   PASS  clocks       43 of 43 items passed, 899 s
   PASS  constrained  40 of 40 items passed, 899 s
   PASS  sdc          49 of 49 items passed, 899 s
   PASS  power        5 of 5 items passed, 933 s
   PASS  ir           2 of 2 items passed, 1163 s
   PASS  routing      6 of 6 items passed, 1507 s
   PASS  gatesim      24 of 24 items passed, 1869 s
   PASS  rtl          6 of 6 items passed, 1920 s
   PASS  mutants      2 of 2 items passed, 2036 s
   PASS  lvs          26 of 26 items passed, 3326 s
   PASS  drc          3 of 3 items passed, 5242 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cashew_rx (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record

The one open check is the bond pads' slew, whose pending row's reason starts with ``tool:``; in every mode
and corner its slew items hold the 18 output bond pads alone (2.811 ns slow, 1.834 ns typical, 1.298 ns
fast, against 0.75 ns). The capacitance items now pass. Figures from the run (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, slow corner, func, bist and jtag
     - +0.107 ns (typical +1.223 ns, fast +1.816 ns; shift and capture +12.496 ns slow)
   * - Hold slack, worst
     - +0.043 ns (fast, shift and capture); +0.058 ns at the slow corner
   * - Clock-pin slew, port register skew
     - 76.7 ps; 0.692 ns
   * - Logic cells in the size check, synthesized cells, registers
     - 83,322; 89,861; 13,260
   * - Cell area, utilization
     - 1,824,553 um² with the macros' 1,534,231 um²; 63.66%
   * - Wire, vias, router violations
     - 7.061 m, 796,036, 0
   * - Power at the BIST workload, typical corner
     - 109.62 mW (47.97 mW in the clock network)
   * - Static IR drop
     - 0.587% (7.04 mV) on VDD, 0.518% (6.21 mV) on VSS
   * - Bench, coverage, mutants
     - 17 of 17 items in 51.7 s; 98.3% of lines, 97.3% of branches; 93.3% of all mutants, 90.0% in control
       logic, the four traced survivors of runs/mutants.rst
   * - DRC, LVS
     - 0 markers outside the kit's cells (912 where a bond pad meets its I/O cell, inside the kit's black
       boxes, not counted by sign-off); LVS 26 of 26 items

Release run
-----------

``make release SIGNOFF_JOBS=10 NUM_CORES=8`` on the same build at commit 6530bc1 (02:25 to 03:22, beside
the own checks' bad-input runs) ended::

   SIGNOFF FAIL cashew_rx (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

``electrical`` failed on the 18 output bond pads' slew in each mode and corner and on no other pin, since a
release run accepts no pending row; ``record`` passed 16 of 16, every recorded figure within 2% of this
whole run's. DRC, LVS, slack and every other check passed as in the whole run. The build is declared as
release 1.3.

After the run
-------------

``make signoff`` goes on to the own checks and the read-back of the views. They were run apart instead:
``make own-checks NUM_CORES=4`` from 01:25, beside the run's DRC, and ``make handoff-check`` from 02:00;
the copy of the own checks that ``make signoff`` began after the run was stopped, since the first had
passed its simulations by then. The own checks passed 13 of 13 (``bist-sim``, ``bist-fault-sim``,
``bist-status-sim``, ``xprop-sim``, ``scan-sim``, ``clock-figures``, ``check-scan-final``, ``detect-latency``,
``detect-latency-netlist``, ``check-bond-pads``, ``check-slew``, ``macro-antennas``, ``check-spi-read-build``),
ending at 02:33; the strict antenna deck found 0 markers in its 31 rules at the macro edges. ``make own-checks-bad``
(02:35 to 02:50) then saw every own check fail its bad input as expected, and ``make handoff-check-bad``
saw the read-back fail the three bad views. ``make handoff-check`` passed: every mode and corner read the same worst setup and
hold from the views as from sign-off, to 0.1 ps, and the host bus from the Liberty views 0.12 to 0.34 ns
below sign-off's. ``make check-spi-read-build`` passed (36.110 and 43.870 ns against 37.922 and 46.396 ns).

``make path-table`` on the run's parasitics: the worst setup path of func and bist (+0.107 ns) runs from
``u_core/u_capture/u_fifo/rd_bin[1]`` at (27, 53) um to ``u_core/u_capture/sample_q[8]`` at (48, 1319) um
through 5 logic cells and 16 buffers, seven of them in a row; ``sample_q[4]`` behind the same pointer is
fourth (+0.251 ns). The SPI synchronizer paths of ``spi_sclk`` (+0.131 ns) and ``spi_cs_n`` (+0.217 ns) are
second and sixth, ``shift_out[15]`` to ``spi_miso`` seventh (+0.246 ns), and the FFT's ``stage_re`` to
``sum_re`` (+0.149 ns), the demodulator's ``step_drifts`` to ``finish_pos`` (+0.151 and +0.204 ns), the
correlator's ``ctl_tap`` (+0.293 ns) and the demodulator's ``request_ready`` (+0.313 ns) the rest. The five
worst hold paths at the fast corner (+0.051 to +0.056 ns) end at macro data and address inputs.

``make clock-figures``: ``clk_core`` 12,738 registers at 2.309 to 2.842 ns (mean 2.459 ns, skew 0.532 ns),
its 20 macro clock pins at 2.296 to 2.610 ns, ``clk_sample`` 1.444 to 1.800 ns, ``clk_tck`` 2.004 to 2.849
ns; the SPI port registers within 0.004 ns of each other; utilization 63.66%. At the tree stage the longest
clock net was ``clknet_2_1_0_clk_core_in`` at 1,382.0 um, over the 1.2 mm to which the feeds hold the
register tree's nets (1,171.9 um in the build of commit 0c68f98); it was not traced.

The SPI read check and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the build of commit 5b5f72b the slow Liberty view's set-up of ``spi_cs_n`` (2.734 ns, falling) lay
0.73 ns below what sign-off read on the same path (3.460 ns). Timing that path on the final database in
func mode at the slow corner with sign-off's constraints, then without the clock uncertainty, then also
without the derates, gave set-ups of 3.460, 3.210 and 2.851 ns: the uncertainty is 0.250 ns of the gap and
the 5% derates 0.359 ns. The remaining 0.117 ns is the board drivers, which ``flow/handoff.tcl`` drops from
the views (the input driver's 0.246 ns on the data, less the clock port driver's share of the insertion).
``write_timing_model`` leaves out uncertainty and derates, so ``make check-spi-read-build`` reads about
0.6 ns less than sign-off on each SPI set-up; its figures are estimates below sign-off's.
