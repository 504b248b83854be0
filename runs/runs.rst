Runs
====

Each row is one run of the flow or of sign-off that decided something. Slack is at the slow corner in func
mode with placement parasitics and ideal clocks. Area is the standard-cell area without macros or pads.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 10 12 10 10 8 8

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm²)
   * - First synthesis, 12 lanes (synth_lane12.rst)
     - 71526b1
     - synthesis
     -
     -
     -
     -
     -
     - 1.14
   * - Placement, 12 lanes
     - a367739 and edits
     - detailed placement
     - -8.34
     - -4,481
     - -0.49
     - not routed
     -
     - 1.47
   * - Placement, 12 lanes, new search unit
     - cf2e781 and edits
     - detailed placement
     - -15.21
     - -3,886
     - -0.67
     - not routed
     -
     -
   * - Placement, 8 lanes, registered memory inputs and hold copies
     - 5ae06b7
     - detailed placement
     - -15.97
     - -4,555
     - -0.66
     - not routed
     -
     -
   * - CI, 8 lanes (synth_lane8.rst)
     - ee90d9c
     - global placement
     -
     -
     -
     - not routed
     -
     - 1.35
   * - Placement and tree, pipelined RTL (place_pipelined.rst)
     - 601744c
     - clock tree, global route overflowed
     - +0.353 (place), -0.191 (tree)
     - 0 (place), -2.13 (tree)
     - -0.145 (tree)
     - 6,423 (older netlist, diagnostic run)
     -
     - 1.52
   * - Global route, density 0.50, 130 um channels (route_first.rst)
     - 19542f7 settings
     - global route, overflow
     - -0.433 (tree)
     - -17.3 (tree)
     - -0.046 (tree)
     - 10,579
     -
     -
   * - Detailed route (route_detailed.rst)
     - d0f6019
     - detailed route, 0 router violations, 50 antenna nets; ECO stopped at DRT-0352
     - 0.000 (ECO, slow, flow constraints, host outputs left out)
     -
     - -1.836 routed, 0.000 after ECO repair (slow)
     - 0
     - 0
     -
   * - Global route, history channels blocked in placement (route_fenced.rst)
     - d0f6019
     - global route, no overflow
     - -0.201 (tree)
     - -0.730 (tree)
     - -0.300 (tree)
     - 0
     -
     -
   * - First ECO to the end, timed without wire parasitics (eco_first.rst)
     - cbae564
     - final database
     -
     -
     - 0.000 (its own view)
     -
     - 0 router
     -
   * - First whole sign-off run (signoff_first.rst)
     - cbae564
     - GDS with seal ring and fill
     - -0.906 (signed off, extracted)
     - -6.98
     - -0.152 (fast)
     -
     - see record
     -
   * - ECO with extracted parasitics and slew repair (eco_first.rst, last part)
     - after cbae564
     - repair done, detailed route not converged
     - -0.240 (its own view)
     - -0.449
     - 0.000 (slow)
     -
     - 707 router
     -

   * - ECO in four repair sessions and a full reroute (eco_sessions.rst)
     - b62721b
     - routed ECO database
     - -0.240 (its own view)
     - -0.449
     - 0.000 (all four views)
     - 0
     - 0 router, 1 antenna net
     -
   * - Second whole sign-off run (signoff_second.rst)
     - 1f01806
     - GDS with seal ring and fill
     - -1.301 (signed off, extracted)
     - -6.78
     - -0.896 (slow)
     -
     - DRC and LVS clean
     - 1.77
   * - Second ECO round on the rerouted database (eco_sessions.rst)
     - 8444164
     - incremental route, 877 nets
     - -1.077 (its own view)
     - -1.842
     - 0.000 (both views)
     -
     - 0 router, 0 antenna nets; sign-off groups only: setup -0.876, recovery -4.365, hold met in func
     - 1.78
   * - Clock tree with bounded clusters, new stitching and FFT rounding (cts_tree.rst)
     - 047cbb8
     - global route stopped after its repairs (GRT-0232)
     -
     -
     -
     - 0 before the repairs
     -
     -
   * - Wrappers at their pins, full global route after each repair (route_wrapper.rst)
     - 0080afd
     - detailed route: 0 router violations, 47 antenna nets, 6.73 m of wire
     - -0.405 (global route, both corners loaded)
     - -1.419
     - -2.605 (both corners loaded)
     - 0 after every repair
     -
     -
   * - One incremental ECO round, third whole sign-off run (eco_rounds.rst, signoff_third.rst)
     - 14c377c
     - GDS; sign-off: 24 pass, DRC and LVS clean, antenna 0
     - -0.756 (signed off, extracted)
     - -2.175
     - -0.117 (shift and capture only)
     -
     - clean
     - 1.74
   * - Second incremental ECO round, fourth whole sign-off run (eco_rounds.rst, signoff_third.rst)
     - df276c9
     - GDS; sign-off OPEN: 26 pass, open slack, electrical, clocks
     - -0.396 (signed off, extracted)
     - -0.918
     - +0.044 (every mode)
     -
     - clean
     - 1.74
   * - Clock nets on Metal4 and Metal5, host test clock from a tap near the root (cts_clock_layers.rst)
     - 629fe95
     - global route of the tree database, without repairs
     - -2.844 (global route, one corner loaded)
     -
     - -0.254 (func, before the ECO)
     - 0
     - not routed
     -
   * - Hand-off views read back in OpenSTA (handoff_views.rst)
     - df276c9 build
     - hand-off views
     - -0.396 (equal to sign-off)
     -
     - +0.044 (every mode, equal to sign-off)
     -
     -
     -
   * - Slew misses by stage, two-pass repair trials on saved databases (slew_repair.rst)
     - df276c9 build
     - scratch sessions
     -
     -
     -
     -
     -
     -
   * - Antennas at macro edges, kit deck with diodes counted per level (macro_antennas.rst)
     - df276c9 build
     - GDS; worst ratio 205.9, none over 220
     -
     -
     -
     -
     -
     -
   * - Closure build, two ECO rounds, sign-off timing checks only (signoff_fifth.rst)
     - 629fe95
     - GDS; setup -0.429, 27 slew pins, clocks pass
     - -0.429 (signed off, extracted)
     - -1.805
     - +0.044 (every mode)
     - 0
     -
     -
   * - Third ECO round, fifth whole sign-off run (signoff_fifth.rst)
     - 4ea3408
     - GDS; sign-off OPEN: 28 pass, open slack and electrical (bond pads)
     - -0.163 (signed off, extracted)
     - -0.202
     - +0.044 (every mode)
     - 0
     - clean
     - 1.74
   * - Angle CORDIC in two cycles a step, empty build folder, sign-off timing checks only (signoff_sixth.rst)
     - 1a06942
     - GDS; slack passes, one clock pin over the clock slew limit, bond pads
     - +0.002 (signed off, extracted); -0.164 at placement, +0.008 at global route
     - 0
     - +0.050 (every mode)
     - 0
     -
     -
   * - Clock sink stage, sixth whole sign-off run (signoff_sixth.rst)
     - d511e0c
     - GDS; sign-off OPEN: 29 pass, open electrical (bond pads); own clock figures 3.194 ns insertion
     - +0.002 (signed off, extracted)
     - 0
     - +0.050 (every mode)
     - 0
     - clean
     - 1.74
   * - Clock gate feeds at the tree stage, seventh whole sign-off run (cts_feeds.rst, signoff_seventh.rst)
     - 097b552
     - GDS; sign-off OPEN: 29 pass, open electrical (bond pads); own checks pass, core insertion 2.716 ns
     - +0.018 (signed off, extracted); +0.018 at global route
     - 0
     - +0.050 (every mode)
     - 0
     - clean
     - 1.73
   * - Spare cells, release 1.1 databases to the power grid (spare_cells.rst)
     - 9478f5d
     - clock tree; 138 spare groups, chains 1,577 to 1,578
     - -0.993 at placement; +0.07 on clk_core after the tree
     - -19.434
     - -0.552
     - not routed
     -
     - 1.57
   * - ECO round inputs, each timed by its round and by sign-off (eco_timing.rst)
     - 097b552 build, b6d6546
     - the three ECO inputs; sign-off slack checks only
     - -0.456, -0.945, -1.578 (round and sign-off equal)
     -
     - -2.107, -0.153, +0.050 (worst mode)
     -
     -
     -
   * - Capture hold copies, spare cells, SPI feed, eighth whole sign-off run (signoff_eighth.rst)
     - f9a8c01
     - GDS; sign-off OPEN: 29 pass, open electrical (bond pads); own checks 10 of 10, ECO round check pass
     - +0.083 (signed off, extracted); +0.016 at global route; -0.971 at placement
     - 0
     - +0.051 (every mode)
     - 0
     - clean
     - 1.75
   * - Clean rebuild of the release 1.2 candidate, ninth whole sign-off run (signoff_ninth.rst)
     - 5f67089
     - GDS; the same netlists, GDS and views as f9a8c01; sign-off OPEN as the eighth run; three slew misses
       at the slow corner found under the bond pad row
     - +0.083 (signed off, extracted)
     - 0
     - +0.051 (every mode)
     - 0
     - clean
     - 1.75
   * - FFT and Viterbi control copies, placement trial (place_copies.rst)
     - f00c039
     - detailed placement; chains 1,580 to 1,581
     - +0.380 at placement (-0.971 in f9a8c01's placement)
     - 0
     - -0.558
     - not routed
     -
     - 1.56
   * - First whole run of the release 1.2 build (signoff_tenth.rst)
     - 4e2fa3c (build of 32b1415)
     - GDS; sign-off stopped during DRC: slack fails on spi_cs_n to spi_miso behind two hold delay cells, every
       other check reached passes
     - -0.235 (signed off, extracted); +0.023 at global route; +0.380 at placement
     - -0.235
     - met
     - 0
     - not judged
     - 1.76
   * - Port bypass stage, tenth whole sign-off run, release 1.2 (signoff_tenth.rst)
     - dc0852c
     - GDS; sign-off OPEN: 29 pass, open electrical (bond pads alone); ECO round check pass
     - +0.470 (signed off, extracted)
     - 0
     - +0.035 (every mode)
     - 0
     - clean
     - 1.76
   * - Tree repair off the clock nets, antenna buffer stage, eleventh whole sign-off run (signoff_eleventh.rst)
     - 0c68f98
     - GDS; sign-off OPEN: 29 pass, open electrical (bond pads alone); own checks all pass, core clock
       insertion 2.760 ns
     - +0.410 (signed off, extracted); +0.016 at global route; +0.380 at placement
     - 0
     - +0.050 (every mode)
     - 0
     - clean
     - 1.75
   * - Placement with the clock gates on ``scan_en`` alone (scan_gate_enable.rst)
     - 070b3bc
     - detailed placement; a948872 from an empty folder gives +0.380 at the same stage
     - -3.411
     - -101.2
     - -0.563
     - not routed
     -
     -
   * - Placement of the merged receiver fixes (receiver_fixes.rst)
     - cafc0dc
     - detailed placement
     - -3.958 (SPI input bound at a bond pad), -2.079 (demodulator busy lookup)
     - -210.7
     - -0.538
     - not routed
     -
     -
   * - Placement after the busy flag and hunt cut registers
     - 55d4043
     - detailed placement
     - -2.018 (demodulator context length behind ``step_mode``), -1.27 (capture ``pop`` enable)
     - -157.3
     - -0.555
     - not routed
     -
     -
   * - Placement after the step registers of the demodulator
     - 0aa13d6
     - detailed placement (``make path-table-place``)
     - -2.159 (capture ``pop`` enable), -0.650 (gain update), -0.643 (demodulator)
     - not read
     - not read
     - not routed
     -
     -
   * - Build of the receiver fixes, sign-off of slack, routing and antenna only (receiver_fixes.rst)
     - 5b5f72b
     - GDS; sign-off slack fails on one endpoint (``spi_cs_n`` to its synchronizer, -0.460 behind a hold
       delay cell), routing and antenna pass
     - -0.460 (signed off, that endpoint alone); -0.040 at global route; -0.598 at placement
     - -0.460
     - +0.043 (every mode)
     - 0
     - not run
     - not read
   * - Tester timing for the SPI inputs (4 ns minimum input delay in test mode), sign-off of sdc,
       constrained and exceptions only (signoff_twelfth.rst)
     - bb0e3b2
     - sign-off's ``sdc`` check fails the minimum input delay in shift and capture; constraint reverted
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
   * - Whole sign-off run on the build with the input trim stage, stopped in DRC (signoff_twelfth.rst)
     - 5eaeb79
     - GDS; slack passes in every mode at every corner, electrical fails on five survivor memory outputs
       over 64 fF
     - +0.107 (signed off)
     - 0
     - +0.043 (every mode)
     - 0
     - not run
     - 1.82
   * - Twelfth whole sign-off run, input trim and macro load stages (signoff_twelfth.rst)
     - 02d7b27
     - SIGNOFF OPEN on the bond pads' ``tool:`` row alone; own checks pass
     - +0.107 (signed off); -0.040 at global route; -0.598 at placement
     - 0
     - +0.043 (every mode)
     - 0
     - clean
     - 1.82
   * - First whole run on the build of the search mend, stopped after slack (signoff_thirteenth.rst)
     - 8080eea
     - slack fails on ``spi_mosi`` to its synchronizer in func, bist and jtag
     - -0.048 (signed off)
     - -0.048
     - met
     - 0
     - not run
     - 1.82
   * - Thirteenth whole sign-off run, search mend and the input trim swap (signoff_thirteenth.rst)
     - dbda4a7
     - SIGNOFF OPEN on the bond pads' ``tool:`` row alone; own checks pass
     - +0.0002 (signed off); -0.244 at global route; -1.141 at placement
     - 0
     - +0.050 (every mode)
     - 0
     - clean
     - 1.82
   * - Fourteenth whole sign-off run, the hunt restart (signoff_fourteenth.rst)
     - 04498a4
     - SIGNOFF OPEN on the bond pads' ``tool:`` row alone; own checks pass
     - +0.233 (signed off); -0.065 at global route; -2.128 at placement
     - 0
     - +0.050 (every mode)
     - 0
     - clean
     - 1.84

At 601744c the pipelined detector, correlator bank and demodulation path bring func and bist to +0.353 ns at
placement and -0.191 ns after the tree (slow corner, one corner loaded), within the 0.42 ns target. Global
routing then overflowed at the macro pin channels. Wider channels and a lower density did not clear it: the
overflow lies inside the history macros, crossed by nets that join registers in different pin channels
(runs/route_first.rst).
