# Cashew-RX

Cashew-RX is an eight-channel IEEE 802.15.4g SUN baseband receiver for MR-OFDM and MR-FSK frames in IHP
SG13G2. Time-multiplexed 12-bit I/Q samples of eight channels enter on the west pads at 1.333 MS/s a
channel. A bank of `LANE_COUNT` correlator lanes searches every channel for the OFDM short training field
and the FSK preamble, a detector picks peaks and schedules frames, and one demodulation path (derotator,
128-point FFT, soft demapper, deinterleaver and a Viterbi decoder for the K = 7 and K = 4 codes) decodes
them. Detect events, headers and payload bytes leave on the east pads. The core clock is 118 MHz at the
slow corner, with twelve SRAM macros and a 76-pad ring.

![Routed chip, signal metals Metal2 to Metal5, build of commit 5b5f72b (not signed off)](runs/layout.png)

The placement of the build of commit 0c68f98, with the macros and the supply straps, is
[runs/placement.png](runs/placement.png).

The specification is [doc/spec.rst](doc/spec.rst), the pins and registers are in
[doc/interface.rst](doc/interface.rst), board and test integration in [doc/integration.rst](doc/integration.rst),
the test pin map in [doc/test_pins.rst](doc/test_pins.rst), and the plan review in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Results

The figures below describe the last signed-off build, whose RTL is that of commit a948872. The RTL has
changed since (Status), and the build of the present RTL has not been signed off. They come from the build of commit 0c68f98 and its whole sign-off run (the eleventh, at commit
d0ca8c9, [runs/signoff_eleventh.rst](runs/signoff_eleventh.rst), figures in [runs/signoff.csv](runs/signoff.csv)),
unless the source column names another. The build was made from an empty build folder in a fresh clone:
`make place` at commit b00890a (23:30 to 23:49, 8 flow and 12 router threads), `make all handoff` at commit
12f5da9 through the clock sink stage (to 03:23), then `make all handoff` at commit 0c68f98, which ran the new
antenna buffer stage and the stages after it (to 03:43). Neither later commit changes an input of a stage
that had already run, so the folder holds a clean build of commit 0c68f98.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained sample rate | at least 10.65 MS/s | 10.667 MS/s | bench run `test=workload`, eleventh whole run |
| Bench runs passing on RTL | all | 16 of 16 items (eleven runs) | eleventh whole run |
| Mutants caught | 26 of 30, 14 of 20 | 93.3% of all, 90.0% in control logic; the four survivors are traced in [runs/mutants.rst](runs/mutants.rst) | eleventh whole run |
| Coverage over all runs | 90% of lines and branches | 98.0% of lines, 97.0% of branches | eleventh whole run |
| Logic cells, `LANE_COUNT` = 8 | at most 99,000 in the size check, 1.5 times the `cells` setting of 66,000 in `signoff/cashew_rx.limits.toml` (the requirements estimate about 33,000) | 79,685 in the size check (85,838 synthesized cells) | sign-off `size`, eleventh whole run |
| Die area | at most 10,120,000 um² | 10,112,448 um² (2,976 x 3,398 um) | goal `die_area_um2`, eleventh whole run |
| Core outline | 1.2:1, west and east long, fixed at RTL freeze | 2,095.68 x 2,517.48 um, starting utilization 52.1% | `flow/floorplan.tcl`, `scripts/check_floorplan.tcl` |
| Spare cells | a group within about 150 um of every logic cell, about 1% of the area | 139 groups of 11 cells and 3 tie cells, 24,211 um² (0.69% of the rows, 1.7% of the synthesized cell area), farthest logic cell 147.1 um from a group | `flow/spares.tcl`, `scripts/check_floorplan.tcl` in CI, [runs/spare_cells.rst](runs/spare_cells.rst) |
| Setup at placement, func and bist, slow corner | WNS no worse than -0.42 ns | +0.380 ns, TNS 0, ideal clocks (-0.971 ns in the build of commit f9a8c01, on the capture unit's `pop` enable) | `flow/report_timing.tcl` on `detail_place.odb` |
| Setup at global route, func and bist, slow corner | nearly met before detailed routing | +0.016 ns, TNS 0, 0 overflow | `reports/global_route_timing.rpt` |
| Setup, signed off | no negative slack | **+0.410 ns** at the slow corner in func, bist and jtag; +2.064 ns typical, +2.426 ns fast; shift and capture +12.783 ns at the slow corner | eleventh whole run |
| Hold, signed off | no negative slack | met in every mode at every corner, +0.050 ns worst (fast), +0.074 ns at the slow corner | eleventh whole run |
| Worst paths | the capture hold off the buffer trees; none of the ten worst on a buffer tree | the capture hold and the FFT and Viterbi control copies are on none of the ten worst (their worst paths +1.18 to +2.47 ns in the build of commit dc0852c); **each of the ten worst** (+0.410 to +0.433 ns, correlator `seen_ch[2]` to the gain registers, within 239 um) **runs through two short fanout trees** of `buf_1` and `buf_2`, four stages in a row with an inverter | `make path-table`, [runs/signoff_eleventh.rst](runs/signoff_eleventh.rst) |
| Clock tree | core insertion at most 3.0 ns, port register skew within 1.5% of the period, utilization at most 70% | routed core insertion 2.360 to 2.760 ns (mean 2.445 ns, skew 0.400 ns; 3.104 ns in release 1.2); every port group within its skew, utilization 62.16%; longest clock net 1,171.9 um at the tree stage | `make clock-figures`, [runs/signoff_eleventh.rst](runs/signoff_eleventh.rst) |
| Clocks, signed off | clock-pin slew at most 150 ps typical; port register skew 2% of the period or 300 ps of the mean (3% or 500 ps with macros) | pass in every mode at every corner (43 of 43 items), clock-pin slew 60.1 ps, port register skew 0.878 ns worst | sign-off `clocks`, eleventh whole run |
| Slew, capacitance, fanout | Liberty and SDC limits | **the 18 output bond pads** over the slew limit on the 10 pF board load (2.811 ns slow, 1.834 ns typical, 1.298 ns fast), which sign-off cannot list; no other pin over its slew limit, and no capacitance or fanout miss | sign-off `electrical`, eleventh whole run; `make check-bond-pads`, `make check-slew` |
| Scan chains | 8, lengths within 10 flops, lockup latches at every domain change | 1,580 to 1,581 flops, 6 lockup latches, spare flops on no chain, the chain check passes on the final database | `make check-scan-final` |
| Global routing | no overflow | 0 after every route, 8.62 m | `logs/global_route.log` |
| Detailed routing | no router violation, no antenna violation | 0 router violations, 0 antenna nets (one macro input given a buffer by the antenna buffer stage), 6.629 m of wire, 757,827 vias | sign-off `routing` and `antenna`, eleventh whole run |
| ECO rounds' own view | within 2% of the core period of sign-off on the same database | each round's worst setup and hold in all five modes at the slow and fast corners equal to sign-off's on the same database, 60 of 60 figures to 0.1 ps (round 1 starts at +0.432 ns setup and -0.221 ns hold in func at the slow corner, round 2 at +0.470 ns, round 3 at -0.426 ns on `spi_cs_n` to `spi_miso`) | `make eco-round-check` on the build of commit dc0852c, [runs/signoff_tenth.rst](runs/signoff_tenth.rst); not finished on this build when these figures were written |
| Simulations of the final netlist | pass | scan shift through all eight chains (1,580 to 1,581 cycles, each exact), BIST 20 of 20 results, the planted macro faults read back at their result and first failing address, no unknown control output to 179.5 us | `make own-checks` |
| Detect latency to the east pads | at most 16 core cycles | at most 15 cycles over 28 detect events in three scenarios, on the RTL and on the final netlist | `make own-checks` |
| Power at the signed-off period | measured for the IR drop | 106.25 mW with the all-macro BIST workload at the typical corner (46.86 mW of it in the clock network) | sign-off `power`, eleventh whole run |
| Static IR drop | 1.6% per rail | 0.615% (7.38 mV) on the worse rail, fed at the six VDD and six VSS pads, at the BIST workload | sign-off `ir`, eleventh whole run |
| DRC and LVS | clean | both clean (DRC 0 markers; LVS 288,661 instances, 102,811 nets, 0 opens, 0 shorts) | eleventh whole run |
| Antennas across macro edges, kit deck with the diode counted per metal level | cumulative metal ratio 200, up to 220 may stand | two nets at 202.5 and 201.8 (a hold delay cell's input in the capture FIFO and a history output register's scan input), which may stand; none over 220 | `make macro-antennas` |
| Hand-off views | read back within 2% of the whole run, reproduced exactly by a clean build | LEF, netlists and Liberty at three corners read back; worst setup and hold of every mode and corner from the netlist, SPEF and SDC equal to the eleventh whole run's within 0.1 ps; the host bus timed from each Liberty view within 0.12 to 0.35 ns of sign-off's (bound 0.678 ns); the `rebuilt` check passes on the committed views (11 of 11 items) | `make handoff-check`, [runs/handoff_views.rst](runs/handoff_views.rst) |

## Status

The design is **not signed off**. The RTL at this commit has been laid out to a GDS (the build of commit
5b5f72b, Open below), but that build has had only a sign-off run of slack, routing and antenna, which fails
on one SPI input path.
The commits after a948872 mend eleven faults of the receiver and its test logic, each with a test that fails
on the RTL of commit a948872 and passes on the mended RTL
([runs/receiver_fixes.rst](runs/receiver_fixes.rst)):

- **Frame tails.** A fall of the pass gain keeps the gain from before it for 12 passes, so the end of a
  frame is no longer scaled as noise and raises no detection that loses the next frame on the channel.
  The settling count also advances on a level 2 or more below G, as the rule says.
- **New bursts.** A rise of the pass gain by an octave ends a decided track or an SFD hunt, so a false
  detection on a DC offset, a tone or a frame's tail no longer blinds the channel to the next frame. A hunt
  follows an FSK preamble of any length to its SFD.
- **Jobs for a busy channel** are dropped at once with status record 1/1 and no longer hold the jobs of
  the other channels.
- **Transmitter clock offset.** The OFDM windows and a tone phase slope follow the drift taken from the
  carrier offset, and the FSK bit boundaries follow an edge timing loop, so long frames are received at
  the accepted offsets.
- **Test logic.** Test-Logic-Reset clears the refused flag, a BIST_START made with `rst_n` low is refused,
  the BIST run state crosses to TCK as a code in which one bit changes at a time, and the clock gates take
  `scan_en` alone as their test enable, so capture tests their enables.
- **SPI read timing.** The mission constraints bound the SPI inputs and `spi_miso` with the clock insertion
  counted, and `make check-spi-read` holds the read timing at the pins to them (estimates from the Liberty
  view of the build of commit 0c68f98 until a new layout is signed off).

The specification and the interface now also state the rules that a reader could not settle before, among
them the FSK reference taps' sampling, the mode decision under a one-mode search, the `job_cfo` CORDIC and
the BIST request rules across resets. The bench has a twelfth run, `faults`. All twelve runs pass (17 of 17
items), with 98.3% of lines and 97.3% of branches covered and mutants caught at 93.3% and 90.0% (the same
four traced survivors), in `signoff run signoff/cashew_rx.toml --only lock,design,bench,coverage,mutants`
at commit ded3a1b. The twelve runs took 40.8 s there, with a detailed route of 12 threads beside them, and
31.2 s with the shorter `faults` case of commit 0aa13d6 on a lighter load.

The sections below describe the last signed-off build, that of commit 0c68f98, whose RTL is that of commit
a948872. The eleventh whole sign-off run, on the build of commit 0c68f98, ends
**SIGNOFF OPEN**: 29 checks pass, among them slack, clocks, DRC, LVS, antenna, routing, IR drop, power,
equivalence, the RTL comparison, gate-level simulation, crossings, structure, mutants, coverage, the rebuilt
hand-off views and the die-area goal. One check is open, on its row in [signoff/pending](signoff/pending):
the output bond pads' slew, whose reason starts with `tool:`. That row covers each slew item whole; in this
build those items hold the 18 bond pads alone, and `make check-slew` finds no other pin over its limit. The
run took 93 minutes. The release run has not yet been made on this build, so release 1.2 stays the
declared release (Releases).

Closed in this build:

- **Core clock insertion.** The tree stage now holds every clock net `dont_touch` through its timing
  repairs and stops if a repair puts a cell on one. On the build of commit dc0852c its setup repair, working
  on the host bus outputs (about -11 ns with both corners loaded, where the forwarded clock's latency mixes
  the corners), had put four buffers on tree nets, one of them between the root feed and the register
  tree, and the routed insertion was 2.129 to 3.104 ns. It is now **2.360 to 2.760 ns** (mean 2.445 ns,
  skew 0.400 ns) at the slow corner, and `make clock-figures` passes
  ([runs/signoff_eleventh.rst](runs/signoff_eleventh.rst)).
- **An antenna at a macro input.** One net into a history macro's `A_DIN[12]` kept a Metal3 ratio of 260
  against 200 through every ECO round, with 13 diodes on it, because the macro's LEF gives that pin its gate
  area from Metal2 up. The new antenna buffer stage (`flow/antenna_buffers.tcl`) puts a buffer beside each
  macro input that `check_antennas` still reports; sign-off's `antenna` check passes.
- **Hold after the ECO slew buffers.** The rounds' slow flow sessions repair hold once more after their
  slew buffers. In this build's first round the six slew buffers left -0.211 ns of hold on the session's
  estimate, and that repair mended it.
- **Shared code of the routed-database stages.** The port bypass, clock sink and antenna buffer stages share
  the legalization of new cells and the removal of touched wires (`flow/eco_common.tcl`). The port bypass
  stage looks its buffer up once, fails on an unknown cell, and skips a pin that an earlier path moved.

Closed in release 1.2 and held in this build:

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
  where release 1.1's worst path ran through 16 buffers at +0.018 ns; none of this build's ten worst paths
  starts at them.
- **No long wire in the core tree.** No clock net is longer than 1,171.9 um at the tree stage, within the
  feeds' bound of 1.2 mm (1,874 um on release 1.1's SPI branch), and the root wire has a buffer halfway.
  The README of release 1.2 said that the SPI port branch was on a feed; it was not, in that build or in
  this one: the five SPI registers lie 1,021 um apart in this placement, over the 1,000 um within which the
  tree stage gives a port group a branch of its own, so they stay in the tree's clusters (skew 0.080 ns).
  The branch and its feed were built in the builds of commits 5dc8998 and f9a8c01
  ([runs/cts_feeds.rst](runs/cts_feeds.rst)).
- **ECO rounds' own timing.** Each round's view of its input equals sign-off's on the same database
  (shown on the build of commit dc0852c; `make eco-round-check` was still running on this build when these records were written; [runs/eco_timing.rst](runs/eco_timing.rst)).
- **Slew.** The ECO rounds buffer each net still over its limit on the extracted wires (six nets in this
  build's first round), and `make check-slew` passes.
- **`spi_cs_n` to `spi_miso`.** The port bypass stage after the last round (`flow/port_bypass.tcl`) moved
  that path's logic pin ahead of a hold delay cell that a test session had put on the pad's trunk (-0.270 ns
  on its input in this build); sign-off reads a met slack on the path.
- **Liberty views.** `host_clk` and the host bus have arcs from `clk_core` with positive delays, every
  view is written in a fixed order and in a session of its own corner, and `make handoff-check` reads the
  host bus back from each view. The integration notes give the host bus timing ([doc/integration.rst](doc/integration.rst)).
- **Surviving mutants.** New bench scenarios (`lowsnr` with channel 0 a pass ahead and frames under noise
  bursts, and a new `load` run) catch the correlator, Viterbi, detector CORDIC and demapper bank mutants
  of release 1.1. Four mutants survive, each with a trace of why no output can change
  ([runs/mutants.rst](runs/mutants.rst)).

Open:

- the layout and the whole sign-off run of the present RTL. Placement trials of the merged RTL found the
  new logic on paths that missed by up to 2.16 ns with ideal clocks (the demodulator's busy lookup and
  context length, the detector's hunt cut, the gain update and the capture unit's `pop` enable); each was
  given a register stage or a shorter enable ([runs/receiver_fixes.rst](runs/receiver_fixes.rst)). A
  build of commit 5b5f72b (no flow input has changed since) was started with `make all handoff
  NUM_CORES=8` from an empty build folder at 18:19. Placement read -0.598 ns (TNS -21.8 ns, ideal clocks),
  global route -0.040 ns with 0 overflow, and detailed route ended with 0 violations. The first ECO round
  read -0.061 ns setup and -0.332 ns hold on its extracted input (func, slow corner, host outputs aside)
  and repaired both; the second read -0.005 ns and 0.000 ns. The flow wrote the final database at 21:30
  and the GDS at 21:35, and `make handoff` ended at 21:44; its views are not committed (`make
  handoff-commit`), so `handoff/` still holds those of the build of commit 0c68f98. From this build's own
  slow view, `make check-spi-read-build` gives 36.110 ns from a falling SCLK edge and 43.871 ns to bit 15,
  within its bounds, although its `spi_cs_n` set-up (2.734 ns) lies 0.73 ns below what sign-off reads on
  that path (3.460 ns against 3.0 ns, below); the cause of that gap was not traced. A sign-off run of three checks on
  that database (`signoff run signoff/cashew_rx.toml --only slack,routing,antenna -j 6`, from 21:31)
  passed routing (0 router violations, 7.061 m of wire, 796,005 vias) and antenna, and failed slack on one
  endpoint of 15,053: `spi_cs_n` to the SPI pad synchronizer (`u_core/u_spi/u_pad_sync/meta[1]`) misses its
  3.0 ns set-up bound by 0.460 ns in func, bist and jtag at the slow corner, through a hold delay cell that
  an ECO round's test session put on the `spi_cs_n` trunk. Every other endpoint meets setup at the slow
  corner, the typical and fast corners read +0.866 ns and +1.563 ns, and hold is met in every mode at
  every corner (+0.043 ns worst). DRC,
  LVS, the other sign-off checks, the own checks but the SPI read check, and the read-back of the hand-off
  views were not run on this build. The miss stands in [signoff/pending](signoff/pending), one row for each
  of func, bist and jtag at the slow corner, with its figure; the layout picture above is of this build
  (`make layout-picture`). The cells were five `sg13g2_dlygate4sd3_1` (3.85 ns at the slow corner), put
  there by the test sessions of all three ECO rounds to mend the hold from the tester's input at 0 ns
  minimum delay, and they left that hold 0.490 ns over its need at the fast corner. A minimum input delay
  of 4 ns on the SPI inputs in test mode was tried and dropped: sign-off's `sdc` check holds every tester
  input to a minimum delay of at most 0 (it failed capture and shift on [4, 18] ns). A new input trim
  stage after the port bypass (`flow/input_trim.tcl`) now takes delay cells off such a path while every
  path through them keeps 0.10 ns of hold slack in every mode at every corner. Tried on this build's port
  bypass database, it took one cell (`hold17861`, 0.936 ns) off the `spi_cs_n` trunk; extracted again,
  that path read +0.218 ns in func and bist at the slow corner and its test-mode hold +0.241 ns at the fast
  corner and +0.995 ns at the slow one. The stages from it on are being run again in the build folder.
- the 18 output bond pads on the 10 pF board load: `[[timing.macro_pin]]` refuses bond pad pins, which are
  neither macro nor pad pins (tried with signoff 1.6d, by pattern and by exact name, last on the build of
  commit dc0852c), so the row's reason starts with `tool:`. `scripts/check_bond_pads.py`
  (`make check-bond-pads`) stands in.
- the release run on the build of commit 0c68f98 was not made, and that build's folder is gone; the next
  release will be a build of the present RTL. Release 1.2 stays the declared release.
- each of the ten worst setup paths (+0.410 to +0.433 ns) runs from the correlator's `seen_ch[2]` to a gain
  register of channel 3 through two short fanout trees of `sg13g2_buf_1` and `buf_2` (seven buffers, four
  stages in a row with an inverter, within 239 um). No path of the ten worst rests on a tree that spans
  the die, but these short trees remain; sizing their buffers up is what to try next
  ([runs/signoff_eleventh.rst](runs/signoff_eleventh.rst)).

RTL freeze is declared at commit 601744c. Five later RTL changes were made for reports: commit 640a937 for
the RTL comparison, commits 6126da4 and 1ce2449 for the fourth and fifth whole runs' setup reports, and
commits 5dc8998 (capture hold copies) and c11c318 (correlator `start_ok`, proved equal to the one before by
Yosys `equiv_induct`) for release 1.1's worst path and a placement trial's. Commit f00c039 (copies of the
FFT's phase flags and bank select and of the Viterbi decoder's hold) is the sixth, for release 1.2's ten
worst paths, and `make equiv-rtl` proves `rx_fft`, `rx_viterbi` and `rx_core` of commit a948872 equal to
those of commit 5f67089. The receiver fixes after commit a948872 change `rx_fft`, `rx_core` and the units
that the proof holds unchanged, so `make equiv-rtl` runs at commit a948872 and fails on later commits; it is
outside the build and CI.

The project's own checks on the same build (`make own-checks`, run beside the whole run) pass 11 of 11: the
clock figures, the chain check, the bond pad nets, the slew check, the antennas at macro edges, and the
simulations of scan shift, BIST with and without planted faults, four-state and detect latency on the RTL
and the final netlist. `make handoff-check` after the whole run passes. `make own-checks-bad`,
`make handoff-check-bad` and `make sim-results` were not run on this build; on the build of commit f9a8c01
(at commit 5f67089) every own check failed its bad input as expected, the read-back failed the three bad
views, and the six simulations passed.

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
  has not decided its mode is kept; DC and tone channels raise extra detect records between frames, and
  without a new burst a hunt on such a channel still keeps it from searching for 4,000 samples;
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
  the build of commit f9a8c01; this build's placement meets timing (+0.380 ns), which was not traced to
  the capture unit, and a compact region for the capture logic is still the fix;
- the per-channel level estimate and gain tag of the capture unit reach no output: the tag is written into
  the history words and read by nobody, so a fault there is not visible at the pins (mutant
  `rx_capture.sv` line 183, traced in [runs/mutants.rst](runs/mutants.rst));
- the ECO rounds' test sessions can put hold delay cells on the `spi_cs_n` trunk ahead of its branch to
  `spi_miso`, whose one-period bound only the mission constraints carry. In this build and the one before
  it the rounds did so; the port bypass stage after the rounds mends such an input-to-output path, but the
  sessions still do not guard against it, and the stage does not act on a path that ends at a register.
  The mission constraints now hold the SPI inputs to a 3.0 ns set-up at their synchronizers, so such a
  delay cell there shows at sign-off; in the build under way an ECO round's test session put
  `hold17859` on the `spi_cs_n` trunk again (the port bypass stage moved `spi_miso`'s gate ahead of it,
  from -1.173 ns), and the synchronizer path behind it misses its bound by 0.460 ns; the stage, or the
  sessions, must also keep such cells off the SPI inputs' register paths;
- the tree stage's timing repair reads the host bus outputs about 11 ns short with both corners loaded,
  and now leaves the clock nets alone, but it still spends its bounded setup passes on those paths; sign-off
  times them one corner at a time and passes them;
- the antenna buffer stage mends macro inputs alone, and stops on any other pin that the diode repair
  leaves over the rule; the buffer it adds is placed after the ECO rounds, which do not see it;
- the ECO sessions legalize new and resized cells by their own rule (every unchanged cell locked) and keep
  their own copy of it, apart from the three stages that share `flow/eco_common.tcl`;
- the Liberty views carry late delays only, and the host bus slacks from them read 0.12 to 0.35 ns below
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

**The build of commit 0c68f98** (the eleventh whole run: SIGNOFF OPEN on the bond pads' `tool:` row alone,
own checks 11 of 11) closed release 1.2's core clock insertion miss, but its release run was not made and it
is not declared. The RTL has changed since, so the next release will be a build of the present RTL.

**Release 1.2** (tag `v1.2`) is the declared release: the build of commit dc0852c, with the hand-off views
of commit e822d46 and the records of the commit that declares it ([runs/signoff_tenth.rst](runs/signoff_tenth.rst)).
It was built from an empty build folder in a fresh clone, as the Results section says, and run through
`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12` (the tenth whole run: SIGNOFF OPEN, open only on the
bond pads' `tool:` row; the own checks; `make handoff-check`) and `make release SIGNOFF_JOBS=10`, which
ended:

    SIGNOFF FAIL cashew_rx (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

It failed only on `electrical`, whose pending row a release run does not accept, on the 18 bond pads in
each mode and corner and no other pin, and its `record` check found all 16 recorded figures within 2% of
the tenth whole run's (22:16 to 23:07). The release carries one miss of the project's own targets, the core
clock insertion of 3.104 ns against 3.0 ns (Status), which release 1.0 also carried and release 1.1 did not. Because that own check fails, `make signoff`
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
10 minutes, beside an ECO round of the build), and of commit 020774e (about 9 minutes), whose tests, RTL and
pending rows are those of this commit.

## Building

You need the tools that the flow and the sign-off use: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, the IHP SG13G2 PDK in
`$PDK_ROOT`, and the sign-off command `signoff`, which judges every result.

| Command | What it does |
|---|---|
| `make` | Every stage from synthesis to the GDS, with the timing reports at placement and global route |
| `make test` | The project's test: the model vectors and sign-off's function checks with coverage and mutants, beside the flow through global placement with its checks, the bad-floorplan check and an early sign-off run |
| `make place` | Synthesis, floorplan with pad ring and macros, scan replacement, power grid, spare cells, global placement, scan stitching, detailed placement, timing in every mode |
| `make cts`, `make route`, `make final` | Clock tree and timing repair, global and detailed routing, the timing ECO in three rounds (extraction, repair sessions by corner and constraints, replayed routing), the port bypass stage (input-to-output paths moved ahead of hold delay cells), the clock sink stage, the antenna buffer stage (a buffer beside each macro input still over the antenna rules), the final database, netlists and parasitics |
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
