# Cashew-RX

Cashew-RX is an eight-channel IEEE 802.15.4g SUN baseband receiver for MR-OFDM and MR-FSK frames in IHP
SG13G2. Time-multiplexed 12-bit I/Q samples of eight channels enter on the west pads at 1.333 MS/s a
channel. A bank of `LANE_COUNT` correlator lanes searches every channel for the OFDM short training field
and the FSK preamble, a detector picks peaks and schedules frames, and one demodulation path (derotator,
128-point FFT, soft demapper, deinterleaver and a Viterbi decoder for the K = 7 and K = 4 codes) decodes
them. Detect events, headers and payload bytes leave on the east pads. The core clock is 118 MHz at the
slow corner, with twelve SRAM macros and a 76-pad ring.

![Routed chip, signal metals Metal2 to Metal5, build of commit 04498a4 (fourteenth whole sign-off run)](runs/layout.png)

The placement of the build of commit 0c68f98, with the macros and the supply straps, is
[runs/placement.png](runs/placement.png).

The specification is [doc/spec.rst](doc/spec.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst), board and test integration in [doc/integration.rst](doc/integration.rst),
the test pin map in [doc/test_pins.rst](doc/test_pins.rst), and the plan review in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Results

The figures below come from the build of commit 04498a4 and its whole sign-off run (the fourteenth, at
commit 0e6a60e, [runs/signoff_fourteenth.rst](runs/signoff_fourteenth.rst), figures in
[runs/signoff.csv](runs/signoff.csv)), unless the source column names another. `make all handoff
NUM_CORES=8` built every stage for the RTL of the hunt restart (Status); every stage's inputs are those of
commit 04498a4, and the RTL is that of the head of the repository.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained sample rate | at least 10.65 MS/s | 10.667 MS/s | bench run `test=workload`, fourteenth whole run |
| Bench runs passing on RTL | all | 17 of 17 items (twelve runs, 60.4 s, with `fskonly` in the `mixed` run); 17 of 17 (62 s) in the fourteenth whole run, before `fskonly` | function checks at commit 37fa541 (`--only lock,design,bench,coverage,mutants -j 6`) |
| Mutants caught | 26 of 30, 14 of 20 | 93.3% of all, 90.0% in control logic; the four survivors (`rx_demapper.sv` lines 90 and 189, `rx_demod.sv` line 508, `rx_capture.sv` line 185, lines of this RTL) are those traced in [runs/mutants.rst](runs/mutants.rst); the same in the fourteenth whole run | function checks at commit 37fa541 |
| Coverage over all runs | 90% of lines and branches | 98.3% of lines, 97.3% of branches; the same in the fourteenth whole run | function checks at commit 37fa541 |
| Logic cells, `LANE_COUNT` = 8 | at most 99,000 in the size check, 1.5 times the `cells` setting of 66,000 in `signoff/cashew_rx.limits.toml` (the requirements estimate about 33,000) | 83,696 in the size check (90,311 synthesized cells, 13,369 registers) | sign-off `size`, fourteenth whole run |
| Die area | at most 10,120,000 um² | 10,112,448 um² (2,976 x 3,398 um) | goal `die_area_um2`, fourteenth whole run |
| Core outline | 1.2:1, west and east long, fixed at RTL freeze | 2,095.68 x 2,517.48 um, final utilization 63.92% | `flow/floorplan.tcl`, `make clock-figures` |
| Spare cells | a group within about 150 um of every logic cell, about 1% of the area | 139 groups of 11 cells and 3 tie cells, 24,211 um² (0.69% of the rows), every placeable site within 144.3 um of a group | `flow/spares.tcl` log of this build, `scripts/check_floorplan.tcl` in CI, [runs/spare_cells.rst](runs/spare_cells.rst) |
| Setup at placement, func and bist, slow corner | WNS no worse than -0.42 ns | **-2.128 ns**, TNS -150.89 ns, ideal clocks: **missed** by 1.71 ns (worst paths into the demodulator's `finish_pos` and `finish_phase`, not traced) | `flow/report_timing.tcl` on `detail_place.odb` |
| Setup at global route, func and bist, slow corner | nearly met before detailed routing | -0.065 ns, TNS -0.238 ns, 0 overflow | `reports/global_route_timing.rpt` |
| Setup, signed off | no negative slack | +0.233 ns at the slow corner in func, bist and jtag (a Viterbi add-compare-select path); +1.297 ns typical, +1.840 ns fast; shift and capture +12.738 ns at the slow corner | fourteenth whole run |
| Hold, signed off | no negative slack | met in every mode at every corner, +0.050 ns worst (fast corner, a capture history write into its macro), +0.074 ns at the slow corner | fourteenth whole run |
| Worst paths | the capture hold off the buffer trees; none of the ten worst on a buffer tree | the worst path (+0.233 ns) closes the Viterbi add-compare-select recursion from `g_unit[30]` to `g_unit[15]` over 634 um (23 logic cells, 6 buffers, a run of four), and three more of func's ten worst are its kin (+0.256 to +0.309 ns); **missed**: four run from the detector's `s3_state[1]` to channel 0's `mark_q` bits through 11 buffers with a run of six (+0.250 to +0.310 ns), and the SPI synchronizer paths of `spi_cs_n` (+0.263 ns) and `spi_mosi` (+0.320 ns) are fifth and tenth. The five worst hold paths (+0.050 to +0.053 ns, fast corner) end at macro data inputs | `make path-table` |
| Clock tree | core insertion at most 3.0 ns, port register skew within 1.5% of the period, utilization at most 70% | routed core insertion 2.309 to 2.722 ns (mean 2.432 ns, skew 0.413 ns); every port group within its skew (SPI 0.009 ns); utilization 63.92%; **longest clock net 1,446.2 um at the tree stage** (`clknet_2_2_0_clk_core_in`), **over the feeds' 1.2 mm** | `make clock-figures`, `logs/cts.log` |
| Clocks, signed off | clock-pin slew at most 150 ps typical; port register skew 2% of the period or 300 ps of the mean (3% or 500 ps with macros) | pass in every mode at every corner (43 of 43 items), clock-pin slew 68.6 ps, port register skew 0.815 ns worst (`clk_tck`) | sign-off `clocks`, fourteenth whole run |
| Slew, capacitance, fanout | Liberty and SDC limits | **the 18 output bond pads** over the slew limit on the 10 pF board load (2.811 ns slow, 1.834 ns typical, 1.298 ns fast), which sign-off cannot list; no other pin over its slew limit, no capacitance miss (two survivor memory outputs buffered by the macro load stage) and no fanout miss | sign-off `electrical`, fourteenth whole run; `make check-bond-pads`, `make check-slew` |
| Scan chains | 8, lengths within 10 flops, lockup latches at every domain change | 1,671 to 1,672 flops, 11 lockup latches, spare flops on no chain, the chain check passes on the final database | `make check-scan-final` |
| Global routing | no overflow | 0, 9.22 m | `logs/global_route.log` |
| Detailed routing | no router violation, no antenna violation | 0 router violations, 0 antenna nets, 7.126 m of wire, 802,024 vias | sign-off `routing` and `antenna`, fourteenth whole run |
| ECO rounds' own view | within 2% of the core period of sign-off on the same database | not run on this build; on the build of commit dc0852c each round's worst setup and hold in all five modes at the slow and fast corners equalled sign-off's on the same database, 60 of 60 figures to 0.1 ps | `make eco-round-check`, [runs/signoff_tenth.rst](runs/signoff_tenth.rst) |
| Simulations of the final netlist | pass | scan shift through all eight chains (1,671 to 1,672 cycles, each exact), BIST 20 of 20 results, the planted macro faults read back at their result and first failing address, no unknown control output to 179.5 us | `make own-checks` |
| Detect latency to the east pads | at most 16 core cycles | at most 15 cycles over 28 detect events in three scenarios, on the RTL of the build and on the final netlist | `make own-checks` |
| Power at the signed-off period | measured for the IR drop | 110.34 mW with the all-macro BIST workload at the typical corner (48.14 mW of it in the clock network) | sign-off `power`, fourteenth whole run |
| Static IR drop | 1.6% per rail | 0.599% (7.18 mV) on VDD and 0.526% (6.31 mV) on VSS, fed at the six VDD and six VSS pads, at the BIST workload | sign-off `ir`, fourteenth whole run |
| DRC and LVS | clean | both clean (DRC 0 markers; LVS 26 of 26 items) | fourteenth whole run |
| Antennas across macro edges, kit deck with the diode counted per metal level | cumulative metal ratio 200, up to 220 may stand | one net at 200.1, which may stand, none over 220 (10 markers in the strict deck's 31 rules, all on that net, not at a macro pin) | `make macro-antennas` |
| Hand-off views | read back within 2% of the whole run, reproduced exactly by the build | LEF, netlists and Liberty at three corners; the `rebuilt` check passes on the committed views (11 of 11 items); the worst setup and hold of every mode and corner from the netlist, SPEF and SDC equal to the fourteenth run's within 0.1 ps; the host bus timed from each Liberty view 0.13 to 0.36 ns below sign-off's (bound 0.678 ns) | `make handoff-check`, sign-off `rebuilt` |

## Status

**Search mend and hunt restart, laid out.** Three faults of the search are mended, each with a bench test
that fails on the RTL before its mend and passes after it (search chapter, New bursts; verification
chapter, Hunts over offsets and tones; [runs/search_hunts.rst](runs/search_hunts.rst)):

- **Hunts on DC offsets and tones, OFDM frames** (commit 4d819cf). A DC offset or a tone as strong as the
  noise keeps raising FSK detections, and each SFD hunt kept the channel from searching for up to 4,000
  samples unless a burst raised the level by an octave. A hunt now goes on searching for the STF, and a
  result that would send an STF detect event cuts it as a gain jump does. In `model/offset_trials.py` the
  search finds 71 of 72 weak OFDM frames (6.0 to 6.8 dB SNR) over offsets and tones at 8 and at 16 lanes,
  against 26 and 28 with the RTL of commit 4bb91c2. The `offsets` scenario holds the case in the bench
  (`lowsnr` run).
- **Two jumps in one hunt** (commit 4d819cf). An armed hunt cut now keeps its mark until the next
  detection, so the first jump of a hunt decides its end whatever the pass schedule. The `jumps` scenario
  holds the case, with the same samples on every channel (`alldetect` run).
- **Hunts on DC offsets and tones, FSK frames** (commit 079d355 and the commits around it). A false hunt
  measured its bit clock and carrier offset once, over the offset or tone, and an FSK frame that arrived
  later was sliced with that stale clock and lost unless it raised the level by an octave. A hunt now keeps
  an FSK level and restarts its window on an FSK result an octave above it. In `model/offset_trials.py`
  the search finds 53 of 72 FSK frames at 48 to 52 LSB over offsets and tones at 8 lanes and 55 at 16 (46
  and 51 before), against 55 and 53 over noise of equal power; the OFDM figures are unchanged. The
  `restarts` scenario (`alldetect` run) fails on the RTL without the restart and passes with it.

**FSK-only hunts in the bench** (commit 37fa541). A hunt goes on searching for the STF only in a search
that allows OFDM. No run had an STF during a hunt on a channel that searches for FSK alone, so the RTL
with `rx_detector.sv` line 637 (the line that picks the hunt's search mode) taken out passed every run.
The new `fskonly` scenario, played in the `mixed` run, puts a stronger STF over the preamble of an FSK
frame during its hunt on channels set to FSK only and on channels switched to FSK by a mode-switch
header. The run passes on the RTL, and fails on every channel with that line taken out (verification
chapter, FSK-only hunts; [runs/mutants.rst](runs/mutants.rst)). The RTL is unchanged. The function checks
(bench, coverage, mutants) ran at commit 37fa541; gate-level simulation and the rest of a whole run were
not run with the new scenario, since no build of this RTL was on the machine, so the fourteenth whole
run's `gatesim` item rests on the bench before it.

The build of commit 04498a4 is the first of this RTL, and its fourteenth whole sign-off run ends **SIGNOFF
OPEN**: 29 checks pass, among them slack, clocks, DRC, LVS, antenna, routing, IR drop, power,
equivalence, the RTL comparison, gate-level simulation, crossings, structure, mutants, coverage, the
rebuilt hand-off views and the goals. One check is open, on its row in [signoff/pending](signoff/pending):
the output bond pads' slew, whose reason starts with `tool:` (tried again on this build, Open). The design
is therefore **not signed off**. The run took 86 minutes (22:24 to 23:50). Setup is met by 0.233 ns at the
slow corner, on a Viterbi add-compare-select path.

Held in the build of commit 04498a4 by the stages after the ECO rounds:

- **`spi_mosi` and `spi_cs_n` to their synchronizers.** The input trim stage, which takes hold delay cells
  off a failing input path or swaps them for shorter ones while the test-mode hold keeps its margin (commit
  dbda4a7), found no failing input path in this build; the two paths read +0.320 and +0.263 ns at the slow
  corner.
- **`spi_cs_n` to `spi_miso`.** The port bypass stage moved that path's logic pin ahead of a hold delay cell
  (-0.465 ns on its input); sign-off passes every output item.
- **Survivor memory outputs.** The macro load stage buffered two survivor memory outputs over the macro's
  64 fF limit (73.3 and 72.3 fF); sign-off's capacitance items pass.

Closed in the build of commit 02d7b27 (release 1.3):

- **The SPI synchronizer's set-up.** The mission constraints bound each SPI input to its synchronizer by a
  3.0 ns set-up with the clock insertion counted. In the build of commit 5b5f72b the ECO rounds' test
  sessions had put five delay cells (3.85 ns at the slow corner) on the `spi_cs_n` trunk for the tester's
  hold, and the path missed by 0.460 ns in func, bist and jtag. Giving the SPI inputs a minimum input
  delay in test mode is not open, since sign-off's `sdc` check holds every tester input to a minimum delay
  of at most 0 (it failed capture and shift on [4, 18] ns). The new input trim stage (`flow/input_trim.tcl`)
  took one cell off: the path now reads +0.217 ns at the slow corner, and its test-mode hold stays met.
- **Survivor memory outputs.** A first whole run on the build of commit 5eaeb79 found five survivor memory
  `A_DOUT` nets at 66 to 74.5 fF against the macro's 64 fF limit at the slow corner (and two at the
  typical corner); slack passed there in every mode at every corner. The new macro load stage
  (`flow/macro_loads.tcl`) buffers each macro output over its limit beside the macro, and sign-off's
  capacitance items now pass. That run was stopped in DRC (runs/signoff_twelfth.rst).
- **SPI read timing at the pins.** Sign-off now holds the layout to the bounds that give the `spi_miso`
  figures of the integration notes: falling SCLK to MISO valid within 37.9 ns and bit 15 within 46.4 ns
  of the eighth rising edge. `make check-spi-read-build` reads 36.110 and 43.870 ns from the slow Liberty
  view (35.387 and 43.180 ns in the build of commit 04498a4); the view leaves out the clock uncertainty
  and the 5% derates that sign-off counts (0.61 ns of the 0.73 ns by which the view's `spi_cs_n` set-up lay
  below sign-off's in the build of commit 5b5f72b; the rest is the board drivers, which the views drop).

Closed in release 1.2, with the figures of the build of commit 02d7b27 unless a figure of this build is given:

- **Spare cells.** 139 groups, each of one `sg13g2_sdfrbpq_1`, two NAND2, two NOR2, two inverters, an AOI21,
  an XOR2, a MUX2 and a buffer with three tie cells, are placed as fixed cells before global placement
  (`flow/spares.tcl`), so placement, scan, the tree, routing and fill all see them. Every logic cell lies
  within 147.1 um of a group. The spare flip-flops are on no chain and no clock tree, with every pin tied
  low (specification, DFT section; [doc/test_pins.rst](doc/test_pins.rst)). The CI floorplan check holds
  their count, mix and spread and fails on a database with spares removed. Sign-off's structure check
  finds nothing to list about them, and equivalence, the RTL comparison, gate-level simulation, LVS and
  crossings pass with them in.
- **The capture hold path and the long control trees.** The capture unit takes ten registered copies of
  the hold, and the FFT's phase flags and bank select and the Viterbi decoder's hold have a copy for each
  group of loads (commit f00c039). In the build of commit dc0852c their worst paths were +1.18 to +2.47 ns,
  where release 1.1's worst path ran through 16 buffers at +0.018 ns. None of the ten worst paths of the
  build of commit 02d7b27 started at them either.
- **No long wire in the core tree.** In the build of commit 0c68f98 no clock net was longer than
  1,171.9 um at the tree stage, within the feeds' bound of 1.2 mm (1,874 um on release 1.1's SPI branch),
  and the root wire has a buffer halfway. The build of commit 02d7b27 did not hold it
  (`clknet_2_1_0_clk_core_in` was 1,382.0 um at the tree stage); the build of commit dbda4a7 held it, with
  that net at 1,195.2 um, and the build of commit 04498a4 does not: `clknet_2_2_0_clk_core_in` is 1,446.2 um
  there (`logs/cts.log`, Open). The README of release 1.2 said that the SPI port branch was on a
  feed; it was not, in that build or in the build of commit 0c68f98, where the five SPI registers lay
  1,021 um apart, over the 1,000 um within which the tree stage gives a port group a branch of its own.
  The branch and its feed were built in the builds of commits 5dc8998 and f9a8c01
  ([runs/cts_feeds.rst](runs/cts_feeds.rst)); in the build of commit 02d7b27 the SPI registers' skew was
  0.004 ns.
- **ECO rounds' own timing.** Each round's view of its input equals sign-off's on the same database
  (shown on the build of commit dc0852c, [runs/eco_timing.rst](runs/eco_timing.rst); `make eco-round-check`
  was not run on the builds of commits 02d7b27, dbda4a7 and 04498a4).
- **Slew.** The ECO rounds buffer each net still over its limit on the extracted wires (six nets in the
  first round of the build of commit 0c68f98), and `make check-slew` passes on the build of commit 04498a4
  too.
- **`spi_cs_n` to `spi_miso`.** The port bypass stage after the last round (`flow/port_bypass.tcl`) moved
  that path's logic pin ahead of a hold delay cell that a test session had put on the pad's trunk (-1.173 ns
  on its input in the build of commit 02d7b27); sign-off read a met slack on the path (+1.154 ns), and the
  fourteenth whole run passes every output item.
- **Liberty views.** `host_clk` and the host bus have arcs from `clk_core` with positive delays, every
  view is written in a fixed order and in a session of its own corner, and `make handoff-check` reads the
  host bus back from each view. The integration notes give the host bus timing ([doc/integration.rst](doc/integration.rst)).
- **Surviving mutants.** New bench scenarios (`lowsnr` with channel 0 a pass ahead and frames under noise
  bursts, and a new `load` run) catch the correlator, Viterbi, detector CORDIC and demapper bank mutants
  of release 1.1. Four mutants survive, each with a trace of why no output can change
  ([runs/mutants.rst](runs/mutants.rst)).

Open:

- the 18 output bond pads on the 10 pF board load: `[[timing.macro_pin]]` refuses bond pad pins, which are
  neither macro nor pad pins (tried with signoff 1.6d, by pattern and by exact name, last on the build of
  commit 04498a4 with `IO_BOND_u_pad_host_data_*/pad`: "matches no macro or pad pin"), so the row's reason
  starts with `tool:`. `scripts/check_bond_pads.py` (`make check-bond-pads`) stands in.
- the placement target: this build's placement read -2.128 ns against -0.42 ns (ideal clocks), on paths
  into the demodulator's `finish_pos` and `finish_phase` that were not traced, and the layout met setup
  only after the tree, routing and the ECO rounds;
- the tree stage's longest clock net, `clknet_2_2_0_clk_core_in`, is 1,446.2 um, over the feeds' 1.2 mm;
  sign-off's clock checks pass (clock-pin slew 68.6 ps), and the cause was not traced;
- the worst paths target: four of the ten worst setup paths run through a tree of 11 buffers (Listed
  weaknesses).

RTL freeze is declared at commit 601744c. Five later RTL changes were made for reports: commit 640a937 for
the RTL comparison, commits 6126da4 and 1ce2449 for the fourth and fifth whole runs' setup reports, and
commits 5dc8998 (capture hold copies) and c11c318 (correlator `start_ok`, proved equal to the one before by
Yosys `equiv_induct`) for release 1.1's worst path and a placement trial's. Commit f00c039 (copies of the
FFT's phase flags and bank select and of the Viterbi decoder's hold) is the sixth, for release 1.2's ten
worst paths, and `make equiv-rtl` proves `rx_fft`, `rx_viterbi` and `rx_core` of commit a948872 equal to
those of commit 5f67089. The receiver fixes after commit a948872 change `rx_fft`, `rx_core` and the units
that the proof holds unchanged, so `make equiv-rtl` runs at commit a948872 and fails on later commits; it is
outside the build and CI.

The project's own checks on the same build pass 13 of 13: the clock figures, the chain check, the bond pad
nets, the slew check, the antennas at macro edges, the SPI read check from the slow view (35.387 and
43.180 ns against 37.922 and 46.396 ns), and the simulations of scan shift, BIST with and without planted
faults, the BIST status over the TAP, four-state and detect latency on the RTL and the final netlist. They
ran in `make own-checks` beside the whole run (22:24 to 23:40), and `make handoff-check` passes after it.
`make own-checks-bad` then ran alone, and every own check failed its bad input, as expected; `make
handoff-check-bad` failed the three bad views, as expected. `make sim-results` was not run on this build.

Listed weaknesses:

- the bench moves each drifting OFDM frame's window once (the `faults` frames at 40 ppm pass half a
  sample near their end) but never an FSK bit boundary: FSK frames at a clock offset, preambles of 38 to
  40 octets and B = 16 were checked in the model only;
- the OFDM drift rule takes the carrier at 868 MHz, so a receiver on 902 to 928 MHz sees a 4 to 7% error
  in the drift, and long frames at high offsets far from 868 MHz are lost (doc/spec/demod.rst);
- the FSK `job_cfo` is the mean of the phase difference after rounding to pi/16, which is a poor carrier
  estimate (59 to 63 units at 42 dB SNR for a true 30.7), so the FSK path still accepts only 10 kHz;
- the detector counts an FSK PSDU's bits on nominal boundaries, so a slow transmitter's frame can end up to
  10 samples after its channel searches again;
- a false detection less than 2 B + 64 results before a frame still loses that frame, since a track that
  has not decided its mode is kept; DC and tone channels raise extra detect records between frames. With
  the hunt restart, `model/offset_trials.py` finds 53 of 72 FSK frames at 48 to 52 LSB over a DC offset
  or tone of 20 LSB and noise of 20 LSB at 8 lanes and 55 at 16 (55 and 53 over noise of equal power),
  and at 40 to 44 LSB 30 and 23 (17 and 22 over noise); a frame that raises the FSK level by less than an
  octave, or that starts within the first 480 samples of a false hunt, is still lost (search chapter, New
  bursts; [runs/search_hunts.rst](runs/search_hunts.rst));
- a frame found through a hunt restart sends no detect event of its own, and its job follows the detect
  record of the false detection that began the hunt, as a hunt that finds a later frame's SFD already did;
- on a channel that searches for both waveforms, an STF stronger than an FSK frame over its preamble cuts
  the SFD hunt, as the search chapter specifies, and the frame is lost when too little preamble is left:
  with the samples of `fskonly`, hunts judged as in a search of both waveforms lose all eight frames in the
  model (`model/cases.py`, `hunts_in_both_modes`); no bench case plays it on the RTL;
- a DC offset or a tone costs the decoding of a weak frame about what noise of its power costs, since no
  unit removes it: 59 of 72 OFDM frames at 6.0 to 6.8 dB SNR decode over an offset or tone as strong as the
  noise, 59 over noise of equal power and 72 without either (8 lanes, `model/offset_trials.py`);
- the twelve bench runs took 60.4 s in the function checks at commit 37fa541 (62 s in the fourteenth whole
  run), over the 40 s that keeps gate-level simulation and mutants quick, since `lowsnr`, `alldetect` and
  `mixed` now also play `offsets`, `jumps`, `restarts` and `fskonly` (`mixed` alone 9.5 s, 3.9 s before);
- with the settling rule as specified, G can settle while the level still falls, and a weaker frame close
  behind a stronger one can lose its detection (1 of 150 such pairs at B = 8 in the model);
- noise alone reached m of 954 and 981 at B = 8 with other seeds than those of the search chapter's
  figure of 882, so the margin to the reset thresholds is smaller than stated there;
- `model/chip.py` stops on a job that arrives while its channel's frame may or may not have ended, a
  window it derives from the pass schedule and the step lengths and not from the RTL, and without the
  clock drift's few samples;
- an uncoded FSK frame with L = 0 runs one block of 32 bits in the RTL (its block length wraps from 0),
  reading history words that are not yet written, before the decoder drops its output and sends the
  2-octet header, which the model also sends; no bench case has such a frame;
- `rx_host` holds one status record for each source, so a second record from the same source before the
  first leaves (several overruns in a row) is dropped and counted in LOST_COUNT;
- a BIST request accepted just before `rst_n` falls reads afterwards as an aborted run, not as refused, and
  a TCK capture within a few ns of `rst_n` falling could catch the TAP's copy of done and the results on
  their separate reset trees; `make bist-status-sim` finds the end-of-run race by chance of its seed (three
  times with seed 3), while it finds the reset case every time;
- the capture unit's core-domain logic spreads over 2 mm of the 110 um west strip (FIFO read pointers at
  the south, slot counter and CORDIC at the north), so its `pop` enable was -0.971 ns at the placement of
  the build of commit f9a8c01, and -2.159 ns at a placement trial of the receiver fixes. In the build of
  commit 02d7b27 its FIFO read pointer reached the sample registers 1.3 mm away through 16 buffers (a run
  of seven), the worst setup path of that build at +0.107 ns; in the builds of commits dbda4a7 and 04498a4
  that path is not among the ten worst. A compact region for the capture logic is still the fix;
- the ECO rounds repair each mode and corner to 0 on their own extraction and aim at no margin: the
  build of commit dbda4a7 met setup by 0.2 ps, and the 0.233 ns of the build of commit 04498a4 is what its
  routing left, not a target; a tighter placement of the Viterbi add-compare-select array, whose units
  spread over about 600 um (23 logic cells and 6 buffers on the worst path), was not tried;
- four of the ten worst setup paths of the build of commit 04498a4 run from the detector's `s3_state[1]`
  to channel 0's `mark_q` bits through 11 buffers with a run of six (+0.250 to +0.310 ns), a long buffer
  tree among the ten worst; its cause was not traced;
- the per-channel level estimate and gain tag of the capture unit reach no output: the tag is written into
  the history words and read by nobody, so a fault there is not visible at the pins (mutant
  `rx_capture.sv` line 183, traced in [runs/mutants.rst](runs/mutants.rst));
- the ECO rounds' test sessions repair the hold from the tester's inputs without seeing the mission
  bounds on the SPI pins, and each round adds to what the rounds before left: in the build of commit
  5b5f72b they put five delay cells on the `spi_cs_n` trunk and left its test-mode hold 0.490 ns over its
  need. Two stages after the rounds mend the results: the port bypass stage moves an input-to-output path's
  logic pin ahead of such cells, and the input trim stage takes cells off a failing input-to-register path,
  or swaps them for shorter delay cells, while every path through them keeps 0.10 ns of hold slack in every
  mode at every corner. The swap's hold check takes the fraction of the delay kept at the slow corner as the
  fraction at the fast corner, an estimate that sign-off's hold items then judge. The input trim
  stage counts a removal against every other cell of the same path, which is safe but can leave a cell that
  could go, and the path gained 0.677 ns where the removed cell's own delay was 0.936 ns, since the cell
  ahead now drives the long wire (runs/signoff_twelfth.rst);
- the mission constraints bound the SPI inputs `-to [all_registers -data_pins]`, so the hand-off SDC
  views of func, bist and jtag list every register data pin of the chip (about 57,000 pins, 4.3 MB each).
  `-to [get_clocks clk_core]` would bound the same paths in a line; the change was not made, since the
  mission constraints are an input of every stage from global placement on and the build of commit 04498a4
  was already under way;
- the ECO rounds' repair sessions left five survivor memory outputs over the macro's 64 fF limit (up to
  74.5 fF at the slow corner), which the macro load stage now buffers; why the sessions passed them was
  not traced;
- the tree stage's timing repair reads the host bus outputs about 11 ns short with both corners loaded,
  and now leaves the clock nets alone, but it still spends its bounded setup passes on those paths; sign-off
  times them one corner at a time and passes them;
- the antenna buffer stage mends macro inputs alone, and stops on any other pin that the diode repair
  leaves over the rule; the buffer it adds is placed after the ECO rounds, which do not see it;
- the ECO sessions legalize new and resized cells by their own rule (every unchanged cell locked) and keep
  their own copy of it, apart from the stages that share `flow/eco_common.tcl`;
- the five stages after the ECO rounds repeat their opening lines (database, libraries, routing layers).
  The antenna buffer and macro load stages share their buffer placement and routing in
  `flow/eco_common.tcl` from commit 8080eea on, which wrote the same databases as before on the build of
  commit 02d7b27;
- the Liberty views carry late delays only, and the host bus slacks from them read 0.12 to 0.34 ns below
  sign-off's, which credits the clock path shared inside the chip;
- the three other surviving mutants (`rx_demapper.sv` lines 90 and 189, `rx_demod.sv` line 436) are traced,
  not caught;
- the Viterbi decoder's step pipeline clears about 80 registers on one select (`step_hold || state == S_IDLE`),
  whose tree of eight buffers and inverters in a row no copy of the hold can shorten (+2.126 ns at the
  placement of [runs/place_copies.rst](runs/place_copies.rst); not traced in this build; its worst path
  from the step registers was +1.297 ns in the build of commit dc0852c); `rx_fft`'s `y_bank[1]` reaches its
  16 multiplexers through a run of four at the placement trial, and its worst path in the build of commit
  dc0852c was +1.178 ns.

`model/fault_trials.py` puts its decoder faults into the model through two hooks of `model/fec.py` (the
compare's cost and the traceback's start state), in place of the copy of the decoder that it carried up to
commit 1be7e01. It gives the same streams as before (best and compare faults on channel 0, the CORDIC
fault on channel 1), fails when the hooks are left empty, and `model/check_cases.py` still finds the 24
vector files equal to the model's.

## Releases

**Release 1.4** (tag `v1.4`) is the declared release: the build of commit 04498a4, the first of the hunt
restart, with the hand-off views of commit 0e6a60e and the records of the commit that declares it
([runs/signoff_fourteenth.rst](runs/signoff_fourteenth.rst)). Its stages were made by `make all handoff
NUM_CORES=8` in one build folder, whose stamps follow the content of the inputs (Results); it was not
rebuilt whole from one commit in a fresh clone. The fourteenth whole run ended SIGNOFF OPEN on the bond
pads' `tool:` row alone, the own checks passed 13 of 13 and `make handoff-check` passed. `make release
SIGNOFF_JOBS=10 NUM_CORES=8` at commit 75df6e0 (01:25 to 02:27, beside a CI run) ended:

    SIGNOFF FAIL cashew_rx (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

It failed only on `electrical`, whose pending row a release run does not accept, on the 18 bond pads in
each mode and corner and no other pin, and its `record` check found all 16 recorded figures within 2% of
the fourteenth whole run's. The release carries the misses listed under Open: setup at placement (-2.128 ns
against -0.42 ns with ideal clocks), a clock net over the feeds' 1.2 mm at the tree stage and four of its
ten worst setup paths on a buffer tree.

**The build of commit dbda4a7** (the thirteenth whole run, the first of the search mend) was not declared,
since the hunt restart changed the RTL again.

**Release 1.3** (tag `v1.3`) was the build of commit 02d7b27, the first of the
mended RTL, with the hand-off views of commit 6f5814f and the records of the commit that declares it
([runs/signoff_twelfth.rst](runs/signoff_twelfth.rst)). Its stages through the port bypass were made from an
empty build folder by the flow inputs of commit 5b5f72b, which no later commit changes, and the stages
after them at commits 5eaeb79 and 02d7b27 in the same folder (Results); it was not rebuilt whole from one
commit in a fresh clone. The twelfth whole run ended SIGNOFF OPEN on the bond pads' `tool:` row alone, the
own checks passed 13 of 13 and `make handoff-check` passed. `make release SIGNOFF_JOBS=10` (02:25 to 03:22)
ended:

    SIGNOFF FAIL cashew_rx (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

It failed only on `electrical`, whose pending row a release run does not accept, on the 18 bond pads in
each mode and corner and no other pin, and its `record` check found all 16 recorded figures within 2% of
the twelfth whole run's. The release carries two misses of the project's own targets: setup at placement
(-0.598 ns against -0.42 ns with ideal clocks) and a clock net over the feeds' 1.2 mm at the tree stage;
its worst path also runs through 16 buffers (Status).

**The build of commit 0c68f98** (the eleventh whole run, on the RTL of commit a948872) closed release 1.2's
core clock insertion miss, but its release run was not made, and its build folder is gone.

**Release 1.2** (tag `v1.2`) was the build of commit dc0852c, with the hand-off views
of commit e822d46 and the records of the commit that declares it ([runs/signoff_tenth.rst](runs/signoff_tenth.rst)).
It was built from an empty build folder in a fresh clone, as the Results section says, and run through
`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12` (the tenth whole run: SIGNOFF OPEN, open only on the
bond pads' `tool:` row; the own checks; `make handoff-check`) and `make release SIGNOFF_JOBS=10`, which
ended:

    SIGNOFF FAIL cashew_rx (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

It failed only on `electrical`, whose pending row a release run does not accept, on the 18 bond pads in
each mode and corner and no other pin, and its `record` check found all 16 recorded figures within 2% of
the tenth whole run's (22:16 to 23:07). The release carries one miss of the project's own targets, the core
clock insertion of 3.104 ns against 3.0 ns, which release 1.0 also carried and release 1.1 did not. Because that own check fails, `make signoff`
exits with an error although its whole run ends SIGNOFF OPEN.

**Release 1.1** (tag `v1.1`) was the build of commit 097b552, with the hand-off views and pending rows of
commit 56f3624 ([runs/signoff_seventh.rst](runs/signoff_seventh.rst)). Its release run ended SIGNOFF FAIL
on the bond pads' `tool:` row alone, with `record` 16 of 16. A clean `make signoff` of that design gave the
same layout but failed `rebuilt` on the fast Liberty view, whose two `host_clk` arcs came out in the other
order; the views are now written in a fixed order. The clean rebuild of commit 5f67089, the first release
1.2 candidate ([runs/signoff_ninth.rst](runs/signoff_ninth.rst)), reproduced the build of commit f9a8c01
exactly, but was not declared, because three slow-corner slew misses lay under the bond pads' row. Release
1.0 was the build of commit d511e0c ([runs/signoff_sixth.rst](runs/signoff_sixth.rst)).

`make test` (the CI command) passed on clean clones with an empty home of commits e822d46 (701 s) and
0e6ce8e (438 s), the commit that declares release 1.2, of commit 0c68f98 (600 s), the flow of the last signed-off
build, of commit a948872 (about 12 minutes, on a fresh machine), of commit ea53df8 (about
10 minutes, beside an ECO round of the build), of commit 020774e (about 9 minutes), and of commit 6f5814f
(552 s). `make test` also passed on clean clones of commit 8080eea (611 s) and of commit 0e49739 (852 s),
beside the build of the search mend, and of commit d08dad6 (907 s), which holds the hunt restart, beside
that RTL's layout, of commit 75df6e0 (about 10 minutes, 01:25 to 01:35), the records of the fourteenth
whole run, beside the release run of its build, of commit d17e690 (609 s), with the `fskonly` scenario, and of commit bff7c38 (545 s).

## Building

You need the tools that the flow and the sign-off use: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, the IHP SG13G2 PDK in
`$PDK_ROOT`, and the sign-off command `signoff`, which judges every result.

| Command | What it does |
|---|---|
| `make` | Every stage from synthesis to the GDS, with the timing reports at placement and global route |
| `make test` | The project's test: the model vectors and sign-off's function checks with coverage and mutants, beside the flow through global placement with its checks, the bad-floorplan check and an early sign-off run |
| `make place` | Synthesis, floorplan with pad ring and macros, scan replacement, power grid, spare cells, global placement, scan stitching, detailed placement, timing in every mode |
| `make cts`, `make route`, `make final` | Clock tree and timing repair, global and detailed routing, the timing ECO in three rounds (extraction, repair sessions by corner and constraints, replayed routing), the port bypass stage (input-to-output paths moved ahead of hold delay cells), the input trim stage (hold delay cells taken off, or swapped for shorter ones, on input-to-register paths that miss their bound), the clock sink stage, the antenna buffer stage (a buffer beside each macro input still over the antenna rules), the macro load stage (a buffer beside each macro output over its capacitance limit), the final database, netlists and parasitics |
| `make gds` | DEF, stream with every cell layout, seal ring and fill |
| `make handoff` | Hand-off views of the final build in `build/cashew_rx/handoff/`: the GDS, a LEF abstract, Liberty models in func mode and SPEF at the slow, typical and fast corners, the netlist with and without supply pins, SDC for each mode with propagated clocks, and the test pin map tables |
| `make handoff-commit` | Copies the LEF, Liberty and SDC views to `handoff/` and the pin map tables to `doc/`, where sign-off compares them with the rebuilt ones |
| `make handoff-check`, `make handoff-check-bad` | Reads every view back in OpenROAD or OpenSTA and compares the slack of each mode and corner with a whole sign-off run (`HANDOFF_REFERENCE`, by default `build/signoff/whole/report.json`), then the same check on a wrong Liberty arc and a truncated SPEF |
| `make equiv-rtl`, `make equiv-rtl-bad` | At commit a948872: proves the modules changed for the FFT and Viterbi control copies equal to those of commit 5f67089 with Yosys (`scripts/equiv_rtl.sh`), then the same proof on an FFT and a core with a planted fault, which must fail. Later commits change these modules, so the proof fails there; it is outside the build and CI |
| `make path-table-place` | The worst setup paths of func and bist on the detailed placement with estimated parasitics and ideal core clocks (`PLACE_PATH_COUNT` a mode) |
| `make path-table` | The ten worst setup paths of func and bist at the slow corner and the five worst hold paths at the fast corner, with their logic cells, buffer runs and place, on the parasitics of the whole sign-off run (logs `path_table_*.log` of the build folder) |
| `make eco-round-check`, `make eco-round-check-bad` | Times each ECO round's input database with the round's own SPEF, as its repair sessions read it, in every mode at the slow and fast corners, and compares the worst setup and hold with a sign-off run on that database (`--only slack`, in `eco_check/` of the build folder), within 2% of the core period; then the same check on the second round with the first round's SPEF |
| `make signoff` | Everything above, the whole sign-off run, the project's own checks and the read-back of the hand-off views (`SIGNOFF_FLAGS=--record` records the run's figures, `SIGNOFF_JOBS` sets its cores) |
| `make release` | The release run (`signoff run signoff/cashew_rx.toml --release`) on the same build, after a whole run with `SIGNOFF_FLAGS=--record`, since the release run compares its figures with `runs/signoff.csv` |
| `make own-checks`, `make own-checks-bad` | BIST with and without planted macro faults, four-state and scan shift simulations of the final netlist, the BIST status read over the TAP on the RTL with synchronizers that resolve late (`make bist-status-sim`), clock figures, chain check and detect latency on the RTL and the final netlist, the bond pad nets, the slew of every other pin at the slow corner (`make check-slew`) and the antennas at macro edges, and each check on its bad input |
| `make sim-results` | The simulation results of a build (scan shift, BIST, planted faults, four-state, detect latency on the RTL and the final netlist), summarized in `reports/sim_results.txt` of the build folder |
| `make scan-gate-bad` | Gives the stitching stage and the chain check clock gates whose test enable takes `test_mode`, on which both must stop |
| `make host-bus-table` | The host bus rows of the integration notes' timing table, from the committed Liberty views (`scripts/host_bus_table.py`) |
| `make check-spi-read`, `make check-spi-read-bad` | The SPI read timing at the pins (falling SCLK to MISO, eighth rising SCLK to bit 15) from the committed slow Liberty view, held to the bounds that the mission constraints give, then the same check on a bad view, which must fail (`scripts/check_spi_read.py`) |
| `make size-split` | The specification's logic cells by unit (`doc/size_split.inc`) from the build's synthesis statistics |
| `python3 model/cases.py --out tests/cases` | Regenerates the bench vectors from the model |
| `signoff run signoff/cashew_rx.toml` | The whole sign-off; `-D build=FOLDER` judges another build folder |

Stages write their databases to `build/cashew_rx/` and are rerun when the content of their inputs changes.
