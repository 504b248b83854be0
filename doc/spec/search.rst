Search
------

The search finds MR-OFDM and MR-FSK preambles on all eight channels. The correlator bank ``rx_correlator``
reads each channel's history through port B of its macro and correlates it against the OFDM short
training field and the FSK preamble. The detector ``rx_detector`` compares the results with the
thresholds, sends detect events, decides the mode, confirms FSK frames by their SFD, reads FSK headers
and queues frame jobs for the demodulation path. The reference models are ``model/preamble.py`` (the
waveforms and the reset values of the references) and ``model/search.py``, whose
``search_channel(words, lane_count, cfg)`` returns the detect events, jobs and status records of one
channel from its history words. The RTL matches the model bit for bit.

Preambles
~~~~~~~~~

Both waveforms are taken at 4/3 MS/s, the channel sample rate.

The MR-OFDM option 1 STF used here has the values of the IEEE 802.11a short training sequence placed
on every eighth tone of the 128-point FFT (tone 8m carries the 802.11a value of tone 4m, m = -6 to 6,
m not 0), so its time signal repeats every 16 samples. It is four symbol durations long (640 samples,
480 us), and its last 80 samples are negated. ``ofdm_stf()`` returns it at unit mean power. The LTF
follows it directly.

.. list-table:: STF tones (value times sqrt(104/24))
   :header-rows: 1
   :widths: 30 70

   * - Tones
     - Value
   * - -48, -32, -8, 24, 32, 40, 48
     - 1 + j
   * - -40, -24, -16, 8, 16
     - -1 - j

The MR-FSK mode is 2-FSK at 50 kb/s with modulation index 1 (deviation 25 kHz), continuous phase and
no pulse shaping, 80/3 samples a bit. A 1 bit raises the frequency. Bits are sent in this order:

.. list-table:: MR-FSK frame
   :header-rows: 1
   :widths: 18 18 64

   * - Field
     - Bits
     - Content
   * - Preamble
     - 8 per octet
     - 0x55 octets sent as 0, 1, 0, 1, ... The generator sends 8 octets by default, and the search
       needs at least 4.
   * - SFD
     - 16
     - 0x904E for an uncoded PSDU, 0x6F4E for a coded one (phyMRFSKSFD = 0), most significant bit first
   * - PHR
     - 16
     - always uncoded, see below
   * - PSDU
     - 8 per octet, doubled if coded
     - not read by the search

In this design the FSK PHR is never convolutionally coded and the SFD alone says whether the PSDU is
coded. This deviates from IEEE 802.15.4, where a coded frame also codes its PHR.

.. list-table:: FSK PHR, b0 sent first
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - b0
     - MS, 0 for a normal PHR
   * - b1, b2
     - reserved, sent as 0 and not checked
   * - b3
     - FCS type
   * - b4
     - data whitening
   * - b5 to b15
     - PSDU length in octets, most significant bit first

A PHR with MS = 1 is a mode-switch PHR, which announces the mode of the next frame on the channel. The
design reads it as follows and sends no PSDU after it.

.. list-table:: Mode-switch PHR, b0 sent first
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - b0
     - MS, 1
   * - b1, b2
     - mode switch parameter entry
   * - b3
     - new mode FEC
   * - b4 to b10
     - new mode: page bit (b4), modulation scheme (b5 and b6, b5 the more significant, with 0 SUN FSK
       and 1 SUN OFDM), mode (b7 to b10)
   * - b11 to b14
     - BCH(15,11) check bits of b0 to b10 with generator x^4 + x + 1, b0 the highest power
   * - b15
     - even parity over b0 to b14

``job_phr`` and the FSK header record hold the PHR with b0 in bit 15.

Correlator bank
~~~~~~~~~~~~~~~

The bank has B = ``LANE_COUNT`` lanes (8 to 16) and a window of K = 11 B taps. A pass serves one
channel once it has B new samples. It reads K + B - 1 history words of the channel from port B, one a
cycle, and broadcasts each to every lane. Lane j starts j cycles after lane 0 and ends with the result
for the j-th new sample, so a pass gives the results for B consecutive sample indices. A lane that has
finished one pass starts the next at once. For the B - 1 cycles in which the passes overlap, the bus
carries two words, one from each channel's macro, and each lane takes the word of its own pass. Passes
go round the channels that are ready, starting after the channel served last. Eight passes take
88 B cycles against 88.5 B cycles for B samples on every channel.

Each history word is put on the bus as u = I + Q and v = I - Q, both rounded to eighths, multiplied by
the pass mantissa M / 64 and rounded again, that is (((u + 4) >> 3) M + 32) >> 6, limited to -256 to
255 (9 bits). A tap multiplies the sample by the conjugate of its 2-bit reference, which only swaps and
negates these two. Every lane keeps two complex accumulators, one for the STF reference and one for the
FSK reference, and dumps each every 11 taps, so a window gives B segment sums s_0 to s_(B-1).

The segments are normalised and combined differentially in shared combiners. Lanes j and j + 11 dump
in the same cycle, so each waveform has two combiners, one for lanes 0 to 10 and one for lanes 11 and
up, and no combiner takes more than one segment a cycle. A combiner shifts both parts of a segment
right by the pass shift and saturates them to 6 bits (-32 to 31). The result has 16-bit signed parts
and is ::

    R = sum over k = 1 to B-1 of s_k conj(s_(k-1))

A channel's first pass covers samples 0 to K + B - 2, and its first result has index K - 1. The
results of a channel are thus held back until it has written K + B - 1 = 12 B - 1 samples since its
reset. ``rx_correlator`` marks a channel ready for its first pass when it writes sample index
``WINDOW`` - 1, where ``WINDOW`` = ``TAPS`` + ``LANE_COUNT`` - 1. At B = 8 the window is K = 88 taps
and the blind interval 95 samples, or 71.25 us at 750 ns a sample of one channel. No pass reads a word
that was not written since the reset.

.. list-table:: Reference taps
   :header-rows: 1
   :widths: 22 78

   * - Reference
     - Content
   * - STF
     - 16 taps, one period of the STF, used for tap t as entry t mod 16
   * - FSK
     - K taps, the preamble from a bit boundary with a 0 bit, start phase pi/4. Tap t is taken t + 1
       sample periods after the bit boundary, and a part that is exactly 0 counts as positive.
   * - Tap value
     - {I sign, Q sign}, 1 negative, the signs of the reference waveform
   * - Loading
     - SPI write with ``ref_sel`` 0 (STF, index 0 to 15) or 1 (FSK, index 0 to K - 1); other indices
       are ignored. A tap written during a pass can mix old and new taps in that pass's results.

``ref_taps(lane_count)`` gives the reset values, which are typed into ``rx_correlator``.

.. list-table:: Results to the detector, one a cycle at most
   :header-rows: 1
   :widths: 26 74

   * - Signal
     - Content
   * - ``res_valid``
     - a result is present
   * - ``res_ch[2:0]``
     - channel
   * - ``res_index[23:0]``
     - sample index of the window's last sample
   * - ``res_stf_re``, ``res_stf_im``
     - R against the STF, signed 16 bits
   * - ``res_fsk_re``, ``res_fsk_im``
     - R against the FSK preamble, signed 16 bits
   * - ``res_jump``
     - 1 on the first result of a pass whose gain was raised by rule 1 of the pass gain (New bursts)

A channel's results arrive in index order, every index once.

Pass gain
~~~~~~~~~

The mantissa and the shift divide the segments by the level of the signal, so R does not depend on
the input level and the detector compares it with the threshold registers directly. The bank measures
the level itself, in steps of an eighth of an octave, because the capture's gain tag moves in whole
octaves and would let R change fourfold within an octave.

While a pass reads its words, the bank sums a magnitude over them. For each word it takes
a = (u + 8) >> 4 and b = (v + 8) >> 4, each limited to -256 to 255, and adds max(\|a\|, \|b\|,
(181 (\|a\| + \|b\|)) >> 8), which is within 3% of the true magnitude at any phase. The level code of
the sum (eight steps an octave, as in the detector, without the limit of 127) is the level that the
channel's next pass sees. Each channel keeps a gain G (7 bits), a settling count, a hold count, a lag
count and the gain from before its last fall (7 bits), which are updated once per pass in this order:

1. A level at least 8 above G (one octave) is taken at once, restarts the settling and clears the lag
   count.
2. While the settling count is below 12, G takes any level that is not 2 or more below it. The count
   restarts when the level is 2 or more above G and otherwise goes up by one, on a level 2 or more
   below G as well. Once at 12 it stays there.
3. A level 2 or more from G that neither rule takes advances the hold count, and any other level clears
   it. The hold count therefore also runs while settling, on levels 2 or more below G. When it reaches
   12, that is after 12 such passes in a row, G takes the level and both counts restart.
4. When rule 3 lowers G, the lag count is set to 12 and the gain from before the fall is kept.
   Otherwise the lag count goes down by one to 0. The fall from the reset value 127 sets no lag.

After a reset G is 127, the kept gain 0 and all three counts 0. A pass scales by its scale gain S, which
is G, or the larger of G and the kept gain while the lag count is not 0 after the update. The scale is
g = S - G0, limited to 0 to 63, with shift g >> 3 and mantissa M = round(32 2^(-(g mod 8) / 8)), that is
32, 29, 27, 25, 23, 21, 19 or 17. The base G0 is round(8 log2(K + B - 1) - 2 log2((B - 1) / 7)) - 11.

.. list-table:: Gain base
   :header-rows: 1
   :widths: 20 8 8 8 8 8 8 8 8 8

   * - ``LANE_COUNT``
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - G0
     - 42
     - 43
     - 43
     - 44
     - 45
     - 46
     - 46
     - 47
     - 47

The rules keep G fixed during a frame, which the STF tracking below needs. At the start of a burst the
level rises while the window fills, over about 12 passes and at the end by one step a pass, so G
follows it until 12 passes have gone by without a rise of 2 or more. The first term of G0 removes the
window length from the sum. The second lowers the scale by a quarter octave for each doubling of the
segment pairs, so the noise in R is about the same at every lane count and one threshold serves them
all. Full-scale samples give g of about 62, so the limit of 63 is not reached in use.

The level of OFDM data varies by a few steps, so it can stay 2 or more below G for 12 passes while the
window still holds the end of a frame. G then falls, and the lower gain would scale the frame's tail as
noise and raise a false detection, which costs the channel its next frame. The lag of rule 4 prevents
this, so the scale follows a fall of G 12 passes late. A pass reads K + B - 1 = 12 B - 1 words, so the
twelfth pass after the first one at the lower G holds no sample that this first pass read, and every
pass before it keeps at least the gain that those samples had before the fall. A weak frame whose level wanders can
also lower G during its STF, and the lag then moves the track's scale only 12 passes later, by the same
few steps. A rise by rule 1 ends the lag because a new burst has then arrived and its preamble must be
detected. The fall from 127 after a reset is exempt because no level has set that value, and a lag after
it would delay the first detection after every reset by 12 passes.

Detection
~~~~~~~~~

The detector measures each result as m = max(\|re\|, \|im\|) + min(\|re\|, \|im\|) / 2 (rounded
down) and also as a level code, which has eight steps an octave: a value below 16 is its own code, and
any other value is 8 (e + 1) + its three bits below the leading one, where e + 3 is the position of the
leading one. A channel in search sends a detect event for the first result whose m reaches
``STF_THRESHOLD`` or ``FSK_THRESHOLD`` (in a mode that its search allows). When both are reached, the
waveform with the larger margin (code of m minus code of the threshold) is taken, and the STF on a
tie. Every channel has its own state, and a detect event is sent at most once for each search.

.. list-table:: Detect record
   :header-rows: 1
   :widths: 18 82

   * - Byte
     - Content
   * - 0
     - bit 7 the waveform that crossed (1 FSK), bits 6:0 its level code
   * - 1 to 3
     - the result's sample index, most significant byte first

The mode is decided after the detect event. The detector takes the largest level codes of both
waveforms over results 2 B + 1 to 2 B + 64 after the detection (the first 2 B results may hold the
onset of the burst, whose gain is still that of the noise). FSK wins when its margin is larger, or when
the search allows FSK only, and OFDM wins when the search allows OFDM only. The decision uses the search
that is in force when it is made (``CH_MODE``, or a mode switch). The decided mode can differ from the
detect record's.

OFDM frames
~~~~~~~~~~~

After the decision the detector follows the STF. From K + 17 results after the detection on, it keeps
the largest STF code as the reference level and marks every result whose code is within B + 3 of it.
When 48 results pass without a mark, the STF has ended, and the job's ``job_start`` is the last mark's
index minus K - 49. The offset is congruent to K - 1 modulo 16, so the estimate falls on the LTF start
or a whole number of STF periods before it.

The edge lies so low because R falls in steps as the window leaves the STF, first when the negated
last 80 samples enter it and then as LTF segments replace STF segments, and the steps are shallow for a
long window. The last steps, when only the oldest few segments still hold STF, are the steepest, and
the edge of B + 3 codes falls among them at every lane count.

``job_start`` is the first LTF sample (including its cyclic prefix) or up to 16 samples before it. The
demodulator must place its FFT windows so that they tolerate this. In the model, over 66 frames for
each lane count from 8 to 16 with carrier offsets from -40 to 40 kHz, ``job_start`` was 0, 14 or 16
samples early in 589 of 594 frames at 30 dB SNR and in 587 of 594 at 20 dB. The others were 2 or 16
samples late, where the last STF segments still rose above the edge. At 10 dB and below the estimate
can also fall 32 samples early.

``job_cfo`` comes from the angle of R at the reference level's result. R is first shifted right by the
least s (0 to 2) for which both parts have a magnitude below 2^(14 + s). A vectoring CORDIC then
measures the angle a of R in units of 2 pi/16384, as the pilot phase CORDIC of the demodulation chapter
does. A vector with a negative real part is first turned by pi (8192), then steps i = 0 to 11 turn it
towards the real axis by atan(2^-i) (2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5, 3, 1), in the
direction of the sign of the imaginary part (zero counts as positive). The shifts are arithmetic, and
a is kept as a signed 14-bit value.
``job_cfo`` = (1424 a + 145556) / 65536, rounded down. The factor 1424 includes a
correction of the slope (1.046) and the offset that the sign references give. In the model the
residual error is within about 2 units (650 Hz) over -40 to 40 kHz. A job's channel is then held in an
idle interval until the result index reaches ``job_start`` + 320 + K, so the STF tail and the LTF
cannot raise a second detection. A track that has not ended 1536 results after its detection is
dropped, and the channel searches again from the next result.

FSK frames
~~~~~~~~~~

Every channel has a bit-rate matcher that runs on the capture write stream (the phase difference x in
``wr_word[7:3]``). It keeps the channel's position t in thirds of a sample, which starts at 0 after a
reset and advances by 3 each sample modulo 80 (one bit), a parity bit that toggles when t wraps, and a
running sum C of the phase differences (10 bits, wrapping). Sample n spans the thirds from t to t + 2,
where t is the position before the sample, and p = 80 parity + t is its place in a two-bit period.

When the mode is decided as FSK at result index n, the channel hunts for the SFD. Over the 480 samples
(18 preamble bits) from n + 40 to n + 519 it sums

- D = sum of x, the carrier offset of the window,
- T = sum of x (c(p) - j s(p)), the timing sum, with c(p) = round(7 cos(2 pi p / 160)) and
  s(p) = round(7 sin(2 pi p / 160)), 13 bits each part.

The 0 1 0 1 preamble averages to zero over the window, so D holds the carrier offset alone, and T the
fundamental of the preamble, which peaks in the middle of a 1 bit. The detector's CORDIC gives the angle
a of T in units of 2 pi/16384, and the bit boundaries lie at the place ::

    phi = ((((-a - 3942) mod 16384) * 5 + 256) >> 9) mod 80

in thirds, where 3942 stands for a quarter period less half a sample. The CORDIC serves OFDM jobs
first, so a channel's request waits until it is free, and the channel uses phi from sample n + 528 on.

From then on, the sample in which a boundary falls (phi - t modulo 80 is 0, 1 or 2) ends a bit. Its
integral I is C before this sample less C at the last boundary (or at the end of the window), and the
bit is 1 when 18 I > D. The bits enter one 16-bit shift register, which the window clears. A register
that equals 0x904E or 0x6F4E ends the hunt and says whether the PSDU is coded, and the next 16 bits are
the PHR.

The hunt keeps a start sample, which is n at first. A bit that leaves 0x5555 or 0xAAAA in the register
moves the start to 528 samples before the sample that ends the bit. Bits are still decided after the
move, and the hunt follows a preamble of any length to its SFD. Without an SFD the hunt times out in
sample s, 4000 samples after its start. The channel is then idle until the result with index s, and
that result is the first that it searches again, whatever the pass schedule. A hunt on noise moves its
start only when its bits happen to form the pattern.

After a normal PHR the job is queued with ``job_coded`` from the SFD, ``job_length`` from the PHR and
``job_phr`` as received. ``job_start`` is the sample that ends the last PHR bit when the boundary lies at
its start (phi = t), and the next sample otherwise, which is the first sample wholly in the PSDU.

.. list-table:: ``job_cfo`` of an FSK job
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Value
   * - Meaning
     - the mean phase difference per sample over the window, which the demodulator subtracts during bit
       integration. The phase differences are rounded to pi/16 before the sum, so this is a coarse and
       biased estimate of the carrier offset (59 to 63 units against a true 30.7 at 10 kHz in the model)
   * - Unit
     - (pi/16)/128, that is 1/128 of the LSB of the history word's phase difference (2 pi/4096 rad)
   * - Format
     - signed 12 bits
   * - Value
     - (273 D + 512) >> 10, which is 128 D / 480 within 0.03%

The channel does not search while the PSDU is received. It counts 8 L bits (uncoded) or
2 (8 L + 3 + 5) bits (coded, with tail and pad) on its boundaries, L being ``job_length``, and then stays
idle until the result index reaches the last boundary plus K, so that no window still holds the frame.
A mode-switch PHR holds the search the same way, up to the first sample after the PHR plus K.

In the model, with 60 frames for each of B = 8, 12 and 16 (4 to 8 preamble octets, carrier offsets up
to 34.7 kHz), ``job_start`` was the first PSDU sample in 168 of 180 frames at 30 dB SNR, 156 at 20 dB
and 137 at 10 dB, and one sample off in all the others. The place phi has a spread of about 0.6 thirds
at 30 dB. Where a boundary falls exactly at the start of a sample, an error of half a third moves
``job_start`` by one sample.

New bursts
~~~~~~~~~~

A detection on noise, on the tail of a frame or on a DC offset or CW tone in the samples starts a track
or a hunt, and the channel does not search until it ends, apart from the STF search of a hunt below. So
that a frame that arrives meanwhile is not lost, the bank sets ``res_jump`` on the first result of each
pass whose gain rule 1 raised. A level one octave above G means that a new burst has arrived. A result
with ``res_jump`` set and index n acts as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - State of the channel
     - Action
   * - Track, mode decided at an earlier result
     - The track is dropped as after 1536 results, and result n is searched at once.
   * - Track, mode not yet decided
     - None, because the rise can come from the onset of the burst that was detected.
   * - Hunt
     - The hunt is cut: it ends in sample n + 40 as on a time-out, unless it has found its SFD or timed
       out before.
   * - Any other
     - None.

A hunt also goes on searching for the STF. A result with index n that would send an STF detect event
in search (its m reaches ``STF_THRESHOLD`` in a search that allows OFDM, and the FSK result does not take
the detection by a larger margin, as under Detection) cuts the hunt in the same way. An FSK frame
keeps m against the STF far below the threshold, so it does not cut its own hunt. Over 30 FSK frames at
3 to 40 dB SNR for each of 8, 12 and 16 lanes, ``python3 model/offset_trials.py`` gives at most 520.

The first cut of a hunt decides its end. A later jump or STF result of the same hunt leaves the end
where the first one put it, and the next detection clears the cut. The hunt ends 40 samples after n,
and not at result n, because the bit-rate matcher can have taken the samples up to n + 39 by the time
result n arrives, and the outcome must not depend on the pass schedule. After the end, the channel is
idle until the result with index n + 40, which is the first that it searches again.

A hunt measures its carrier offset and bit clock once, in its window, and an FSK frame that arrives after
the window would be sliced with a clock that has nothing to do with its bits. The hunt therefore keeps an
FSK level L, a level code of m against the FSK reference as under Detection, and restarts its window on a
new burst:

- L starts as the largest FSK code of the decision span. An FSK result whose index is less than 480
  after the hunt's start, or that arrives while a restart is pending, raises L to its own code if that is
  larger.
- Any other FSK result with index n and a code of at least L + 8 (one octave) requests a restart, and L
  takes its code. In sample n + 40 the hunt's start moves to n: the window over samples n + 40 to
  n + 519 measures D and T again, the shift register is cleared, and the time-out counts from n.
- While a cut is armed, a result neither requests a restart nor changes L. A result that cuts the hunt
  is such a result. A time-out or a cut that ends the hunt in the sample of a pending restart wins, and
  the next detection clears a pending restart.

A pending restart counts as the hunt's start, and a pattern move always leaves more than 480 samples to
the start, so the outcome does not depend on the pass schedule. A restart sends no detect event, and a
frame found after a restart is queued under the detection that began the hunt.

A DC offset or a tone about as strong as the noise keeps raising FSK detections, because the FSK
preamble has a non-zero mean, which a DC offset meets, and a tone near one of its spectral lines meets it
likewise. An OFDM frame that arrives during the hunt of such a detection cuts it with its STF, is
detected 40 samples later and decides the mode in its own track. The offset or tone still adds its power
to the noise of the frame in the demodulator. An FSK frame during such a hunt restarts its window when it
raises the FSK level by an octave, and is lost when it raises it by less.

``model/offset_trials.py`` plays the ``offsets`` scenario's draw with three frames a channel at seeds 1
to 4, that is 72 OFDM frames of 8 to 16 octets at 6.0 to 6.8 dB SNR on channels 0 to 5. It compares them
with the same frames without the offset and the tones, and with the frames over noise that has the power
of the noise and the offset together.

.. list-table:: OFDM frames found by the search and decoded without error, of 72
   :header-rows: 1
   :widths: 16 28 28 28

   * - Lanes
     - Offset or tone
     - Neither
     - Noise of equal power
   * - 8
     - 71 found, 59 decoded
     - 72 found, 72 decoded
     - 66 found, 59 decoded
   * - 16
     - 71 found, 57 decoded
     - 67 found, 67 decoded
     - 57 found, 53 decoded

A frame counts as found when its job starts at the LTF or up to 16 samples before it. The two frames not
found with an offset or tone have jobs 16 and 73 samples late, errors of the STF edge that this SNR also
gives without an offset (five frames at 16 lanes). At 8 lanes one channel of the last column is counted as not decoded, because its second job
reaches ``rx_demod`` while the frame before may or may not have ended, which the model does not decide.
So the search finds the frames, and the offset or tone then costs their decoding about what noise of its
power costs.

FSK frames in place of the OFDM frames of the same draws (4 preamble octets, offsets within +-5 kHz) show
the loss that remains. A frame that the demodulator can take over the noise and the offset together
raises the level by nearly an octave, so the loss falls on a band of levels a few dB wide. With the
restart an offset or a tone costs at most two frames more than noise of its power. The model of commit
31ce34a, which has no restart, finds 17 and 46 frames over an offset or a tone at 8 lanes, and 15 and 51
at 16 lanes.

.. list-table:: FSK frames found by the search, of 72 (``model/offset_trials.py --fsk-only``)
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Frame level
     - Lanes
     - Offset or tone
     - Neither
     - Noise of equal power
   * - 40 to 44 LSB
     - 8
     - 30
     - 69
     - 17
   * - 40 to 44 LSB
     - 16
     - 23
     - 68
     - 22
   * - 48 to 52 LSB
     - 8
     - 53
     - 69
     - 55
   * - 48 to 52 LSB
     - 16
     - 55
     - 69
     - 53

A frame counts as found when its job starts within one sample of the PSDU with the right length.

Mode switch
~~~~~~~~~~~

A mode-switch PHR with correct check bits sends a status record (code 3, argument {b3, b4 to b10}). If
the modulation scheme is SUN FSK or SUN OFDM, the channel's search allows only that mode for one frame.
The channel returns to its configured search (``CH_MODE``) when that frame's job is queued (OFDM), when
its PSDU has been counted out (FSK), when the frame fails (a dropped track or a hunt without SFD), or
when ``MS_TIMEOUT`` results pass without a detection. A mode-switch PHR with wrong check bits sends a
status record with code 2 and argument 0, and the channel keeps its configured search.

.. list-table:: Status records of the detector
   :header-rows: 1
   :widths: 12 18 70

   * - Code
     - Argument
     - Meaning
   * - 2
     - 0
     - mode-switch PHR with wrong check bits or parity
   * - 3
     - {b3, b4 to b10}
     - mode switch announced

Jobs wait in one register for OFDM and one for FSK ahead of the output register, and OFDM jobs go
first. ``rx_demod`` takes every job within a few cycles, whatever its channel, while OFDM jobs come at
least a pass apart and FSK jobs at least 11 cycles apart. No job therefore finds its waiting register
full, and the detector loses no job. The bank and the detector never stall the capture stream.

Settings
~~~~~~~~

.. list-table:: Reset values, from ``model/preamble.py``
   :header-rows: 1
   :widths: 30 20 50

   * - Register
     - Reset
     - Meaning
   * - ``STF_THRESHOLD``
     - 1000
     - m of an STF result that raises a detection
   * - ``FSK_THRESHOLD``
     - 1000
     - m of an FSK result that raises a detection
   * - ``MS_TIMEOUT``
     - 4000
     - results (samples, 3 ms) before an unused mode switch lapses

Because the pass gain follows the level in eighths of an octave, R in noise is nearly the same at every
noise level above about 20 LSB rms, and below that the shift cannot go lower and R falls. In the model,
noise alone at 20 to 452 LSB rms gave m up to 882 in 40,000 samples at B = 8, 717 at B = 12 and 681
at B = 16, which the reset thresholds of 1000 clear. At B = 8 the margin is small, and the model saw
about one noise crossing in 40,000 samples at an unlucky level, so raise the thresholds there if false
detect events matter more than sensitivity. An aligned STF gives m of about 1,400 at B = 8 and 1,900
at B = 12 (median of the aligned results without noise), and OFDM payload reached 585 on the
references in 30,000 samples.
Random FSK data reaches the FSK threshold, so FSK data from another transmitter raises detect events
that the SFD hunt then rejects.

A channel disabled in ``CH_ENABLE`` drops its search state and its mode switch at its next result or
sample. ``rx_hold`` clears every valid flag and all search state, and the blind interval starts again.
Data registers that are always written before they are read (lane accumulators, combiner delay lines,
pipeline data, tracking levels) keep their contents.

Sensitivity
~~~~~~~~~~~

The window, and with it the gain of the differential sum, follows K = 11 B, so fewer lanes cost
sensitivity. The table gives model runs of 40 single frames for each entry, at random carrier offsets
up to 34.7 kHz, a signal of 300 LSB and the reset thresholds, with the SNR taken over the 4/3 MHz
sampled band. A detection counts when a detect event falls between 50 samples before the frame and its
LTF or PSDU start. A job counts when an OFDM job starts 0 to 16 samples before the LTF with ``job_cfo``
within 4 units, or when an FSK job (4-octet preamble, 8-octet PSDU) starts within one sample of the PSDU
with the right length.

.. list-table:: Detections and correct jobs out of 40
   :header-rows: 1
   :widths: 16 10 10 10 10 10 10 10 10

   * - Case
     - Lanes
     - -6 dB
     - -3 dB
     - 0 dB
     - 3 dB
     - 6 dB
     - 10 dB
     - 20 dB
   * - OFDM detect
     - 8
     - 5
     - 36
     - 39
     - 40
     - 40
     - 40
     - 40
   * - OFDM detect
     - 12
     - 8
     - 39
     - 40
     - 40
     - 40
     - 40
     - 40
   * - OFDM detect
     - 16
     - 2
     - 33
     - 40
     - 40
     - 40
     - 40
     - 40
   * - OFDM job
     - 8
     - 0
     - 4
     - 12
     - 24
     - 34
     - 39
     - 40
   * - OFDM job
     - 12
     - 0
     - 5
     - 15
     - 28
     - 36
     - 39
     - 40
   * - OFDM job
     - 16
     - 0
     - 2
     - 17
     - 25
     - 29
     - 38
     - 40
   * - FSK detect
     - 8
     - 36
     - 40
     - 40
     - 40
     - 40
     - 40
     - 39
   * - FSK detect
     - 12
     - 35
     - 40
     - 40
     - 40
     - 40
     - 40
     - 40
   * - FSK detect
     - 16
     - 34
     - 40
     - 40
     - 40
     - 40
     - 40
     - 40
   * - FSK job
     - 8
     - 0
     - 0
     - 0
     - 15
     - 34
     - 40
     - 39
   * - FSK job
     - 12
     - 0
     - 0
     - 0
     - 11
     - 36
     - 40
     - 40
   * - FSK job
     - 16
     - 0
     - 0
     - 0
     - 8
     - 35
     - 40
     - 40


From 3 dB on nearly every frame is detected. Below that, the counts mix real detections with noise
crossings that happen to fall in the counting interval. FSK jobs need about 6 dB, since the SFD must
match on all 16 bits from the phase-difference discriminator. OFDM jobs at low SNR miss the 16-sample
window when the STF edge moves by a period, or ``job_cfo`` by more than 4 units. The one FSK miss at
20 dB with eight lanes is a noise crossing 195 samples before the frame, whose hunt measured its
window partly over noise. Each entry rests on 40 frames, so it is known only to about plus or minus 6
frames.

Detector pipeline
~~~~~~~~~~~~~~~~~

The detector keeps the state of each channel in its own registers and serves the results and the capture
write stream with two pipelines. Each pipeline copies the channel's state into a stage register one
cycle before it decides, so no path runs from a channel number through the state multiplexers into a
decision.

Results can come in every cycle, and the results of a pass all belong to one channel. When the result in
the decision stage writes its channel's state and the next result has the same channel, that new state
goes into the copy instead of the old register contents. The end of an idle interval is tested while the
copy is taken. An idle state that is handed on this way comes from a job, whose interval ends more than
100 results later, so the test is false for it.

Write stream samples come at least 11 cycles apart. The input register holds a sample until the next one
arrives, and each later stage reads the registers before it in place, because they do not change while
the sample is in the pipeline.

.. list-table:: Write stream stages
   :header-rows: 1
   :widths: 12 38 50

   * - Stage
     - Register contents
     - Logic after it
   * - s0
     - channel, index and phase difference of the sample
     - fetch the channel's matcher state and its distance from the mark
   * - s1
     - matcher state
     - timing reference, window and bit flags, next position in the bit
   * - s2
     - flags and timing reference
     - timing sums, carrier offset and bit, written to the matcher registers; fetch the search state
   * - s3
     - bit and search state
     - SFD match, PHR and frame count, written to the search state; status record
   * - job
     - FSK job flag (``fsk_issue``)
     - queue the FSK job

The CORDIC registers its operands and rotates them into the right half-plane in a stage of its own, so an
OFDM job reaches it two cycles after the decision, and each computation holds it for 16 cycles. A channel
uses its bit clock 8 of its samples (88 cycles) after it asks for it. When eight channels finish their
windows in consecutive samples, the last bit clock is ready about 35 cycles before it is used, which
leaves room for one OFDM job that cuts in.

The per-channel registers are cleared one cycle into ``rx_hold`` from a local flip-flop, and that clear
also lasts one cycle after ``rx_hold`` falls. No sample or result reaches these registers until three
cycles after ``rx_hold`` falls, so the delay cannot be seen at the ports.

Latency
~~~~~~~

A detect event leaves ``rx_detector`` 8 core cycles after the clock edge that registers a lane's last
tap of the crossing window, which uses the whole budget of 8. Each stage holds at most one 6-bit multiply
and an add, so every stage fits the 7.8 ns of a cycle at the slow corner. The level sum, the gain rule and
the mantissa act before the lanes and are not on this path.

.. list-table:: Detect path, counted in core clock edges
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Register
     - Logic ahead of it
   * - 0
     - lane accumulator
     - last tap of the window
   * - 1
     - combiner segment
     - select the dumping lane, shift by the pass gain, saturate
   * - 2
     - combiner product
     - 6-bit complex multiply by the previous segment
   * - 3
     - combiner sum
     - add to the lane's running sum
   * - 4
     - ``res_*`` (correlator output)
     - merge the two combiners, add the lane to the pass's first index
   * - 5
     - detector input
     - absolute values; the detector lies about 400 um east of the lanes
   * - 6
     - magnitude
     - max + min / 2
   * - 7
     - level codes, threshold compares, state copy
     - level codes and compares; the channel's state is selected or handed on
   * - 8
     - ``det_valid``, ``det_record``
     - search decision on the copied state

In RTL simulation with ``scripts/detect_latency.sh`` (scenarios ``alldetect``, ``mixed`` and
``workload``, 28 detect records) the first byte of each record reached the pads 11 to 15 core cycles
after the last tap. The final netlists of the builds of commits df276c9, 4ea3408, d511e0c and 097b552 give
the same figures (``make sim-results``).

Size
~~~~

Synthesis of the unit alone with Yosys (``synth -flatten``, then ``dfflibmap`` and ``abc`` with the
slow-corner Liberty) gives the counts below, before scan and hold buffering. They show how the bank
scales with ``LANE_COUNT``. The counts of the built chip come from the flow's synthesis and are given in
the size table at the start of the specification.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Unit
     - Lanes
     - Cells
     - Flip-flops
     - Clock gates
   * - ``rx_correlator`` with lanes, combiners and references
     - 8
     - 13,804
     - 2,423
     - 28
   * - ``rx_correlator``
     - 12
     - 19,369
     - 3,066
     - 34
   * - ``rx_correlator``
     - 16
     - 23,241
     - 3,767
     - 39
   * - ``rx_detector``
     - 12
     - 9,789
     - 2,402
     - 56

The pass gain takes about 2,300 cells of the bank at every lane count: about 1,200 for the level sum
and the gain rule and about 1,100 for the four mantissa multipliers on the bus. In the detector the
per-channel matcher (94 bits each) and tracking state (80 bits each) take most of the flip-flops, and
the per-channel registers are clock gated. The hunt cut (13 bits a channel), the gain jump flags and the
hunt restart (13 bits a channel) came after these counts. They add 241 flip-flops (229 in the detector, 12
in the bank), and the hunt cut and restart registers are not gated.

The gated registers that have a reset value also take it synchronously at the first clock edge after
reset, when a one-cycle flag opens their gates. A simulator applies an asynchronous reset only at an edge
of the clock or of the reset, and ``rst_core_n`` can leave its synchronizer low from power-up without ever
falling, so a register behind a closed gate would otherwise keep its power-up value. This matters most for
the pass targets (K + B - 2), the pass gains (127) and the reference taps, whose reset values are not 0.
