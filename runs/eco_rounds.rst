Timing ECO in incremental rounds on the spread wrapper placement
================================================================

The build of runs/route_wrapper.rst (wrappers at their pins, clock tree of commit 0c4ce84, RTL of commit
640a937, 8 flow threads, 12 router threads) was repaired on its detailed route by the ECO sessions of
``flow/eco_edit.tcl``, one corner and one set of constraints each, and routed incrementally by
``flow/eco_route.tcl``.

First round (commit 14c377c)
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Session
     - Repairs (the session's own view, extracted wires of unchanged nets)
     - Changes written
   * - slow, flow
     - 278 slew and 13 fanout violations: 129 buffers, 159 resized; setup -1.523 to -0.474 ns
       (TNS -0.720); 76 hold buffers, hold met
     - 1,743
   * - slow, test
     - hold -2.592 to -1.641 ns, then 9 delay cells: -0.516 ns left (``RSZ-0064``)
     - 299
   * - fast, flow
     - hold -1.277 ns to met
     - 571
   * - fast, test
     - hold -0.499 ns to met
     - 100

The routing session routed 1,416 nets again, to 0 router violations; the diode rounds after it took the
antenna nets from 93 to 8, 1 and 0 (155, 9 and 1 diodes). The whole ECO, from extraction to ``eco.odb``,
took 35 minutes.

Second round
------------

The first round's sessions time the nets they change on estimates, and its diode rounds add load after
them. A sign-off run of the first round's build found the misses in the table below; the worst slew and
the one capacitance miss were on ``fanout18884``, a ``sg13g2_buf_1`` that the slow session had put east
of the history column, driving capture logic west of it (2.14 ns, 336 fF).

The second round repeats the four sessions on ``eco.odb``. Its first attempt stopped in the slew repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_core/u_demod/_12946_/Y' and net
   'u_core/u_demod/_06248_' at grid (2372400, 1436400): found route to 3 pins, expected 4

on a net that the first round had buffered (``fanout2951``); the session's global route over the detailed
wires had left one of its pins out (``EST-0026`` on 14 such nets). The second round's sessions therefore
estimate the nets that they change from placement (``ECO_ESTIMATE_eco2`` = placement); the extracted
parasitics still replace the estimate on every net that no session changed.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Session
     - Repairs
     - Changes written
   * - slow, flow
     - 66 slew and 15 fanout violations: 52 buffers, 40 resized (setup -0.756 ns, the figure sign-off
       gave the first round); setup to -0.281 ns (TNS -0.384); 3 hold buffers, hold met
     - 524
   * - slow, test
     - hold -0.411 ns to met
     - 10
   * - fast, flow
     - hold -1.281 ns to met
     - 40
   * - fast, test
     - hold -0.072 ns to met
     - 15

The routing session routed 252 nets again, to 0 router violations; two diode rounds took the antenna nets
from 10 to 1 and 0 (15 and 1 diodes). The second round, from extraction to ``eco2.odb``, took 31 minutes.

The second round ran in a build folder copied from the first with its round-1 outputs made by the
``flow/eco_edit.tcl`` before the ``ECO_ESTIMATE`` switch. Those four sessions were then run again with the
committed script (``ECO_ESTIMATE_eco`` = global_routing, the same commands) and wrote byte-identical change
files, so ``eco.odb`` and everything after it stand as built.

Sign-off of both rounds' builds is in runs/signoff_third.rst.
