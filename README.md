# Cashew-RX

Cashew-RX is an eight-channel IEEE 802.15.4g SUN baseband receiver for MR-OFDM and MR-FSK frames in IHP
SG13G2. Time-multiplexed 12-bit I/Q samples of eight channels enter on the west pads at 1.333 MS/s a
channel. A bank of `LANE_COUNT` correlator lanes searches every channel for the OFDM short training field
and the FSK preamble, a detector picks peaks and schedules frames, and one demodulation path (derotator,
128-point FFT, soft demapper, deinterleaver and a Viterbi decoder for the K = 7 and K = 4 codes) decodes
them. Detect events, headers and payload bytes leave on the east pads. The core clock is 118 MHz at the
slow corner, with twelve SRAM macros and a 76-pad ring.

![Routed chip, signal metals Metal2 to Metal5, build of commit df276c9](runs/layout.png)

The placement of the same build, with the macros and the supply straps, is [runs/placement.png](runs/placement.png).

The specification is [doc/spec.rst](doc/spec.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst), board and test integration in [doc/integration.rst](doc/integration.rst),
and the plan review in [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Status

The design is **not signed off**. The RTL of every unit is complete, the top-level testbench passes on it in
ten runs, and the chip is synthesized, floorplanned with its pad ring, macros and power grid, scan-stitched,
placed, given its clock tree, routed, repaired by a timing ECO in two rounds on the routed database and
streamed to GDS with seal ring and fill.

The fourth whole sign-off run (build of commit df276c9, [runs/signoff_third.rst](runs/signoff_third.rst),
figures in [runs/signoff.csv](runs/signoff.csv)) ends **SIGNOFF OPEN**: 26 checks pass, among them
DRC, LVS, antenna (0 nets), routing (0 violations), IR drop, power, equivalence, the RTL comparison on every
register, gate-level simulation, crossings and hold in every mode at every corner (+0.044 ns worst). Three
checks are open, each with its row in [signoff/pending](signoff/pending): setup -0.396 ns on the FFT's
butterfly sum (5 endpoints), 75 slew pins at the slow corner (18 of them the output pads' bond pads on the
10 pF board load), and the host registers' arrival in shift and capture (1.730 ns from the mean against
1.2 ns). It took 73 minutes.

That build differs from the second run's build (commit 1f01806) in:

- the memory wrappers' registers placed at their macro pins, so that global routing has no overflow after
  each repair ([runs/route_wrapper.rst](runs/route_wrapper.rst));
- a clock tree with a buffer every 300 um and no register on a trunk net ([runs/cts_tree.rst](runs/cts_tree.rst)),
  and the scan stitching with a lockup latch where chain 2 enters the host clock;
- a timing ECO in two rounds, each of four repair sessions and an incremental route of the nets it touches
  ([runs/eco_rounds.rst](runs/eco_rounds.rst));
- the FFT's rounding term in one register (commit 640a937), with which the RTL comparison pairs every register.

The third whole run, on the same build with the first ECO round only (commit 14c377c), passed 24 checks and
missed setup by 0.756 ns, hold in the scan modes by 0.117 ns and 320 slew pins; the second round repairs
those ([runs/signoff_third.rst](runs/signoff_third.rst)).

RTL freeze is declared at commit 601744c. Commit 640a937 is the one later RTL change, made for the RTL
comparison's report; the values are unchanged for every exponent.

`make test` (the CI command) passed on a clean clone of commit e8d3148 with an empty home in 384 s, with the
function checks running beside the flow steps.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained sample rate | at least 10.65 MS/s | 10.667 MS/s | bench run `test=workload`, sign-off `--only bench`, commit a687249 |
| Bench runs passing on RTL | all, under 40 s together | 10 of 10, 30.4 s | sign-off `--only lock,design,bench`, commit a687249 |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | sign-off `--only mutants`, RTL of commit de2ca9d with the bench of a687249, [runs/mutants.rst](runs/mutants.rst) |
| Coverage over all runs | 90% of lines and branches | 97.8% of lines, 96.8% of branches | sign-off `--only coverage`, commit de2ca9d (passes again at a687249) |
| Logic cells, `LANE_COUNT` = 12 | at most 99,000 in the size check, 1.5 times the `cells` setting of 66,000 in `signoff/cashew_rx.limits.toml` (the requirements estimate about 33,000) | 77,434, first synthesis | [runs/synth_lane12.rst](runs/synth_lane12.rst) |
| Logic cells, `LANE_COUNT` = 8 | as above | 79,268 without buffers and ties (85,439 with them), size check passed | synthesis of the build of commit df276c9 and its fourth whole sign-off run, split by unit in [doc/spec.rst](doc/spec.rst) |
| Core outline | 1.2:1, west and east long | 2,096 x 2,517 um (1.201) | `flow/floorplan.tcl`, commit 601744c |
| Starting utilization | 52% | 51.9% | `flow/floorplan.tcl`, commit 601744c |
| Setup at placement, func and bist, slow corner | WNS no worse than -0.42 ns | +0.353 ns, TNS 0 | `make place`, commit 601744c, [runs/place_pipelined.rst](runs/place_pipelined.rst) |
| Setup at placement, shift and capture, slow corner | no negative slack | +15.04 ns | as above |
| Setup after the clock tree, func, slow corner | no negative slack | -0.201 ns, hold -0.300 ns, estimates with placement parasitics (-0.433 ns before the channels were blocked) | `make cts`, commit d0f6019, [runs/route_fenced.rst](runs/route_fenced.rst) |
| Detect latency to the east pads | at most 16 core cycles | 11 to 15 cycles over 28 detect records, in RTL simulation and on the final netlist alike | `make sim-results`, RTL of commit 83d5e94 and final netlist of the build of commit df276c9 |
| Clock tree | core insertion at most 3.0 ns, port register skew within 1.5% of the period, utilization at most 70% | routed: core insertion up to 3.262 ns (over), skew within its limit at every port group (spi_* 0.007 ns), utilization 62.05% | `scripts/clock_figures.tcl` on final.odb with final.spef, build of commit df276c9; [runs/cts_tree.rst](runs/cts_tree.rst) |
| Scan chains | 8, lengths within 10 flops, lockup latches at every domain change | 1,560 to 1,561 flops, 8 lockup latches in the routed chains, the chain check passes on the final database | `scripts/check_scan.tcl` on final.odb, build of commit df276c9 |
| Global routing | no overflow | 0 after the first route and after each repair, 8.714 m (9.085 m and GRT-0232 after the slew repair with the wrappers piled in their channels) | [runs/route_wrapper.rst](runs/route_wrapper.rst), commit 0080afd |
| Detailed routing | no router violation, no antenna violation | 0 router violations, 0 antenna nets, 6.745 m of wire, 752,535 vias | sign-off `routing` and `antenna`, fourth whole run, build of commit df276c9, [runs/eco_rounds.rst](runs/eco_rounds.rst) |
| Antennas across macro edges, kit deck with the diode counted per metal level | cumulative metal ratio 200, up to 220 may stand | 3 nets over 200, worst 205.9 at `u_surv_mem` pin `A_BIST_ADDR[3]`, none over 220 | `make macro-antennas`, build of commit df276c9, [runs/macro_antennas.rst](runs/macro_antennas.rst) |
| Scan shift, BIST and four-state simulations of the final netlist | pass | all eight chains, all twenty BIST results, both planted macro faults read back at their result and first failing address, no unknown control output after reset | `make sim-results`, build of commit df276c9 |
| Setup and hold in every mode, signed off | no negative slack | setup -0.396 ns at the slow corner in func, bist and jtag (FFT butterfly sum, 5 endpoints, TNS -0.918 ns), +2.112 ns typical, +2.434 ns fast; hold met in every mode at every corner (+0.044 ns worst, fast, shift) | fourth whole run, build of commit df276c9, [runs/signoff_third.rst](runs/signoff_third.rst) |
| Power at the signed-off period | measured for the IR drop | 106.03 mW with the all-macro BIST workload at the typical corner (46.96 mW of it in the clock network) | sign-off `power`, fourth whole run, build of commit df276c9 |
| Static IR drop | 1.6% per rail | 0.618% VDD (7.42 mV), 0.514% VSS, fed at the six VDD and six VSS pads, at the BIST workload | fourth whole run, build of commit df276c9 |
| DRC and LVS | clean | both clean (DRC 863 rules and density; LVS 26 of 26 items, 0 opens, 0 shorts) | fourth whole run, build of commit df276c9 |

Open items stand in [signoff/pending](signoff/pending).

## Building

You need the tools that the flow and the sign-off use: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, the IHP SG13G2 PDK in
`$PDK_ROOT`, and the sign-off command `signoff`, which judges every result.

| Command | What it does |
|---|---|
| `make` | Every stage from synthesis to the GDS |
| `make test` | The project's test: the model vectors and sign-off's function checks with coverage and mutants, beside the flow through global placement with its checks, the bad-floorplan check and an early sign-off run |
| `make place` | Synthesis, floorplan with pad ring and macros, scan replacement, power grid, global placement, scan stitching, detailed placement, timing in every mode |
| `make cts`, `make route`, `make final` | Clock tree and timing repair, global and detailed routing, the timing ECO in two rounds (extraction, repair sessions by corner and constraints, replayed routing), the final database, netlists and parasitics |
| `make gds` | DEF, stream with every cell layout, seal ring and fill |
| `make handoff` | Hand-off views of the final build in `build/cashew_rx/handoff/`: the GDS, a LEF abstract, Liberty models in func mode and SPEF at the slow, typical and fast corners, the netlist with and without supply pins, SDC for each mode with propagated clocks, and the test pin map tables |
| `make handoff-commit` | Copies the LEF, Liberty and SDC views to `handoff/` and the pin map tables to `doc/`, where sign-off compares them with the rebuilt ones |
| `make handoff-check`, `make handoff-check-bad` | Reads every view back in OpenROAD or OpenSTA and compares the slack of each mode and corner with a whole sign-off run (`HANDOFF_REFERENCE`, by default `build/signoff/whole/report.json`), then the same check on a wrong Liberty arc and a truncated SPEF |
| `make signoff` | Everything above, the whole sign-off run and the project's own checks |
| `make own-checks`, `make own-checks-bad` | BIST with and without planted macro faults, four-state and scan shift simulations of the final netlist, clock figures, chain check and detect latency on the RTL and the final netlist, the bond pad nets and the antennas at macro edges, and each check on its bad input |
| `make sim-results` | The simulation results of a build (scan shift, BIST, planted faults, four-state, detect latency on the RTL and the final netlist), summarized in `reports/sim_results.txt` of the build folder |
| `python3 model/cases.py --out tests/cases` | Regenerates the bench vectors from the model |
| `signoff run signoff/cashew_rx.toml` | The whole sign-off; `-D build=FOLDER` judges another build folder |

Stages write their databases to `build/cashew_rx/` and are rerun when the content of their inputs changes.
