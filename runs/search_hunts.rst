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
