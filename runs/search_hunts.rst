SFD hunts on DC offsets and tones
=================================

Faults
------

Two faults of the search, found in the RTL of commit fa35e96 (release 1.3) by simulation at the pins.

1. A DC offset or a CW tone about as strong as the noise keeps raising FSK detections, since the FSK
   preamble has a non-zero mean and spectral lines near 25 kHz. Each detection that decided FSK started an
   SFD hunt, during which the channel did not search, and the hunt ended early only on ``res_jump``, which
   gain rule 1 raises for a level an octave above G. Weaker frames that started inside such a hunt were
   never detected.
2. A second gain jump in one hunt overwrote the armed cut with its own index + 40 when its result came
   before the write side reached the first mark. At 16 lanes the later result arrives about when the write
   side passes the first mark, so channels 0 to 3 ended the hunt at the second jump and channels 4 to 7 at
   the first; at 8 lanes every channel took the second.

Mend
----

Commit 4d819cf changes ``rx_detector.sv`` and ``model/search.py`` together:

- During a hunt, a result that would send an STF detect event in search arms the hunt cut, as
  ``res_jump`` does. The hunt ends 40 samples later on the write side, and the channel searches again from
  that result on, so the frame is detected in its own track.
- An armed cut keeps its mark until the next detection clears it. Without this, every STF result of a
  frame would push the mark on by one result, and the hunt would not end while the STF lasted.

The search chapter (New bursts) gives the rules and the verification chapter the two new scenarios.

Bench
-----

``signoff run signoff/cashew_rx.toml --only design,bench`` with the vectors and bench of commit 4d819cf:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Run
     - RTL of commit 4bb91c2
     - RTL of commit 4d819cf
   * - ``lowsnr`` (then ``offsets``)
     - BENCH FAIL: case offsets channel 0, detect record byte 4 is 0xc0, expected 0xbf
     - pass
   * - ``alldetect`` (then ``jumps``)
     - BENCH FAIL: case jumps channel 0, detect record byte 4 is 0x4c, expected 0x44 (index 1,551 for
       1,549)
     - pass
   * - other ten runs
     - pass
     - pass

All twelve runs took 75.2 s together on the mended RTL, with the layout of that RTL running beside them.
The ``offsets`` generator refuses the old model: with the search of commit 4bb91c2, 8 of the 12 frames on
channels 0 to 5 get no OFDM job.

Model trials
------------

``python3 model/offset_trials.py`` (seeds 1 to 4, three frames a channel, channels 0 to 5, 72 frames in
all). The OFDM frames are at 40 to 44 LSB over 20 LSB of noise, with a DC offset or a tone of 20 LSB. Run
with ``model/search.py`` of commit 4bb91c2 in place of the mended one, the same script gives the first
column.

.. list-table:: OFDM frames found by the search, of 72
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Lanes
     - Commit 4bb91c2, offset or tone
     - Commit 4d819cf, offset or tone
     - Neither
     - Noise of equal power
   * - 8
     - 26
     - 71
     - 72
     - 66
   * - 16
     - 28
     - 71
     - 67
     - 57

Of the frames found, 59 (8 lanes) and 57 (16 lanes) decode without error, against 59 and 53 over noise of
the power of the noise and the offset together. The same draws with FSK frames show that an FSK frame which
raises the level by less than an octave is still lost to such a hunt: 46 of 72 found at 48 to 52 LSB and 8
lanes, against 55 over noise of equal power.

The largest m against the STF over 30 FSK frames at 3 to 40 dB SNR was 520 at 8 lanes, 313 at 12 and 240
at 16, against the STF threshold of 1000, so an FSK frame does not cut its own hunt.

Other lane counts
-----------------

The bench runs at 8 lanes only and may not override parameters. In a scratch copy of the repository
(not committed), the bench was given a ``LANE_COUNT`` parameter and the vectors of ``jumps`` and ``offsets``
were written at 12 and 16 lanes, and Verilator runs compared the RTL with the model:

- ``jumps`` at 16 lanes: the gain jumps fall at results 1,503 and 1,519, and all eight channels send the
  frame's detect record at 1,543, as the model does. A monitor bound into ``rx_detector`` showed the second
  jump arriving inside the hunt on channels 0 to 3 and after its end on channels 4 to 7, so the pass
  schedule does differ by channel. Six other starts at 16 lanes, two other clock periods (6.0 and 7.5 ns),
  five starts at 12 lanes and four at 8 lanes also matched the model on every channel.
- ``offsets`` at 16 and 12 lanes: every stream matched the model. At these lane counts the generator's own
  check refuses the draw, because one job on one channel starts 16 samples after the LTF, so those vectors
  were written with ``--allow-faults``.
- With the old rule put back (a later cut moves the mark), the 16-lane ``jumps`` run lost the frame on
  every channel (the STF results kept moving the mark and the hunt ran to 2,239), and both runs failed.
- The smallest room between the write side and the mark when the first cut arrived was 10 samples at
  16 lanes, 18 at 12 and 26 at 8, in these runs; no worst case was derived.

Not run: the other bench runs at 12 and 16 lanes (``alldetect``, ``lowsnr`` and ``mixed`` cannot be
written at 16 lanes, their frames end less than 300 samples before the end), and sign-off on those copies.

Hunt restart
------------

Cause
~~~~~

An FSK frame that arrives during a false hunt was lost for a second reason besides the missing cut. The
hunt measures its bit clock (phi) and carrier offset (D) once, over its window, and keeps them for up to
4,000 samples; a preamble pattern moves its start but measures nothing again. A later FSK frame is then
sliced with a clock that has nothing to do with its bits. Traces of the model at 8 lanes, 48 to 52 LSB:

- seed 1, channel 0, frame at sample 8,914: a false detection at 6,456 (FSK m 1,037) decided FSK at 6,536
  with an FSK level code of 64, and its window gave D = -154 and phi = 68. The frame lifted the FSK code to
  76 to 85 at results 8,927 to 9,007, with no jump and no cut. The hunt's bit edges fell 14.7 to 15.3
  samples (0.56 bit) after the frame's own, 20 of the 48 preamble and SFD bits were wrong, and the hunt
  timed out at 10,536 without its SFD;
- seed 1, channel 1, frame at 15,009: the edges were 17.7 to 18.3 samples off; the SFD still matched,
  but the job started at 16,708 instead of 16,716.

Over these draws the FSK code of a frame's onset inside a false hunt rose 5 to 28 codes above the
hunt's level (66 of 68 frames by 11 or more), and a false hunt without a frame rose at most 7.

Mend
~~~~

The hunt keeps an FSK level and restarts its window on a result an octave above it (search chapter, New
bursts). ``model/search.py`` and ``rx_detector.sv`` change together; the detector adds 109 flip-flops
(Yosys on ``rx_detector``, 2,582 to 2,691 bits at 8 and at 16 lanes): ``restart_mark`` (96),
``restart_armed`` (8) and five pipeline bits. The request shares the cut's channel and mark registers, and
the pending restart, the cut and the new level are handed to the next result of the same channel, since the
flags are written two cycles after their result.

With the write side placed at its earliest and at its latest possible sample in the model, 0 of 384
channel runs differed, with 454 restarts.

Model figures
~~~~~~~~~~~~~

``python3 model/offset_trials.py --fsk-only --level L H --lanes 8 16`` (seeds 1 to 4, 72 FSK frames on
channels 0 to 5), offset or tone / neither / noise of equal power:

.. list-table::
   :header-rows: 1
   :widths: 18 12 35 35

   * - Level
     - Lanes
     - Without restart
     - With restart
   * - 40 to 44 LSB
     - 8
     - 17 / 69 / 18
     - 30 / 69 / 17
   * - 40 to 44 LSB
     - 16
     - 15 / 68 / 18
     - 23 / 68 / 22
   * - 48 to 52 LSB
     - 8
     - 46 / 69 / 55
     - 53 / 69 / 55
   * - 48 to 52 LSB
     - 16
     - 51 / 69 / 53
     - 55 / 69 / 53

The OFDM figures of ``model/offset_trials.py --lanes 8 16`` (seeds 1 to 4, and again at seeds 5 to 12)
are the same with and without the restart in every column. A scratch sweep at 48 to 52 LSB over seeds 1
to 16 (288 frames) found 226 (8 lanes) and 228 (16 lanes) with the restart, against 182 and 195 without
and 206 over noise of equal power. A scratch script that follows the search chapter's sensitivity
description (40 frames an entry at -6 to 20 dB, 8, 12 and 16 lanes, FSK and OFDM; 200 frames at 3 and 6 dB
FSK and 0 and 3 dB OFDM at 8 and 16 lanes) gave the same entries with the restart on and off, and no
restart fired there, nor on 200,000-sample streams of an offset or a tone alone. These scratch scripts are
not in the repository; the chapter's own sensitivity draws have no script.

RTL against the model
~~~~~~~~~~~~~~~~~~~~~

A scratch copy of the bench played the FSK draws of ``model/offset_trials.py`` (tones variant, seeds 1 to
4, about 21,000 samples a channel) at 8 and 16 lanes and compared the detector's records and jobs with the
model: all eight scenes matched, with 314 detect records, 131 jobs and 129 restart requests, each followed
by its restart. The RTL of commit 31ce34a gave 20 mismatching lists there, and the mended RTL with the
forward of the previous result's request taken out gave 15 and 13. A directed scratch test of the detector
alone (a request followed two results later by a code an octave higher, a cut followed by a rise, a restart
on the window's last sample, a restart in the time-out sample, a pending restart cleared by a detection, a
cut while a restart is pending, a jump with a rise, a rise on the last result of a pass) passed at 8 and 16
lanes, and failed with each of the in-flight request, the in-flight cut, the cut forward, the detection
clear and the restart forward taken out. Taking out the time-out's precedence over a restart changed no
output, since it only touches registers of a hunt that ends in that sample.

Bench
~~~~~

The ``restarts`` scenario (seed 501, 3,694 samples a channel) plays in the ``alldetect`` run after
``jumps``. Each channel carries one weak uncoded FSK frame of 1 or 2 octets at 42 to 46 LSB, and channels 0
to 5 the offsets and tones of ``offsets``, which raise an FSK detection between samples 186 and 493, so
each frame arrives during a hunt and raises no jump. The generator refuses a draw unless the model finds
every frame, and unless the model without restarts loses exactly the frames of channels 0, 1, 2, 4 and 5.

``signoff run signoff/cashew_rx.toml --only lock,design,bench`` on the RTL of commit 31ce34a::

   FAIL  bench  16 of 17 items passed
     fail run/test=alldetect: BENCH FAIL alldetect: case restarts channel 0 type 0: 4 bytes, expected 8

The hunts on channels 0, 2, 4 and 5 never ended there (no header, no second detect record), channel 1
received wrong bytes, and ``DETECT_COUNT`` and ``FRAME_COUNT`` read 10 and 4 against 14 and 8, as the model
without restarts predicts. With the restart in the RTL all 17 items pass.
