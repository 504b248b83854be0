# Cashew-RX

Cashew-RX is an eight-channel IEEE 802.15.4g SUN baseband receiver for MR-OFDM and MR-FSK frames in IHP
SG13G2. Time-multiplexed 12-bit I/Q samples of eight channels enter on the west pads at 1.333 MS/s a
channel. A bank of `LANE_COUNT` correlator lanes searches every channel for the OFDM short training field
and the FSK preamble, a detector picks peaks and schedules frames, and one demodulation path (derotator,
128-point FFT, soft demapper, deinterleaver and a Viterbi decoder for the K = 7 and K = 4 codes) decodes
them. Detect events, headers and payload bytes leave on the east pads. The core clock is 118 MHz at the
slow corner, with twelve SRAM macros and a 76-pad ring.

![Routed chip, signal metals Metal2 to Metal5, build of commit f9a8c01](runs/layout.png)

The placement of the same build, with the macros and the supply straps, is [runs/placement.png](runs/placement.png).

The specification is [doc/spec.rst](doc/spec.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst), board and test integration in [doc/integration.rst](doc/integration.rst),
the test pin map in [doc/test_pins.rst](doc/test_pins.rst), and the plan review in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Results

The figures below come from the build of commit f9a8c01 and its whole sign-off run (the eighth, at commit
fb8dc5b, [runs/signoff_eighth.rst](runs/signoff_eighth.rst), figures in [runs/signoff.csv](runs/signoff.csv)),
unless the source column names another. The build was made from an empty build folder in a fresh clone:
`make route` at commit be607a2, then `make` and `make handoff` at commit f9a8c01, whose only changed flow
inputs are the ECO sessions' scripts (07:06 to 09:46, 8 flow and 12 router threads).

A clean `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10` of commit 5f67089, which changes no stage
input, reproduced that build: the same netlists, no GDS difference under `strmxor`, the committed hand-off
views, and 135 of 136 whole-run figures equal (the ninth whole run,
[runs/signoff_ninth.rst](runs/signoff_ninth.rst); the other figure is the RTL simulation time). The
figures below therefore stand for both builds. The RTL at the head has changed since
([runs/place_copies.rst](runs/place_copies.rst)), so `make` at the head builds another chip.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained sample rate | at least 10.65 MS/s | 10.667 MS/s | bench run `test=workload`, eighth whole run |
| Bench runs passing on RTL | all | 16 of 16 items (eleven runs) | eighth whole run |
| Mutants caught | 26 of 30, 14 of 20 | 93.3% of all, 90.0% in control logic; the four survivors are traced in [runs/mutants.rst](runs/mutants.rst) | eighth whole run |
| Coverage over all runs | 90% of lines and branches | 98.0% of lines, 97.0% of branches | eighth whole run |
| Logic cells, `LANE_COUNT` = 8 | at most 99,000 in the size check, 1.5 times the `cells` setting of 66,000 in `signoff/cashew_rx.limits.toml` (the requirements estimate about 33,000) | 79,731 in the size check (85,908 synthesized cells) | sign-off `size`, eighth whole run |
| Die area | at most 10,120,000 um² | 10,112,448 um² (2,976 x 3,398 um) | goal `die_area_um2`, eighth whole run |
| Core outline | 1.2:1, west and east long, fixed at RTL freeze | 2,095.68 x 2,517.48 um, starting utilization 52.1% | `flow/floorplan.tcl`, `scripts/check_floorplan.tcl` |
| Spare cells | a group within about 150 um of every logic cell, about 1% of the area | 139 groups of 11 cells and 3 tie cells, 24,211 um² (0.69% of the rows, 1.7% of the synthesized cell area), farthest logic cell 144.8 um from a group | `flow/spares.tcl`, `scripts/check_floorplan.tcl` in CI, [runs/spare_cells.rst](runs/spare_cells.rst) |
| Setup at placement, func and bist, slow corner | WNS no worse than -0.42 ns | **-0.971 ns** on the capture unit's `pop` enable (TNS -14.575 ns), ideal clocks | `flow/report_timing.tcl` on `detail_place.odb` |
| Setup at global route, func and bist, slow corner | nearly met before detailed routing | +0.016 ns, TNS 0, 0 overflow | `reports/global_route_timing.rpt` |
| Setup, signed off | no negative slack | **+0.083 ns** at the slow corner in func, bist and jtag; +2.078 ns typical, +2.434 ns fast; shift and capture +12.872 ns at the slow corner | eighth whole run |
| Hold, signed off | no negative slack | met in every mode at every corner, +0.051 ns worst (fast) | eighth whole run |
| Worst paths | the capture hold off the buffer trees; none of the ten worst on a buffer tree | the capture hold is on none of the ten worst; **each of the ten worst runs through four to seven buffers in a row**, from other wide-fanout registers (`u_fft/in_load`, 12 buffers; `u_fft/data_bank`, 9 to 10; the Viterbi decoder's hold copy, 16) and the add-compare-select recursion (4) | `make path-table`, [runs/signoff_eighth.rst](runs/signoff_eighth.rst) |
| Clock tree | core insertion at most 3.0 ns, port register skew within 1.5% of the period, utilization at most 70% | routed core insertion 2.305 to **2.708 ns** (mean 2.427 ns, skew 0.403 ns), every port group within its skew, utilization 62.18%; longest clock net 1,100 um at the tree stage | `make clock-figures`, [runs/cts_feeds.rst](runs/cts_feeds.rst) |
| Clocks, signed off | clock-pin slew at most 150 ps typical; port register skew 2% of the period or 300 ps of the mean (3% or 500 ps with macros) | pass in every mode at every corner (43 of 43 items), clock-pin slew 64.2 ps, port register skew 0.872 ns worst | sign-off `clocks`, eighth whole run |
| Slew, capacitance, fanout | Liberty and SDC limits | **the 18 output bond pads** over the slew limit on the 10 pF board load (2.811 ns slow, 1.834 ns typical, 1.298 ns fast), which sign-off cannot list; **three other pins at the slow corner**: the history macro input `g_hist[5].u_hist/u_mem/A_DIN[24]` (0.633 ns against 0.595 ns) and the net `u_core/buf_din[4]` (0.783 and 0.782 ns against 0.75 ns); no capacitance or fanout miss | sign-off `electrical`, eighth and ninth whole runs; `make check-bond-pads` |
| Scan chains | 8, lengths within 10 flops, lockup latches at every domain change | 1,578 to 1,579 flops, 6 lockup latches, spare flops on no chain, the chain check passes on the final database | `make check-scan-final` |
| Global routing | no overflow | 0 after every route, 8.67 m | `logs/global_route.log` |
| Detailed routing | no router violation, no antenna violation | 0 router violations, 0 antenna nets, 6.693 m of wire, 759,093 vias | sign-off `routing` and `antenna`, eighth whole run |
| ECO rounds' own view | within 2% of the core period of sign-off on the same database | each round's worst setup and hold in all five modes at the slow and fast corners equal to sign-off's on the same database, 60 of 60 figures to 0.1 ps (round 1 starts at -0.128 ns setup in func at the slow corner, rounds 2 and 3 at +0.088 and +0.083 ns) | `make eco-round-check`, [runs/eco_timing.rst](runs/eco_timing.rst) |
| Simulations of the final netlist | pass | scan shift through all eight chains (1,578 to 1,579 cycles, each exact), BIST 20 of 20 results, the planted macro faults read back at their result and first failing address, no unknown control output to 179.5 us | `make own-checks` |
| Detect latency to the east pads | at most 16 core cycles | at most 14 cycles over 8 detect events, on the RTL and on the final netlist | `make own-checks` |
| Power at the signed-off period | measured for the IR drop | 106.83 mW with the all-macro BIST workload at the typical corner (47.47 mW of it in the clock network) | sign-off `power`, eighth whole run |
| Static IR drop | 1.6% per rail | 0.604% (7.25 mV) on the worse rail, fed at the six VDD and six VSS pads, at the BIST workload | sign-off `ir`, eighth whole run |
| DRC and LVS | clean | both clean (DRC 0 markers; LVS 288,851 instances, 102,887 nets, 0 opens, 0 shorts) | eighth whole run |
| Antennas across macro edges, kit deck with the diode counted per metal level | cumulative metal ratio 200, up to 220 may stand | no item in any rule of the strict deck (3 nets over 200 in release 1.1) | `make macro-antennas` |
| Hand-off views | read back within 2% of the whole run, reproduced exactly by a clean build | LEF, netlists and Liberty at three corners read back; worst setup and hold of every mode and corner from the netlist, SPEF and SDC equal to the eighth whole run's within 0.1 ps; the host bus timed from each Liberty view within 0.13 to 0.35 ns of sign-off's (bound 0.678 ns); the `rebuilt` check passes on the committed views, and the clean build of commit 5f67089 reproduced them (11 of 11 items) | `make handoff-check`, [runs/handoff_views.rst](runs/handoff_views.rst) |

## Status

The design is **not signed off**. The eighth whole sign-off run, on the build of commit f9a8c01, and the
ninth, on the clean rebuild of commit 5f67089, end **SIGNOFF OPEN**: 29 checks pass, among them slack,
clocks, DRC, LVS, antenna, routing, IR drop, power, equivalence, the RTL comparison, gate-level simulation,
crossings, structure, mutants, coverage, the rebuilt hand-off views and the die-area goal. One check is
open, on its row in [signoff/pending](signoff/pending): the output bond pads' slew, whose reason starts
with `tool:`. That row covers each slew item whole, so it also covers three pins at the slow corner that
miss their limits and are no bond pad (below). The runs took 80 and 77 minutes.

Closed in this build:

- **Spare cells.** 139 groups, each of one `sg13g2_sdfrbpq_1`, two NAND2, two NOR2, two inverters, an AOI21,
  an XOR2, a MUX2 and a buffer with three tie cells, are placed as fixed cells before global placement
  (`flow/spares.tcl`), so placement, scan, the tree, routing and fill all see them. Every logic cell lies
  within 144.8 um of a group. The spare flip-flops are on no chain and no clock tree, with every pin tied
  low (specification, DFT section; [doc/test_pins.rst](doc/test_pins.rst)). The CI floorplan check holds
  their count, mix and spread and fails on a database with spares removed. Sign-off's structure check
  finds nothing to list about them, and equivalence, the RTL comparison, gate-level simulation, LVS and
  crossings pass with them in.
- **The capture hold path.** The capture unit takes ten registered copies of the hold, one for its
  control, one for its write stream and one for each channel, in place of one whose 16-buffer tree
  held the worst path of release 1.1. No path of the capture hold is among the ten worst.
- **The SPI port branch** is on a feed like the clock gates', and the 1.3 mm root wire has a buffer
  halfway. The longest clock net at the tree stage is 1,100 um (1,874 um before), within the feeds'
  bound of 1.2 mm ([runs/cts_feeds.rst](runs/cts_feeds.rst)).
- **ECO rounds' own timing.** Each round's view of its input equals sign-off's on the same database: the
  -0.945 and -1.578 ns of release 1.1 were real misses in those databases, not a misreading. The sessions'
  SPEF filter now drops deleted nets and their coupling, and a session stops if a routed net is left on an
  estimate ([runs/eco_timing.rst](runs/eco_timing.rst)).
- **Liberty views.** `host_clk` and the host bus have arcs from `clk_core` with positive delays, every
  view is written in a fixed order, and `make handoff-check` reads the host bus back from each view. The
  integration notes give the host bus timing ([doc/integration.rst](doc/integration.rst)).
- **Surviving mutants.** New bench scenarios (`lowsnr` with channel 0 a pass ahead and frames under noise
  bursts, and a new `load` run) catch the correlator, Viterbi, detector CORDIC and demapper bank mutants
  of release 1.1. Four mutants survive, each with a trace of why no output can change
  ([runs/mutants.rst](runs/mutants.rst)).

Open:

- **three slew misses at the slow corner**, in every mode: the history macro input
  `u_core/g_hist[5].u_hist/u_mem/A_DIN[24]` at 0.633 ns against its 0.595 ns limit, and the net
  `u_core/buf_din[4]` at 0.783 ns (`wire2790/A`) and 0.782 ns (driver `u_fft/_08252_/Y`) against 0.75 ns.
  They were over their limits at the third ECO round's input, and that round's slew repair left them
  (its `repair_design` does not act on them although the extracted wires put them over). The sessions
  print no slew report after their repairs, so the build did not stop. Their drivers (a hold delay cell
  and an `sg13g2_a21oi_2`) have no stronger size. The ECO rounds' slow sessions now put a buffer at the
  driver of each net still over its limit on the extracted wires. The third round of this build, run
  again with them up to the final database, buffered both nets, routed clean and passes `make check-slew`;
  sign-off's slack (+0.084 ns setup, +0.051 ns hold) and electrical (the 18 bond pads alone) on it agree.
  No full build has been made with them yet ([runs/signoff_ninth.rst](runs/signoff_ninth.rst));
- the 18 output bond pads on the 10 pF board load: `[[timing.macro_pin]]` refuses bond pad pins, which are
  neither macro nor pad pins (tried with signoff 1.6d, by pattern and by exact name), so the row's reason
  starts with `tool:`. `scripts/check_bond_pads.py` (`make check-bond-pads`) stands in and passes on this
  build.
- each of the ten worst setup paths still runs through a buffer tree of another wide-fanout register:
  `u_fft/in_load` (12 buffers, +0.083 ns signed off), `u_fft/data_bank` (9 to 10 buffers) and the Viterbi
  decoder's hold copy (16 buffers), or through the four buffers of the add-compare-select recursion. The
  record of this run lists the paths and what to try next on them. The RTL now gives each of the first
  three registers a copy for each group of loads (commit f00c039). In its placement trial their paths
  gain 0.7 to 3.1 ns and lose most of their buffers, but the decoder's step pipeline select still drives a
  tree of eight stages at +2.126 ns ([runs/place_copies.rst](runs/place_copies.rst)). No build of it has
  been routed or signed off.
- Release 1.2 is not declared, because of the three slew misses above (see Releases).

RTL freeze is declared at commit 601744c. Five later RTL changes were made for reports: commit 640a937 for
the RTL comparison, commits 6126da4 and 1ce2449 for the fourth and fifth whole runs' setup reports, and
commits 5dc8998 (capture hold copies) and c11c318 (correlator `start_ok`, proved equal to the one before by
Yosys `equiv_induct`) for release 1.1's worst path and a placement trial's. Commit f00c039 (copies of the
FFT's phase flags and bank select and of the Viterbi decoder's hold) is the sixth, for release 1.2's ten
worst paths, and `make equiv-rtl` proves `rx_fft`, `rx_viterbi` and `rx_core` equal to those of commit
5f67089.

The project's own checks on the same build pass (`make own-checks` beside the whole run, 10 of 10):
the chain check, the bond pad nets, the clock figures, the antennas at macro edges, and the simulations
of scan shift, BIST with and without planted faults, four-state and detect latency on the RTL and the final
netlist. `make own-checks-bad`, `make handoff-check-bad` and `make sim-results` were run on this build at
commit 5f67089: every own check failed its bad input as expected, the read-back failed the three bad views,
and the six simulations passed (`reports/sim_results.txt` of the build). The slew check `make check-slew`,
added to the own checks since, fails on both builds on the three slew misses listed above.

Listed weaknesses:

- the capture unit's core-domain logic spreads over 2 mm of the 110 um west strip (FIFO read pointers at
  the south, slot counter and CORDIC at the north), so its `pop` enable was -0.971 ns at placement; repair
  closes it, but a compact region for the capture logic is the fix;
- the per-channel level estimate and gain tag of the capture unit reach no output: the tag is written into
  the history words and read by nobody, so a fault there is not visible at the pins (mutant
  `rx_capture.sv` line 183, traced in [runs/mutants.rst](runs/mutants.rst));
- the ECO rounds' test sessions can put hold delay cells on the `spi_cs_n` trunk ahead of its branch to
  `spi_miso`, whose one-period bound only the mission constraints carry; in release 1.1 that left real
  setup misses of -0.945 and -1.578 ns at the second and third rounds' inputs. This build's rounds had no
  such miss, but the sessions do not guard against it;
- the Liberty views carry late delays only, and the host bus slacks from them read 0.13 to 0.35 ns below
  sign-off's, which credits the clock path shared inside the chip;
- the three other surviving mutants (`rx_demapper.sv` lines 90 and 189, `rx_demod.sv` line 436) are traced,
  not caught;
- the Viterbi decoder's step pipeline clears about 80 registers on one select (`step_hold || state == S_IDLE`),
  whose tree of eight buffers and inverters in a row no copy of the hold can shorten (+2.126 ns at the
  placement of [runs/place_copies.rst](runs/place_copies.rst)); `rx_fft`'s `y_bank[1]` still reaches its
  16 multiplexers through a run of four.

`model/fault_trials.py` puts its decoder faults into the model through two hooks of `model/fec.py` (the
compare's cost and the traceback's start state), in place of the copy of the decoder that it carried up to
commit 1be7e01. It gives the same streams as before (best and compare faults on channel 0, the CORDIC
fault on channel 1), fails when the hooks are left empty, and `model/check_cases.py` still finds the 24
vector files equal to the model's.

## Releases

**Release 1.1** (tag `v1.1`) is the declared release: the build of commit 097b552, with the hand-off views
and pending rows of commit 56f3624 ([runs/signoff_seventh.rst](runs/signoff_seventh.rst)). Its release run
(`make release SIGNOFF_JOBS=10`) ended, as recorded:

    SIGNOFF FAIL cashew_rx (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

It failed only on the bond pads' `tool:` row, and its `record` check found every recorded figure within 2%
of the seventh whole run's (16 of 16). A clean `make signoff` of that design gave the same layout but failed
`rebuilt` on the fast Liberty view, whose two `host_clk` arcs came out in the other order; the views are
now written in a fixed order. Release 1.0 was the build of commit d511e0c
([runs/signoff_sixth.rst](runs/signoff_sixth.rst)).

**Release 1.2** is not declared. Its candidate, commit 5f67089, was built from a clean checkout with an
empty build folder and run through `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10` (the ninth whole
run: SIGNOFF OPEN, open only on the bond pads' `tool:` row) and `make release SIGNOFF_JOBS=10`, which
ended:

    SIGNOFF FAIL cashew_rx (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

The build reproduced that of commit f9a8c01 exactly ([runs/signoff_ninth.rst](runs/signoff_ninth.rst)).
Reading the open `electrical` item pin by pin, though, showed three slew misses at the slow corner that are
no bond pad and that the bond pads' row covers with the rest of each slew item. A release would carry them
hidden under a `tool:` row, so the release waits for a new build with the ECO rounds' slew buffers, which
will also carry the RTL changes since (FFT and Viterbi control copies). `make check-slew` now fails on the
three misses beside sign-off, and must pass on that build.

`make test` (the CI command) passed on clean clones with an empty home of commits 5f67089 (586 s), the
release 1.2 candidate, 4089e54 (730 s), 342ceb5 (488 s) and 4bf863a (468 s); the commit after it changes only this sentence.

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
| `make equiv-rtl`, `make equiv-rtl-bad` | Proves the modules changed for the FFT and Viterbi control copies equal to those of commit 5f67089 with Yosys (`scripts/equiv_rtl.sh`), then the same proof on an FFT and a core with a planted fault, which must fail |
| `make path-table-place` | The worst setup paths of func and bist on the detailed placement with estimated parasitics and ideal core clocks (`PLACE_PATH_COUNT` a mode) |
| `make path-table` | The ten worst setup paths of func and bist at the slow corner and the five worst hold paths at the fast corner, with their logic cells, buffer runs and place, on the parasitics of the whole sign-off run (logs `path_table_*.log` of the build folder) |
| `make eco-round-check`, `make eco-round-check-bad` | Times each ECO round's input database with the round's own SPEF, as its repair sessions read it, in every mode at the slow and fast corners, and compares the worst setup and hold with a sign-off run on that database (`--only slack`, in `eco_check/` of the build folder), within 2% of the core period; then the same check on the second round with the first round's SPEF |
| `make signoff` | Everything above, the whole sign-off run, the project's own checks and the read-back of the hand-off views (`SIGNOFF_FLAGS=--record` records the run's figures, `SIGNOFF_JOBS` sets its cores) |
| `make release` | The release run (`signoff run signoff/cashew_rx.toml --release`) on the same build, after a whole run with `SIGNOFF_FLAGS=--record`, since the release run compares its figures with `runs/signoff.csv` |
| `make own-checks`, `make own-checks-bad` | BIST with and without planted macro faults, four-state and scan shift simulations of the final netlist, clock figures, chain check and detect latency on the RTL and the final netlist, the bond pad nets, the slew of every other pin at the slow corner (`make check-slew`) and the antennas at macro edges, and each check on its bad input |
| `make sim-results` | The simulation results of a build (scan shift, BIST, planted faults, four-state, detect latency on the RTL and the final netlist), summarized in `reports/sim_results.txt` of the build folder |
| `make size-split` | The specification's logic cells by unit (`doc/size_split.inc`) from the build's synthesis statistics |
| `python3 model/cases.py --out tests/cases` | Regenerates the bench vectors from the model |
| `signoff run signoff/cashew_rx.toml` | The whole sign-off; `-D build=FOLDER` judges another build folder |

Stages write their databases to `build/cashew_rx/` and are rerun when the content of their inputs changes.
