Soft demapper and Viterbi decoder
---------------------------------

The back of the demodulation path turns the item stream of ``rx_demod`` into header and payload bytes.
``rx_demapper`` forms a 3-bit soft value for every coded bit and writes each OFDM symbol or FSK block into
one of two banks of the deinterleaver buffer. ``rx_viterbi`` then decodes the bank as one job: it restores
the channel's decoder context, runs the add-compare-select array over the undecided tail of the previous
job and the new steps, traces back through the survivor memory, saves the new context and sends the
decided bytes to ``rx_host``. One decoder serves all eight channels, one job at a time, so a channel's
decoding is split at every symbol or block boundary and picked up again at its next job.

Both units share the 256x32 memory (``u_ctx_mem``). ``rx_demapper`` owns its port, and ``rx_viterbi``
reaches it through the demapper in every cycle that it asks. The survivor memory (``u_surv_mem``, 256x64)
belongs to ``rx_viterbi`` alone and holds only the job in progress.

The reference model is ``model/fec.py``. Its ``FecDecoder`` runs the item stream job by job exactly as the
hardware does, with the limited traceback and the context split, and gives the same bytes. ``decode_phr``
and ``decode_payload`` wrap it for one frame. The transmit side (``conv_encode_k7``, ``conv_encode_k4``,
``ofdm_phr24``, ``ofdm_phr_coded_bits``, ``ofdm_data_coded_bits``, ``fsk_psdu_bits``) builds the coded
bits that the frame generator sends.

Codes and bit order
~~~~~~~~~~~~~~~~~~~

Both codes have rate 1/2 and start in the zero state. Generators are written in octal with the current
input bit as the most significant tap, and the first generator gives the first coded bit of each pair.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 50

   * - Code
     - States
     - Generators
     - Use
   * - K = 7
     - 64
     - 133, 171
     - OFDM PHR and data
   * - K = 4
     - 8
     - 13, 17
     - Coded FSK PSDU (1 + D^2 + D^3, then 1 + D + D^2 + D^3)

The K = 4 generators are the standard's MR-FSK code as far as this design knows it. Every octet of a PSDU
is sent least significant bit first. The OFDM PHR is sent most significant bit first.

OFDM PHR
~~~~~~~~

The PHR is 24 bits, sent bit 23 first:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 23:19
     - Rate: 0 for BPSK, 1 for QPSK, both at rate 1/2. Other values are a PHR error.
   * - 18:8
     - Frame length L, PSDU octets (0 to 2,047)
   * - 7:0
     - Header check: CRC-8 with polynomial x^8 + x^2 + x + 1 over bits 23:8, most significant bit first,
       register preset to all ones, no final inversion

The 24 bits, 6 tail zeros and 18 pad zeros (48 bits) are coded with the K = 7 code and interleaved onto
the 96 data tones of one BPSK symbol. ``ofdm_phr24(length, qpsk)`` builds the PHR and
``ofdm_phr_coded_bits(phr24)`` its 96 coded bits.

OFDM data field
~~~~~~~~~~~~~~~

The PSDU bits, 6 tail zeros and pad zeros fill N = 48 (BPSK) or 96 (QPSK) bits a symbol, so the frame has
ceil((8 L + 6) / N) data symbols. The whole field is coded as one K = 7 sequence, and every symbol's 2 N
coded bits are interleaved on their own. A QPSK tone carries coded bits 2n (I) and 2n + 1 (Q) of the
interleaved symbol. BPSK and the I and Q parts map a 0 to +1.

The interleaver writes coded bit k of a symbol of C coded bits to position

- i = (C / 12) (k mod 12) + floor(k / 12)

which is the standard's first permutation with 12 columns. The second permutation is the identity for
BPSK and QPSK.

FSK PSDU
~~~~~~~~

An uncoded PSDU is sent as its 8 L bits. A coded PSDU gets 3 tail zeros and 5 pad zeros, is coded with
the K = 4 code into 16 (L + 1) bits and interleaved in blocks of 16 coded bits, each written into a 4 by 4
array by rows and read by columns:

- i = 16 floor(k / 16) + 4 (k mod 4) + floor((k mod 16) / 4)

A 1 bit raises the frequency. The FSK PHR itself is not coded here, and ``rx_detector`` reads it.

Departures from the standard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The design departs from IEEE 802.15.4g, MR-OFDM and MR-FSK PHY, in these points:

- There is no frequency repetition. The PHR fills one BPSK symbol, and BPSK data runs at rate 1/2.
- The OFDM PHR is the 24-bit field above. Its rate codes, field order and bit order are this design's.
- There is no OFDM scrambler and no FSK data whitening.
- The FSK PHR is never coded, and only the PSDU follows the coded SFD.
- The FSK interleaver permutes single coded bits in blocks of 16, where the standard permutes pairs.
- The FSK tail and pad bits are all zeros.

Soft demapping
~~~~~~~~~~~~~~

A soft value is 3 bits, 0 for a sure 0 and 7 for a sure 1. ``sat`` clips to 0..7 and ``floor`` rounds
down.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Soft values
   * - OFDM, I
     - sat(3 - floor((y_re h_re + y_im h_im) / 1024))
   * - OFDM, Q (QPSK)
     - sat(3 - floor((y_im h_re - y_re h_im) / 1024))
   * - FSK
     - sat(4 + floor(y_re / 4))

With the estimate scaling of ``rx_fft`` (the largest component of h between 64 and 127, y on the same
scale) a clean tone of average strength saturates, and a weak tone gives a weak value. A clean FSK bit sums
to about 16 and saturates. An uncoded FSK bit is 1 when its soft value is 4 or more, that is when y_re is 0
or positive.

A QPSK item takes two cycles in ``rx_demapper``, because the real and imaginary parts share two
multipliers. Every other item takes one cycle.

Deinterleaver banks
~~~~~~~~~~~~~~~~~~~

Bank b holds words 24 b to 24 b + 23. Soft value i of a symbol (in arrival order, I before Q) is written to
word 24 b + floor(i / 8), bits 3 (i mod 8) + 2 to 3 (i mod 8). Words are written whole, so a symbol of
fewer than 192 values ends in a partly filled word. A bank holds 192 values. Values past that are dropped,
and the symbol still closes with its count.

``rx_demapper`` fills the banks in turn. A symbol waits before its first word until its bank has been
released by the decoder, and then ``dm_ready`` is 0. The decoder reads coded bit k of a job at the
position i given by the interleaver of its mode (identity for uncoded FSK), so the decoder sees the coded
bits in transmit order.

Note that the items of one symbol or block must arrive together, one bank per symbol. A coded FSK block
must hold a whole number of interleaver blocks (16 items), and an uncoded FSK block other than the last one
of a frame must hold whole octets.

Decoder jobs
~~~~~~~~~~~~

A job has T = t + N steps, where t is the undecided tail kept from the channel's previous job (0 at a
frame's first job) and N the new steps (C / 2 coded, C uncoded, for C values). The decoder decides
D steps, the oldest ones:

- D = T when the job ends a frame (``dm_frame_last``), is the OFDM PHR, or is uncoded FSK
- D = 8 floor((T - 35) / 8), and 0 when T is below 35, otherwise

D is a whole number of octets, so every job ends on an octet boundary. At least 35 steps of traceback
lie behind every decided step, and the tail that is carried on holds 35 to 42 steps.

Path metrics are 8 bits wide and wrap modulo 256. A state compares its two candidates by the sign of their
8-bit difference and keeps the one from the even predecessor on a tie. The first job of a frame starts
with metric 0 for state 0 and 32 for every other state, which keeps every difference that is compared
below 128. A branch costs the sum over its two coded bits of s for an expected 0 and 7 - s for an
expected 1.

The traceback of a job that ends its frame, and of the OFDM PHR job, starts in state 0. Any other job
starts in the state with the lowest metric, the lowest state number on a tie. The K = 4 code runs on states 0 to 7 of the array. Units 4
to 7 then take their predecessors from states 0 to 7.

When a job does not end its frame, the decoder saves the 64 metrics as they stood after step D and the
soft pairs of steps D to T - 1, and the next job of the channel starts from them. The first job after an
OFDM PHR job starts a frame again.

Memory map
~~~~~~~~~~

Channel c owns the 26 context words from address 48 + 26 c.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Word
     - Content
   * - 0
     - Bits 5:0 tail steps t, 16:6 octets sent of the payload, 27:17 frame length L
   * - 1 to 16
     - Path metrics, four a word: word 1 + w holds states 4 w to 4 w + 3, state 4 w in bits 7:0
   * - 17 to 25
     - Tail soft pairs, five a word: step 5 v + u of the tail in word 17 + v, first value in bits
       6 u + 2 to 6 u, second value in bits 6 u + 5 to 6 u + 3

The survivor memory holds the decisions of step n of a job at address n (one bit per state, 1 for the odd
predecessor, or the hard bit repeated for uncoded FSK), and the job's decided octets from address 0xE0 on.

Job sequence and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A job runs these phases, with the cycles that each takes:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Phase
     - Cycles
     - Work
   * - Load
     - 20
     - State word and 16 metric words read, metrics shifted into the array
   * - Forward pass
     - 3 T + 14
     - Two soft reads a step (one tail word every five tail steps), one step and one decision write
   * - Metric save
     - 16
     - Metrics after step D written back, between the two parts of the forward pass
   * - Best state
     - 18
     - Metrics rotated past a four-way compare
   * - Traceback
     - 9 T / 8 + 5
     - One decision read a cycle, a free cycle every eight steps for an octet write
   * - Output
     - 4 an octet
     - Octets read back in order and sent, then the state word is written

Each step of the forward pass takes three cycles. Two read the soft values and the third is free for the
demapper's writes and the decoder's tail writes, so the demapper is never locked out for long.

The worst aggregate rate is eight channels of QPSK, each delivering one symbol (96 decided bits) every
120 us. A job then has at most T = 42 + 96 = 138 steps and 12 octets, and takes about
20 + 428 + 16 + 18 + 160 + 48 = 690 cycles. Eight symbols arrive in 120 us, which is 14,160 cycles, so
decoding at twice that rate leaves 885 cycles a job. A QPSK job takes at most 679 cycles in simulation,
which is 2.6 times the worst aggregate rate (16.7 Mb/s of decoded bits against 6.4 Mb/s), counting the
re-decoded tail. An FSK job of 16 coded bits takes about 300 cycles every 320 us a channel.

Records and PHR feedback
~~~~~~~~~~~~~~~~~~~~~~~~

After the OFDM PHR job the decoder checks the PHR and pulses ``phr_valid`` for one cycle, with ``phr_ok``
(header check and rate both good), ``phr_length`` (bits 18:8) and ``phr_qpsk`` (bit 19). With ``phr_ok``
= 1 it then sends the PHR as a header record of 3 octets, bits 23:16 first. With ``phr_ok`` = 0 it sends
nothing, and ``rx_demod`` sends the status record of code 2. The first job of an FSK frame sends a header
record of 2 octets, ``dm_fsk_phr`` bits 15:8 first.

Payload octets leave in order as each job decides them, up to L octets in all. The job that ends the frame
fills the record up to L octets with zeros if the frame held fewer bits, and ``rec_last`` marks octet L.
``frame_pulse`` follows the frame's last octet, and also ends a frame with L = 0, which sends no payload
record. An uncoded FSK frame with L = 0 has no bits to demodulate, but it still sends its 2-octet header
record and counts as a finished frame (FRAME_COUNT, IRQ_STATUS bit 1). A frame that ``rx_demod`` drops
for an overrun never gets its last job, so its payload record stops without ``rec_last``, and the status
record of code 1 on that channel tells the host why.

``rec_valid`` holds each octet until ``rec_ready``. The decoder sends nothing else while it waits, so a
slow host slows the decoder but loses nothing.

Ports between the two units
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - From
     - Meaning
   * - ``dec_valid``, ``dec_ready``
     - demapper
     - A filled bank waits, taken when both are 1
   * - ``dec_ch``, ``dec_bank``
     - demapper
     - Channel and bank of the job
   * - ``dec_mode``, ``dec_coded``, ``dec_qpsk``, ``dec_phr``
     - demapper
     - Mode of the items (OFDM is always coded)
   * - ``dec_first``
     - demapper
     - First job of a frame: ``dm_first``, or the first job after a PHR job
   * - ``dec_last``
     - demapper
     - ``dm_frame_last`` was on the job's last item
   * - ``dec_count``
     - demapper
     - Soft values in the bank (1 to 192)
   * - ``dec_fsk_phr``, ``dec_fsk_length``
     - demapper
     - FSK PHR and length given with the frame's first item
   * - ``dec_release``
     - viterbi
     - One-cycle pulse: the oldest bank taken is read and free
   * - ``vit_men``, ``vit_wen``, ``vit_addr``, ``vit_din``
     - viterbi
     - Access to the 256x32 memory. It is granted in the same cycle, and the demapper writes only in
       cycles without it.
   * - ``vit_dout``
     - demapper
     - The memory's output, two cycles after the read

``rx_viterbi`` also has ``test_en`` for the clock gate in front of its 576 metric and decision registers.
Their clock runs only in cycles with a step or a metric rotation, and during reset.

The branch costs, the compare offsets and the flag that selects a step or a rotation are held in four
copies, one for each group of 16 add-compare-select units. The copies are kept through synthesis, so
that no single register drives all 64 units ahead of the one-cycle recursion. The eight units that also
serve the K = 4 code take the code selection from their own kept registers, which follow ``dec_mode``
while the decoder is idle.

In the chip ``rx_viterbi`` takes ``rx_hold`` from five registers of its own in ``rx_core``, one cycle
after the chip's ``rx_hold``: one each for the job sequence, the step pipeline, the traceback, the byte
registers and the memory enables (ports ``rx_hold``, ``step_hold``, ``trace_hold``, ``byte_hold`` and
``port_hold``). The copies are equal, and the decoder behaves at its ports as with one hold input.

Resets
~~~~~~

``rst_n`` clears both units. The metric clock gate is held open while ``rst_n`` is low and in the first
cycle after it. The array rotates zeros in that cycle, so it starts from zero in simulation too, where
``rst_n`` can be low from power-up without a falling edge. ``rx_hold`` returns both units to idle in the
next cycle, empties the banks and the pipelines, and holds every memory enable low while it is 1. The
channel contexts in the memory are not cleared. They need not be, because ``rx_demod`` restarts too, so
every frame after ``rx_hold`` begins with a first job, which ignores the stored tail, metrics and octet
count.

Size and timing
~~~~~~~~~~~~~~~

Yosys synthesis (``synth -flatten``, ABC mapping with the slow library) gives the following figures. The
slack is from OpenROAD after global placement and ``repair_design`` only, at the slow corner with estimated
wires and ideal clocks, with 2 ns of the period given to the ports.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Module
     - Cells
     - Flip-flops
     - Worst setup slack
   * - ``rx_demapper``
     - 2,441
     - 317
     - +0.52 ns
   * - ``rx_viterbi``
     - 9,216
     - 998
     - +0.22 ns (a memory enable output)
   * - of which ``rx_viterbi_acs``
     - 6,264
     - 576
     - +0.51 ns (the add-compare-select recursion)

The array alone is larger than the plan's 4,000 cells for the whole decoder. Each of the 64 units holds an
8-bit metric and needs about 90 gates for its compare, select, add and rotation.

In the placed chip (slow corner, placement parasitics, ideal clocks, func mode) the worst setup slack of
any endpoint is +1.49 ns in ``rx_demapper`` and +1.02 ns in ``rx_viterbi``, where it is the metric
recursion itself. The register copies above removed the fanout trees that had left -0.12 ns and -0.16 ns.
