Closure build and fifth whole sign-off run
==========================================

The build of commit 629fe95 was made from an empty build folder with ``make`` at 8 flow threads and 12
router threads, through two ECO rounds. A copy of its folder then took the third ECO round of commit 4ea3408,
``final.odb`` and the GDS: that is the build of commit 4ea3408, on which the fifth whole run was made.
``make`` at commit 4ea3408 finds it up to date. It differs from the fourth run's build (commit df276c9) in
these changes, each made at the stage that causes its miss:

- the core fixed at the RTL-freeze outline, 2,095.68 x 2,517.48 um (starting utilization 52.1% with the new
  netlist);
- the FFT's selected read word registered ahead of the butterfly adders, and the history write word formed
  once beside the capture logic (RTL commit 6126da4, a cycle of latency each, bench, coverage and mutants
  passing again);
- slew repair in two passes, 20% under each limit, again after the setup repair at global route and after the
  ECO's hold repair (runs/slew_repair.rst);
- clock nets routed on Metal4 and Metal5, the tree sized for their RC, the core clock buffered beside its pad
  and the host clock mux's test input fed from a tap near the root (runs/cts_clock_layers.rst).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Placement
     - setup -0.046 ns in func and bist at the slow corner with ideal clocks
       (``u_fft/u_angle/y[20]``); the butterfly sum is no longer among the worst paths
   * - Global route
     - 0 overflow after the first route and after each of the three repairs, 8.627 m. Setup -0.985 ns
       (``u_fft/u_angle``, 15 endpoints, -8.332 ns), hold -1.879 ns before the ECO
   * - Detailed route
     - 0 violations, 6.637 m, 750,545 vias, 35 antenna nets, 17 minutes
   * - First ECO round
     - slow flow session: 111 slew buffers and 195 resized cells; setup -0.962 to -0.250 ns (8 repeaters of
       the angle unit removed); 61 hold buffers. Hold in the test sessions took 8 and 9 buffers (the
       fourth run's build needed delay cells). 1,622 nets routed again, antenna nets 83, 3, 0 (148 diodes)
   * - Second ECO round
     - slow flow session: 43 slew buffers, setup -1.144 to -0.063 ns in its own view; 223 nets routed
       again, antenna nets 8 to 0
   * - Third ECO round
     - slow flow session, timing the second round's rerouted nets from their extraction: 3 slew buffers,
       setup -0.220 to -0.085 ns in its own view; 2 hold buffers at the fast corner; 32 nets routed again,
       no antenna net
   * - Final
     - ``scripts/clock_figures.tcl`` on final.odb with final.spef: core insertion 2.059 to 2.946 ns (3.262 ns
       in the fourth run's build), clock-tree utilization 62.02%, every port group within its skew

The third round
---------------

Sign-off's timing checks alone (``--only slack,clocks,electrical``) on the two-round build read setup
-0.429 ns on the FFT's angle CORDIC (``u_fft/u_angle/g_shift_count[1].shift_count[3]`` to ``x[21]``, 8
endpoints, -1.805 ns in all), where the second round's own view had read -0.063 ns, and 27 pins over the
slew limit: the 18 bond pads and the 9 loads of ``fanout18177``, a ``sg13g2_buf_1`` of the second round
driving seven gates 185 um apart and the diode ``ANTENNA_407`` (1.332 ns). The second round times the nets it
changes from their placement, and its routing detoured them. Clocks passed, with port register skew 0.879 ns
worst. A whole run on that build was stopped in DRC once the third round had been judged, so it has no
verdict; every other check had passed or was open as above.

A third round repairs the second round's routes with their extraction. Sign-off's timing checks on its
result read setup -0.163 ns (``g_shift_count[0].shift_count[0]`` to ``y[20]``, 3 endpoints, -0.202 ns) and
only the bond pads over the slew limit. The angle CORDIC's shift and add is about 45 cells deep, and at global
route its nets carried chains of repeaters (-0.985 ns). The ECO rounds removed those, but the miss rests on
the ECO for nearly 1 ns, more than a trim.

.. list-table:: Sign-off's timing checks by build
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Fourth run, df276c9
     - Two rounds, 629fe95
     - Three rounds, 4ea3408
   * - Setup, slow corner, func
     - -0.396 ns (5 endpoints)
     - -0.429 ns (8 endpoints)
     - -0.163 ns (3 endpoints)
   * - Hold, worst
     - +0.044 ns
     - +0.044 ns
     - +0.044 ns
   * - Slew pins over, slow corner
     - 75 (18 bond pads)
     - 27 (18 bond pads)
     - 18 (bond pads)
   * - Port register skew, shift and capture
     - 1.730 ns (limit 1.2)
     - 0.879 ns worst
     - 0.879 ns worst, passes
   * - Core insertion, routed
     - 3.262 ns
     - 2.946 ns
     - 2.946 ns

Fifth whole run
---------------

``signoff run signoff/cashew_rx.toml --record -j 8 -D build=FOLDER`` on the build of commit 4ea3408, with
the pending rows and hand-off views of commit 4427f83. It took 92 minutes, 89 of them in DRC, while the own checks shared the machine. Its last line::

   SIGNOFF OPEN cashew_rx (not signed off): 28 passed; open: slack, electrical; not applicable: frozen,
   levels, faults, record

.. list-table:: Fifth whole run
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - lock, rebuilt, design, size, structure, placement, equiv, crossings, grid, parasitics, corners,
       macros, exceptions, constrained, sdc, gatesim, antenna
     - pass; rebuilt compares the committed LEF, Liberty, SDC and pin map tables with the rebuilt ones
       (11 of 11)
   * - bench, coverage, mutants, rtl
     - pass: 15 of 15 bench runs; 98.0% of lines and 97.0% of branches; 86.7% of all mutants and 80.0% in control logic caught, the same 8 survivors as before; the RTL comparison on every register (34 of 40,478 compare points rest on 20,000 random cycles)
   * - slack
     - setup -0.163 ns at the slow corner in func, bist and jtag (3 endpoints), +2.068 ns typical,
       +2.421 ns fast; hold met in every mode at every corner, +0.044 ns worst
   * - electrical
     - the 18 bond pads alone (2.811, 1.834 and 1.298 ns), under the ``tool:`` row
   * - clocks
     - pass, 43 of 43 items: port register skew 0.879 ns worst, clock-pin slew 84.7 ps
   * - power, ir
     - 105.66 mW with the BIST workload at the typical corner (clock network 46.48 mW); static drop 0.602% VDD (7.22 mV), 0.49% VSS (5.88 mV), fed at the pads
   * - routing, drc, lvs
     - 0 router violations, 6.647 m of wire, 755,315 vias; DRC 863 rules and density, 0 markers; LVS 288,945 instances, 102,029 nets, 0 opens, 0 shorts

Not checked here: the release bars (``--release``) were not run, and no whole run was made on the
two-round build.
