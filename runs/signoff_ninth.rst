Ninth whole sign-off run: clean rebuild of the release 1.2 candidate
====================================================================

Commit 5f67089 was built from an empty build folder in a fresh clone with the release command, at the
default 8 flow and 12 router threads::

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10

Commit 5f67089 differs from f9a8c01 in no input of any stage. It changes the model's fault hooks, the
documents and the text of the bond pad row in ``signoff/pending``. No stage of an earlier build was reused.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Ended (UTC)
     - Result
   * - Synthesis to detailed placement
     - 12:01
     - started 11:44
   * - Clock tree, global route
     - 12:39
     -
   * - Detailed route
     - 12:59
     - 0 violations
   * - ECO rounds 1 to 3
     - 14:13
     -
   * - Clock sink stage, final, GDS
     - 14:19
     - synthesis to GDS in 2 h 35 min
   * - Hand-off views and test pin tables
     - 14:24
     -
   * - Whole run
     - 15:41
     - SIGNOFF OPEN, 29 passed, open: electrical
   * - Own checks, read-back of the views
     - 16:33
     - own checks 10 of 10 (the set before ``check-slew``), ``make handoff-check`` passes

The build reproduces that of commit f9a8c01:

* the synthesized netlist (``1_synth.v``) and the final netlist (``final.v``) are byte for byte the same;
* the nine committed hand-off views (the LEF, three Liberty views and five SDC files) are equal to this
  build's, and sign-off's ``rebuilt`` check passes 11 of 11 items;
* ``strmxor`` of the two GDS files finds no difference on any layer (``strmxor -u``, 44 s);
* 135 of the 136 figures in the whole run's ``report.json`` equal the eighth run's. The other is the RTL
  simulation time (29.1 s against 23.1 s). ``--record`` wrote the same 14 values to ``runs/signoff.csv``.

Whole run
---------

Its last line::

   SIGNOFF OPEN cashew_rx (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record

Every figure is that of ``runs/signoff_eighth.rst``: setup +0.083 ns at the slow corner in func, bist and
jtag, hold +0.051 ns, clock-pin slew 64.2 ps, 106.83 mW, IR drop 0.604%, DRC and LVS clean, 6.693 m of wire
and 759,093 vias. The worst paths, the layout picture and the path table of that record hold for this build.

Slew misses under the bond pad row
----------------------------------

The ``electrical`` item is open on its ``tool:`` row, which covers the slew items of every mode and corner
(``cashew_rx:electrical:slew/*``). At the typical and fast corners those items hold the 18 bond pads alone.
At the slow corner they hold 21 pins, and three of them are no bond pad:

.. list-table:: Slew at the slow corner, every mode (``timing/func/slow_1p08V_125C/max_slew.rpt``)
   :header-rows: 1
   :widths: 50 16 16 18

   * - Pin
     - Limit (ns)
     - Slew (ns)
     - Slack (ns)
   * - ``u_core/g_hist[5].u_hist/u_mem/A_DIN[24]``
     - 0.595
     - 0.633
     - -0.037
   * - ``u_core/wire2790/A``
     - 0.750
     - 0.783
     - -0.033
   * - ``u_core/u_fft/_08252_/Y``
     - 0.750
     - 0.782
     - -0.032

These are design misses, and the row's earlier text ("No other pin misses") was wrong for the build of
commit f9a8c01 as well, which has the same three. Release 1.1 (commit 097b552) had 18 pins over at every
corner, the bond pads alone.

The three pins were over their limits at the input of the third ECO round. Its slow flow session lists them
in the report before its repairs (``logs/eco3_slow_flow_edit.log``)::

   u_core/g_hist[5].u_hist/u_mem/A_DIN[24]    0.60    0.63   -0.04 (VIOLATED)
   u_core/wire2790/A                       0.75    0.78   -0.03 (VIOLATED)
   u_core/u_fft/_08252_/Y                  0.75    0.78   -0.03 (VIOLATED)

Its ``repair_design`` found 20 slew violations, resized 9 cells and added one buffer, yet the three pins
leave the round as they came, and the sessions print no slew report after their repairs, so the build went
on. The session was run again on this build's third-round input with the slews of the three pins printed
before and after ``repair_slew``: 0.633, 0.783 and 0.782 ns both times. Why ``repair_design`` passes over
them was not traced. A likely cause is that it judges routed nets on its own estimate of their wires, not on
the extracted parasitics that the timer reads.

Upsizing the drivers cannot close them. The macro input is driven by the hold delay cell ``hold15791``
(``sg13g2_dlygate4sd3_1``, the only size), and ``buf_din[4]`` by ``u_fft/_08252_`` (``sg13g2_a21oi_2``, the
largest AOI21). A trial of the third round's slow session that upsized the driver of each pin still over its
limit on the extracted wires found no stronger cell for either, and was not kept.

Each slow flow session of the ECO rounds now buffers such nets (``buffer_slew_violators`` in
``flow/repair_slew.tcl``, called from ``flow/eco_edit.tcl``). After its slew and timing repairs it lists the
pins that are still over their limits on the extracted wires, ports and pad pins aside, and puts an
``sg13g2_buf_4`` at the driver of each of their nets. Run on this build's third-round input, the session
buffered the two nets, left no pin over its limit, and kept setup and hold met in that session::

   buffer_slew_violators: u_core/g_hist[5].u_hist/net15790 buffered at its driver u_core/g_hist[5].u_hist/hold15791/X
   buffer_slew_violators: u_core/buf_din[4] buffered at its driver u_core/u_fft/_08252_/Y
   Nets buffered for slew: 2, pins left over their limit: 0
   Slew buffers added slow: setup WNS 0.000 TNS 0.000, hold WNS 0.000 TNS 0.000

Those figures rest on the placement estimate of the two new nets. The third round was then run again from
this build's second-round database with the buffers, in a scratch folder: its four sessions, its routing,
the clock sink stage and the final stage (16:37 to 17:02). The router ended with 0 violations and 0 antenna
nets, and ``check-slew`` on the new final database passes::

   SLEW CHECK PASS: no pin over its slew limit, bond pads and pad pins aside

Sign-off's ``slack`` and ``electrical`` on that database (``--only slack,electrical -D build=...``) pass 105
of 105 timing items, with setup +0.084 ns and hold +0.051 ns, and list 18 pins over their slew limit in each
mode at each corner, the bond pads alone::

   PASS  slack        105 of 105 items passed, 240 s
   figures: period_ns=8.474 setup_slack_ns=0.083557 hold_slack_ns=0.05106

``make check-slew`` (``scripts/check_slew.tcl``, one of the own checks) now stands beside the bond pad row.
It extracts ``final.odb`` as the ECO rounds do, at the slow corner, and fails on every pin over its slew
limit that is not a port, a pad cell's pin or a bond pad. On this build it fails on exactly the three pins
above, with sign-off's figures (0.633, 0.783 and 0.782 ns). With a 0.2 ns limit on the whole design
(``tests/cases/slew_bad.sdc``, part of ``make own-checks-bad``) it fails on many more.

Release run
-----------

``make release SIGNOFF_JOBS=10`` ran on the same build after the whole run (15:50 to 16:35) and ended::

   SIGNOFF FAIL cashew_rx (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

It failed only on ``electrical``, whose pending row a release run does not accept, and its ``record`` check
found all 16 figures equal to the ninth run's.

Release 1.2 is not declared. The build reproduces its committed views and figures, but the three slew
misses above are open, and a release that carries known slew misses under the bond pads' ``tool:`` row
would hide them.

Not run
-------

No full build has yet been made with the slew buffers, so the three misses stay open on this layout. The
rerun of the third round was not streamed to GDS, and DRC, LVS and the other checks were not run on it.
``make own-checks`` with ``check-slew`` was not run as a whole on any build.
