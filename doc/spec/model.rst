Reference model
---------------

The reference model in ``model/`` is written in Python 3 with numpy alone. Each unit model is written to
match its RTL bit for bit, and ``model/chip.py`` joins them into the host output that the whole chip must
produce for a given set of sample streams. The testbench compares the RTL with this output.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Content
   * - ``capture.py``
     - History words of one channel (``capture_channel``)
   * - ``preamble.py``
     - STF and FSK waveforms, SFDs, FSK and mode-switch PHRs, reference taps and detector settings
   * - ``search.py``
     - Correlator bank and detector of one channel (``search_channel``)
   * - ``ofdm.py``
     - OFDM LTF, PHR and data symbols
   * - ``demod.py``
     - Demodulation path of one frame job (``demod_frame``)
   * - ``fec.py``
     - Encoders, interleavers, OFDM PHR, soft demapper and Viterbi decoder
   * - ``frames.py``
     - Test frames and the channel between transmitter and chip
   * - ``chip.py``
     - Expected host streams and counters of eight channels
   * - ``cases.py``
     - Scenarios written as bench vectors into ``tests/cases/``
   * - ``check_cases.py``
     - Regenerates the vectors in a scratch folder and compares them with ``tests/cases/``

Chip model
~~~~~~~~~~

For each channel, ``chip.py`` runs ``capture_channel`` on the samples from the first one after reset, then
``search_channel`` with the channel's register settings, then ``demod_frame`` for each frame job in turn.
Detect records form the channel's detect stream, the decoded PHRs its header stream and the PSDU octets
its payload stream. Status records of the detector and of the demodulation path are merged in the order of
the sample at which they arise. At the end, DETECT_COUNT is the number of detect events, FRAME_COUNT the
number of jobs that ended without a status record, and LOST_COUNT the number of status records with code 1
or 4.

A job that reaches the demodulation path while the channel's frame before it is still under way is
dropped with a status record of code 1 and argument 1. The model takes a job to arrive 1 to 3 B + 16
samples after the result that issued it (1 to 4 samples after the sample, for FSK), and a frame to end
between the ready age of its last step and its lost age plus 64 samples. If the two ranges overlap, the
outcome depends on cycle timing, and ``chip.py`` stops with an error that names the job.

The channels are modelled one at a time, so the model does not decide how the demodulation path and the
host port share their time between channels. It therefore never predicts a frame lost on history overrun
(code 1), a detect event lost (code 4) or a lost sample, and it gives no order between different streams.
The scenarios keep the load within the budgets of the throughput table, so none of these should occur. If
a unit model is missing, or a job's frame runs past the end of the stream, ``chip.py`` stops with an error
and writes nothing.

Test frames and channel
~~~~~~~~~~~~~~~~~~~~~~~

``frames.py`` builds frames from the units' own transmit functions. An MR-OFDM option 1 frame is the
640-sample STF, the LTF, one BPSK PHR symbol and the data symbols, coded by ``fec.py`` and modulated by
``ofdm.ofdm_frame_body``. An MR-FSK frame is a 4-octet preamble (the smallest that the standard allows),
the uncoded or coded SFD, the PHR and the PSDU, which is coded and interleaved when the coded SFD is sent,
all modulated by ``preamble.fsk_modulate``. A mode-switch header is a preamble, the uncoded SFD and the
mode-switch PHR with no PSDU. A frame with a failing OFDM header check has the lowest HCS bit inverted.

Every channel carries white Gaussian noise for the whole stream. Each frame is scaled to its SNR against
that noise, rotated by its carrier offset and a random phase, and added from its start sample. The result
is rounded to 12-bit I and Q. Levels are the RMS of the complex sample in dB relative to 2048 LSB (dBFS).

A scenario can also give a frame a transmitter clock offset in ppm (``Burst.ppm``) and a channel a DC
offset or CW tones (``frames.Tone``, a DC offset being a tone at 0 Hz). A positive offset is a fast
transmitter, whose samples arrive ppm closer together, so received sample n lies at transmitted time
n (1 + ppm 10^-6). The waveform is resampled with a 64-tap Kaiser-windowed sinc, because a cubic
interpolator loses several dB on the outer OFDM tones (0.41 of the sample rate). The carrier offset that
comes with the clock offset is ``frames.clock_offset_hz(ppm)``, taken at 868 MHz, and the scenario sets
it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Setting
     - Value
   * - Noise
     - -52 dBFS on every channel
   * - SNR
     - 20 to 26 dB over the whole 1.333 MHz sample bandwidth, drawn for each frame
   * - Carrier offset, OFDM
     - up to ±34.72 kHz (40 ppm at 868 MHz), drawn for each frame unless a scenario sets it
   * - Carrier offset, FSK
     - up to ±10 kHz
   * - First frame start
     - at least 115 samples after reset, 20 beyond the blind interval of 12 B - 1 = 95 samples at B = 8
   * - Last frame end
     - at least 300 samples before the end of the stream
   * - Clipping
     - none. Generation stops if a sample would clip.

FSK frames stay within ±10 kHz because the FSK path removes only the coarse offset of ``job_cfo``, which
the rounding of the phase differences biases, and an offset near the 25 kHz deviation turns the bits of one
sign into the other.

Every draw comes from a fixed seed, so every file is reproduced exactly. The frame contents, start samples,
SNRs, offsets and phases of a scenario come from ``numpy.random.default_rng(seed)`` in a fixed order, and
the noise of channel ``c`` from ``default_rng([seed, c])``.

Scenarios
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 13 7 11 69

   * - Scenario
     - Seed
     - Samples a channel
     - Content
   * - ``workload``
     - 11
     - 3,100
     - One frame on every channel at a random start: three OFDM BPSK, three OFDM QPSK and two uncoded FSK
   * - ``mixed``
     - 12
     - 3,900
     - Channel 0: a mode switch to OFDM, then the announced OFDM frame. Channel 1: a mode switch to FSK
       mode 1 whose frame never comes, then an OFDM frame after the time-out (MS_TIMEOUT is 300). Channels
       2 and 3: OFDM at +34.72 kHz and -34.72 kHz, then on channel 3 a frame with a failing header check.
       Channels 4 and 5: coded and uncoded FSK. Channel 6: two OFDM frames 150 samples apart. Channel 7:
       set to FSK only (CH_MODE 0x8000), an OFDM frame that must be ignored, then an FSK frame.
   * - ``alldetect``
     - 13
     - 1,800
     - OFDM frames starting at sample 155 on all eight channels, BPSK on even and QPSK on odd channels
   * - ``noise``
     - 14
     - 2,000
     - Noise alone. Generation also restarts the model at 16 points of each channel's stream and requires
       that no detection is found from any of them.
   * - ``faults``
     - 31
     - 15,200
     - Frames that the search, the job scheduling and transmitter clock offsets can lose, one kind on each
       channel, at noise levels of 4 to 20 LSB (table in the verification chapter)
   * - ``fskonly``
     - 1
     - 5,259
     - One uncoded FSK frame a channel with an 8-octet preamble and a second transmitter's STF, 2 dB
       stronger, over that preamble during the SFD hunt. Channels 0 to 3 are set to FSK only (CH_MODE
       0x00AA), and channels 4 to 7 search for FSK alone after a mode-switch header that announces FSK.

The ``lowsnr``, ``load``, ``offsets``, ``jumps`` and ``restarts`` scenarios are described in the
verification chapter. The file layout of every scenario is given in ``tests/cases/README.rst``.

Regenerating the vectors
~~~~~~~~~~~~~~~~~~~~~~~~

From the repository root, write every file with::

    python3 model/cases.py --out tests/cases

and compare the committed files with a fresh generation with::

    python3 model/check_cases.py

which fails on any missing, extra or different file. Regenerate and commit the vectors whenever a unit
model changes.

``cases.py`` also compares what the model receives with what was sent and prints each difference as a
note: a missed or extra detection, a job start away from the LTF or PSDU start, or wrong header or payload
bytes. The files hold what the model receives in every case, because the bench checks the RTL against the
model and not against the transmitter. The ``faults``, ``offsets``, ``jumps``, ``restarts`` and
``fskonly`` scenarios are strict. Their differences are faults, and their files are written only when there
are none, or with ``--allow-faults``.

To run clean frames of every kind through the unit models on their own, use::

    python3 model/chip.py --seeds 1 2 3 --level -30 --snr 30 --offset 34700

which prints one line for each frame and fails if any frame is missed or decoded wrongly.
