Third and fourth whole sign-off runs
====================================

Two whole runs of ``signoff run signoff/cashew_rx.toml --record``, every mode at the slow, typical and fast
corners, on two builds that share synthesis (RTL of commit 640a937), scan stitching, the wrapper placement
and the clock tree (runs/route_wrapper.rst) and the first ECO round (runs/eco_rounds.rst):

- third run (``--out build/signoff/whole3``): the build of commit 14c377c, one incremental ECO round,
  ``final.odb`` from ``eco.odb``. 80 minutes, 79 of them in DRC, while other jobs shared the machine.
- fourth run (``-D build=...`` on its own build folder, ``--out build/signoff/whole4``): the build of
  commit df276c9, the same first round and a second round on ``eco.odb``, ``final.odb`` from ``eco2.odb``.

The third run's last line::

   SIGNOFF FAIL cashew_rx (not signed off): 24 passed; failed: rtl, antenna; open: slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

The fourth run's last line, 73 minutes, with the pending rows of this commit::

   SIGNOFF OPEN cashew_rx (not signed off): 26 passed; open: slack, clocks, electrical; not applicable:
   frozen, rebuilt, levels, faults, record

In the third run, rtl and antenna failed only on their pending rows, which said what no longer fails
(``nothing fails under the pending row cashew_rx:rtl: remove the row``, and the same for antenna).

Results by check
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Third run, one ECO round (14c377c)
     - Fourth run, two ECO rounds (df276c9)
   * - lock, design, size, placement, structure, bench, coverage, mutants, grid, equiv, crossings,
       parasitics, corners, exceptions, constrained, sdc, macros, gatesim, routing, goals
     - pass
     - pass; equally for rtl, antenna, drc, lvs, power and ir (below)
   * - rtl
     - pass on every register (7 of 8 items; the eighth is the pending row): the FFT's single rounding
       register pairs. Compared with scan_en = 0; 34 of 40,217 compare points rest on 20,000 random cycles
     - pass, 7 of 7 items, the same notes
   * - antenna
     - 0 nets over the rule
     - 0 nets over the rule
   * - drc, lvs
     - pass: DRC 863 rules and density; LVS 288,652 instances, 102,125 nets, 0 opens, 0 shorts
     - pass: DRC 863 rules and density; LVS 288,652 instances, 0 opens, 0 shorts
   * - power, ir
     - 106.03 mW with the BIST workload at the typical corner; drop 0.619% VDD (7.42 mV), 0.514% VSS, fed at
       the six VDD and six VSS pads
     - 106.03 mW (clock network 46.96 mW); drop 0.618% VDD (7.42 mV), 0.514% VSS
   * - slack
     - setup -0.756 ns at the slow corner in func, bist and jtag (``u_capture/sample_i[11]`` to
       ``magnitude[10]``, 8 endpoints, -2.175 ns in all); hold -0.117 ns slow, -0.109 typical, -0.097 fast
       in shift and capture only (``spi_mosi`` to ``u_spi/u_pad_sync/meta[0]``, 1 endpoint); hold met in
       func, bist and jtag
     - setup -0.396 ns at the slow corner in func, bist and jtag (``u_fft/stage_data_bank`` to ``sum_im[14]``, 5 endpoints, -0.918 ns in all); +2.112 ns typical, +2.434 ns fast; hold met in every mode at every corner, +0.044 ns worst
   * - electrical
     - 320 slew pins at the slow corner, 66 typical, 22 fast; 1 capacitance pin (``fanout18884/X``, 336 fF
       against 300 fF, a ``sg13g2_buf_1`` of the slow session east of the history column that drives capture
       logic west of it, 2.14 ns of slew)
     - 75 slew pins at the slow corner, 18 typical, 18 fast; no capacitance or fanout miss. The 18 are the bond pads of the output pads (``IO_BOND_u_pad_*/pad``, 2.812 ns slow) on the 10 pF board load; the other 57 are small misses at the history macros and in the capture unit, the worst 1.222 ns on a second-round buffer net with diodes (``fanout18859``)
   * - clocks
     - clock-pin slew passes; port skew in shift and capture 1.731 ns from the mean against 1.2 ns
       (``u_host/host_tag[2]`` at 4.547 ns, mean 2.816 ns, 6 of 70 registers)
     - clock-pin slew passes (107 ps); port skew in shift and capture 1.730 ns from the mean against 1.2 ns (``u_host/host_tag[2]`` at 4.544 ns, mean 2.814 ns)
   * - record
     - 14 figures written to runs/signoff.csv
     - 14 figures written to runs/signoff.csv (the committed file)

Figures: cell area 1.738 mm² (third) and 1.739 mm² (fourth), wire 6.739 m and 6.745 m, 158,863 timed endpoints.

Diagnosis
---------

The third run's worst setup path runs from ``u_capture/sample_i[11]`` through the magnitude logic at
x = 480 um, then about 1,085 um east across the history column through six ``sg13g2_buf_2`` repeaters
(1.82 ns) to ``magnitude[10]`` near x = 1,565 um, with the capture clock 0.63 ns earlier than the launch.
The second ECO round's slew and setup repair brought that path within its slack; the FFT butterfly sum
(``stage_data_bank`` to ``sum_im[14]``, 35 logic levels) is then the worst.

The port skew in the scan modes comes from the host clock: in test mode the host registers take clk_core
through the host clock mux and the host tree, and arrive at 4.5 ns against the core registers' 2.8 ns
mean. The chain tails and the host output registers share the host_data pads, so both count in one group.
