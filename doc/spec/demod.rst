Demodulation front end
----------------------

One path serves every active frame of the eight channels. ``rx_demod`` keeps a context for each channel's
frame, reads the frame's samples from the history memory one OFDM symbol or one FSK block at a time, and
hands soft items to the demapper. OFDM symbols pass ``rx_fft``, which derotates the samples, runs a
128-point FFT through the two FFT buffers, keeps the channel estimate of every frame in the buffers' spare
words and corrects the common phase of each symbol from its pilots. FSK blocks are integrated in
``rx_demod`` itself.

The reference model is ``model/demod.py``. Its ``demod_items(words, job, phr_result)`` returns the item
stream and status records of one frame from the channel's history words, and ``demod_frame(words, job,
fec)`` runs the frame on through the decoder model to host records. The transmit side of MR-OFDM is
``model/ofdm.py`` (``ofdm_ltf``, ``ofdm_symbol``, ``ofdm_frame_body``). The RTL matches the model item
for item and bit for bit.

Frame jobs
~~~~~~~~~~

The detector hands over a frame with a job. ``rx_demod`` takes every job one cycle after it is offered
(``job_ready`` is 1 for one cycle), whatever its channel. If the channel is free, the job starts a frame
in the channel's context. If the channel still has a frame under way (its context is active or one of its
steps is running), the job is dropped with a status record of code 1 and argument 1, and the frame under
way goes on. A detection during a frame, such as a collision gives, therefore costs only the new frame of
that channel and never delays the jobs of other channels. ``job_ready`` stays 0 while the record of a
dropped job waits to be sent.

A frame is under way from its job until its last step has ended, its PHR has failed or it has been lost.
A job that arrives after the last step of the channel's frame is ready, but before that frame would be
lost, can find the channel free or busy. The outcome depends on the cycle timing of the steps and is
free.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Use
   * - ``job_start``
     - For OFDM, the sample index of the first LTF sample, including the LTF's cyclic prefix. For FSK,
       the index of the first sample of the first PSDU bit.
   * - ``job_cfo``
     - Carrier offset, signed, in units of 2 pi/4096 rad per sample. The received signal is taken to turn
       by +``job_cfo`` every sample. For OFDM it is the coarse estimate from the short training field,
       which the first step of the frame refines. For FSK it is the mean phase difference per sample in
       the same unit, which is 1/128 of the LSB (pi/16) of the history word's phase difference, or 0
       when no estimate is made.
   * - ``job_coded``
     - The FSK PSDU is convolutionally coded.
   * - ``job_length``
     - PSDU octets of an FSK frame. OFDM frames take the length from the decoded PHR.
   * - ``job_phr``
     - The 16 FSK PHR bits, passed on with the first item.

``rx_demod`` counts each channel's samples from the write stream (``wr_valid``, ``wr_ch``,
``wr_count``). The written count W of a channel is ``wr_count`` + 1 of its latest write. A step at
sample index p has the age W - p, computed modulo 2^24 and read as a signed number.

Steps and scheduling
~~~~~~~~~~~~~~~~~~~~

An OFDM frame runs as a fine offset step, an LTF step, a PHR step and one step for each data symbol. An
FSK frame runs as blocks of 16 bits, the last block holding the rest. A step is ready when all of its
samples are written, and the frame is lost when its oldest sample may already be overwritten:

.. list-table::
   :header-rows: 1
   :widths: 22 22 26 30

   * - Step
     - Samples from p
     - Ready at age
     - Lost above age
   * - Fine offset or LTF
     - 320
     - 320
     - 544
   * - PHR or data symbol
     - 160
     - 160
     - 512
   * - FSK block
     - up to 432
     - 432, the last block too
     - 496

The lost ages leave 16 samples of margin against the 512-word history after the first sample that the
step reads (offset 48 in the fine offset and LTF steps, 16 in a symbol, 0 in an FSK block). The clock
drift can move a symbol's window by one sample either way, which leaves 15 to 17 samples. An FSK block of
16 bits spans 426 or 427 samples, and up to 432 when the bit timing loop lengthens its bits. When several
frames wait for the path together and it cannot serve them all in time, which of them are lost depends on
the cycle timing of the steps and is free. Each lost frame gives its own status record with code 1 and
argument 0, and its context is freed.

The scheduler visits the channels in turn, three cycles each: the first copies the channel's context
into registers, from which the scan and the step take it. A ready FSK block starts at once. A ready
OFDM step starts only after a full pass of eight channels has found no ready FSK block, and then the
first ready OFDM channel after the one served last is taken. FSK blocks go first because their window
between ready and lost is the shortest (64 samples, about 5,600 cycles). Steps never overlap: the next
step starts after the previous one has delivered its last item.

After the PHR step the frame waits for ``phr_valid`` from the decoder. With ``phr_ok`` = 1 the context
takes ``phr_length`` and ``phr_qpsk``, and the frame has ceil((8 L + 6) / N) data symbols, where N is
48 bits for BPSK and 96 for QPSK. With ``phr_ok`` = 0 the frame ends with a status record of code 2. A
``phr_valid`` for a channel that is not waiting is ignored.

Status records (``stat_valid``, ``stat_ch``, ``stat_record``) carry the code in bits 15:8 and the
argument in bits 7:0:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Code
     - Argument
     - Meaning
   * - 1
     - 0
     - the frame was lost because its samples were overwritten before they were read (overrun)
   * - 1
     - 1
     - the job was dropped because its channel still had a frame under way
   * - 2
     - 0
     - PHR error

One record is sent in a cycle. A PHR error goes before a dropped job's record, which goes before an
overrun. An overrun that has to wait is found again on the next pass.

History reads
~~~~~~~~~~~~~

``rx_demod`` reads through ``dem_rd_*`` with the address ``index mod 512``. The request, channel and
address come from registers, and the word returns three cycles after the grant. An LTF or symbol read is
requested at most every other cycle, since ``rx_fft`` derotates one sample in two cycles. Reads of the
fine offset step and of FSK blocks follow each other in every cycle that port A grants. A request is
held until it is granted.

MR-OFDM option 1
~~~~~~~~~~~~~~~~

The design receives MR-OFDM option 1 at 1.333 MS/s with a 128-point FFT (10.417 kHz tone spacing).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Symbol
     - 32 samples of cyclic prefix and 128 samples, 120 us
   * - LTF
     - the last 64 samples of the LTF symbol, then the symbol twice (320 samples)
   * - Active tones
     - -52 to -1 and 1 to 52 (104 tones)
   * - Pilot tones
     - -38, -26, -14, -2, 10, 22, 34, 46, each carrying +1 in every symbol
   * - Data tones
     - the other 96 active tones, mapped in increasing tone order
   * - LTF tones
     - the standard's option 1 LTF signs (``ofdm.LTF_SIGNS``)
   * - PHR symbol
     - one BPSK symbol of 96 coded bits
   * - Data symbols
     - BPSK (96 coded bits) or QPSK (192 coded bits, the first of each pair on I)
   * - Mapping
     - bit 0 gives +1 and bit 1 gives -1. QPSK points are scaled by 1/sqrt(2) on the transmit side.

The design departs from IEEE 802.15.4g, MR-OFDM PHY, in these points:

- The pilots stay on the tones of the standard's first pilot set in every symbol, and carry +1 instead of
  the PN9 pilot sequence.
- There is no frequency repetition, so BPSK data runs at rate 1/2 without spreading and the PHR fills one
  symbol instead of the standard's repeated PHR symbols.
- Only BPSK and QPSK at rate 1/2 are received. MCS levels with 16-QAM or rate 3/4 are not supported.
- Scrambling, the tail and pad fields and the interleaver belong to the decoder. This unit sees
  interleaved coded bits only.

Symbol windows
~~~~~~~~~~~~~~

Each FFT window starts 16 samples early inside the cyclic prefix. The detector places ``job_start`` on
the first LTF sample or up to 16 samples early, so a window starts 16 to 32 samples before the end of the
prefix and always stays inside the symbol and its prefix. With ``job_start`` 16 samples early no prefix is
left for the delay spread of the channel on the early side. For a frame at ``job_start`` = s the windows
are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Window
     - Samples
   * - LTF, first repetition
     - s + 48 + n, n = 0 to 127
   * - LTF, second repetition
     - s + 176 + n
   * - Symbol k (k = 0 is the PHR)
     - s + 320 + 160 k + 16 + w(k) + n

w(k) is the window shift of symbol k from the clock drift, given below, and is 0 for a transmitter
without clock offset. The early start turns tone f by -2 pi f d/128 for an advance of d samples. The LTF
and every symbol share d, so the channel estimate takes this slope in. In the model, frames of 5, 11 and
60 octets at +-34.7 kHz and 6 to 30 dB SNR decoded at every ``job_start`` from 0 to 16 samples early,
with ``job_cfo`` from the search model (6,120 runs).

Clock drift
~~~~~~~~~~~

A transmitter derives its carrier and its sample clock from one reference, so its carrier offset tells
you its timing offset. At 868 MHz an offset of v units of 2 pi/4096 rad per sample is a clock offset of
v x 1.3333 MHz / (4096 x 868 MHz), and the frame drifts by 6.0 x 10^-5 v samples per symbol. At 40 ppm a
2,047-octet BPSK frame (343 symbols) has drifted 2.2 samples by its last symbol, which would turn tone 52
by 5.6 rad. ``rx_demod`` therefore moves the window by whole samples and ``rx_fft`` removes the rest as a
phase slope over the tones.

Each OFDM frame has a drift accumulator a, a 22-bit two's complement number in units of 2^-22 sample,
which the job clears. Before each PHR or data symbol the frame adds 252 v', with v' read as a signed
12-bit number, where v' is the offset from the fine offset step. A sum of 2^21 or more is reduced by 2^22 and gives a carry c = +1, a sum below
-2^21 is raised by 2^22 and gives c = -1, and otherwise c = 0. The carry moves the window of this symbol
and of every later one by -c samples, so w(k) is minus the sum of the carries of symbols 0 to k. The
derotation phase follows the sample index as before. The offset that remains,

- r = (a + 2^16) >> 17, from -16 to 16 in units of 1/32 sample,

is passed with the step as ``fft_slope`` and turns the tones as given under Pilot phase correction. At
symbol k the accumulator holds 160 (k + 1) samples of drift, while the window centre lies 224 + 160 k
samples after the midpoint of the two LTF repetitions that the estimate holds. The 64 samples of drift
left out come to 0.003 sample at 40 ppm.

The factor 252 gives the drift at 868 MHz within 0.13%. A receiver on another band sees the carrier
offset scaled by its own carrier frequency, so the drift is misjudged by that ratio. On 902 to 928 MHz it
is overestimated by 4 to 7%, which leaves 0.15 sample at the end of the longest frame at 40 ppm (0.4 rad
on tone 52). In the model, 2,047-octet BPSK and QPSK frames at +-40 ppm with a 915 MHz carrier
(+-36.6 kHz) were received at 42 dB SNR. Far from 868 MHz the error grows: with a 470 MHz carrier the
drift is underestimated by 46%, and the same frames at 40 ppm were lost.

Fine carrier offset
~~~~~~~~~~~~~~~~~~~

The first step of an OFDM frame reads the two LTF repetitions in pairs, s + 48 + n and then s + 176 + n
for n = 0 to 127, and passes nothing to ``rx_fft``. Let a1, b1, a2 and b2 be the signs (-1 for a
negative value, else +1) of I and Q of the first and the second raw sample of a pair. The step sums

- C_re = sum of (a1 a2 + b1 b2) / 2
- C_im = sum of (a1 b2 - b1 a2) / 2

in 9 bits, so each pair adds -1, 0 or +1 to each sum. The vectoring CORDIC of the pilot phase
correction, without its pre-shift, gives the angle t of (C_re, C_im) in units of 2 pi/4096, which is the
phase turn over 128 samples. With v = ``job_cfo``, the rest of the frame is derotated with

- v' = (v + ((r + 64) >> 7)) mod 4096, where r = ((t - 128 v) mod 4096) read as a signed 12-bit number

in place of v. The detector's estimate may thus be off by up to 16 units either way. In the model at
6 dB SNR, 60-octet QPSK frames (20 at each error) all decoded with ``job_cfo`` off by up to 12 units,
against 2 units without this step. The step took 297 to 298 cycles with only the capture writes
competing for port A, measured with a CORDIC of one cycle a step. The CORDIC now takes two cycles a step
(see Cycles), so the step takes 9 cycles more (306 to 307), which is counted and has not been measured
again.

Derotation
~~~~~~~~~~

A sample at offset m = index - s gets the phase phi = (v' m) mod 4096 and the table index
k = ((phi + 16) >> 5) mod 128. It is multiplied by W(k) = c(k) - j s(k), with c(k) and s(k) the cosine
and sine of 2 pi k/128 in units of 1/256 from a table of round(256 sin(2 pi i/128)), i = 0 to 32,
saturated at 255 and unfolded by quadrant. With x = I + jQ:

- re = (I c + Q s + 16) >> 5
- im = (Q c - I s + 16) >> 5

All shifts are arithmetic. The result is 16 bits wide with three fraction bits, so a full-scale sample
keeps its 12 bits. For the LTF the two repetitions of each n are derotated separately and averaged as
(a + b + 1) >> 1, component by component.

FFT
~~~

The FFT is a radix-2 decimation in frequency over 7 stages, one point per memory word. The 128 points are
written in natural order to addresses 0 to 127 of buffer b = ch[0], where ch is the frame's channel.
Stage t (t = 0 to 6) reads the buffer that stage t - 1 wrote and writes the other one, so the result lands
in buffer 1 - b. With span d = 64 >> t, each pair i, i + d (bit 6 - t of i clear) gives

- out[i] = (x[i] + x[i + d] + 1) >> 1
- out[i + d] = ((x[i] - x[i + d]) W((i mod d) << t) + 256) >> 9, per component with the products as in
  the derotator

which is the FFT scaled by 1/2 in every stage, so the output is the 128-point DFT divided by 128. The
largest table magnitude is 256.56, so a point grows by at most 0.22% and one rounding step a stage. From
the largest derotated magnitude (23,170) no component can reach 2^15 in seven stages, and no stage needs
saturation. Tone f is found at the bit-reversed address of f mod 128.

A stage reads one word per cycle, top then bottom of each pair. The selected read word is registered
before the butterfly adders, and the two results of a pair are written 7 and 8 cycles after its first
read, since the multiplier registers its products before the sum. The next stage starts 7 cycles after
the last read, so that it reads only written words, and a stage takes 135 cycles.

The multiplier's operand multiplexers take the phase (load, stage or pilots) from flags registered one
cycle behind the step sequence, and the tone read multiplexers take the buffer select from a register
one cycle behind ``ch[0]``. Each group of operand multiplexers (twiddle index, coefficients, real and
imaginary data) has its own kept copy of the flags, and each 16-bit field of the read data (y real,
y imaginary and the four estimate lanes) its own copy of the select. The copies are equal, so no cycle
changes, and each drives only the loads that are placed together.

Channel estimate
~~~~~~~~~~~~~~~~

After the LTF FFT, two passes read the 104 active tones. Let v be the tone multiplied by its LTF sign.
The first pass finds the largest magnitude M of any component of any v. The frame exponent is
e = max(0, bits(M) - 7), where bits(M) is the number of significant bits. The second pass writes

- h = sat8((v + r) >> e), r = 2^(e-1) for e > 0, else 0

for each component, saturated to -128 to 127. The estimates of active tone a (0 to 103 from tone -52
upwards) go to word 128 + 26 (ch >> 1) + (a >> 2) of buffer b, in bits 16 (a mod 4) + 15 to 16 (a mod 4)
(h real in the upper byte). Channels 0, 2, 4 and 6 use buffer 0, channels 1, 3, 5 and 7 buffer 1, and a
channel's estimates stay until its next LTF. The exponent of each channel is kept in a register.

Pilot phase correction
~~~~~~~~~~~~~~~~~~~~~~

A PHR or data symbol is read from buffer 1 - b while its estimates come from buffer b. The eight pilot
tones are read first and summed to P = sum of Y conj(h) (full precision, 28 bits). The angle of P is
taken by a vectoring CORDIC on (P_re >> 8, P_im >> 8): a vector with negative real part is first turned
by pi (angle 2048), then nine steps i = 0 to 8 turn it towards the real axis by atan(2^-i) in units of
2 pi/4096 (512, 302, 160, 81, 41, 20, 10, 5, 3), in the direction of the sign of the imaginary part
(zero counts as positive). The shifts are arithmetic and the angle z is kept modulo 4096. With the
symbol's remaining timing offset r (see Clock drift), data tone f gets the correction index

- q(f) = ((z + (f - 4) r + 16) >> 5) mod 128

and is turned by W(q(f)) and scaled by the frame exponent:

- y = sat12((Y W(q(f)) + 2^(7+e)) >> (8 + e)), per component

The term (f - 4) r removes the phase slope 2 pi f r/4096 of the timing offset. It is taken about tone 4
because the pilots lie in pairs about tone 4 (-38 and 46, -26 and 34, -14 and 22, -2 and 10), so the
pilot sum already holds the slope's phase at tone 4. The pilots themselves are not turned.

and sent with the tone's estimate h. The demapper forms y conj(h). Each symbol measures its own common
phase, so the error that remains in v' does not build up over long frames.

Items to the demapper
~~~~~~~~~~~~~~~~~~~~~

An OFDM symbol gives one item for each of its 96 data tones, in increasing tone order. An FSK block gives
one item per bit. The bits of an FSK frame follow one another from s, each N = 26 or 27 samples long. The
boundary at the start of a bit lies t thirds into its first sample (t = 0, 1 or 2, with t = 0 at s).
With the bit's move m (-1, 0 or +1, given under FSK bit timing), the bit has N = 27 samples when
t - m >= 1 and 26 otherwise, and the next boundary lies at t' = (t + 2 - m) mod 3. While m stays 0, bit n
covers the samples from s + floor(80 n / 3) to s + floor(80 (n + 1) / 3) - 1. The item carries the sum
of the bit's phase differences (history word bits 7:3) less the carrier offset of the bit:

- y = sum - ((N v + 64) >> 7), with v = ``job_cfo``

The sum and the correction each fit in 10 bits, so y fits the 12-bit item without saturation. An uncoded
FSK frame has 8 L bits and a coded one 2 (8 L + 3 + 5) bits (tail and pad included), L being
``job_length``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Field
     - OFDM
     - FSK
   * - ``dm_y_re``, ``dm_y_im``
     - y of the tone
     - y of the bit, and 0
   * - ``dm_h_re``, ``dm_h_im``
     - h of the tone
     - 0
   * - ``dm_phr``
     - 1 in the PHR symbol
     - 0
   * - ``dm_first``
     - first item of the PHR symbol
     - first item of the first block
   * - ``dm_sym_last``
     - last tone of a symbol
     - last bit of a block
   * - ``dm_frame_last``
     - last tone of the last data symbol
     - last bit of the frame
   * - ``dm_qpsk``
     - 1 in QPSK data symbols
     - 0
   * - ``dm_coded``
     - 1
     - ``job_coded``
   * - ``dm_fsk_phr``, ``dm_fsk_length``
     - 0
     - ``job_phr`` and ``job_length`` with ``dm_first``, else 0

A frame that ends on a PHR error or an overrun has no item with ``dm_frame_last``. Its next frame on the
channel starts with ``dm_first``. The items of one step are never mixed with those of another step.

FSK bit timing
~~~~~~~~~~~~~~

The FSK bit boundaries follow the transmitter clock with a loop on the bit edges. Let h(n) be the sum of
the phase differences of the first four samples of bit n and g(n) that of its last four, and let bit n be
1 when its y is 0 or more. When bit n differs from bit n - 1, the edge sum

- E = g(n - 1) + h(n) - ((8 v + 64) >> 7)

is near 0 with the boundary between them in place. A boundary that is early gives E the sign of bit
n - 1, one that is late the sign of bit n. The loop sum L, 10 bits wide, takes L + E when bit n - 1 is 1
and L - E when it is 0. A result of 64 or more gives bit n + 1 the move m = -1, which puts its end and
every later boundary one third of a sample later, and a result of -64 or less gives m = +1. L restarts at
0 after a move and otherwise keeps the result. The first bit of a frame, and a bit equal to the one
before, leave L as it is and give the next bit m = 0. L, the last bit value, g of the last bit and the
move for the next bit are kept in the frame's context between blocks, and the job clears them.

The loop is used in place of the carrier offset because ``job_cfo`` of an FSK job is the mean of the
phase difference after its rounding to pi/16, which does not scale with the offset. At 10 kHz (30.7
units) it was 59 to 63 at 42 dB SNR and 25 to 41 at 14 to 24 dB in the model, so it cannot give the
drift as the OFDM offset does. At the FSK limit of +-10 kHz (11.5 ppm at 868 MHz) the boundaries drift
one third of a sample every 1,090 bits, 0.38 bit over a 2,047-octet coded PSDU (32,768 bits), and the
loop moves them about 30 times. The sums of four samples cover the part of each bit where a misplaced
boundary shows, and the limit of 64 holds the moves that noise causes to about one in 350 bits at 4.4 dB
SNR. In the model at that SNR (noise 300 LSB rms, signal 500 LSB), 2,047-octet coded frames at +11.5 ppm were received in 3 of 4 runs with
the loop and in none of 4 without it, at 0 ppm in 2 of 4 and 1 of 4, and at -11.5 ppm in none of 2
either way.

Interface between rx_demod and rx_fft
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Signal
     - From
     - Meaning
   * - ``fft_start``, ``fft_ch``, ``fft_ltf``
     - rx_demod
     - Start a step for the channel, LTF or symbol. Sent only while rx_fft is idle.
   * - ``fft_slope``
     - rx_demod
     - Remaining timing offset r of the symbol in units of 1/32 sample, signed 6 bits, valid with
       ``fft_start``. 0 for the LTF.
   * - ``fft_in_valid``, ``fft_in_re``, ``fft_in_im``, ``fft_in_phase``
     - rx_demod
     - One sample with its derotation index k, at most every other cycle. A symbol has 128 samples, the
       LTF 256 in pairs (first repetition, then second, for n = 0 to 127).
   * - ``fft_out_*``
     - rx_fft
     - Data tones with ready and valid: y, h and ``fft_out_last`` on the 96th tone.
   * - ``fft_done``
     - rx_fft
     - One cycle after the step's last item has left, or after the last estimate word of an LTF.

Cycles
~~~~~~

A symbol step takes 256 cycles of reads, 7 x 135 = 945 cycles of stages, about 50 cycles for the pilots
and the angle and about 220 cycles for the data tones. The vectoring CORDIC (``rx_fft_angle``, one in the
FFT for the pilot correction and one in the demodulator for the fine offset step) takes two cycles a step, 18 for its nine steps:
the first cycle registers the shifted operands and the second adds them, since the shifter and the
22-bit adder in one cycle missed the period at the slow corner. The two shared multipliers need two
cycles for each complex product, and the four-entry output queue holds a tone back while four are under
way. In simulation with the port granting every read but the capture writes, a symbol step took 1,482 to
1,484 cycles from ``fft_start`` to ``fft_done``, an LTF step 1,725 to 1,727 cycles and a fine offset step
297 to 298 cycles. These figures were measured with 134-cycle stages and a CORDIC of one cycle a step.
The read word register adds one cycle to each stage and the two-cycle CORDIC step 9 cycles to each
angle, so a symbol step now takes 16 cycles more (1,498 to 1,500), an LTF step 7 more (1,732 to 1,734)
and a fine offset step 9 more (306 to 307); these are counted and have not been measured again. With
eight OFDM channels a symbol arrives every 14,160 cycles on each, so eight steps and their scans (about
8 x 1,523 = 12,184 cycles) use 86% of the time, and a step may take 1,770 cycles on average. The fine
offset and LTF steps of a frame, with two scans, take about 2,090 cycles against the 3,540 of the two
symbols of air time that the LTF spans.

Memory use
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Phase
     - Buffer b = ch[0]
     - Buffer 1 - b
   * - Load
     - write points 0 to 127
     - idle
   * - Stage t
     - read (t even) or write (t odd)
     - write (t even) or read (t odd)
   * - LTF passes
     - write estimate words
     - read tones
   * - Pilots and data tones
     - read estimate words
     - read tones

Each buffer sees at most one access a cycle. While ``rx_hold`` is 1 every memory enable of ``rx_fft`` is
0. The history request register clears at the first edge of ``rx_hold``, and ``rx_capture`` grants no
read while ``rx_hold`` is 1.

Reset and rx_hold
~~~~~~~~~~~~~~~~~

``rst_n`` and ``rx_hold`` clear every context, the write counts, the scheduler and the FFT sequence.
Frames under way are dropped without a status record, and the estimates in the buffers are no longer
used, since every frame starts with its own LTF. Data registers whose contents are qualified by a
cleared valid or state bit keep their values through ``rx_hold``.

In the chip both units take ``rx_hold`` from their own registers in ``rx_core``, one cycle after the
chip's ``rx_hold``, and ``rx_core`` gates the FFT buffers' enables with the chip's ``rx_hold`` itself.

Each channel's context and write count sit behind their own clock gates. Both gates are held open while
``rst_n`` is low and in the first cycle after it. The contexts hold in that cycle, and the write counts are
cleared again. Without this a simulation that starts with ``rst_n`` already low would keep the start
values of these registers, because no clock edge reaches them until the channel's first job or sample.
