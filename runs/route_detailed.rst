First detailed route
====================

The global route of runs/route_fenced.rst (flow of commit d0f6019, 12 router threads) went through detailed
routing in 36 minutes and ended with no router violation after the 11th iteration. The router's own
lines::

   [INFO DRT-0199]   Number of violations = 54.
   [INFO DRT-0195] Start 11th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 7210139 um.
   Total wire length on LAYER Metal2 = 2208659 um.
   Total wire length on LAYER Metal3 = 2800882 um.
   Total wire length on LAYER Metal4 = 1466276 um.
   Total wire length on LAYER Metal5 = 734320 um.
   Total number of vias = 762276.
   [INFO ANT-0002] Found 50 net violations.
   [INFO ANT-0001] Found 55 pin violations.

No signal is wired above Metal5. The antenna repair after global routing had left no violation by the
global routes, but the detailed wires break the rule on 50 nets, so antennas must be repaired again after
detailed routing.

The first timing ECO run (``flow/eco.tcl``, slow corner alone, flow constraints, extracted wires) gave
these figures before it stopped:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Setup WNS (ns)
     - Hold WNS, TNS (ns)
   * - Routed, before repair
     - -6.028 (host outputs in test mode)
     - -1.836, -123.6
   * - Hold repair, host outputs left out
     - 0.000
     - -0.358, -9.56 (``RSZ-0064``)
   * - 62 delay cells in front of the remaining misses
     - 0.000
     - 0.000

Routing the 400 touched nets again then stopped with ``[ERROR DRT-0352] Input route guides are
congested``. The incremental global route counts the detailed wires of every other net against its
capacity and reports congestion, which ``-allow_congestion`` accepts, but the antenna repair that followed
routed again without that flag and marked the guides congested. A trial on ``detail_route.odb`` showed
that the detailed router starts after an incremental global route with ``-allow_congestion`` alone, and
after an antenna repair that follows a detailed route. ``flow/eco.tcl`` now repairs antennas only after
its detailed route. That version has not been run to its end, so there is no ECO database, no final
database and no GDS of the routed chip yet.
