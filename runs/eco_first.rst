First timing ECO to the end, and what it was blind to
=====================================================

Flow of commit c4c3150 (with the stamp fix of the commit after it), on ``detail_route.odb`` of
runs/route_detailed.rst. One corner a session, slow then fast.

Two stops on the way
--------------------

The single-session ECO of runs/route_detailed.rst, with its antenna repair moved after the detailed route,
extracted, repaired, replaced the 400 touched wires and then stopped in the detailed router::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2368.32, 2704.17) end=(2368.8, 2719.08), layer Metal2 on net net1155
   Error: eco.tcl, 111 DRT-1010

A trial that only read ``detail_route.odb``, extracted it and started the detailed router gave 54 of the
same errors with no edit at all. Extraction rewrites the wires in memory (a wire of 12 points had 5 after
it). The ECO now takes two sessions: ``flow/eco_edit.tcl`` makes the repairs and writes them as netlist and
placement changes (``flow/eco_netlist.tcl``), and ``flow/eco_route.tcl`` replays them on a fresh copy of the
routed database and routes them.

Timing read from a SPEF in the repair session failed three ways: with the incremental global route active
the setup repair stopped with ``RSZ-0074`` (a net whose global route it could not rebuild), after a
placement estimate it stopped with ``EST-0104`` (inconsistent parasitics state), and with the SPEF alone it
crashed (signal 11). The repair session therefore kept the in-session extraction.

Results
-------

.. list-table:: ECO sessions, flow constraints, host outputs left out after the first line
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Slow corner
     - Fast corner
   * - Before repair, setup WNS; hold WNS, TNS (ns)
     - -6.028; -1.836, -123.6
     - -5.633; -1.030, -26.7
   * - After hold repair (``RSZ-0064`` both times)
     - 0.000; -0.358, -9.56
     - 0.000; 0.000
   * - Delay cells in front of the remaining misses
     - 62
     - 0
   * - Changes replayed, nets routed again
     - 1,015 changes, 400 nets (200 new cells)
     - 1,779 changes, 780 nets (342 new cells, 43 resized)
   * - Router violations after the ECO route and the antenna rounds
     - 0 (antennas 51, 5, 0 nets over three rounds)
     - 0 (1 antenna net, then 0)

Total wire after the slow ECO: 7,205,983 um, 764,006 vias.

What sign-off saw
-----------------

Sign-off's timing group on ``eco_slow.odb`` (``--only timing``, its own extraction with the kit's OpenRCX
rules and the capacitance scaled by corner) read setup -0.864 ns at the slow corner
(``u_core/u_fft_buf0/dout[18]`` to ``u_core/u_fft/sum_re[12]``, 27 endpoints, -6.76 ns in all), hold -0.070
ns (slow) and -0.152 ns (fast, before the fast ECO), 2,022 pins over the slew limit and 148 over the
capacitance limit at the slow corner (history macro outputs up to 516 fF against 64 fF).

The repair session had seen none of it. Reading the same database in the same way without any wire
parasitics gives exactly its "routed" line (setup -6.028, hold -1.836 ns, TNS -123.6 at the slow corner):
``extract_parasitics`` in that session annotated nothing that the timer used. The first ECO thus repaired
hold against ideal wires and never saw the slew, capacitance and setup misses of the routed nets.

A probe on ``eco_slow.odb`` with sign-off's slow-corner SPEF showed the way: a global route over the
routed guides (5 s), ``estimate_parasitics -global_routing`` and then ``read_spef`` give the resizer an
estimate for changed nets and the extracted values on all others. The timer then read -0.864 ns setup, as
sign-off did, and ``repair_design`` (433 slew, 130 capacitance, 21 fanout violations; 304 buffers),
``repair_timing -setup`` (to -0.204 ns) and ``repair_timing -hold`` (to 0.000) ran without error. The ECO
stage was changed to that scheme, with its own extraction session (kit rules, capacitance x1.12 at the
slow corner and x0.88 at the fast one); see runs/runs.rst for the run of that version.

The ECO with extracted parasitics
---------------------------------

The changed stage (``flow/extract.tcl`` and ``flow/eco_edit.tcl`` after commit 08ff438) ran at the slow
corner on ``detail_route.odb`` in a build folder of its own. Its repair session read::

   Without wires slow: setup WNS -6.028 TNS -46.174, hold WNS -1.836 TNS -123.599
   Routed slow: setup WNS -5.448 TNS -47.811, hold WNS -2.858 TNS -24.302
   [INFO RSZ-0034] Found 437 slew violations.
   [INFO RSZ-0036] Found 130 capacitance violations.
   [INFO RSZ-0038] Inserted 300 buffers in 570 nets.
   Slew, capacitance and fanout repaired slow: setup WNS -0.777 TNS -5.840, hold WNS -0.334 TNS -7.179
   [INFO RSZ-0032] Inserted 66 hold buffers.
   Repaired slow: setup WNS -0.240 TNS -0.449, hold WNS 0.000 TNS 0.000
   ECO at the slow corner: 2616 netlist and placement changes written to .../eco_slow_changes.tcl

(the "Routed" line includes the host outputs, which the repairs leave out). Its routing session replayed
401 new cells and 221 resized ones and routed 1,418 nets again, but the detailed router did not converge::

   [INFO DRT-0199]   Number of violations = 707.
   Viol/Layer      Metal4   Via4 Metal5
   Cut Spacing          0      9      0
   Metal Spacing       57      0     39
   Short              513      0     89
   Total wire length = 8178673 um.

after 15 iterations of about 6 minutes each, with 0.97 m more wire than before the ECO (7.21 m). The
cause is not yet found; the shorts lie on Metal4 and Metal5 only, where the history macros' pins and the
channel buffers meet. This version has no final database yet.

With ``ECO_FULL_ROUTE`` = 1 the routing session replayed the same changes, removed every signal wire and
routed the chip again (12 router threads, while other runs shared the machine)::

   ECO at the slow corner: 1418 nets touched, all 102086 routed nets routed again
   Total          5155798       1000517           19.41%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 9379634 um
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 7320188 um.
   Total number of vias = 765444.
   [INFO DRT-0267] cpu time = 03:40:02, elapsed time = 00:24:50, memory = 6800.22 (MB), peak = 7620.12 (MB)
   [INFO ANT-0002] Found 270 net violations.

The global route has no overflow and the detailed route no violation after 25 minutes, with 0.11 m more
wire than before the ECO. The antenna rounds that follow had not ended when this was written. (The
session was started by hand with the recipe's settings, and loaded both corners' libraries, which routing
does not use.)
