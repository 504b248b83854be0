Clock gates on scan_en alone
============================

The clock gates took ``test_mode | scan_en`` as their test enable, so all 103 of them were open through
capture and no scan pattern observed a gate's enable. ``rx_clocks`` now drives ``test_en`` from ``scan_en``
alone (commit 070b3bc). The stitching stage required the old wiring, so it was changed in the same commit to
accept only the ``scan_en`` pad, through buffers, on every SCE pin of a clock gate.

Both builds below were made by ``make place NUM_CORES=4`` from an empty build folder, one at commit a948872
(before the change) and one at commit 070b3bc. The stitching stage of the new build reports::

   Scan flops: 12644, spare flops left out: 139
   Clock gates with scan_en alone on their test enable: 103
   Scan chains: 8, 12644 flops, 7 lockup latches, report .../reports/scan_chains.rpt

``make check-scan`` passes on its ``detail_place.odb`` (chains of 1,580 to 1,581 flops). The scan shift
simulation of its ``scan_stitch.v`` (``scripts/scan_sim.sh`` with the stitch report) passes, every chain
giving its pattern back after exactly its shift cycles, so the gated flip-flops shift with ``scan_en``
alone holding their gates open. Capture was not simulated. ``make
scan-gate-bad`` gives both checks gates whose test enable is ``test_mode | scan_en`` again, through one OR
gate. The stitching stage stops on the first gate and the chain check reports all 103::

   Error: scan_stitch.tcl, 150 scan: test enable of clock gate u_core/u_correlator/g_channel\[0\].u_gain_gate/u_cell
   comes from net gate_enable_bad_test_en, not from the scan_en pad alone
   SCAN CHECK FAIL (103)

Timing at placement
-------------------

The change removes one OR gate and moves 103 loads onto the ``scan_en`` net, and the placement that follows
differs. Setup in func, bist and jtag, which the change does not touch logically, went from +0.380 ns to
-3.411 ns at the slow corner with placement parasitics and ideal clocks (``reports/place_timing.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, slow corner, ``detail_place.odb``
     - a948872
     - 070b3bc
   * - Setup WNS, func, bist and jtag
     - +0.380 ns
     - -3.411 ns
   * - Setup TNS, func, bist and jtag
     - 0
     - -101.240 ns
   * - Setup WNS, shift and capture
     - +15.210 ns
     - +15.007 and +15.006 ns
   * - Hold WNS, every mode (before the tree)
     - -0.558 ns
     - -0.563 ns
   * - Lockup latches
     - 6
     - 7

Of the 73 register endpoints that fail in func, 56 are reached from a copy of the hold for the capture unit
(``u_core/hold_capture``, worst -3.411 ns) and 17 from the detector's ``r3_count[11]`` (worst -0.134 ns), as
listed by ``find_timing_paths`` on the same database. The worst runs from ``u_core/hold_capture[0]`` to
``u_core/u_capture/sample_q[11]``. Its ``fanout10073`` (sg13g2_buf_4, 0.786 pF) is placed at y = 499 um
and drives ``_4213_`` (sg13g2_nand3_1) at y = 2,895 um, and that stage alone takes 4.437 ns::

   8    0.786    0.365    0.622    2.207 ^ u_core/u_capture/fanout10073/X (sg13g2_buf_4)
   2    0.022    1.100    4.437    6.644 v u_core/u_capture/_4213_/Y (sg13g2_nand3_1)
                                  -3.411   slack (VIOLATED)

The same hold copy also reaches the clock gating check of ``u_core/u_demod/u_request_gate`` at -0.474 ns
through ``_4164_`` (sg13g2_nand2_1, 4.416 ns), and no gate of the older build misses its check. The cause is
the spread of the capture unit's core-domain logic along the west strip, which the README lists as a
weakness. The detector paths were not traced. The flow after placement was not run on this build, so it is
not known whether the timing repair after the tree recovers these paths. A compact region for the capture
logic remains the fix.

In capture, OpenSTA times the GATE pin of all 103 clock gates in both builds (worst setup at the slow corner
+31.052 ns on the new one and +33.111 ns on the older one), because the Liberty gating check on GATE does
not depend on SCE. The capture constraints therefore needed no change but their comment.
