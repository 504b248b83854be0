Mutants
=======

First run
---------

The first mutant run (``signoff run signoff/cashew_rx.toml --only design,bench,mutants``, commit c4d5114,
969 s with three runs side by side) judged the mutants once the netlist that Yosys reads from the RTL passed
every bench run. Before that fix the run stopped at once::

   error run: with no mutant on, run test=workload of cashew_rx_tb does not pass on the RTL as Yosys reads it

The cause was a part-select write at a variable offset, which Yosys writes as a shift by a negative amount
that the netlist simulation took as zero. The demapper, the FFT's estimate packing and the Viterbi context
save now write through constant indexes, and Yosys's equivalence check proved each edited module equal to
the one before. The bench then caught 20 of the 30 mutants drawn over all modules and 17 of the 20 control
mutants.

Second run
----------

Each survivor of the first run was traced to the part of the bench that should have seen it. Three had a
plain cause in the bench, and each got a new check.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Survivor
     - Why the bench missed it
     - Change
   * - ``cashew_rx.sv`` line 87, the ``smp_clk`` pad output inverted
     - The bench changes samples 28 ns after the rising edge, so a falling-edge register takes the same
       word half a period early. Only the first sample after the sample reset is released tells the edges
       apart, and every reset step released ``rst_n`` early in the sample period.
     - The ``resets`` run releases ``rst_n`` 2 ns after a falling edge and sends the frame sample for the
       third rising edge. The inverted pad drops that group and every detect event names the wrong sample.
   * - ``rx_correlator_refs.sv`` line 81, the ``tap_q`` compare of FSK tap 6 inverted
     - No run wrote an FSK tap inside the window. The only FSK writes went to taps 254 and 255.
     - The ``mixed`` run writes both references with their reset values before the scenario, the FSK taps
       from tap 1 upwards and tap 0 last, so tap 6 keeps tap 0's value and the FSK detect metrics change.
   * - ``rx_sync_reset.sv`` line 14, ``synced`` of the core reset never reset
     - The core reset was then asserted one core cycle late. Nothing at the pins was checked in the cycle
       after ``rst_n`` fell.
     - The ``spi`` run ends with ``irq`` set and asserts ``rst_n`` 1 ns after a core edge. ``irq`` must be 0
       1 ns later.

The run (``signoff run signoff/cashew_rx.toml --only lock,design,bench,mutants``, with three jobs) took
1033 s for the mutants and reported::

   PASS  bench        14 of 14 items passed, 178 s
   OPEN  mutants      1 of 2 items passed, 1033 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Its report gives the control draw as 17 of 20 caught (85%, at least 70), with one more proved equivalent.
One mutant of the first draw (``rx_mbist.sv`` line 279) was replaced in this draw by another in the same
module (line 98), and the bench caught both.

The three new checks fail as intended::

   [  838.899 us] BENCH FAIL resets: case alldetect channel 0 type 0: byte 3 is 0xbe, expected 0xc1, 4 bytes for 4
   [ 3285.086 us] BENCH FAIL mixed: case mixed channel 1 type 0: byte 0 is 0xbf, expected 0xc0, 8 bytes for 8
   [ 2783.496 us] BENCH FAIL spi: irq is still set 1 ns after rst_n fell

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - Draw
     - First run
     - Second run
     - Bar
     - Verdict
   * - All modules
     - 20 of 30
     - 23 of 30
     - 26
     - miss
   * - Control logic
     - 17 of 20
     - 17 of 20
     - 14
     - pass

The nine runs took 25.4 s together on the RTL (``rtl_simulation_s``) on a shared machine, against 16.5 s
in the run before the TAP pause checks were added (27 us of simulated time), so the figure follows the
load. The new checks added 0.6 ms of simulated time.

Survivors of the second run
---------------------------

Every scenario then carried its frames at 20 to 26 dB SNR over noise at -52 dBFS. The model decoded each
frame that it demodulated without a bit error, and the frame exponent of every channel estimate was 0 (the
exponent branch of ``rx_fft.sv`` line 628 is never taken in the coverage run). The faults below change
soft values, timing or a one-sample position by an amount that these frames absorb, so no check of the
host bytes can see them. One of them changes no output at all.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Why it is hard
   * - ``rx_detector.sv`` line 630, ``w1_late`` stuck at 1
     - Moves the FSK job start by one sample when the bit phase is exact. Each bit sums 26 or 27 phase
       differences, and one sample more or less does not change its sign at this SNR.
   * - ``rx_detector_cordic.sv`` line 46, ``abs_im[5]`` stuck at 1
     - Sets a bit below the two that the pre-shift thresholds read (bits 15 and 14 of the larger part), so
       it can change which part is the larger but never the shift. It changes no output, but the proof did
       not finish within its minute.
   * - ``rx_fft.sv`` line 664, the ``exponent_table`` write stuck at 0
     - The exponent is 0 for every frame, so the table holds 0 either way. At a higher level it only
       scales the data tones against their estimates, and the soft values keep their signs.
   * - ``rx_demod.sv`` line 715, ``ctx_kind`` bit 0 inverted for FSK
     - The kind of an FSK context selects only the derotation index of its history reads. FSK bits are
       summed from the stored phase differences, which are not derotated.
   * - ``rx_demapper.sv`` line 89, ``a_valid`` stuck at 1
     - Makes the demapper spend a second cycle on an idle slot after a QPSK item. It only slows the
       demapper, and no scenario loads it enough to lose a frame.
   * - ``rx_capture_cordic.sv`` line 26, ``step[1]`` stuck at 1
     - Distorts every phase difference, but keeps its sign almost everywhere, and the sum over a bit keeps
       its sign.
   * - ``rx_viterbi_best.sv`` line 34, ``candidate_metric[5]`` inverted
     - Can start a traceback from a wrong state, but the path merges within the traceback depth, so the
       decided bits are the same for error-free frames.

The control survivors (``rx_demod.sv`` line 436 and ``rx_demapper.sv`` lines 185 and 379) are the same
as in the first run, and the control draw passes.

A trial checked whether frames nearer the decoding threshold expose them. The ``workload`` and ``mixed``
scenarios were written again with the functions of ``model/cases.py`` at 9 dB SNR over noise at -30 dBFS
(frame exponent 1), at 9 and 10 dB over noise at -52 dBFS (where the model itself decodes one header
wrongly) and at 6 dB over noise at -30 dBFS. They were played against a build of the RTL in which each of
the seven faults could be switched on alone (the 6 dB vectors with four of them). With no fault on, the
RTL matched the model in every stream, bit errors included. Only the capture CORDIC fault was caught, at 9
dB and at 6 dB over -30 dBFS, for example in the FSK payload of channel 5::

   BENCH FAIL workload: case workload channel 5 type 2: byte 0 is 0xd9, expected 0x59, 1 bytes for 1

A low-SNR FSK scenario among the vectors should therefore catch that fault in sign-off as well. The other
six need a check below the host port, or they change no output at all, and the bar of 26 is not reached by
the top-level bench alone.

Third run
---------

The third run answers those survivors with frames near the decoding threshold, so that the decoded bytes
depend on soft values, scales and sample positions, and not with checks tuned to single lines. The bench
cannot read a signal inside the chip, so every new check is made at the pins. The changes were:

- A ``lowsnr`` scenario and run. OFDM frames at 2 to 5 dB SNR, FSK frames whose PSDU alone lies under a
  noise burst 12 dB above the floor (about -2 dB SNR), and four channels received at -23 to -2 dBFS, so
  the frame exponent reaches 1 and 2 and the gain tag 7. The two uncoded FSK frames have five preamble
  octets, which puts their PSDU start exactly on a sample. The model decodes 12 of the 75 payload octets
  wrongly, and the RTL gives the same bytes.
- The ``mixed`` scenario places the OFDM frame of channel 1 after the mode-switch time-out, with
  MS_TIMEOUT at 300 and the frame 438 samples after the mode-switch frame. The channel now reports it as
  OFDM and decodes it, and the time-out branch of ``rx_detector.sv`` (line 440) is covered.
- Every detect event of a scenario played from a reset must leave within 12.62 us of its sample, and a
  channel with one frame must send its header before its payload.

Before each scenario went in, its frames were run through the model with soft faults put into the model
itself (an OFDM exponent of 0, a job start one sample late, a changed CORDIC angle, a biased soft value),
and the seed and levels were kept where each of these changed at least one decoded byte.

The first attempt regenerated ``mixed`` at 4,100 samples, which redrew the noise of every channel. The
FSK detect metric of channel 1 at sample 190 then no longer showed the ``tap_q`` fault of
``rx_correlator_refs.sv`` that the second run had caught, and a control mutant on the channel 0 pass
target of ``rx_correlator.sv`` (line 355) survived as well. The uncoded FSK frames still had four
preamble octets and ``w1_late`` survived::

   OPEN  mutants      1 of 2 items passed, 1639 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The scenario was put back at 3,900 samples with MS_TIMEOUT 300, so that only channel 1 changes. The final
run (``signoff run signoff/cashew_rx.toml --only lock,design,bench,mutants,coverage``, three jobs, 19 min
in all) reported::

   PASS  bench        15 of 15 items passed, 297 s
   PASS  coverage     3 of 3 items passed, 299 s
   FAIL  mutants      2 of 3 items passed, 1143 s
           fail pending/*: nothing fails under the pending row cashew_rx:mutants: remove the row

with ``all pass 86.667 % (at least 85), 26 of 30 caught`` and ``control pass 80 % (at least 70), 16 of
20 caught (1 others proved equivalent)``. The mutants check itself passes, and it fails only because
``signoff/pending`` still lists it. That row must be removed.

The ``lowsnr`` run caught three of the old survivors: ``w1_late`` (channel 6 payload), the
``exponent_table`` write (channel 5 payload) and the capture CORDIC ``step[1]`` (channel 2 payload)::

   BENCH FAIL lowsnr: case lowsnr channel 6 type 2: byte 0 is 0x4e
   BENCH FAIL lowsnr: case lowsnr channel 5 type 2: byte 0 is 0x20
   BENCH FAIL lowsnr: case lowsnr channel 2 type 2: byte 0 is 0x0b

The two pin checks were each seen to fail on a copy of the RTL in which ``rx_host`` delays every detect
event by 400 core cycles and swaps the header and payload record types::

   [  152.495 us] BENCH FAIL workload: detect event on channel 5 for sample 183 ended 13.125 us after the sample, limit 12.623 us
   [ 2002.586 us] BENCH FAIL workload: case workload channel 0: payload byte sent before the last header byte

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - Measure
     - Second run
     - Third run
     - Limit
     - Verdict
   * - Mutants, all modules
     - 23 of 30
     - 26 of 30
     - 26
     - pass
   * - Mutants, control logic
     - 17 of 20
     - 16 of 20
     - 14
     - pass
   * - Lines covered
     - 97.6%
     - 97.8%
     - 90%
     - pass
   * - Branches covered
     - 96.4%
     - 96.8%
     - 90%
     - pass
   * - Runs on the RTL (``rtl_simulation_s``)
     - 25.4 s, nine runs
     - 31.2 s, ten runs
     - 40 s
     - pass

Survivors of the third run
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Why it is left
   * - ``rx_detector_cordic.sv`` line 46, ``abs_im[5]`` stuck at 1
     - Changes no output, as before. The proof did not finish within its minute.
   * - ``rx_demod.sv`` line 715, ``ctx_kind`` bit 0 inverted for FSK
     - Selects only the derotation of FSK history reads, which FSK bit sums do not use.
   * - ``rx_demapper.sv`` line 89, ``a_valid`` stuck at 1
     - Only slows the demapper. The byte order across streams is free, so the pins cannot show it.
   * - ``rx_viterbi_best.sv`` line 34, ``candidate_metric[5]`` inverted
     - Moves the traceback start of a job that does not end its frame. A model trial with this fault
       left every byte unchanged, even on OFDM frames with 17 of 20 octets wrong, as it must when the
       paths merge within the 35 steps of traceback.
   * - ``rx_correlator.sv`` line 355, ``target_enable`` of channel 0 inverted (control)
     - Not listed among the survivors of the second run. Every run passes with it, and the ``mixed`` run
       passes with it on the second run's vectors as well (run by hand), so the new vectors did not lose
       it. The cause has not been traced.
   * - Control: ``rx_demod.sv`` line 436, ``rx_demapper.sv`` lines 185 and 379
     - The same as in the first and second runs.

The timing of the bench has grown with the new run. With three runs side by side the ten runs took
31.2 s, against the limit of 40 s, and the figure follows the load of the machine.

Fourth run
----------

The RTL has changed since the third run, and the draw with it. On commit de2ca9d the bench caught 25 of
the 30 mutants over all modules (26 needed) and 16 of the 20 control mutants. The five survivors over all
modules were the ``ctx_kind`` mutant of ``rx_demod.sv`` (line 715), the ``a_split`` mutant of
``rx_demapper.sv`` (line 90), ``y[3]`` stuck at 1 in the x update of ``rx_detector_cordic.sv`` (line 156),
``candidate_metric[5]`` of ``rx_viterbi_best.sv`` (line 34) and bit 0 of ``metric[48]`` in the spread of
``rx_viterbi_acs.sv`` (line 40).

The ``ctx_kind`` mutant is not limited to FSK. It inverts bit 0 of the whole 16-bit kind vector whenever
any channel ends an FSK step, which flips the kind of one fixed channel between LTF and PHR or between
data and fine timing. The fault was written into two copies of the RTL, one for each end of the vector.
The copy that flips channel 0 fails the ``mixed`` run, while the copy that flips channel 7 passes it, as
the mutant did, so bit 0 is the kind of channel 7. No scenario had an OFDM frame on channel 7 in
progress when another channel ended an FSK step an odd number of times between two of its steps.

The ``workload`` scenario now runs 3,100 samples a channel, and its channel 7 frame starts at sample 1470,
so that the FSK step of channel 5 ends while channel 7 holds an accepted OFDM job and waits for its long
training field. The other frames keep their contents, and their start points follow the longer stream.
With the fault written in, channel 7 then takes a data step in place of the fine timing step and drops
its frame::

   [ 2527.586 us] BENCH FAIL workload: case workload channel 7 type 1: 0 bytes, expected 3
   [ 2527.586 us] BENCH FAIL workload: case workload channel 7 type 2: 0 bytes, expected 11

The run (``signoff run signoff/cashew_rx.toml --only lock,design,bench,mutants -j 3``) reported::

   PASS  bench        15 of 15 items passed, 185 s
   FAIL  mutants      2 of 3 items passed, 1006 s
           fail pending/*: nothing fails under the pending row cashew_rx:mutants: remove the row

with ``all pass 86.667 % (at least 85), 26 of 30 caught`` and ``control pass 80 % (at least 70), 16 of 20
caught (2 others proved equivalent)``. The ``workload`` run caught the ``ctx_kind`` mutant. One mutant of
the draw (``rx_mbist.sv`` line 279) was again replaced by its neighbour at line 98, as in the second run,
and both are caught. The mutants check passes, and it fails only because ``signoff/pending`` still lists
it, so that row must be removed.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - Measure
     - de2ca9d
     - Fourth run
     - Limit
     - Verdict
   * - Mutants, all modules
     - 25 of 30
     - 26 of 30
     - 26
     - pass
   * - Mutants, control logic
     - 16 of 20
     - 16 of 20
     - 14
     - pass
   * - Runs on the RTL (``rtl_simulation_s``)
     - 32.6 s
     - 30.4 s
     - 40 s
     - pass

The ``workload`` run now simulates 2,391 us against 2,016 us before, about 1 s more of wall time. The
coverage check was not run again.

Survivors of the fourth run
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Why it is left
   * - ``rx_demapper.sv`` line 90, ``a_valid`` stuck at 1 in ``a_split``
     - After an idle slot that follows a QPSK item, the demapper takes the next item one cycle late. It
       only slows the demapper, and the byte order across streams is free, so the pins cannot show it.
   * - ``rx_detector_cordic.sv`` line 156, ``y[3]`` stuck at 1 in the x update
     - Adds at most 15 to x in the first four steps. By estimate the angle moves by that error times the
       residual angle over x, one or two LSB of the 14-bit angle for a normalized input, while one unit of
       ``job_cfo`` is about 46 angle LSB and one third of a sample of FSK bit timing about 102. Only a
       result that lies on a rounding boundary can change. A copy of the RTL with this fault written in
       passes the ``workload``, ``mixed``, ``alldetect`` and ``lowsnr`` runs.
   * - ``rx_viterbi_best.sv`` line 34, ``candidate_metric[5]`` inverted
     - Can pick a wrong traceback start for a job that does not end its frame, but the traceback runs 35
       to 42 steps before it decides a bit. The fault was written into a copy of the model's decoder.
       Frames of 30 BPSK octets at 4 dB, whose data symbols lie under a noise burst 6 to 14 dB above the
       floor, changed in 0 to 2 of 10 seeds. The same burst over the data symbols of the BPSK and QPSK
       frames of ``lowsnr`` (channels 0, 1 and 4) changed nothing at 8 to 20 dB. A scenario that catches
       it reliably would need several long frames under noise.
   * - ``rx_viterbi_acs.sv`` line 40, bit 0 of ``metric[48]`` inverted in the spread
     - Moves the compare of states 24 and 56 of the K = 7 code by one, so only a tie or a difference of
       one decides otherwise. In the same model trial it changed 0 to 2 of 10 frames, and none in
       ``lowsnr``.
   * - Control: ``rx_demod.sv`` line 436, ``rx_demapper.sv`` lines 189 and 383, ``rx_correlator.sv`` line
       355
     - The same as in the third run.

Fifth run
---------

On commit 8f27269 the draw and its survivors were those of the fourth run (26 of 30 and 16 of 20
caught). Each of the eight survivors was traced, either in a copy of the RTL with the fault written in
and prints of pass starts, step starts and demapper stalls added, or in the model with the fault written
into a copy of the unit. Every fault that a pin can show got a test. The design is unchanged.

The control mutant of ``rx_correlator.sv`` line 355 clocks the pass target of channel 0 at the pass starts
of the other channels in place of its own, and loads it with that channel's target plus B. The trace of
the ``alldetect`` run gave the same 1,712 pass starts, with the same channels and targets, with and
without the fault. The channels have equal sample counts there, so the passes go round from channel 0 to
7, and the start that follows channel 0's is channel 1's at the same target, which writes the value that
channel 0's own start would have written. The counts differ once a sample marked ``smp_frame`` starts a
group early or a sample is lost, which the interface document allows. With eight samples of channel 0 sent
alone ahead of the ``alldetect`` vectors, the RTL matched the model in every stream. Channel 0 writes
sample 102 at 73.111 us, and the RTL starts its second pass 25 ns later. The faulty copy still holds
target 94 for channel 0 then (``t0`` below), and writes 102 only at the start of channel 1 at 73.229 us,
after that sample, so channel 0 is never served again::

   TRACE 67137000 start ch 0 target 94 t0 94 t1 94 t7 94
   TRACE 73229000 start ch 1 target 94 t0 94 t1 94 t7 94
   [ 1433.336 us] BENCH FAIL alldetect: case alldetect channel 0 type 0: 0 bytes, expected 4

The enable therefore acts where the specification needs it, and the RTL has no fault here. The bench
lacked channels whose counts differ.

The changes to the bench and the vectors were:

- In ``lowsnr`` channel 0 receives its first eight samples alone, each with ``smp_frame``, so it counts
  one pass ahead of the other channels. It carries a 64-octet BPSK frame at 4 dB whose data symbols lie
  under a noise burst 8 dB above the floor, and channel 1 an uncoded FSK frame at 10 dB whose PSDU lies
  under a burst 8 dB up. The other six channels keep their vectors. ``model/fault_trials.py`` runs the
  scenario through the model with a traceback start as the faulty best-state search picks it, with bit 0
  of the metric of state 48 inverted in its compare, and with bit 3 of y set in the x update of the
  carrier CORDIC. The frame seeds were chosen so that each of the three changes decoded bytes. Of the
  347 seeds tried for channel 0, 67 changed bytes under the traceback fault, 57 under the compare fault
  and 10 under both. Three of 1,229 seeds for channel 1 changed bytes under the CORDIC fault.
- A new ``load`` run plays QPSK frames of 60 octets on channels 0 to 3 beside FSK frames on channels 4
  to 7, whose PSDU blocks fall among the QPSK data symbols. An FSK block that follows a QPSK symbol step
  at once ends while the decoder still runs that symbol's job. In the instrumented copy the last word of
  a block waited for the decoder's forward pass three times in this run, and never in the ``workload``
  and ``alldetect`` runs. The run is registered in ``design.json``, so the bench has eleven runs.

The run (``signoff run signoff/cashew_rx.toml --only lock,design,bench,coverage,mutants -j 2``, commit
0e81a50) reported::

   PASS  coverage     3 of 3 items passed, 237 s
   PASS  bench        16 of 16 items passed, 244 s
   PASS  mutants      2 of 2 items passed, 1078 s

with ``all pass 96.667 % (at least 85), 29 of 30 caught`` and ``control pass 90 % (at least 70), 18 of 20
caught (2 others proved equivalent)``. The mutant runs fail as follows, in order for line 355, the
best-state search, the compare and the CORDIC of ``lowsnr``, and for line 383 in ``load``::

   [ 2828.336 us] BENCH FAIL lowsnr: case lowsnr channel 0 type 0: 0 bytes, expected 4
   [ 2678.336 us] BENCH FAIL lowsnr: case lowsnr channel 0 type 2: byte 7 is 0x0e, expected 0xfa, 64 bytes for 64
   [ 2678.336 us] BENCH FAIL lowsnr: case lowsnr channel 0 type 2: byte 21 is 0x38, expected 0xb8, 64 bytes for 64
   [ 2678.336 us] BENCH FAIL lowsnr: case lowsnr channel 1 type 2: byte 1 is 0x51, expected 0x50, 4 bytes for 4
   [ 2677.586 us] BENCH FAIL load: case load channel 0 type 2: 19 bytes, expected 60

The five mutants that ``lowsnr`` caught before (``rx_fft.sv`` line 680, ``rx_capture_cordic.sv`` line 26,
``rx_capture.sv`` line 338, ``rx_fft_angle.sv`` line 64 and ``rx_demod.sv`` line 512) were run by hand on
the new vectors and still fail it. This run names ``load`` for the last of them.
``python3 model/check_cases.py`` passes on the 24 files, and ``model/fault_trials.py`` passes on the
committed seeds and fails with both seeds at 0.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - Measure
     - 8f27269
     - 0e81a50
     - Limit
     - Verdict
   * - Mutants, all modules
     - 26 of 30
     - 29 of 30
     - 26
     - pass
   * - Mutants, control logic
     - 16 of 20
     - 18 of 20
     - 14
     - pass
   * - Lines covered
     - 98.0%
     - 98.0%
     - 90%
     - pass
   * - Branches covered
     - 97.0%
     - 97.0%
     - 90%
     - pass
   * - Runs on the RTL (``rtl_simulation_s``)
     - 20.0 s, ten runs
     - 22.1 s, eleven runs
     - 40 s
     - pass

The ``load`` run simulates 2,541 us and took 2.8 s in this run (2.6 s alone). The coverage did not
move, since the new runs reach branches that other runs reached already. The gate-level runs were not
repeated.

Survivors left
--------------

Three survivors remain. None changes a byte, a counter or the order of the bytes at the pins, and the
traces below show why.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Trace
   * - ``rx_demapper.sv`` line 90, ``a_valid`` stuck at 1 in ``a_split``
     - After a QPSK item the demapper spends one more cycle on an empty slot, so it holds back the next
       data tone by a cycle. The FFT hands out data tones no faster than every other cycle, paced by its
       two shared multipliers, so the symbol's last tone leaves at most a few cycles later. With the fault
       written in, the ``load`` run refused 1,152 items for a cycle, and a trial with QPSK frames of 60
       octets starting on all eight channels at one sample refused 2,304 in 48 symbols. In both every host
       byte left in the same order and at most one host period (34 ns) later, and every stream and counter
       was unchanged. No step came nearer its lost age. The interface document sets no limit on the time of
       a record, so the bench cannot judge a shift of one host period.
   * - Control: ``rx_demapper.sv`` line 189, ``b_frame_last`` loaded while the demapper stalls
     - The fault matters only in a stall (``run`` = 0) whose item in the second stage ends a symbol. A stall
       on a busy bank holds the first item of a symbol, never its last, since a symbol or block holds at
       least eight items. A stall on a full write holder needs the decoder on the memory port for longer
       than one word of items takes, that is more than 8 cycles for QPSK and about 210 for FSK. The decoder
       holds the port that long only in its load (20 cycles) and metric save (16 cycles) phases, and those
       end before the data tones of the next OFDM step, which start about 1,250 cycles into the step, while
       the decoder finishes the previous job within 690 cycles and a queued FSK job within about 300 more.
       By this count some 470 cycles are left, more than the host port, which serves detect events
       first, can add to the octets of a job.
       The coverage run lists the stall arms of lines 128, 139 and 189 as never reached in all eleven
       runs, and the instrumented copy counted no stall cycle in the ``workload``, ``alldetect`` and
       ``load`` runs and in 15 trial loads of QPSK and FSK frames.
   * - Control: ``rx_demod.sv`` line 436, ``ofdm_found`` set again when a taken OFDM step does not start
     - The branch runs only when the channel found ready in a scan is no longer ready when the scan comes
       back to take it, at most eight visits (24 cycles) later. No step runs during a scan, and a channel's
       context changes in that time only through a history overrun: a new job goes only to a free
       context, and its ready age grows with every sample. So the branch needs a step lost on overrun,
       which the specified clocks cannot cause. The smallest margin to the lost age over the steps of the
       ``workload``, ``alldetect`` and ``load`` runs was 48 samples, in ``load``. Eight LTF and fine
       offset steps at once take about 16,700 cycles against 224 samples (19,800 cycles) between ready
       and lost. The coverage run lists the branch as never reached.

The design has no fault in any of these places, and the three are listed as weaknesses of the bench.

Sixth run
---------

Commit 5dc8998 gave the level, count, phase and read-select registers of each channel a hold copy of its
own (``channel_hold[c]`` in ``rx_capture.sv``). The clear of the level register now has other text, so the
draw took another mutant there. The sign-off run on commit fba2a88, which holds 5dc8998, (``signoff run
signoff/cashew_rx.toml --only lock,design,bench,coverage,mutants -j 2``) reported::

   PASS  coverage     3 of 3 items passed, 274 s
   PASS  bench        16 of 16 items passed, 275 s
   PASS  mutants      2 of 2 items passed, 1238 s
           note: survivor 9 (all): rtl/rx_capture.sv:183: bit 10 of the value after 'end else if
           (update_slot[c]) begin' stuck at 1 in 'end else if (channel_hold[c]) begin', in the logic of
           u_core.u_capture.level (Yosys's $mux, pin A, bit 10 of 17)

with ``all pass 93.333 % (at least 85), 28 of 30 caught`` and ``control pass 90 % (at least 70), 18 of 20
caught (2 others proved equivalent)``. The other three survivors are those listed above.

In the mutated netlist the select of this multiplexer is ``update_slot[7]``, so the fault sets bit 10 of
the level of channel 7 in every cycle outside a hold. A quiet channel (mean m below 64, tag 0 or 1) then
keeps a level between 1,024 and 2,047 and reports tag 1 or 2. A louder channel keeps a level up to 1,024
higher, and its next update can cross into the octave above. The fault therefore changes the gain tag,
and nothing else that the level feeds.

Trace of the gain tag
~~~~~~~~~~~~~~~~~~~~~

The tag is bits 2:0 of the history word. The specification gives it no reader. The correlator bank
measures the level of its own window, because the tag moves in whole octaves, and takes I and Q (bits
31:8) through port B. The detector takes the phase difference (bits 7:3) from the write stream, and the
demodulation path keeps bits 31:3 of each port A read (``rx_demod.sv`` line 886). In the model,
``search._unpack`` returns the tag to two callers that both discard it, and ``demod.split_word`` drops it.

A structural trace confirms this for every input. Yosys read the RTL with ``read_slang`` and without
assertions, as the mutant check does, flattened it, mapped it to one-bit gates and split each multi-bit
net, so that a cone follows single bits. The macros, pads and clock gates stay black boxes, read from the
kit's typical Liberty files::

   read_slang --ignore-assertions --top cashew_rx <files of design.json>
   hierarchy -top cashew_rx; proc; flatten; memory; opt_clean; techmap; opt_clean; splitnets
   select -set cone w:*u_capture.level[*] %co*:-RM_IHPSG13_2P_512x32_c2_bm_bist,...

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Output cone of
     - Result
   * - The 136 level bits, not through a macro
     - 1,224 net bits. The named ones are ``level``, ``level_work``, ``tag``, bits 2:0 of
       ``history_word``, bits 2:0 of the port A data registers of all eight channels and ``a_din[2:0]`` of
       each history macro. ``wr_word[2:0]`` has no reader and is removed. No top output, pad or other unit
       is reached.
   * - Bits 2:0 of ``A_DOUT`` and ``B_DOUT`` of the eight history macros, stopped at ``bist_fail_a`` and
       ``bist_fail_b``
     - 368 net bits, among them the output registers ``a_dout[2:0]`` and ``b_dout[2:0]``, the port nets into
       ``rx_capture`` and ``rx_correlator``, and the two BIST fail flags. The demodulation read
       multiplexer has no bits 2:0 left. No top output is reached.
   * - The same bits, not stopped
     - ``host_data``, ``host_tag``, ``host_valid``, ``irq``, ``spi_miso`` and ``jtag_tdo``, through the fail
       flags and the self-test controller
   * - Bit 3 of ``A_DOUT`` and bit 20 of ``B_DOUT``, stopped as above (control)
     - ``host_data``, ``host_tag``, ``host_valid``, ``irq`` and ``spi_miso``

The fail flags are the only way out, and they cannot carry the tag. ``bist_fail_a`` takes
``bist_check_a && (a_dout != {32{bist_expect}})``, and ``bist_check_a`` is high only in the cycle in which
``a_dout`` holds a read of the self-test. March C- writes every address in element 0 before its first read,
so the compare sees only words that the self-test wrote (port B likewise, through its BIST port).

Two trials showed the same at the pins. In the model, ``capture_channel`` was replaced by a copy whose
stored level has bit 10 set after every update, on all eight channels. The tag changed in 17,021 of the
24,800 history words of ``workload`` (14,806 of 28,008 in ``lowsnr``, 15,992 of 16,000 in ``noise``), and
no stream or counter of the six scenarios changed. In a copy of the RTL the fault was written into all
eight channels::

   end else begin
     level[c] <= (update_slot[c] ? level_work : level[c]) | 17'h00400;
     if (update_slot[c]) count[c] <= count_next;
   end

and all eleven runs passed. A second copy with a fault-free shadow of the level counted the history
words whose tag differed, 17,029 of 24,800 in ``workload`` and 14,813 of 28,008 in ``lowsnr``. These
counts lie within 18 words of the model's in the five scenario runs, because the RTL level holds bit 10
already before the first sample of a channel and the model's only after it. In the ``bist`` run the
memories held such words from the noise sent before the self-test (in the ``jtag`` run, which sends only
noise, every word differed), and all 20 results passed. A scenario with quieter channels would change more tags and still no output.

No output can change, for any input, so no test at the pins can catch this mutant. The sign-off proof
cuts out instances, so the data pins of the macros count as outputs there, and the cases that the check
sets aside for a RAM cover idle pins and reads that no output uses, not a written bit that no read uses.
The mutant is listed as a weakness. The level estimate and the gain tag of all eight channels (136 level
flops) are checked by no run, and a fault in them can be seen only below the pins, against
``model/capture.py``. The bench and the vectors are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - Measure
     - 0e81a50
     - fba2a88
     - Limit
     - Verdict
   * - Mutants, all modules
     - 29 of 30
     - 28 of 30
     - 26
     - pass
   * - Mutants, control logic
     - 18 of 20
     - 18 of 20
     - 14
     - pass
   * - Lines covered
     - 98.0%
     - 98.0% (4,002 of 4,083)
     - 90%
     - pass
   * - Branches covered
     - 97.0%
     - 97.0% (1,531 of 1,579)
     - 90%
     - pass
   * - Runs on the RTL (``rtl_simulation_s``)
     - 22.1 s
     - 22.3 s
     - 40 s
     - pass

The mutant check was run again (``--only lock,design,bench,mutants -j 2``) on commit 6ab1336, which
changes only this record and ``doc/spec/verification.rst``. It gave the same draw, 28 of 30 and 18 of 20
caught, the same four survivors, and 29.4 s for the eleven runs on the RTL, on a busier machine.
``python3 model/check_cases.py`` passes on the 24 files, and ``python3 model/fault_trials.py`` passes.
The gate-level runs were not repeated.

The hunt's search mode
----------------------

A mutant outside sign-off's draw takes out ``rx_detector.sv`` line 637 (commit d81f9b7), the line that picks
the search mode of an SFD hunt::

   old: mode     = r3_ms_active ? r3_ms_mode : r3_setting;
   new: ;

``mode`` then keeps its default, the search of both waveforms, so a hunt on a channel that searches for
FSK alone (by ``CH_MODE`` or by a mode switch to FSK) is cut by an STF result as a hunt in a search of both
waveforms is. Every run passed with it, because no run had an STF during a hunt on such a channel: the
FSK-only channel of ``mixed`` hunts only on its FSK frame, after the ignored OFDM frame has ended.

The ``fskonly`` scenario (verification chapter, FSK-only hunts) puts a second transmitter's STF, 2 dB
stronger, over the preamble of an FSK frame on every channel during its hunt: channels 0 to 3 set to FSK
only, channels 4 to 7 switched to FSK by a mode-switch header. ``model/cases.py`` writes it only when the
model receives every frame as sent and, with hunts that judge the STF whatever the mode
(``hunts_in_both_modes``), loses the frame on exactly the channels of ``FSKONLY_CHANNELS``, all eight. That
check fails on a bad input: with the STF 3 dB weaker than the frame (``FSKONLY_STF_DB = -3.0``) no channel
loses its frame, and the generator stops::

   fault: with hunts that ignore the search mode the search loses frames on channels [], the scenario names [0, 1, 2, 3, 4, 5, 6, 7]
   fskonly not written: 1 faults against the frames sent

The ``mixed`` run plays ``fskonly`` after its own scenario and a reset. ``signoff run signoff/cashew_rx.toml
--only bench`` on the RTL and bench of commit 37fa541 passes 17 of 17 items. The same command on a copy of
that tree with line 637 replaced by ``;`` fails the ``mixed`` run alone, on every channel of ``fskonly``::

   fail run/test=mixed: BENCH FAIL mixed: case fskonly channel 0 type 0: 20 bytes, expected 4

Channel 0 sent five detect records for the model's one, no channel sent its frame's header or payload,
channels 4 to 7 sent a second status record, and DETECT_COUNT and FRAME_COUNT read 37 and 0 against the
model's 12 and 8. The function checks at commit 37fa541 (``signoff run signoff/cashew_rx.toml --only
lock,design,bench,coverage,mutants -j 6``) passed: 28 of 30 and 18 of 20 of the draw caught (one more
control mutant proved equivalent), with the four survivors of the fourteenth whole run, 98.3% of lines and
97.3% of branches covered, and 60.4 s for the twelve runs on the RTL. The ``mixed`` run takes 9.5 s alone
(3.9 s before). The gate-level runs were not made with the new scenario, since no build of this RTL was on
the machine.
