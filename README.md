# Cashew-RX

Cashew-RX is an eight-channel IEEE 802.15.4g SUN baseband receiver for MR-OFDM and MR-FSK frames in IHP
SG13G2. Time-multiplexed 12-bit I/Q samples of eight channels enter on the west pads at 1.333 MS/s a
channel. A bank of `LANE_COUNT` correlator lanes searches every channel for the OFDM short training field
and the FSK preamble, a detector picks peaks and schedules frames, and one demodulation path (derotator,
128-point FFT, soft demapper, deinterleaver and a Viterbi decoder for the K = 7 and K = 4 codes) decodes
them. Detect events, headers and payload bytes leave on the east pads. The core clock is 118 MHz at the
slow corner, with twelve SRAM macros and a 76-pad ring.

![Routed chip, signal metals Metal2 to Metal5, build of commit 097b552](runs/layout.png)

The placement (the same in the builds of commits d511e0c and 097b552), with the macros and the supply straps, is [runs/placement.png](runs/placement.png).

The specification is [doc/spec.rst](doc/spec.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst), board and test integration in [doc/integration.rst](doc/integration.rst),
the test pin map in [doc/test_pins.rst](doc/test_pins.rst), and the plan review in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Results

The figures below come from the build of commit 097b552 and its whole sign-off run (the seventh,
[runs/signoff_seventh.rst](runs/signoff_seventh.rst), figures in [runs/signoff.csv](runs/signoff.csv)), unless
the source column names another. The build took the detailed placement of the build of commit d511e0c, which
was made from an empty build folder in a fresh clone of commit 1a06942, through the clock tree stage of
commit 097b552 and every later stage to the GDS and the hand-off views (21:05 to 23:05). Every stage is
stamped by the content of its inputs, so `make` at commit 097b552, and at every later commit of this record,
finds it up to date.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained sample rate | at least 10.65 MS/s | 10.667 MS/s | bench run `test=workload`, seventh whole run |
| Bench runs passing on RTL | all | 15 of 15 items, 10.667 MS/s sustained | seventh whole run |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 16 of 20 in control logic (80.0%); the 8 survivors, at the same lines as in the fifth and sixth runs, are listed in the run's notes and [runs/mutants.rst](runs/mutants.rst) | seventh whole run |
| Coverage over all runs | 90% of lines and branches | 98.0% of lines, 97.0% of branches | seventh whole run |
| Logic cells, `LANE_COUNT` = 8 | at most 99,000 in the size check, 1.5 times the `cells` setting of 66,000 in `signoff/cashew_rx.limits.toml` (the requirements estimate about 33,000) | 79,655 in the size check (85,844 synthesized cells); 79,660 without buffers and ties in the split by unit | sign-off `size`, seventh whole run; `make size-split`, [doc/size_split.inc](doc/size_split.inc) |
| Die area | at most 10,120,000 um² | 10,112,448 um² (2,976 x 3,398 um) | goal `die_area_um2`, seventh whole run |
| Core outline | 1.2:1, west and east long, fixed at RTL freeze | 2,095.68 x 2,517.48 um, starting utilization 52.1% (51.9% at freeze) | `flow/floorplan.tcl`, `scripts/check_floorplan.tcl` |
| Setup at placement, func and bist, slow corner | WNS no worse than -0.42 ns | -0.164 ns (`u_capture/level_work[7]`, TNS -0.823 ns), ideal clocks (placement of the build of commit d511e0c) | `reports/place_timing.rpt` |
| Setup at global route, func and bist, slow corner | nearly met before detailed routing | +0.018 ns, TNS 0, 0 overflow after every route (+0.008 ns in the sixth run's build, -0.985 ns in the fifth's) | `reports/global_route_timing.rpt`, [runs/signoff_seventh.rst](runs/signoff_seventh.rst) |
| Setup, signed off | no negative slack | **+0.018 ns** at the slow corner in func, bist and jtag; +2.096 ns typical, +2.440 ns fast; shift and capture +13.064 ns at the slow corner | seventh whole run |
| Hold, signed off | no negative slack | met in every mode at every corner, +0.050 ns worst (fast) | seventh whole run |
| Clock tree | core insertion at most 3.0 ns, port register skew within 1.5% of the period, utilization at most 70% | routed core insertion 2.160 to **2.716 ns** (mean 2.445 ns, skew 0.556 ns; 3.194 ns in the sixth run's build), every port group within its skew, utilization 61.78% | `scripts/clock_figures.tcl` on final.odb with final.spef (`make clock-figures`), [runs/cts_feeds.rst](runs/cts_feeds.rst) |
| Clocks, signed off | clock-pin slew at most 150 ps typical; port register skew 2% of the period or 300 ps of the mean (3% or 500 ps with macros) | pass in every mode at every corner (43 of 43 items), clock-pin slew 94.5 ps, port register skew 0.866 ns worst | sign-off `clocks`, seventh whole run |
| Slew, capacitance, fanout | Liberty and SDC limits | **the 18 output bond pads** over the slew limit on the 10 pF board load (2.811 ns slow, 1.834 ns typical, 1.298 ns fast), which sign-off cannot list; no other slew, capacitance or fanout miss | sign-off `electrical`, seventh whole run; `make check-bond-pads` |
| Scan chains | 8, lengths within 10 flops, lockup latches at every domain change | 1,577 to 1,578 flops, 10 lockup latches in the routed chains, the chain check passes on the final database | `make check-scan-final`, `make sim-results` |
| Global routing | no overflow | 0 after the first route and after each repair, 8.74 m | `logs/global_route.log` |
| Detailed routing | no router violation, no antenna violation | 0 router violations, 0 antenna nets, 6.767 m of wire, 753,989 vias | sign-off `routing` and `antenna`, seventh whole run |
| Simulations of the final netlist | pass | scan shift through all eight chains (1,577 to 1,578 cycles, each exact), BIST 20 of 20 results, both planted macro faults read back through the TAP at their result and first failing address (0 and 165), no unknown control output to 179.5 us | `make sim-results`, [runs/sim_results.rst](runs/sim_results.rst) |
| Detect latency to the east pads | at most 16 core cycles | 11 to 15 cycles over 28 detect records, on the RTL and on the final netlist | `make sim-results` |
| Power at the signed-off period | measured for the IR drop | 106.71 mW with the all-macro BIST workload at the typical corner (47.03 mW of it in the clock network) | sign-off `power`, seventh whole run |
| Static IR drop | 1.6% per rail | 0.579% VDD (6.95 mV), 0.521% VSS (6.26 mV), fed at the six VDD and six VSS pads, at the BIST workload | sign-off `ir`, seventh whole run |
| DRC and LVS | clean | both clean (DRC 863 rules and density, 0 markers; LVS 288,077 instances, 100,996 nets, 0 opens, 0 shorts) | seventh whole run |
| Antennas across macro edges, kit deck with the diode counted per metal level | cumulative metal ratio 200, up to 220 may stand | 3 nets over 200 (201.0 at a delay cell, 200.7 at a history macro's address pin with a diode on its net, 200.4 at a cell input), none over 220 | `make macro-antennas`, [runs/macro_antennas.rst](runs/macro_antennas.rst) |
| Hand-off views | read back within 2% of the whole run | LEF, netlists and Liberty at three corners read back; worst setup and hold of every mode and corner from the netlist, SPEF and SDC equal to the seventh whole run's within 0.1 ps; host bus output slack from the Liberty views (rewritten at commit 87021eb) 0.13 to 0.35 ns below the seventh whole run's | `make handoff-check`, [runs/handoff_views.rst](runs/handoff_views.rst) |

## Status

The design is **not signed off**. The seventh whole sign-off run ends **SIGNOFF OPEN**: 29 checks pass, among
them slack, clocks, DRC, LVS, antenna, routing, IR drop, power, equivalence, the RTL comparison, gate-level
simulation, crossings, mutants, coverage, the rebuilt hand-off views and the die-area goal. One check is open,
on its row in [signoff/pending](signoff/pending): the output bond pads' slew, whose reason starts with `tool:`.
The run took 66 minutes, most of it in DRC.

Closed in this build ([runs/cts_feeds.rst](runs/cts_feeds.rst), [runs/signoff_seventh.rst](runs/signoff_seventh.rst)):

- the specification's core clock insertion limit (3.0 ns at the slow corner, `make clock-figures`), missed
  in the sixth run's build at 3.194 ns with 190 registers over. The tree stage had wired the 103 clock gates
  and the host test inverter straight onto trunk buffers of the core tree, up to 1.3 mm away, and those
  wires slowed every register below them (register tree mean 2.391 ns before the move, 2.828 ns after, at
  the tree stage). The gates and the inverter are now fed through feed buffers beside their taps, grouped by
  place and wanted arrival. Routed insertion is 2.160 to 2.716 ns, skew 0.556 ns (1.063 ns before), and the
  clock sink stage after the ECO finds nothing to move, since far sinks are now moved at the tree stage.

Open:

- the 18 output bond pads on the 10 pF board load: `[[timing.macro_pin]]` refuses bond pad pins, which are
  neither macro nor pad pins (tried again with signoff 1.6d, by pattern and by exact name, same refusal), so
  the row's reason starts with `tool:`. `scripts/check_bond_pads.py` (`make check-bond-pads`) stands in and
  passes on this build: each bond pad shares its net with its own listed pad pin alone, and the 10 pF load
  lies inside the pad's tables at every corner.

The project's own checks on the same build (`make own-checks` beside the whole run, `make handoff-check`
after it) pass, 10 of 10 and the read-back: the chain check, the bond pad nets, the clock figures, the
antennas at macro edges, and the simulations of scan shift, BIST with and without planted faults, four-state
and detect latency on the RTL and the final netlist. `make own-checks-bad` was run on this build, and every
own check failed its bad input. Eight mutants survive the bench, at the same lines as in the fifth and sixth
runs, within the mutant bars; each is a listed weakness that wants a better test.

RTL freeze is declared at commit 601744c. Three later RTL changes were made for reports: commit 640a937 for
the RTL comparison, commit 6126da4 for the fourth whole run's setup report and commit 1ce2449 for the fifth
whole run's setup report.

Listed weaknesses, not fixed in this build:

- the Liberty models that `make handoff` wrote for this build carried no arcs for the host bus (`host_data`,
  `host_tag`, `host_valid` leave on the internal `clk_host`) and listed the arcs of a pin in an order that
  changed between builds; the committed views were rewritten from the same database at commit 87021eb, with
  the host bus and `host_clk` related to `clk_core` in a fixed order ([runs/handoff_views.rst](runs/handoff_views.rst));
- the ECO rounds' test sessions put delay cells for the tester's hold on the `spi_cs_n` input path, ahead
  of its branch to `spi_miso`, whose one-period bound only the flow constraints carry, so the second and
  third rounds start from a real setup miss of -0.945 and -1.578 ns on that path, and remove cells that
  their own test sessions then put back. Sign-off of the same databases reads the same figures, and every
  round's view of its input equals sign-off's within 0.1 ps (runs/eco_timing.rst). The final chip meets
  the bound (+0.189 ns) with one such cell left on the path;
- the branch of the five SPI port registers (`clkbuf_port_spi`) is fed from a second-level trunk buffer
  (`clkbuf_2_2_1_clk_core_in_regs`) 1,874 um away (Manhattan, between the two cells), the one long wire on a
  trunk net that the feeds do not cover; the core insertion passes with it, but that branch belongs on a
  feed too;
- eight surviving mutants, as above.

## Release 1.1

**Release 1.1 is declared** with one listed miss: the build of commit 097b552, with the hand-off views and
pending rows of commit 56f3624, is the released chip, and this README declares it. The release run
(`make release SIGNOFF_JOBS=10`, that is `signoff run signoff/cashew_rx.toml --release -j 10`, on the same
build after the seventh whole run had written `runs/signoff.csv`) took 53 minutes, beside `make sim-results`
and the CI check, and ended, as recorded:

    SIGNOFF FAIL cashew_rx (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

It fails only on the open item of `signoff/pending`, the 18 output bond pads' slew on the board load, whose
reason starts with `tool:` (the release bars allow no open item). Its `record` check found every recorded
figure within 2% of the seventh whole run's (16 of 16), so the table above is also the release run's. It
notes that the kit's extra DRC rules were not run, the design being over 10,000 cells. The project's own
checks, the clock figures among them, pass on this build.

Release 1.0 was the build of commit d511e0c ([runs/signoff_sixth.rst](runs/signoff_sixth.rst)). It had a
second listed miss, the core clock insertion of 3.194 ns against 3.0 ns, which release 1.1 closes; its release
run ended the same way, on the bond pads alone.

The build of release 1.1 continues the clean build of commit 1a06942: its stages up to detailed placement are
that build's, whose stamps matched, and its clock tree stage and every later stage were built once, at
commit 097b552. A second clean build of commit d511e0c, from an empty build folder in a fresh clone, had given
the same `final.odb`, `final.v`, `final_pg.v` and final DEF byte for byte as release 1.0, the same
`final.spef` but for its date line, and a GDS with the same records in another order
([runs/signoff_sixth.rst](runs/signoff_sixth.rst)); its databases of detailed placement, the clock tree and
global routing differed in bytes, for a reason not looked into. No clean build of commit 097b552 was made.
The commits after 097b552 change no flow input, so `make signoff` from a clean checkout of this commit
rebuilds the layout of release 1.1 from its own sources.

`make test` (the CI command) passed on clean clones with an empty home of commit eee3b43 (523 s, beside the
release run) and of commit a37fd9f; the commit after it changes only this sentence.

## Building

You need the tools that the flow and the sign-off use: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, the IHP SG13G2 PDK in
`$PDK_ROOT`, and the sign-off command `signoff`, which judges every result.

| Command | What it does |
|---|---|
| `make` | Every stage from synthesis to the GDS, with the timing reports at placement and global route |
| `make test` | The project's test: the model vectors and sign-off's function checks with coverage and mutants, beside the flow through global placement with its checks, the bad-floorplan check and an early sign-off run |
| `make place` | Synthesis, floorplan with pad ring and macros, scan replacement, power grid, spare cells, global placement, scan stitching, detailed placement, timing in every mode |
| `make cts`, `make route`, `make final` | Clock tree and timing repair, global and detailed routing, the timing ECO in three rounds (extraction, repair sessions by corner and constraints, replayed routing), the clock sink stage, the final database, netlists and parasitics |
| `make gds` | DEF, stream with every cell layout, seal ring and fill |
| `make handoff` | Hand-off views of the final build in `build/cashew_rx/handoff/`: the GDS, a LEF abstract, Liberty models in func mode and SPEF at the slow, typical and fast corners, the netlist with and without supply pins, SDC for each mode with propagated clocks, and the test pin map tables |
| `make handoff-commit` | Copies the LEF, Liberty and SDC views to `handoff/` and the pin map tables to `doc/`, where sign-off compares them with the rebuilt ones |
| `make handoff-check`, `make handoff-check-bad` | Reads every view back in OpenROAD or OpenSTA and compares the slack of each mode and corner with a whole sign-off run (`HANDOFF_REFERENCE`, by default `build/signoff/whole/report.json`), then the same check on a wrong Liberty arc and a truncated SPEF |
| `make eco-round-check`, `make eco-round-check-bad` | Times each ECO round's input database with the round's own SPEF, as its repair sessions read it, in every mode at the slow and fast corners, and compares the worst setup and hold with a sign-off run on that database (`--only slack`, in `eco_check/` of the build folder), within 2% of the core period; then the same check on the second round with the first round's SPEF |
| `make signoff` | Everything above, the whole sign-off run, the project's own checks and the read-back of the hand-off views (`SIGNOFF_FLAGS=--record` records the run's figures, `SIGNOFF_JOBS` sets its cores) |
| `make release` | The release run (`signoff run signoff/cashew_rx.toml --release`) on the same build, after a whole run with `SIGNOFF_FLAGS=--record`, since the release run compares its figures with `runs/signoff.csv` |
| `make own-checks`, `make own-checks-bad` | BIST with and without planted macro faults, four-state and scan shift simulations of the final netlist, clock figures, chain check and detect latency on the RTL and the final netlist, the bond pad nets and the antennas at macro edges, and each check on its bad input |
| `make sim-results` | The simulation results of a build (scan shift, BIST, planted faults, four-state, detect latency on the RTL and the final netlist), summarized in `reports/sim_results.txt` of the build folder |
| `make size-split` | The specification's logic cells by unit (`doc/size_split.inc`) from the build's synthesis statistics |
| `python3 model/cases.py --out tests/cases` | Regenerates the bench vectors from the model |
| `signoff run signoff/cashew_rx.toml` | The whole sign-off; `-D build=FOLDER` judges another build folder |

Stages write their databases to `build/cashew_rx/` and are rerun when the content of their inputs changes.
