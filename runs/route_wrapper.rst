Global route with the history wrappers at their pins
=====================================================

Two global routes of the same synthesis, scan stitching and clock tree settings (the tree of commit
0c4ce84, the RTL of commit 640a937), both at 8 threads, in build folders of their own. The first kept the
placement of commit 9eb1237; the second placed the memory wrappers' cells by the rule of commit 0080afd.

The stop
--------

With the tree of commit 0c4ce84 the global route stage stopped after its slew repair. Its first route had
no overflow after 15 extra iterations; the incremental route of the repaired nets then stopped::

   [INFO GRT-0096] Final congestion report:
   Total          5155798        969542           18.80%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 9085226 um
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion report named one gcell in the middle of the g_hist[4]/g_hist[5] pin channel::

   violation type: Vertical congestion
   srcs: net:u_core/hist_a_dout\[140\] ... net:u_core/g_hist\[5\].u_hist/_083_
   comment: capacity:8 usage:9 overflow:1
   bbox = (842.4000, 2001.6000) - (849.6000, 2008.8000) on Layer -

A full route in place of the incremental one (``route_again`` in ``flow/global_route.tcl``) stopped on the
same error, so the cause lay in the placement.

Diagnosis
---------

A count of the wrapper cells of g_hist[4] and g_hist[5] by x position, in 25 um bins, on the placed
database of the first build: 390 of their 875 cells stood between x = 800 and 950 um, the middle of the
685 um wide macros. At global placement every cell of the g_hist[5] wrapper except its tie cells was in
that pile: the 64 output registers (``a_dout``, ``b_dout``), both BIST fail flags and the compare gates.

``flow/global_place.tcl`` moves each wrapper cell to the mean of the macro pins and wrapper cells it
shares nets with. Its register nets include the scan enable (12,484 pins), the core reset (11,961) and the
BIST expected data (185), and every other wrapper cell of the channel is on them, so the mean drew the
whole wrapper to its middle, and the routes from the 64 output pins on either macro converged there.

Fix
---

Nets of more than ``WRAPPER_NET_PINS`` = 16 pins are left out of the mean (commit 0080afd). Each output
register then goes to its own macro pin and the gates to the registers they compare. The same count on
the new detailed placement finds 42 of 816 cells between x = 800 and 950 um: the A-port half and the
B-port half of the wrapper each sit under their own pins.

After a repair the stage now routes the whole chip again rather than incrementally, and estimates the
parasitics from the new routes. Without that estimate the setup repair read the old parasitics and found
nothing to repair::

   [INFO RSZ-0098] No setup violations found
   Global route slow: setup WNS -1.278 TNS -69.187, hold WNS -2.605 TNS -22.338

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Placement of commit 9eb1237
     - Wrappers at their pins (0080afd)
   * - Channel buffers at global route
     - 115
     - 41
   * - First route: overflow, wire length
     - 0 after 15 extra iterations, 9.085 m
     - 0, 8.695 m
   * - Slew repair
     - 
     - 573 slew and 107 fanout violations, 673 buffers
   * - Route after the slew repair
     - GRT-0232 (incremental and full)
     - 0 overflow, 8.715 m
   * - Setup repair at global route
     - 
     - -1.269 ns, TNS -68.8 to -0.377 ns, TNS -0.9 (66 resized, 13 buffers)
   * - Route after the setup repair
     - 
     - 0 overflow, 8.714 m
   * - Antenna repair on the global routes
     - 
     - 348 nets, then 7, then 0 (371 and 7 diodes, 209 jumpers)
   * - Slack at global route, slow corner, both corners loaded
     - 
     - setup -0.405 ns, TNS -1.419 ns; hold -2.605 ns
   * - Slack at global route, fast corner
     - 
     - setup met; hold -6.931 ns

The hold figures at global route come from the session with both corners loaded, in which a divided
clock takes the slow corner's latency at the fast one too; hold is repaired by the ECO sessions, one corner
at a time. The worst setup path is the FFT's butterfly sum (``u_core/u_fft/sum_im[14]``), 35 logic levels
from ``stage_data_bank``; its launch clock arrives 0.62 ns after its capture clock with global-route
parasitics on the tree.

The detailed route of the second build (``flow/detail_route.tcl``, 12 threads) took 16 minutes to 0
router violations, with 6.728 m of wire and 747,765 vias; ``check_antennas`` then found 47 nets over the
rule, which the ECO's diode rounds repair::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 6727740 um.
   [INFO ANT-0002] Found 47 net violations.
