Cashew-RX interface
===================

Cashew-RX takes time-multiplexed I/Q samples of eight channels on its west pads, searches every channel for
MR-OFDM and MR-FSK frames, demodulates and decodes them, and sends detect events, headers and payload bytes
to a host on its east pads. A host configures it over SPI. A JTAG port runs the memory self-test and reads
its result. This page gives everything that can be seen at the pins, so that you can drive and check the
chip from outside.

Pins
----

Every signal pin has its own pad. Inputs use ``sg13g2_IOPadIn`` and every output uses
``sg13g2_IOPadOut16mA``. Levels are those of the I/O supply.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Pin
     - Side
     - Dir
     - Function
   * - ``smp_data[23:0]``
     - west
     - in
     - Sample: I in bits 23:12, Q in bits 11:0, two's complement. In test mode bits 7:0 are the scan inputs.
   * - ``smp_frame``
     - west
     - in
     - Marks the sample of channel 0.
   * - ``smp_valid``
     - west
     - in
     - The sample on ``smp_data`` is taken at this rising edge of ``smp_clk``.
   * - ``smp_clk``
     - west
     - in
     - Forwarded sample clock, 10.667 MHz, asynchronous to ``clk_core``.
   * - ``host_data[7:0]``
     - east
     - out
     - Record byte. In test mode these are the scan outputs.
   * - ``host_tag[4:0]``
     - east
     - out
     - Bits 4:2 channel, bits 1:0 record type.
   * - ``host_valid``
     - east
     - out
     - A byte is present in this ``host_clk`` cycle.
   * - ``host_clk``
     - east
     - out
     - Forwarded host clock, ``clk_core`` divided by 4 (29.5 MHz). In test mode it is ``clk_core``
       inverted.
   * - ``clk_core``
     - south
     - in
     - Core clock, 118 MHz. 25 MHz in scan shift and capture.
   * - ``rst_n``
     - south
     - in
     - Chip reset, active low, asynchronous.
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - south
     - in
     - SPI slave, mode 0, 10 MHz at most.
   * - ``spi_miso``
     - south
     - out
     - SPI read data, 0 while ``spi_cs_n`` is high. In test mode ``spi_cs_n`` does not force it to 0.
   * - ``irq``
     - south
     - out
     - Interrupt, active high, level.
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - south
     - in
     - IEEE 1149.1 test access port, 10 MHz.
   * - ``jtag_tdo``
     - south
     - out
     - Test data out, changes on the falling edge of ``jtag_tck``. It is 0 outside Shift-IR and Shift-DR,
       because the pad has no high-impedance state, and 0 in test mode.
   * - ``test_mode``
     - south
     - in
     - 1 selects scan test. Tie to 0 in the application.
   * - ``scan_en``
     - south
     - in
     - Scan shift enable in test mode. Tie to 0 in the application.

The remaining 20 pads are supplies: six core VDD, six core VSS, four IOVDD and four IOVSS.

Sample port
-----------

The front end sends one sample for each rising edge of ``smp_clk`` that has ``smp_valid`` set, channels in
the order 0 to 7, with ``smp_frame`` set on the sample of channel 0. Each channel therefore gets one sample
every eight valid edges, which is 1.333 MS/s at a continuous 10.667 MHz. Set-up and hold at the pin are
given against ``smp_clk`` at the pin: the data may change at the clock edge and must be stable 45% of a
period (42.19 ns) after it.

A sample whose ``smp_frame`` does not agree with the channel count is taken as the start of a new group of
eight, so the port resynchronizes on the next ``smp_frame``. While the sample side is in reset the port
takes no sample, and after reset it takes the first sample at the next ``smp_frame``.

The port keeps up with a continuous stream as long as ``clk_core`` runs at least 11 times as fast as
``smp_clk``. If samples are lost all the same, IRQ_STATUS bit 3 is set and LOST_COUNT counts them, and the
search of a channel can then stop until its sample count wraps (2^24 samples, 12.6 s) or the next reset. A
lost sample is not counted in its channel's sample index.

Host port
---------

Records leave as bytes, one for each ``host_clk`` cycle in which ``host_valid`` is 1. The outputs change on
the falling edge of ``host_clk`` and you sample them on its rising edge. ``host_data`` and ``host_tag`` are 0
while ``host_valid`` is 0. The output delay budget is 40% of the host period (13.56 ns) against
``host_clk`` at the pin.

.. list-table:: Record types
   :header-rows: 1
   :widths: 14 8 16 62

   * - Type
     - ``host_tag[1:0]``
     - Length (bytes)
     - Content
   * - Detect event
     - 0
     - 4
     - Byte 0: bit 7 the waveform that crossed its threshold (1 for the FSK preamble, 0 for the OFDM STF),
       bits 6:0 its level code. Bytes 1 to 3: index of the sample that completed the detection on this
       channel, bits 23:0, most significant byte first.
   * - Header
     - 1
     - 3 (OFDM) or 2 (FSK)
     - The PHR as decoded (OFDM) or as received (FSK), most significant byte first.
   * - Payload
     - 2
     - PHR length
     - PSDU octets in order.
   * - Status
     - 3
     - 2
     - Byte 0 code, byte 1 argument (table below).

.. list-table:: Status codes
   :header-rows: 1
   :widths: 8 30 62

   * - Code
     - Argument
     - Meaning
   * - 1
     - 0
     - A frame was lost because its samples were overwritten in the history before they were read.
   * - 1
     - 1
     - A frame was dropped because its channel was still receiving an earlier frame, which goes on. This
       happens when a collision or noise raises a detection during a frame.
   * - 2
     - 0
     - A header failed its check and the frame is dropped. This is an OFDM PHR with a wrong header check
       or rate, or an MR-FSK mode-switch PHR with wrong check bits or parity.
   * - 3
     - Bit 7 new mode FEC, bits 6:0 new mode (PHR bits b3 and b4 to b10)
     - An MR-FSK mode-switch header was received.
   * - 4
     - Detect events lost since the last such record, at most 255
     - Detect events were lost because the detect queue was full. The channel is that of the first event
       lost.

The level code has eight steps an octave. The search section of the specification defines it and the
fields of the mode-switch PHR.

Byte order rules:

- The bytes of one channel and one record type form a stream and are always in order.
- Streams of different channels or types can interleave byte by byte. Use ``host_tag`` to sort them.
- When several bytes wait, a detect byte is sent first, then a status byte, then header and payload
  bytes in the order in which they were decoded.
- A detect event reaches the pins at most 16 core cycles after the last tap of the correlation that
  found it, ahead of any other record.
- A frame's header stream comes before its payload stream is started.

Sample index and the blind interval
-----------------------------------

Each channel counts its samples from 0 after reset, modulo 2^24, and detect events carry that count. The
history holds the last 512 samples of each channel (384 us). After any reset of the receiver a channel
reports no detection until it has written K + B - 1 samples, where B is ``LANE_COUNT`` and K = 11 B,
because until then the correlation window would read history words that were never written. The chip is
built with B = 8, so K = 88 and the blind interval is 95 samples, which last 71.25 us at 750 ns a sample
of one channel. A frame whose preamble starts inside that interval can be missed.

SPI
---

The SPI slave uses mode 0 (clock idle low, data taken on the rising edge), most significant bit first, with
24 clocks while ``spi_cs_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 23
     - 1 for a read, 0 for a write
   * - 22:16
     - Register address
   * - 15:0
     - Write data, or read data shifted out on ``spi_miso``

For a read, ``spi_miso`` carries the register value during the 16 data clocks. It changes after the falling
edge of ``spi_sclk`` and is valid at the rising edge if each low phase of ``spi_sclk`` lasts at least 37.9 ns
plus your set-up time and the board delay of ``spi_miso``. The register value is taken when the eighth rising
edge is seen. A write takes effect at most 4 core cycles after the core sees the 24th rising edge, which is at
most about 60 ns after that edge. A transfer that ends before its 24th rising edge is ignored. Clocks after
the 24th are ignored, and a write that they follow stands. Keep ``spi_cs_n`` high for at least 200 ns between
transfers, and keep each phase of ``spi_sclk`` at least 17 ns long.

Registers
---------

Registers are 16 bits wide. Unused bits read 0. Addresses not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 12 54

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - R
     - 0xC154
     - Chip identifier
   * - 0x01
     - CTRL
     - RW
     - 0x0000
     - Bit 0 SOFT_RESET: writing 1 holds the receiver in reset for 16 core cycles. Reads 0.
   * - 0x02
     - CH_ENABLE
     - RW
     - 0x00FF
     - Bit c enables the search on channel c. A frame found before the bit is cleared is still demodulated
       and sent.
   * - 0x03
     - CH_MODE
     - RW
     - 0x0000
     - Bits 2c+1:2c give the search of channel c: 0 both modes, 1 OFDM only, 2 FSK only, 3 as 0.
   * - 0x04
     - STF_THRESHOLD
     - RW
     - 1000
     - OFDM detection threshold
   * - 0x05
     - FSK_THRESHOLD
     - RW
     - 1000
     - FSK detection threshold
   * - 0x06
     - MS_TIMEOUT
     - RW
     - 4000
     - Samples a channel waits for the frame that a mode-switch header announced
   * - 0x07
     - IRQ_STATUS
     - R/W1C
     - 0x0000
     - Bit 0 detect event, bit 1 frame finished, bit 2 status record sent, bit 3 sample lost
   * - 0x08
     - IRQ_MASK
     - RW
     - 0x0000
     - Same bits. ``irq`` is 1 while any bit is set in both IRQ_STATUS and IRQ_MASK.
   * - 0x09
     - REF_INDEX
     - RW
     - 0x0000
     - Bit 8 selects the reference (0 STF, 1 FSK), bits 7:0 the tap
   * - 0x0A
     - REF_DATA
     - W
     - none
     - Bits 1:0 are the signs of I and Q of the tap (1 for negative). A write stores the tap and increments
       REF_INDEX bits 7:0, from 255 to 0 with bit 8 unchanged. Reads 0.
   * - 0x0B
     - DETECT_COUNT
     - R
     - 0x0000
     - Detect events sent, modulo 2^16
   * - 0x0C
     - FRAME_COUNT
     - R
     - 0x0000
     - Frames finished, modulo 2^16
   * - 0x0D
     - LOST_COUNT
     - R
     - 0x0000
     - Frames, detect events, status records and samples lost, modulo 2^16
   * - 0x0E
     - STATUS
     - R
     - 0x0000
     - Bit 0 the receiver is held in reset, bit 1 the memory self-test is running

The STF reference has taps 0 to 15 and the FSK reference taps 0 to K - 1, where K = 11 ``LANE_COUNT``,
which is taps 0 to 87 on the chip as built. Writes to other taps are ignored. The reset values of the
taps are given in the search section of the specification. The reference taps keep their values through a
soft reset and a memory self-test.

JTAG
----

The test access port follows IEEE 1149.1 for its state machine and TDO timing. The instruction register is
4 bits wide and captures 0001. The chip has no boundary-scan register and claims no board-test
compliance.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - IR
     - Instruction
     - Data register
   * - 0010
     - IDCODE
     - 32 bits, 0x1C154001. Selected in Test-Logic-Reset.
   * - 1000
     - BIST_START
     - 1 bit. Update-DR with 1 requests a self-test run.
   * - 1001
     - BIST_STATUS
     - 203 bits, below
   * - 1111 and all others
     - BYPASS
     - 1 bit, captures 0

BIST_STATUS is shifted out from bit 0:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 0
     - busy: a run is in progress
   * - 1
     - done: a complete run has ended since the last accepted request, and ``rst_n`` has not been low since
   * - 2
     - refused: the last request came while the TAP saw the core in reset or held, or while a run was
       requested or running. Cleared by the next accepted request, by ``jtag_trst_n`` and in
       Test-Logic-Reset, so five TCK cycles with TMS high also clear it.
   * - 3 + 10 r
     - pass of result r
   * - 12 + 10 r : 4 + 10 r
     - first failing address of result r

Results 0 to 7 are port A of history memories 0 to 7, results 8 to 15 their port B, 16 and 17 the two FFT
buffers, 18 the survivor memory and 19 the context memory. The result fields read 0 until done is 1, so a
pass flag can only read 1 after a complete run.

The TAP learns the state of the self-test through two-flop synchronizers on TCK. BIST_STATUS shows busy and
done as they stood at the rising TCK edge two edges before the capture edge, which is the edge that enters
Select-DR-Scan. TCK must therefore run while you poll. Busy and done cross as one code in which a single bit
changes at a time, so a capture reads one of three pairs:

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - busy
     - done
     - Meaning
   * - 0
     - 0
     - No run since ``rst_n`` rose, or a run aborted by ``rst_n``. Every result field reads 0.
   * - 1
     - 0
     - A run is in progress. Every result field reads 0.
   * - 0
     - 1
     - A complete run has ended, and the result fields hold its results.

Busy 1 with done 1 never reads, and the results never change while done reads 1. ``rst_n`` clears the
TAP's copy of busy and done as soon as it falls, with no TCK edge, so a capture from then on reads busy 0,
done 0 and every result field 0.

A BIST_START request is decided at the rising TCK edge that leaves Update-DR. It is accepted if the TAP's
copy of the core ready flag is 1 at that edge and no earlier request is still in flight, and refused
otherwise. The ready flag is low while the core is in reset, and it follows the receiver hold (a soft reset
or a run) one core cycle late. The TAP's copy holds the flag as it stood two rising TCK edges before, and
``rst_n`` clears it as soon as it falls.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - SPI write during traffic
     - The new value applies from the next comparison (thresholds, CH_MODE, CH_ENABLE) or from the next
       correlator pass of the channel (reference taps). A pass that is running when a tap changes can use
       old and new taps. Load the taps with CH_ENABLE at 0 to avoid this.
   * - SPI write to IRQ_STATUS in the cycle an event sets the same bit
     - The bit stays set, because the event wins over the clear.
   * - SOFT_RESET during traffic
     - The receiver is cleared, detect events and records under way are dropped, and the sample side is
       reset too and resumes at the next ``smp_frame``. Registers keep their values.
   * - BIST_START during traffic
     - Accepted. The receiver is held in reset for the run (about 87 us), samples are not taken, and the
       receiver restarts from reset afterwards with a new blind interval. Register and reference tap
       writes made during the run are stored and apply after it.
   * - BIST_START with ``rst_n`` low or during a run
     - Refused, refused reads 1, and no run starts. The core counts as in reset while the receiver is held.
   * - BIST_START after ``rst_n`` rises
     - Refused unless at least four rising TCK edges come between the rise of ``rst_n`` and the edge that
       leaves Update-DR, with ``clk_core`` running. The first two release the reset of the TAP's copy of
       the ready flag, and the next two carry the flag across.
   * - BIST_START around a soft reset
     - Refused, as above, if the ready flag was low at the rising TCK edge two edges before the edge that
       leaves Update-DR. A request made within two TCK cycles of the start of the 16-cycle hold is therefore
       either refused or starts a complete run, which begins at once if the receiver is still held.
   * - ``rst_n`` low after BIST_START was accepted
     - The run is aborted, or does not start if the controller had not yet seen the request. Either way
       busy, done and refused read 0 after the reset, and every pass flag reads 0.
   * - ``rst_n`` low during a BIST run
     - The run is aborted. busy and done read 0 and every pass flag reads 0.
   * - ``rst_n`` low after a run has ended
     - The results are lost, and done and every result field read 0.
   * - BIST_STATUS read during a run
     - busy reads 1, done 0 and the result fields 0.
   * - BIST_STATUS read as a run ends
     - busy 1 with done 0, or busy 0 with done 1 and the results of the run. No other pair reads.
   * - ``jtag_trst_n`` low during a BIST run
     - The run goes on, and its result can be read once the TAP has left reset.
   * - TAP reset by TMS (five TCK cycles with TMS high) after a refused request
     - refused reads 0 at the next BIST_STATUS read, as after ``jtag_trst_n``. A run in progress goes on.
   * - SPI transfer under way when ``rst_n`` falls or rises
     - Ignored.
   * - Capture write and demodulation read on port A of one history memory in one cycle
     - The write goes first and the read follows in a later cycle.
   * - Capture write on port A and correlator read on port B of the same word
     - Cannot happen, because the correlator only reads samples written at least one cycle earlier.
   * - Detect events of several channels at once
     - Each is sent whole. They leave in the order in which they were found.
   * - Detect event that finds the two-entry detect queue full
     - The event is lost, counted in LOST_COUNT and reported by a status record of code 4.
