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
