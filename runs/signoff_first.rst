First whole sign-off run of the routed chip
===========================================

``signoff run signoff/cashew_rx.toml --out build/signoff/whole`` on the build of commit cbae564: the
final database after the first timing ECO (runs/eco_first.rst), ``final.gds`` from ``make gds`` (DEF,
stream with every cell layout, seal ring, metal and front-end fill) and the final netlist. Every mode
(func, bist, jtag, shift, capture) at the slow, typical and fast corners. It took 88 minutes (DRC alone
from minute 19 to 88). Its last line::

   SIGNOFF FAIL cashew_rx (not signed off): 10 passed; failed: gatesim, equiv, structure, crossings,
   placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, rebuilt; open: rtl, drc,
   slack, clocks, electrical, record; not applicable: frozen, levels, faults

Results by check
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figures and the worst item, from the run's own lines
   * - lock, design, size, bench, coverage, mutants, sdc, constrained, exceptions
     - pass
     - 15 of 15 bench runs, coverage and mutants as before
   * - placement, structure, equiv, crossings, grid, macros, gatesim, antenna, routing, power, ir, lvs,
       corners, parasitics
     - pass
     - each failed only on its pending row, which still said that nothing had been built; the rows are
       gone. Routing notes that the router's checker skips some LEF58_ENCLOSURE rules
   * - rtl
     - open
     - ``88 of 12259 registers' next states differ from the RTL``: u_core.u_fft.rounded_re, rounded_im (27
       bits each), estimate_v_re, estimate_v_im (17 each); 79 more undecided (CORDIC and correlator
       products), compared with scan_en = 0
   * - slack
     - open
     - setup -0.906 ns at the slow corner in func, bist and jtag (``u_core/u_fft_buf0/dout[18]$_DFF_PN0_/Q
       to u_core/u_fft/sum_re[12]$_DFFE_PN0P_/D``, 27 of 14,277 endpoints, -6.98 ns in all); hold -0.070 ns
       slow (3 endpoints, ``u_core/u_capture/hist_a_addr[44]`` to ``g_hist[4]`` A_ADDR[8]), -0.059 ns typical,
       -0.152 ns fast (18 endpoints, ``u_core/u_capture/previous_angle[11]`` to ``angle_last[1]``). In shift
       and capture, hold misses from input ports: -2.488 ns slow, -1.601 ns typical, -1.111 ns fast
       (``spi_sclk`` to ``u_core/u_spi/u_pad_sync/meta[2]``, 51 to 87 of 26,748 endpoints); the ECO repairs
       only with the flow constraints, which leave the test modes out
   * - electrical
     - open
     - slow corner: 2,012 pins over the slew limit (worst 4.219 ns against 0.75 ns at
       ``g_hist[5].u_hist/b_dout[9]``), 148 over the capacitance limit (history macro B_DOUT[1] 516 fF against
       64 fF); 157 and 107 at the typical corner, 51 and 67 at the fast one
   * - clocks
     - open
     - clock-pin slew 755.85 ps at the typical corner against 150 ps on 16 of 12,491 pins
       (``u_core/u_capture/angle_last[5]``); in shift and capture the clk_core registers of the host outputs
       arrive up to 1.639 ns from the mean (``u_core/u_host/host_tag[3]`` at 4.602 ns, mean 2.963 ns) against
       1.2 ns, 6 of 69
   * - drc
     - open
     - only the density rules: ``M2.j`` (global Metal2 density under 35%, 1), ``M2Fil.h`` (20 windows of
       800 x 800 um under 25% Metal2 coverage), ``M3Fil.h`` (10), ``M4Fil.h`` (8). Sign-off leaves out 912
       recommended-rule markers (``Pad.fR``) inside black boxes where a bond pad meets its I/O cell
   * - record
     - fail
     - the run was made without ``--record``, so there is no runs/signoff.csv yet

Power
-----

Sign-off's power check with the eight-channel workload (``test=workload``, the configured one) and, in a
run of its own with a copy of the configuration that names ``test=bist`` in mode ``bist``
(``--only power --out build/signoff/power_bist``), gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (mW)
     - eight-channel workload
     - all-macro BIST
   * - total
     - 115.06
     - 116.94
   * - clock
     -
     - 57.50
   * - sequential, combinational
     -
     - 46.26, 8.24
   * - macros, pads, leakage
     -
     - 1.24, 3.70, 0.03

Diagnosis
---------

The setup, slew and capacitance misses come from the ECO: its repair session timed the routed database
without wire parasitics (runs/eco_first.rst), so it never saw them. The history macro outputs drive long
nets to wrapper cells that legalization left as a wedge at the middle of each pin channel.

The 88 registers that the ``rtl`` check finds different from the RTL all take the output of the FFT's
shared complex multiplier (``rx_fft_cmul``) plus a rounding constant, while ``equiv`` proves the final
netlist equal to the synthesized one. The fault thus lies between the RTL and synthesis; the first suspect
is an expression whose width or signedness synthesis settles otherwise than the simulator. Not yet
examined.

Wire length 7,209,900 um, cell area 1.766 mm² in a core of 5.276 mm², 158,830 timed endpoints (sign-off's
figures). The eight-channel workload's power (115.06 mW) gave the IR drop of the table in the README; the
BIST workload now configured draws 1.6% more.
