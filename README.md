# Cashew-RX

Cashew-RX is an eight-channel IEEE 802.15.4g SUN baseband receiver for MR-OFDM and MR-FSK frames in IHP
SG13G2. Time-multiplexed 12-bit I/Q samples of eight channels enter on the west pads at 1.333 MS/s a
channel. A bank of `LANE_COUNT` correlator lanes searches every channel for the OFDM short training field
and the FSK preamble, a detector picks peaks and schedules frames, and one demodulation path (derotator,
128-point FFT, soft demapper, deinterleaver and a Viterbi decoder for the K = 7 and K = 4 codes) decodes
them. Detect events, headers and payload bytes leave on the east pads. The core clock is 118 MHz at the
slow corner, with twelve SRAM macros and a 76-pad ring.

![Routed chip, signal metals Metal2 to Metal5, build of commit 4ea3408](runs/layout.png)

The placement of the same build, with the macros and the supply straps, is [runs/placement.png](runs/placement.png).

The specification is [doc/spec.rst](doc/spec.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst), board and test integration in [doc/integration.rst](doc/integration.rst),
the test pin map in [doc/test_pins.rst](doc/test_pins.rst), and the plan review in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Results

The figures below come from the build of commit 4ea3408 and its whole sign-off run (the fifth,
[runs/signoff_fifth.rst](runs/signoff_fifth.rst), figures in [runs/signoff.csv](runs/signoff.csv)), unless the
source column names another. The build was made from an empty build folder at commit 629fe95, through two ECO
rounds, and took the third ECO round of commit 4ea3408 in a copy of its folder. `make` at commit 4ea3408, and
at every later commit of this record, finds it up to date.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained sample rate | at least 10.65 MS/s | 10.667 MS/s | bench run `test=workload`, fifth whole run |
| Bench runs passing on RTL | all | 15 of 15 items, 10.667 MS/s sustained | fifth whole run |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 16 of 20 in control logic (80.0%); the 8 survivors are listed in the run's notes and [runs/mutants.rst](runs/mutants.rst) | fifth whole run, [runs/mutants.rst](runs/mutants.rst) |
| Coverage over all runs | 90% of lines and branches | 98.0% of lines, 97.0% of branches | fifth whole run |
| Logic cells, `LANE_COUNT` = 8 | at most 99,000 in the size check, 1.5 times the `cells` setting of 66,000 in `signoff/cashew_rx.limits.toml` (the requirements estimate about 33,000) | 79,571 without buffers and ties (85,704 with them), size check passed | synthesis of commit 6126da4, split by unit in [doc/spec.rst](doc/spec.rst) |
| Die area | at most 10,120,000 um² | 10,112,448 um² (2,976 x 3,398 um) | goal `die_area_um2`, fifth whole run |
| Core outline | 1.2:1, west and east long, fixed at RTL freeze | 2,095.68 x 2,517.48 um, starting utilization 52.1% (51.9% at freeze) | `flow/floorplan.tcl`, `scripts/check_floorplan.tcl` |
| Setup at placement, func and bist, slow corner | WNS no worse than -0.42 ns | -0.046 ns (`u_fft/u_angle`), ideal clocks | `make place` |
| Setup at global route, func, slow corner | nearly met before detailed routing | -0.985 ns (`u_fft/u_angle`, 15 endpoints), 0 overflow after every route | `reports/global_route_timing_func.rpt`, [runs/signoff_fifth.rst](runs/signoff_fifth.rst) |
| Setup, signed off | no negative slack | **-0.163 ns** at the slow corner in func, bist and jtag (`u_fft/u_angle` shift and add, 3 endpoints, -0.202 ns in all; -0.429 ns after two ECO rounds); +2.068 ns typical, +2.421 ns fast; shift and capture +11.930 ns at the slow corner | fifth whole run |
| Hold, signed off | no negative slack | met in every mode at every corner, +0.044 ns worst (fast) | fifth whole run |
| Clock tree | core insertion at most 3.0 ns, port register skew within 1.5% of the period, utilization at most 70% | routed core insertion 2.059 to 2.946 ns, every port group within its skew, utilization 62.02% | `scripts/clock_figures.tcl` on final.odb with final.spef ([runs/cts_clock_layers.rst](runs/cts_clock_layers.rst)) |
| Port register skew, signed off | 2% of the period or 300 ps of the mean (3% or 500 ps with macros) | passes in every mode at every corner (43 of 43 items), 0.879 ns worst (1.730 ns in shift and capture before the host test clock was moved) | sign-off `clocks`, fifth whole run |
| Slew, capacitance, fanout | Liberty and SDC limits | **the 18 output bond pads** over the slew limit on the 10 pF board load (2.811 ns slow, 1.834 ns typical, 1.298 ns fast), which sign-off cannot list; no other slew, capacitance or fanout miss (27 slew pins after two ECO rounds, 75 in the fourth run) | sign-off `electrical`, fifth whole run; `make check-bond-pads` |
| Scan chains | 8, lengths within 10 flops, lockup latches at every domain change | 1,571 to 1,572 flops, 11 lockup latches in the routed chains, the chain check passes on the final database | `make check-scan-final` |
| Global routing | no overflow | 0 after the first route and after each repair, 8.627 m | `logs/global_route.log` |
| Detailed routing | no router violation, no antenna violation | 0 router violations, 0 antenna nets, 6.647 m of wire, 755,315 vias | sign-off `routing` and `antenna`, fifth whole run |
| Antennas across macro edges, kit deck with the diode counted per metal level | cumulative metal ratio 200, up to 220 may stand | 1 net over 200 (200.3 on Metal4 at a Viterbi fanout buffer, no macro pin), none over 220; 205.9 worst on the df276c9 layout | `make macro-antennas`, [runs/macro_antennas.rst](runs/macro_antennas.rst) |
| Simulations of the final netlist | pass | scan shift through all eight chains (1,571 to 1,572 cycles, each exact), BIST 20 of 20 results, both planted macro faults read back through the TAP at their result and first failing address (0 and 165), no unknown control output to 179.5 us | `make sim-results`, [runs/sim_results.rst](runs/sim_results.rst) |
| Detect latency to the east pads | at most 16 core cycles | 11 to 15 cycles over 28 detect records, the same for every record on the RTL and the final netlist | `make sim-results` |
| Power at the signed-off period | measured for the IR drop | 105.66 mW with the all-macro BIST workload at the typical corner (46.48 mW of it in the clock network) | sign-off `power`, fifth whole run |
| Static IR drop | 1.6% per rail | 0.602% VDD (7.22 mV), 0.49% VSS (5.88 mV), fed at the six VDD and six VSS pads, at the BIST workload | sign-off `ir`, fifth whole run |
| DRC and LVS | clean | both clean (DRC 863 rules and density, 0 markers; LVS 288,945 instances, 102,029 nets, 0 opens, 0 shorts) | fifth whole run |
| Hand-off views | read back within 2% of the whole run | LEF, netlists and Liberty at three corners read back; worst setup and hold of every mode and corner from the netlist, SPEF and SDC equal to the whole run's within 0.1 ps | `make handoff-check`, [runs/handoff_views.rst](runs/handoff_views.rst) |

## Status

The design is **not signed off**. The fifth whole sign-off run ends **SIGNOFF OPEN**: 28 checks pass, among
them DRC, LVS, antenna, routing, IR drop, power, clocks, equivalence, the RTL comparison, gate-level
simulation, crossings, the rebuilt hand-off views and the die-area goal, and two checks are open, each on its
row in [signoff/pending](signoff/pending): setup on the FFT's angle CORDIC and the output bond pads' slew. The
run took 92 minutes.

The project's own checks pass on the same build: the chain check, the clock figures, the bond pad nets,
the antennas at macro edges and the simulations of `make sim-results` (scan shift, BIST with and without
planted faults, four-state, detect latency on the RTL and the final netlist). Eight mutants survive the bench,
the same as in [runs/mutants.rst](runs/mutants.rst), within the mutant bars; each is a listed weakness that
wants a better test.

Closed in this build, each at the stage that caused it ([runs/signoff_fifth.rst](runs/signoff_fifth.rst)):

- the FFT butterfly sum of the fourth run (-0.396 ns): the selected read word is registered ahead of the
  adders (RTL commit 6126da4, with a cycle of latency that the schedule and the bench carry), and the capture
  unit's history word is formed beside the capture logic, so that no unregistered path crosses the history
  column;
- the host registers' arrival in shift and capture (1.730 ns from the mean against 1.2 ns, now 0.879 ns
  worst): the host clock mux's test input comes from a tap near the root of the core tree
  ([runs/cts_clock_layers.rst](runs/cts_clock_layers.rst));
- routed core insertion (3.262 ns against 3.0 ns, now 2.946 ns): clock nets route on Metal4 and Metal5, the
  tree is sized for their RC, and a buffer beside the clock pad drives the root;
- 57 internal slew pins at the history macros and in the capture unit: slew repair in two passes, 20% under
  each limit, after every repair that adds load ([runs/slew_repair.rst](runs/slew_repair.rst));
- the outline fixed at the freeze figures, so that netlist changes move no pad, macro or strap.

Open, each with its row in [signoff/pending](signoff/pending):

- setup -0.163 ns on the FFT's angle CORDIC (`u_fft/u_angle`), about 45 cells of shift and add whose nets
  got repeater chains at global route (-0.985 ns). The three ECO rounds removed the chains, so the path
  rests on the ECO for nearly 1 ns, more than a trim. The second round's own view read -0.063 ns where
  sign-off read -0.429 ns; the third, timing the rerouted nets from their extraction, reached -0.163 ns;
- the 18 output bond pads on the 10 pF board load: `[[timing.macro_pin]]` refuses bond pad pins, which are
  neither macro nor pad pins, so the row's reason starts with `tool:`. `scripts/check_bond_pads.py`
  (`make check-bond-pads`) stands in: each bond pad shares its net with its own listed pad pin alone, and the
  10 pF load lies inside the pad's tables at every corner.

RTL freeze is declared at commit 601744c. Two later RTL changes were made for reports: commit 640a937 for the
RTL comparison, and commit 6126da4 for the fourth whole run's setup report.

Release 1.0 is **not declared**: setup and slew stay open, and the release run (`signoff run
signoff/cashew_rx.toml --release` on a clean rebuild) was not made on this build.

`make test` (the CI command) passed on a clean clone of commit c48922a with an empty home in 361 s.

## Building

You need the tools that the flow and the sign-off use: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, the IHP SG13G2 PDK in
`$PDK_ROOT`, and the sign-off command `signoff`, which judges every result.

| Command | What it does |
|---|---|
| `make` | Every stage from synthesis to the GDS, with the timing reports at placement and global route |
| `make test` | The project's test: the model vectors and sign-off's function checks with coverage and mutants, beside the flow through global placement with its checks, the bad-floorplan check and an early sign-off run |
| `make place` | Synthesis, floorplan with pad ring and macros, scan replacement, power grid, global placement, scan stitching, detailed placement, timing in every mode |
| `make cts`, `make route`, `make final` | Clock tree and timing repair, global and detailed routing, the timing ECO in three rounds (extraction, repair sessions by corner and constraints, replayed routing), the final database, netlists and parasitics |
| `make gds` | DEF, stream with every cell layout, seal ring and fill |
| `make handoff` | Hand-off views of the final build in `build/cashew_rx/handoff/`: the GDS, a LEF abstract, Liberty models in func mode and SPEF at the slow, typical and fast corners, the netlist with and without supply pins, SDC for each mode with propagated clocks, and the test pin map tables |
| `make handoff-commit` | Copies the LEF, Liberty and SDC views to `handoff/` and the pin map tables to `doc/`, where sign-off compares them with the rebuilt ones |
| `make handoff-check`, `make handoff-check-bad` | Reads every view back in OpenROAD or OpenSTA and compares the slack of each mode and corner with a whole sign-off run (`HANDOFF_REFERENCE`, by default `build/signoff/whole/report.json`), then the same check on a wrong Liberty arc and a truncated SPEF |
| `make signoff` | Everything above, the whole sign-off run, the project's own checks and the read-back of the hand-off views (`SIGNOFF_FLAGS=--record` records the run's figures, `SIGNOFF_JOBS` sets its cores) |
| `make release` | The release run (`signoff run signoff/cashew_rx.toml --release`) on the same build, beside the whole run |
| `make own-checks`, `make own-checks-bad` | BIST with and without planted macro faults, four-state and scan shift simulations of the final netlist, clock figures, chain check and detect latency on the RTL and the final netlist, the bond pad nets and the antennas at macro edges, and each check on its bad input |
| `make sim-results` | The simulation results of a build (scan shift, BIST, planted faults, four-state, detect latency on the RTL and the final netlist), summarized in `reports/sim_results.txt` of the build folder |
| `make size-split` | The specification's logic cells by unit (`doc/size_split.inc`) from the build's synthesis statistics |
| `python3 model/cases.py --out tests/cases` | Regenerates the bench vectors from the model |
| `signoff run signoff/cashew_rx.toml` | The whole sign-off; `-D build=FOLDER` judges another build folder |

Stages write their databases to `build/cashew_rx/` and are rerun when the content of their inputs changes.
