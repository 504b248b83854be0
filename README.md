# Cashew-RX

Cashew-RX is an eight-channel IEEE 802.15.4g SUN baseband receiver for MR-OFDM and MR-FSK frames in IHP
SG13G2. Time-multiplexed 12-bit I/Q samples of eight channels enter on the west pads at 1.333 MS/s a
channel. A bank of `LANE_COUNT` correlator lanes searches every channel for the OFDM short training field
and the FSK preamble, a detector picks peaks and schedules frames, and one demodulation path (derotator,
128-point FFT, soft demapper, deinterleaver and a Viterbi decoder for the K = 7 and K = 4 codes) decodes
them. Detect events, headers and payload bytes leave on the east pads. The core clock is 118 MHz at the
slow corner, with twelve SRAM macros and a 76-pad ring.

![Placed chip](runs/placement.png)

The specification is [doc/spec.rst](doc/spec.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst), board and test integration in [doc/integration.rst](doc/integration.rst),
and the plan review in [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Status

The design is **not signed off**. The RTL of every unit is complete, the top-level testbench passes on it in
ten runs, and the chip is synthesized, floorplanned with its pad ring, macros and power grid, scan-stitched,
placed, given its clock tree and routed. Global routing has no overflow since global placement keeps shared
logic out of the history pin channels, and detailed routing ends with no router violation but 50 nets
over the antenna rule. The timing ECO on the routed database stopped before its incremental route, so
there is no final database, no GDS of the chip and no whole sign-off run yet.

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
| Clock tree | core insertion at most 3.0 ns, port register skew within 1.5% of the period, utilization at most 70% | 1.67 to 2.14 ns, largest port skew 0.94 ns of 100 ns on TCK, 61.7% | `scripts/clock_figures.tcl`, 19542f7 settings |
| Scan chains | 8, lengths within 10 flops | 1,560 to 1,561 flops, 6 lockup latches | `flow/scan_stitch.tcl`, commit 328746d |
| Global routing | no overflow | 0, with the history channels blocked in global placement (10,579 before) | [runs/route_fenced.rst](runs/route_fenced.rst), commit d0f6019 |
| Detailed routing | no router violation, no antenna violation | 0 router violations, 50 antenna nets | [runs/route_detailed.rst](runs/route_detailed.rst), commit d0f6019 |
| Hold after routing, slow corner, flow constraints | no negative slack | -1.836 ns routed, 0.000 after the ECO repair (not yet routed again) | [runs/route_detailed.rst](runs/route_detailed.rst), commit d0f6019 |
| Setup and hold in every mode, signed off | no negative slack | not run | |
| Static IR drop | 1.6% per rail | not run | |
| DRC and LVS | clean | not run on the chip; GDS steps tried on the placed database | [doc/spec/floorplan.rst](doc/spec/floorplan.rst) |

Open items stand in [signoff/pending](signoff/pending).

## Building

You need the tools that the flow and the sign-off use: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, the IHP SG13G2 PDK in
`$PDK_ROOT`, and the sign-off command `signoff`, which judges every result.

| Command | What it does |
|---|---|
| `make test` | The project's test: model vectors, sign-off's function checks with coverage and mutants, the flow through global placement with its checks, the bad-floorplan check, and an early sign-off run |
| `make place` | Synthesis, floorplan with pad ring and macros, scan replacement, power grid, global placement, scan stitching, detailed placement, timing in every mode |
| `make cts`, `make route`, `make final` | Clock tree and timing repair, global and detailed routing, the final database, netlists and parasitics |
| `make gds` | DEF, stream with every cell layout, seal ring and fill |
| `make signoff` | Everything above, the whole sign-off run and the project's own checks |
| `make own-checks`, `make own-checks-bad` | BIST, four-state and scan shift simulations of the final netlist, clock figures, chain check and detect latency, and each check on its bad input |
| `python3 model/cases.py --out tests/cases` | Regenerates the bench vectors from the model |
| `signoff run signoff/cashew_rx.toml` | The whole sign-off; `-D build=FOLDER` judges another build folder |

Stages write their databases to `build/cashew_rx/` and are rerun when the content of their inputs changes.
