Second whole sign-off run
=========================

``signoff run signoff/cashew_rx.toml --out build/signoff/whole2 --record`` on the build of commit 1f01806:
``detail_route.odb`` of commit cbae564, the first ECO round of commit b62721b (four repair sessions and a
full reroute, runs/eco_sessions.rst), and the GDS with the fill of commit 1f01806 (runs/fill_density.rst).
Every mode at the slow, typical and fast corners. It took 88 minutes while other jobs shared the machine.
Its last line::

   SIGNOFF FAIL cashew_rx (not signed off): 23 passed; failed: antenna, drc, record; open: rtl, slack,
   clocks, electrical; not applicable: frozen, rebuilt, levels, faults

DRC and record failed only on their pending rows, which said what no longer fails; the rows are gone.

Results by check
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figures and the worst item, from the run's own lines
   * - lock, design, size, placement, structure, bench, coverage, mutants, grid, equiv, crossings,
       parasitics, corners, exceptions, constrained, sdc, macros, power, gatesim, routing, ir, lvs, goals
     - pass
     - power 116.98 mW with the BIST workload; LVS 26 of 26
   * - drc
     - pass
     - no density miss with the new fill (M2.j and 20, 10 and 8 windows before); 912 recommended-rule
       markers inside black boxes where a bond pad meets its I/O cell are not counted
   * - record
     - written
     - 14 figures in runs/signoff.csv
   * - antenna
     - fail
     - 1 net: ``clknet_leaf_21_u_core/clk_sample`` on Metal2 (ratio 221.86 against 200)
   * - slack
     - open
     - setup -1.301 ns at the slow corner in func, bist and jtag (``g_hist[4]`` ``B_DOUT[7]`` to
       ``b_dout[7]``, 13 endpoints); hold -0.896 ns slow, -0.647 ns typical, -0.492 ns fast in every mode
       (``u_capture/hist_a_din[138]`` to ``g_hist[4]`` ``A_DIN[10]``). The hold from the tester's inputs in
       shift and capture, -2.488 ns in the first run, is repaired
   * - electrical
     - open
     - 785 slew and 142 capacitance misses at the slow corner (2,012 and 148 in the first run), the worst on
       the rerouted history macro nets (``B_DOUT[7]`` 572.5 fF against 64 fF)
   * - clocks
     - open
     - clock-pin slew 721 ps at the typical corner on 17 pins; host output registers 1.640 ns from the mean in
       shift and capture
   * - rtl
     - open
     - the same 88 FFT registers as the first run

Diagnosis
---------

The first ECO round repaired against the routes of the detailed route stage and then routed the whole chip
again. The new routes lengthened 22 nets at the history macros three to seven times, and the worst setup,
hold, slew and capacitance items all lie on them (runs/eco_sessions.rst). A second ECO round on the rerouted
database followed, with an incremental route of its 877 nets.

Own checks on the same build
----------------------------

``make own-checks``: the scan shift, four-state and BIST simulations of the final netlist and the detect
latency (worst 15 core cycles against 16) pass. The first BIST simulation was stopped during its
compile, and it passed when run again. The clock figures fail (core insertion up to 3.895 ns against 3.0 ns,
spi_* skew 0.166 ns against 0.127 ns), and so does the chain check of that build (15 misses).
