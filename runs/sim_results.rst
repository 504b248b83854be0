Simulation results of the final netlist
=======================================

``make sim-results`` on ``final.v`` of the build of commit 097b552 (scripts of commit 56f3624), written to
``reports/sim_results.txt`` of the build folder. Sign-off's gate-level bench (``gatesim``, 20 of 20 items)
passed in the seventh whole run on the same netlist and is not repeated here. The builds of commits 4ea3408
(chains of 1,571 to 1,572 flops) and d511e0c gave the same results; the angle CORDIC's registered operands
of commit 1ce2449, less its two shift-count copies, added 37 flops in the FFT's instance and 13 in the
demodulator's.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Check
     - Result
     - Figures
   * - ``scan-sim``
     - pass
     - all eight chains, 1,577 to 1,578 shift cycles, each pattern out after exactly its length, 2,090 cycles
       shifted
   * - ``bist-sim``
     - pass
     - 20 of 20 results, both ports of each two-port macro, done 125.8 us after BIST_START
   * - ``bist-fault-sim``
     - pass
     - a stuck bit and one bad word at address 165 in the context memory model, read through the TAP as
       result 19 failing at address 0 and at 165, the other 19 results passing
   * - ``xprop-sim``
     - pass
     - no unknown control output up to 179.5 us after reset
   * - ``detect-latency``
     - pass
     - RTL: 28 detect records in ``alldetect``, ``mixed`` and ``workload``, 11 to 15 core cycles against 16
   * - ``detect-latency-netlist``
     - pass
     - the same 28 records on the final netlist, 11 to 15 core cycles against 16

Each check failed its bad input in ``make own-checks-bad`` on this build's netlist (tests/cases/README.rst),
as it did on the df276c9 netlist.
