Timing ECO in four repair sessions and one reroute
==================================================

Flow of commit b62721b on ``detail_route.odb`` of the build of commit cbae564 (the same routed database as
runs/eco_first.rst and runs/signoff_first.rst).

Why four sessions
-----------------

The first whole sign-off run found hold misses of -2.488 ns in shift and capture, from the tester's inputs
(``spi_sclk`` to ``u_core/u_spi/u_pad_sync/meta[2]`` and 50 more), which no ECO had seen. The flow
constraints cut those pad paths on purpose (``constraints/flow.sdc``), and a session cannot swap its
constraints, so the hold from the tester's inputs needs a session of its own with ``constraints/test.sdc``,
test mode held at 1 and scan enable free. The same holds at the fast corner. Routing after each corner, as
before, took two full reroutes, and the first full reroute's antenna rounds had not ended after two hours.

Each repair session now replays the changes of the sessions before it, drops the nets they changed from the
corner's SPEF (``eco_spef_without`` in ``flow/eco_netlist.tcl``), and lets the global route estimate those.
One routing session replays all four change files and routes the chip again, with the antennas repaired on
the global routes before the detailed route.

Two stops on the way
--------------------

The fast corner's flow session stopped in the slew repair on a net that no earlier session had changed::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_core/u_correlator/fanout2045/X' and
   net 'u_core/u_correlator/net2044' at grid (1465200, 1659600): found route to 1 pins, expected 8

It stopped the same way after the old wires of the changed nets were removed before the global route (which
the sessions now do). Slew, capacitance and fanout are therefore repaired at the slow corner only, where the
slews are largest, and the fast corner's sessions repair hold only. The cause of the broken global route was
not found.

A quoted ``"ECO_PRIOR=..."`` in the shell is a command and not an assignment; the Makefile writes
``ECO_PRIOR="..."``.

Results of the repair sessions
------------------------------

Figures are each session's own view (``report_corner_slack``): the SPEF of ``flow/extract.tcl`` on the
routed database for every unchanged net and a global-route estimate for the rest. Setup in the flow sessions
leaves out the host outputs after the first line.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Session
     - Slow, flow
     - Slow, test
     - Fast, flow
     - Fast, test
   * - Before repair: setup WNS; hold WNS, TNS (ns)
     - -5.448; -2.858, -24.30
     - 0.000; -2.488, -36.53
     - -5.500; -1.370, -11.13
     - 0.000; -0.368, -3.63
   * - Slew, capacitance and fanout
     - 437, 130 and 13 misses; 213 cells resized, 300 buffers
     - not repaired
     - not repaired
     - not repaired
   * - Hold endpoints repaired
     - 122
     - 77
     - 334
     - 89
   * - After repair: setup WNS, TNS; hold WNS (ns)
     - -0.240, -0.449; 0.000
     - 0.000; 0.000
     - 0.000; 0.000 (one delay cell)
     - 0.000; 0.000
   * - Cells added (delay cells)
     - 401 (119)
     - 72 (71)
     - 319 (319)
     - 29 (29)
   * - Changes written
     - 2,616
     - 351
     - 1,598
     - 145

The slow flow session is the one of runs/eco_first.rst (last part), made with the script of commit 64e00f4.
Run again with the script of this flow at the same thread count (6), it wrote the same change file byte for
byte, as did the slow test session at 4 and at 6 threads.

Setup at the slow corner stays at -0.240 ns in the repair session's view (19 endpoints, the FFT buffer read
into ``u_core/u_fft/sum_re``); the repair gave up with ``RSZ-0062``.

The reroute
-----------

``flow/eco_route.tcl`` replayed the four change files (2,221 nets touched), removed every signal wire and
routed the chip again, in 92 minutes at 12 threads while other jobs shared the machine:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Result
   * - Global route
     - no overflow on Metal2 to Metal5 (usage 35.8%, 29.1%, 15.4%, 6.4%), 9.36 m of guides
   * - Antenna repair on the global routes
     - 269 violations, then 6, then 0 (three iterations)
   * - Detailed route
     - 37,864 violations after the first pass, 0 after the guides-tiles iterations; 7.27 m of wire
   * - Antenna rounds after the detailed route
     - 86 nets, then 5, then 3, each round routed to 0 violations; 1 net left
       (``clknet_leaf_21_u_core/clk_sample`` at ``u_core/u_capture/u_fifo/entry[136]``, Metal2 cumulative
       ratio over 200)

Without the antenna repair on the global routes, the full reroute of runs/eco_first.rst left 270 antenna
nets, and its first round after the detailed route had not converged after more than an hour. Each round
here still took 10 to 15 minutes for a handful of nets, because the new diodes upset the routes around them.

What sign-off saw after the reroute
-----------------------------------

The whole sign-off run of this database (runs/signoff_second.rst) passes the hold of shift and capture that
the test sessions repaired (+0.988 ns slow, +0.303 ns fast, from -2.488 and -1.111 ns), but finds setup
-1.301 ns at the slow corner (``g_hist[4]`` macro output ``B_DOUT[7]`` to its register) and hold -0.896 ns
(``u_capture/hist_a_din[138]`` to ``g_hist[4]`` ``A_DIN[10]``). The full reroute lengthened some nets at the
history macros, which no repair session had seen. Compared with the SPEF of the detailed route, 22 nets of
over 100 fF grew more than three times, while the total capacitance stayed within 1% (1,224 pF against
1,234 pF):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Net
     - Before (fF)
     - After (fF)
   * - ``channel_buffer_29_net``
     - 124
     - 537
   * - ``channel_route_38_net``
     - 105
     - 536
   * - ``u_core/g_hist[4].u_hist/macro_b_dout[7]``
     - 70
     - 508
   * - ``clknet_7_64_0_clk_core_in_regs``
     - 78
     - 507

Second round
------------

The ECO therefore runs a second round on ``eco.odb``: extraction at both corners, the flow constraints at
the slow corner (slew, setup, hold) and at the fast corner (hold), and an incremental route of the touched
nets only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Session
     - Slow, flow
     - Fast, flow
   * - Before repair: setup WNS; hold WNS, TNS (ns)
     - -5.601; -2.878, -30.15
     - -5.553; -1.386, -17.00
   * - Slew, capacitance and fanout
     - 171, 144 and 15 misses; 83 resized, 142 buffers
     - not repaired
   * - After repair: setup WNS, TNS; hold WNS (ns)
     - -1.077, -1.842; 0.000
     - 0.000; 0.000
   * - Cells added
     - 185
     - 144
   * - Changes written
     - 1,245
     - 722

The incremental route of its 877 nets went from 735 router violations to 0. The diode repair after it then
stopped the detailed router on the congestion that the incremental global route had allowed::

   [ERROR DRT-0352] Input route guides are congested.

The diode repair now allows congestion after an incremental route, as the global route before it did.

After its rework, the incremental route of the second round went from 7,721 router violations to 0, and
three diode rounds took the antenna nets from 34 to 3, 1 and 0 (7.33 m of wire). ``flow/final.tcl`` wrote
its final database into a folder of its own, and sign-off's routing and timing groups judged it
(``--only placement,routing,antenna,slack,electrical,clocks``, no whole run):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - After the first round (whole run)
     - After the second round (these groups only)
   * - Setup, slow corner (ns)
     - -1.301 (13 endpoints)
     - -0.876 (7 endpoints), ``B_DOUT[7]`` to ``b_dout[7]`` again
   * - Recovery, slow corner (ns)
     - met
     - -4.365 (16 endpoints, the core reset to ``g_hist[4]`` ``b_dout`` registers)
   * - Hold in func, bist, jtag (ns)
     - -0.896 slow, -0.492 fast
     - met
   * - Hold in shift and capture (ns)
     - -0.896 slow
     - -0.077 slow, -0.396 fast (1 and 2 endpoints, ``g_hist[5]`` ``a_dout`` scan links)
   * - Slew and capacitance misses, slow corner
     - 785 and 142
     - 425 and 134, the worst a new fanout buffer at ``g_hist[4]`` (778 fF against 300 fF)
   * - Clock-pin slew, typical corner (ps)
     - 721 (17 pins)
     - 1,383 (18 pins, ``g_hist[5]`` ``a_dout[26]``)
   * - Antenna nets
     - 1
     - 0
   * - Routing
     - pass
     - pass

The second round repaired hold and antennas but moved the setup, recovery, slew and clock-slew misses
rather than removing them. They all sit at the registers beside the ``g_hist[4]`` and ``g_hist[5]``
macros, where routes keep detouring after each repair, so the estimate that a repair session gets from the
global route does not match the route that follows. The congestion at those two macros is the next thing
to examine, before another ECO round.

Known weaknesses
----------------

- The SPEF filter keeps the sections of nets that an earlier session removed; the timer skips them with
  ``STA-1650`` and ``STA-1648`` warnings (a removed net or instance not found). Coupling capacitance to a
  changed net stays on the unchanged net's side only.
- Slew and capacitance are not repaired at the fast corner (``RSZ-0074`` above).
- One antenna net is left after three rounds, on a clock net. A scripted diode ECO on the routed database
  is not yet written.
