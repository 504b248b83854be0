Capture
-------

The capture unit ``rx_capture`` takes the sample bus on ``clk_sample``, crosses it into the core domain
through an eight-entry FIFO, forms one 32-bit history word for each sample and writes it through port A
of the channel's history memory. It also arbitrates port A between these writes and the reads of the
demodulation path. The reference model is ``model/capture.py``, whose ``capture_channel(iq)`` returns the
history words of one channel's samples in order, and ``capture_stream`` those of a bus stream. The RTL
matches it bit for bit.

History word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Content
   * - 31:20
     - I
     - sample I, two's complement, as received
   * - 19:8
     - Q
     - sample Q, two's complement, as received
   * - 7:3
     - phase difference
     - angle of x[n] x*[n-1] in units of pi/16, signed, -16 to 15 (-16 stands for pi)
   * - 2:0
     - gain tag
     - octave of the channel's mean level, 0 to 7

Phase difference
~~~~~~~~~~~~~~~~

Each sample's angle is measured by a vectoring CORDIC in units of 2 pi/1024, and the phase difference is
the difference of two successive angles of the channel, rounded to units of pi/16. This equals the angle
of x[n] x*[n-1] to within the angle error below, and needs no multiplier.

The CORDIC works on I and Q scaled up by 2 bits (16-bit signed registers), so small samples keep their
angle. The vector is first rotated into the right half-plane:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Sample
     - Start (x, y)
     - Start angle
   * - I >= 0
     - (4I, 4Q)
     - 0
   * - I < 0, Q >= 0
     - (4Q, -4I)
     - 256
   * - I < 0, Q < 0
     - (-4Q, 4I)
     - 768

Then eight steps i = 0 to 7 follow, one per core cycle. If y > 0, x becomes x + (y >> i), y becomes
y - (x >> i) and the angle grows by a(i). If y < 0 the signs are reversed. If y = 0 the step changes
nothing, so a zero sample has angle 0. The shifts are arithmetic (they round towards minus infinity),
and a(i) is atan(2^-i) in units of 2 pi/1024 rounded to the nearest integer: 128, 76, 40, 20, 10, 5, 3,
1. The angle is kept modulo 1024. For a sample with abs(I) + abs(Q) of at least 32 the angle is within 3.5
units (1.3 degrees) of the exact value, which the model checks over 20,000 random samples.

With d = (angle[n] - angle[n-1]) mod 1024, the phase difference is ((d + 16) >> 5) mod 32, read as a
5-bit signed number. Halfway cases therefore round up. After a reset the previous angle of every channel
is 0, which makes the first sample's phase difference its own angle.

Gain tag
~~~~~~~~

Each channel keeps a 17-bit level L, cleared by reset. For every sample, L becomes
L - (L >> 4) + abs(I) + abs(Q), which is a leaky sum with a time constant of 16 samples (12 us) and a
steady value of 16 times the mean of abs(I) + abs(Q). The tag is taken from the mean m = L >> 4 after the
update:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - m
     - Gain tag
   * - 0 to 31
     - 0
   * - 32 to 63
     - 1
   * - 2^k to 2^(k+1) - 1, k = 6 to 10
     - k - 4
   * - 2048 and above
     - 7

A full-scale tone (amplitude 2047) gives m of about 2600 and tag 7. The level cannot overflow, because
abs(I) + abs(Q) is at most 4096, so L never exceeds 65,551.

Sample side and FIFO
~~~~~~~~~~~~~~~~~~~~

The bus (``smp_data``, ``smp_frame``, ``smp_valid``) is registered on the rising edge of ``clk_sample``.
The channel number is 0 for a sample with ``smp_frame`` and one more than the last (modulo 8) otherwise.
After ``rst_sample_n`` is released no sample is taken until the first sample with ``smp_frame``. Each
taken sample is written with its channel number (27 bits) into an eight-entry FIFO of flops on
``clk_sample``. The write and read pointers are 4-bit Gray counters that cross through ``rx_sync``.

The read side takes at most one sample every 11 core cycles (93.21 ns), which is 0.57% faster than the
sample period of 93.75 ns, so the FIFO holds one or two entries in steady state. If the write side finds
the FIFO full, the sample is dropped and a toggle flop changes. The toggle crosses into the core domain
and becomes a one-cycle ``fifo_overflow`` pulse for each dropped sample, which sets IRQ_STATUS bit 3 and
increments LOST_COUNT. The toggle is ignored during ``rx_hold``, because the sample-domain reset returns
it to 0. A dropped sample is not counted in the channel's sample index.

Core-side schedule
~~~~~~~~~~~~~~~~~~

A sample is taken from the FIFO when it is not empty and the previous sample's 11-cycle slot has ended.
Its work then runs on a slot counter:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Slot
     - Work
   * - 0
     - read the FIFO head into the sample registers
   * - 1
     - load the CORDIC with the rotated sample, form abs(I) + abs(Q)
   * - 2
     - read the channel's level, sample count and previous angle
   * - 3
     - update the level
   * - 4
     - store the level and count + 1, form the gain tag
   * - 2 to 9
     - CORDIC steps 0 to 7
   * - 10
     - form the phase difference and the history word, store the angle
   * - 11 (next slot 0)
     - ``wr_valid`` is 1, load the port A registers from the history word register
   * - 12 (next slot 1)
     - port A writes the word

A sample therefore reaches the history 12 cycles after it leaves the FIFO, and ``wr_valid`` pulses are
at least 11 cycles apart. A sample registered at one ``smp_clk`` edge is written into the FIFO at the
next edge. It then needs two or three core cycles to cross, up to 10 cycles of waiting for a free slot
and 11 cycles of work before ``wr_valid``.

Write stream and sample index
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel counts its stored samples from 0 in a 24-bit counter, modulo 2^24. The count of a sample is
its index, given on ``wr_count`` with the ``wr_valid`` pulse, and its history address is
``wr_count[8:0]``. The history word is written in the cycle after the pulse and can be read from the
cycle after that on.

History port A
~~~~~~~~~~~~~~

Every port A input of a history macro (enables, address and data) comes from a register of
``rx_capture`` with no logic behind it, so that the register can be placed beside its macro. A write or
read therefore reaches the macro in the cycle after it is decided. The data registers load from one
history word register beside the capture logic rather than from the sample registers, which keeps the
wire along the column out of the level and write-word paths. A history write therefore uses port A of
channel ``wr_ch`` in the cycle after ``wr_valid``. A demodulation read request (``dem_rd_req``) is granted in the same cycle
(``dem_rd_gnt``) unless ``rx_hold`` is 1 or port A of its channel takes a write in the next cycle, which
is the ``wr_valid`` cycle. The requester holds the request until it is granted. ``dem_rd_valid`` follows
3 cycles after the granted cycle with ``dem_rd_data`` from the registered port A output of that channel.
A read granted in the cycle after ``wr_valid`` already returns the new word.
``rx_hold`` clears the reads under way, so no read granted in the two cycles before ``rx_hold`` rises
returns. Reads and writes of different channels run in the same cycle.

In the chip the unit takes ``rx_hold`` from registers of its own in ``rx_core``, one cycle after the chip's
``rx_hold``. There are ten equal copies, one for the control, one for the write stream and one for each
channel's level, count, phase and read-select registers, so that no copy drives loads over the whole history
column. ``rx_core`` gates every functional memory enable with the chip's ``rx_hold`` itself, so no
functional access reaches a macro in any cycle of the hold.

Size
~~~~

The unit holds 1,349 flops: 281 in the FIFO and sample bus, 408 of channel state (8 channels of a 24-bit
count, a 17-bit level and a 10-bit angle), 352 port A registers (44 for each macro), the 32-bit history
word with its 8 write flags, and about 270 of pipeline and port registers. In the chip's synthesis with
the flow's settings (commit 6126da4) the unit takes 6,573 cells
without buffers, its FIFO and CORDIC included. This is above the plan's 2,500 cells, mainly because
every flop of channel state needs a write enable and a synchronous clear, and each macro has its own
port A registers.

The returning history word is selected by 32 kept one-bit registers, one for each byte of each channel,
rather than by the registered channel number. The eight output registers lie along the whole history
column, and the word then crosses the core to ``rx_demod`` within the same cycle, so the select must
reach its gates with little buffering.
