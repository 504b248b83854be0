# Cashew-RX

Cashew-RX is an eight-channel IEEE 802.15.4g SUN baseband receiver for MR-OFDM and MR-FSK frames in IHP
SG13G2. Time-multiplexed 12-bit I/Q samples of eight channels enter on the west pads at 1.333 MS/s a
channel. A bank of `LANE_COUNT` correlator lanes searches every channel for the OFDM short training field
and the FSK preamble, a detector picks peaks and schedules frames, and one demodulation path (derotator,
128-point FFT, soft demapper, deinterleaver and a Viterbi decoder for the K = 7 and K = 4 codes) decodes
them. Detect events, headers and payload bytes leave on the east pads. The core clock is 118 MHz at the
slow corner, with twelve SRAM macros and a 76-pad ring.

![Routed chip, signal metals Metal2 to Metal5, build of commit 1f01806](runs/layout.png)

The placement of the same build, with the macros and the supply straps, is [runs/placement.png](runs/placement.png).

The specification is [doc/spec.rst](doc/spec.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst), board and test integration in [doc/integration.rst](doc/integration.rst),
and the plan review in [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Status

The design is **not signed off**. The RTL of every unit is complete, the top-level testbench passes on it in
ten runs, and the chip is synthesized, floorplanned with its pad ring, macros and power grid, scan-stitched,
placed, given its clock tree, routed, repaired by a timing ECO on the routed database and streamed to GDS
with seal ring and fill.

The second whole sign-off run (build of commit 1f01806, [runs/signoff_second.rst](runs/signoff_second.rst),
figures in [runs/signoff.csv](runs/signoff.csv)) passes 23 checks, among them DRC with the new fill, LVS,
IR drop, power, equivalence, gate-level simulation and crossings, and the hold from the tester's inputs in
shift and capture. It misses setup (-1.301 ns) and hold (-0.896 ns) on nets at the history macros that the
ECO's full reroute lengthened, slew and capacitance on the same nets, clock-pin slew and host port skew in
the scan modes, one antenna net, and the RTL comparison of 88 FFT registers. Those misses are listed in
[signoff/pending](signoff/pending).

Since that build, main has changes that no routed build has yet:

- a second ECO round that repairs the rerouted database and routes only the nets it touches
  ([runs/eco_sessions.rst](runs/eco_sessions.rst)). On the build above it routed its 877 nets to 0 router
  violations and 0 antenna nets. Sign-off's routing and timing groups alone (no whole run) then find hold
  met in func, bist and jtag, setup -0.876 ns, a new recovery miss of -4.365 ns, hold -0.396 ns on two scan
  links in shift and capture, and slew misses, all at the registers beside the `g_hist[4]` and `g_hist[5]`
  macros, where the routes keep detouring after each repair;
- scan stitching with a lockup latch where chain 2 enters the host clock, and a chain check that traces the
  TDO and host clocks through their muxes (passes after the clock tree);
- a clock tree with a buffer every 300 um and no register on a trunk net (core insertion 2.00 ns and 0 ps
  spi_* skew at the CTS stage with placement parasitics, [runs/cts_tree.rst](runs/cts_tree.rst)). With it the
  global route stage stops after its repairs (`GRT-0232`, congestion too high in the incremental route),
  although its first global route has no overflow; not yet examined;
- the FFT's rounding term in one register, so that the RTL comparison can pair every flop (commit 640a937).

RTL freeze is declared at commit 601744c. Commit 640a937 is the one later RTL change, made for the RTL
comparison's report; the values are unchanged for every exponent.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained sample rate | at least 10.65 MS/s | 10.667 MS/s | bench run `test=workload`, sign-off `--only bench`, commit a687249 |
| Bench runs passing on RTL | all, under 40 s together | 10 of 10, 30.4 s | sign-off `--only lock,design,bench`, commit a687249 |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | sign-off `--only mutants`, RTL of commit de2ca9d with the bench of a687249, [runs/mutants.rst](runs/mutants.rst) |
| Coverage over all runs | 90% of lines and branches | 97.8% of lines, 96.8% of branches | sign-off `--only coverage`, commit de2ca9d (passes again at a687249) |
| Logic cells, `LANE_COUNT` = 12 | planned 33,000, ceiling 66,000 | 77,434 | [runs/synth_lane12.rst](runs/synth_lane12.rst) |
| Logic cells, `LANE_COUNT` = 8 | as above, size check at 1.5 times the ceiling | 79,266 | `make place`, commit 601744c, [runs/place_pipelined.rst](runs/place_pipelined.rst) |
| Core outline | 1.2:1, west and east long | 2,096 x 2,517 um (1.201) | `flow/floorplan.tcl`, commit 601744c |
| Starting utilization | 52% | 51.9% | `flow/floorplan.tcl`, commit 601744c |
| Setup at placement, func and bist, slow corner | WNS no worse than -0.42 ns | +0.353 ns, TNS 0 | `make place`, commit 601744c, [runs/place_pipelined.rst](runs/place_pipelined.rst) |
| Setup at placement, shift and capture, slow corner | no negative slack | +15.04 ns | as above |
| Setup after the clock tree, func, slow corner | no negative slack | -0.201 ns, hold -0.300 ns, estimates with placement parasitics (-0.433 ns before the channels were blocked) | `make cts`, commit d0f6019, [runs/route_fenced.rst](runs/route_fenced.rst) |
| Detect latency to the east pads | at most 16 core cycles | 11 to 15 cycles in RTL simulation | `scripts/detect_latency.sh`, commit a5507d0 |
| Clock tree | core insertion at most 3.0 ns, port register skew within 1.5% of the period, utilization at most 70% | routed: core insertion up to 3.895 ns (over), spi_* skew 0.166 ns against 0.127 ns (over), other port groups within; the tree of commit 0c4ce84 gives 2.00 ns and 0 ns at the CTS stage with placement parasitics (estimate, not routed) | `scripts/clock_figures.tcl` on final.odb with final.spef, build of commit 1f01806; [runs/cts_tree.rst](runs/cts_tree.rst) |
| Scan chains | 8, lengths within 10 flops, lockup latches at every domain change | stitching of commit 20250e8: 1,560 to 1,561 flops, 10 lockup latches, the chain check passes on the CTS database; the routed build of commit 1f01806 has the older stitching and fails the check (15 misses) | `scripts/check_scan.tcl` |
| Global routing | no overflow | 0, with the history channels blocked in global placement (10,579 before) | [runs/route_fenced.rst](runs/route_fenced.rst), commit d0f6019 |
| Detailed routing | no router violation, no antenna violation | 0 router violations; 1 antenna net left after the ECO's three diode rounds (a clock net, ratio 221.86 against 200) | sign-off `routing` and `antenna`, build of commit 1f01806, [runs/eco_sessions.rst](runs/eco_sessions.rst) |
| Scan shift, BIST and four-state simulations of the final netlist | pass | all eight chains, all twenty BIST results, no unknown control output after reset | `make own-checks`, build of commit 1f01806 |
| Setup and hold in every mode, signed off | no negative slack | setup -1.301 ns (slow, func, bist, jtag; 13 endpoints), hold -0.896 ns slow, -0.647 typical, -0.492 ns fast in every mode, all on history macro nets that the full reroute lengthened; the hold from the tester's inputs in shift and capture is met (+0.988 ns slow, +0.303 ns fast, from -2.488 ns) | whole sign-off run, build of commit 1f01806, [runs/signoff_second.rst](runs/signoff_second.rst) |
| Power at the signed-off period | measured for the IR drop | 116.98 mW with the all-macro BIST workload (115.06 mW with the eight-channel workload, build of commit cbae564) | sign-off `power`, build of commit 1f01806 |
| Static IR drop | 1.6% per rail | 0.64% VDD (7.68 mV), 0.54% VSS, fed at the pads, at the BIST workload | whole sign-off run, build of commit 1f01806 |
| DRC and LVS | clean | both clean (LVS 26 of 26 items; DRC with the fill of commit 1f01806, no density miss) | whole sign-off run, build of commit 1f01806 |

Open items stand in [signoff/pending](signoff/pending).

## Building

You need the tools that the flow and the sign-off use: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, the IHP SG13G2 PDK in
`$PDK_ROOT`, and the sign-off command `signoff`, which judges every result.

| Command | What it does |
|---|---|
| `make` | Every stage from synthesis to the GDS |
| `make test` | The project's test: model vectors, sign-off's function checks with coverage and mutants, the flow through global placement with its checks, the bad-floorplan check, and an early sign-off run |
| `make place` | Synthesis, floorplan with pad ring and macros, scan replacement, power grid, global placement, scan stitching, detailed placement, timing in every mode |
| `make cts`, `make route`, `make final` | Clock tree and timing repair, global and detailed routing, the timing ECO in two rounds (extraction, repair sessions by corner and constraints, replayed routing), the final database, netlists and parasitics |
| `make gds` | DEF, stream with every cell layout, seal ring and fill |
| `make signoff` | Everything above, the whole sign-off run and the project's own checks |
| `make own-checks`, `make own-checks-bad` | BIST, four-state and scan shift simulations of the final netlist, clock figures, chain check and detect latency, and each check on its bad input |
| `python3 model/cases.py --out tests/cases` | Regenerates the bench vectors from the model |
| `signoff run signoff/cashew_rx.toml` | The whole sign-off; `-D build=FOLDER` judges another build folder |

Stages write their databases to `build/cashew_rx/` and are rerun when the content of their inputs changes.
