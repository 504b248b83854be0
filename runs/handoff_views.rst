Hand-off views and their read-back
==================================

``make handoff`` wrote the hand-off views of the build of commit df276c9 (final database of the second ECO
round), and ``make handoff-check`` read them back and timed the netlist with each SPEF and SDC in OpenSTA.
The reference was a sign-off timing run on the same build (``signoff run signoff/cashew_rx.toml --only
timing -D build=$PWD/build/cashew_rx``), whose slacks equal those of the fourth whole run.

The first read-back used ``final.v``, the simulation netlist, which leaves out the antenna diodes. Setup
agreed with sign-off, but hold did not, and the fast corner read a violation that sign-off does not show:

.. code-block:: text

   func     fast_1p32V_m40C  hold       0.0503    -0.0040   -0.0543    0.1695
   shift    fast_1p32V_m40C  hold       0.0436    -0.0230   -0.0665    0.8000

OpenSTA reported 237 partially unannotated drivers. The extracted RC trees run through the pins of the
diodes that antenna repair placed beside the macro inputs, for example ``*584:14 *206503:A`` and
``*206503:A *169479:A_DIN[56]`` on the net into ``u_fft_buf1/u_mem/A_DIN[56]``. Without the diode the
macro pin lost its wire, its data arrived early, and the worst hold path moved to that pin at -0.004 ns.

The hand-off netlist is therefore written by ``flow/handoff.tcl`` and leaves out only the cells without
signal pins (fill and taps). The diodes and bond pads stay and are read as black boxes. No driver with
loads is then left without parasitics, and every figure agrees with sign-off.

.. list-table:: Worst slack in ns, hand-off views against sign-off
   :header-rows: 1
   :widths: 22 26 16 18 18

   * - Modes
     - Corner and check
     - Sign-off
     - ``final.v``
     - Hand-off netlist
   * - func, bist, jtag
     - slow setup
     - -0.3960
     - -0.3960
     - -0.3960
   * - func, bist, jtag
     - slow hold
     - 0.0506
     - 0.0470
     - 0.0506
   * - func, bist, jtag
     - fast hold
     - 0.0503
     - -0.0040
     - 0.0503
   * - shift
     - slow setup
     - 11.4603
     - 11.4645
     - 11.4603
   * - shift
     - fast hold
     - 0.0436
     - -0.0230
     - 0.0436

All 30 figures (five modes, three corners, setup and hold) agree within 0.1 ps, against a limit of 2% of
the core clock period of each mode.

The Liberty models have no arcs for ``host_data``, ``host_tag`` and ``host_valid``. These outputs are
launched by ``clk_host``, a clock generated inside the chip, and ``write_timing_model`` only relates arcs to
clocks defined on input ports. The forwarded clock ``clk_host_out`` on ``host_clk`` becomes an arc from that
output to itself, which OpenSTA reads with warning 1212. The host bus must be timed with the netlist, SPEF
and SDC, or against ``host_clk`` at the pins as the integration notes give it.

``make handoff-check-bad`` ran the same read-back on a copy in which the typical Liberty relates the
``jtag_tdo`` arc to ``clk_core`` and the slow SPEF is cut at half its size. It failed on both.

Build of commit 4ea3408
-----------------------

``make handoff`` and ``make handoff-check`` with the fifth whole run's report as the reference: every view
read back, and the worst setup and hold of each of the five modes at each of the three corners, timed from
the hand-off netlist, SPEF and SDC, equal sign-off's within 0.1 ps (for example setup -0.1627 ns at the slow
corner and hold 0.0447 ns at the fast corner in func). The committed LEF, Liberty and SDC views are those of this
build, and sign-off's ``rebuilt`` check passed on them (11 of 11).

Build of commit d511e0c
-----------------------

``make handoff`` (4 threads) and, inside ``make signoff``, ``make handoff-check`` with the sixth whole run's
report as the reference: every view read back, and the worst setup and hold of each of the five modes at each
of the three corners, timed from the hand-off netlist, SPEF and SDC, equal sign-off's within 0.1 ps (setup
0.0021 ns at the slow corner and hold 0.0503 ns at the fast corner in func). The committed LEF, Liberty and
SDC views are those of this build (commit 9b8725d), and sign-off's ``rebuilt`` check passed on them (11 of
11). The views were written in sessions of one corner each, as before.

Build of commit 097b552
-----------------------

``make handoff`` and ``make handoff-commit`` on the build, then, after the seventh whole run, ``make
handoff-check`` with that run's report as the reference: every view read back, and the worst setup and hold
of each of the five modes at each of the three corners, timed from the hand-off netlist, SPEF and SDC, equal
sign-off's within 0.1 ps (setup 0.0178 ns at the slow corner and hold 0.0504 ns at the fast corner in func).
Of the committed views only the three Liberty models changed (commit 56f3624); the LEF, the SDC and the pin
map tables came out the same as those of the build of commit d511e0c. Sign-off's ``rebuilt`` check passed on
them (11 of 11).
