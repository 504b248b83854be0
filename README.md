# Cashew-RX

Cashew-RX is an eight-channel IEEE 802.15.4g SUN baseband receiver for MR-OFDM and MR-FSK frames in IHP
SG13G2. Time-multiplexed 12-bit I/Q samples of eight channels enter on the west pads at 1.333 MS/s a
channel. A bank of `LANE_COUNT` correlator lanes searches every channel for the OFDM short training field
and the FSK preamble, a detector picks peaks and schedules frames, and one demodulation path (derotator,
128-point FFT, soft demapper, deinterleaver and a Viterbi decoder for the K = 7 and K = 4 codes) decodes
them. Detect events, headers and payload bytes leave on the east pads. The core clock is 118 MHz at the
slow corner, with twelve SRAM macros and a 76-pad ring.

![Routed chip, signal metals Metal2 to Metal5, build of commit cbae564](runs/layout.png)

The placement of the same build, with the macros and the supply straps, is [runs/placement.png](runs/placement.png).

The specification is [doc/spec.rst](doc/spec.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst), board and test integration in [doc/integration.rst](doc/integration.rst),
and the plan review in [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Status

The design is **not signed off**. The RTL of every unit is complete, the top-level testbench passes on it in
ten runs, and the chip is synthesized, floorplanned with its pad ring, macros and power grid, scan-stitched,
placed, given its clock tree, routed, repaired by a timing ECO on the routed database and streamed to GDS
with seal ring and fill. The first whole sign-off run of that GDS (build of commit cbae564,
[runs/signoff_first.rst](runs/signoff_first.rst)) passes placement, grid, routing, antennas, equivalence,
gate-level simulation, crossings, power, IR drop and LVS, and misses setup (-0.906 ns), hold (-0.152 ns, and -2.488 ns from input ports in the scan modes), metal density,
slew and capacitance on the history macro outputs, clock-pin slew and port skew, and the RTL comparison of
88 FFT registers. Those misses are listed in [signoff/pending](signoff/pending).

The ECO of that build timed the routed database without wire parasitics, so it repaired hold only
([runs/eco_first.rst](runs/eco_first.rst)). The ECO now reads its own extraction with the kit's rules and
repairs slew, capacitance, setup and hold against it; its repair session read the sign-off figures and
repaired them in its own view (slow corner setup -0.777 to -0.240 ns, hold to 0). An incremental detailed
route of its 1,418 touched nets did not converge (707 router violations after 15 iterations), so the
routing session now routes the whole chip again after the replay: at the slow corner that gave no global
overflow and no detailed-route violation in 25 minutes, with 7.32 m of wire, and the antenna rounds for its
270 antenna nets had not ended at this commit. The current flow therefore has no final database and no
sign-off run yet; the figures below come from the build of commit cbae564 unless they say otherwise.

RTL freeze is declared at commit 601744c, the last change to `rtl/`. Later RTL changes need a reason from a
report, a review finding or a failing test, named in the commit.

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
| Clock tree | core insertion at most 3.0 ns, port register skew within 1.5% of the period, utilization at most 70% | routed: core insertion 2.48 to 3.94 ns (over), spi_* skew 0.175 ns against 0.127 ns (over), other port groups within, 62.6% | `make own-checks` (`scripts/clock_figures.tcl` on final.odb with final.spef), build of commit cbae564 |
| Scan chains | 8, lengths within 10 flops, lockup latches at every domain change | 1,560 to 1,561 flops, 6 lockup latches; the chain check fails since the pipelined RTL: the TDO register behind its own clock mux, and six falling-edge host registers after rising-edge core registers without a lockup latch | `scripts/check_scan.tcl`, detail_place.odb to final.odb of commit cbae564 |
| Global routing | no overflow | 0, with the history channels blocked in global placement (10,579 before) | [runs/route_fenced.rst](runs/route_fenced.rst), commit d0f6019 |
| Detailed routing | no router violation, no antenna violation | 0 router violations and 0 antenna nets after the ECO (50 antenna nets before it); sign-off `routing` and `antenna` pass | [runs/eco_first.rst](runs/eco_first.rst), [runs/signoff_first.rst](runs/signoff_first.rst), commit cbae564 |
| Scan shift, BIST and four-state simulations of the final netlist | pass | all eight chains, all twenty BIST results, no unknown control output after reset | `make own-checks`, build of commit cbae564 |
| Setup and hold in every mode, signed off | no negative slack | setup -0.906 ns (slow, func, bist, jtag; 27 endpoints), hold -0.070 slow, -0.059 typical, -0.152 ns fast; in shift and capture, hold from input ports -2.488 ns (`spi_sclk` to its synchronizer, 51 endpoints) | whole sign-off run, build of commit cbae564, [runs/signoff_first.rst](runs/signoff_first.rst) |
| Power at the signed-off period | measured for the IR drop | 116.94 mW with the all-macro BIST workload (57.5 mW of it clock), 115.06 mW with the eight-channel workload | sign-off `power`, build of commit cbae564, [runs/signoff_first.rst](runs/signoff_first.rst) |
| Static IR drop | 1.6% per rail | 0.63% VDD (7.5 mV), 0.54% VSS, fed at the pads, at the eight-channel workload (115.06 mW); the BIST workload draws 116.94 mW and is now configured | whole sign-off run, build of commit cbae564 |
| DRC and LVS | clean | LVS clean; DRC misses only Metal2 to Metal4 density (M2.j, and 20, 10 and 8 windows under 25% coverage) | whole sign-off run, build of commit cbae564 |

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
| `make cts`, `make route`, `make final` | Clock tree and timing repair, global and detailed routing, the timing ECO (extraction, repair and replayed routing, slow then fast corner), the final database, netlists and parasitics |
| `make gds` | DEF, stream with every cell layout, seal ring and fill |
| `make signoff` | Everything above, the whole sign-off run and the project's own checks |
| `make own-checks`, `make own-checks-bad` | BIST, four-state and scan shift simulations of the final netlist, clock figures, chain check and detect latency, and each check on its bad input |
| `python3 model/cases.py --out tests/cases` | Regenerates the bench vectors from the model |
| `signoff run signoff/cashew_rx.toml` | The whole sign-off; `-D build=FOLDER` judges another build folder |

Stages write their databases to `build/cashew_rx/` and are rerun when the content of their inputs changes.
