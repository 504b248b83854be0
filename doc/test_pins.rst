Cashew-RX test pin map
======================

Cashew-RX has 56 signal pads and one pad ring for every mode. Two static pins, ``test_mode`` and
``scan_en``, choose between functional operation and scan test. The memory self-test is started and read
over JTAG while the chip runs functionally, so production test needs no other test pins.

Modes
-----

The five modes are the ones in which sign-off times the chip. The memory self-test and JTAG access take
place in functional operation (``test_mode`` at 0), and only scan shift and capture need ``test_mode`` at 1.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 22 42

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Use
   * - func
     - 0
     - 0
     - ``clk_core`` 118 MHz, ``smp_clk``, ``jtag_tck``
     - Normal reception. The macros run from their functional ports.
   * - bist
     - 0
     - 0
     - as func
     - March C- through the BIST ports of all twelve macros at 118 MHz. The receiver is held in reset.
   * - jtag
     - 0
     - 0
     - as func, ``jtag_tck`` at most 10 MHz
     - TAP access, which starts the self-test and reads its status
   * - shift
     - 1
     - 1
     - ``clk_core`` 25 MHz alone
     - Scan load and unload through the eight chains
   * - capture
     - 1
     - 0
     - ``clk_core`` 25 MHz alone
     - Scan capture of the functional logic

Both ``test_mode`` and ``scan_en`` are active high. In the application both are tied to 0.

Pin use by mode
---------------

The table gives the use of every signal pad. "Held" means that you drive the pin to a fixed level, and
"free" that the pin is not used in that mode and may stay at any fixed level. The bist column applies while
a self-test run holds the receiver in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Pins
     - func
     - bist
     - jtag
     - shift
     - capture
   * - ``smp_data[7:0]``
     - Sample Q bits 7:0
     - Not taken
     - As func
     - Scan inputs of chains 0 to 7
     - Functional inputs from the pattern
   * - ``smp_data[23:8]``, ``smp_frame``, ``smp_valid``
     - Sample bus
     - Not taken
     - As func
     - Free
     - Functional inputs from the pattern
   * - ``smp_clk``
     - Sample clock, 10.667 MHz
     - Sample clock
     - As func
     - Free
     - Free
   * - ``host_data[7:0]``
     - Record bytes
     - Idle (0)
     - As func
     - Scan outputs of chains 0 to 7
     - Scan outputs, not compared at capture
   * - ``host_tag[4:0]``, ``host_valid``
     - Record tag and valid
     - Idle (0)
     - As func
     - Boundary registers on the rising test edge, masked
     - Compared or masked as the pattern gives
   * - ``host_clk``
     - ``clk_core`` / 4
     - ``clk_core`` / 4
     - As func
     - ``clk_core`` inverted
     - ``clk_core`` inverted
   * - ``clk_core``
     - Core clock, 118 MHz
     - Core clock, 118 MHz
     - As func
     - Test clock, 25 MHz
     - Test clock, 25 MHz
   * - ``rst_n``
     - Chip reset, synchronized
     - Held at 1, low aborts the run
     - Held at 1
     - Held at 1, drives every reset directly
     - Held at 1, drives every reset directly
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - SPI slave
     - SPI slave (STATUS bit 1 shows the run)
     - As func
     - Free
     - Functional inputs from the pattern
   * - ``spi_miso``
     - SPI read data
     - SPI read data
     - As func
     - Read data register, masked
     - Compared or masked, not gated by ``spi_cs_n``
   * - ``irq``
     - Interrupt
     - Interrupt
     - As func
     - Masked
     - Compared or masked
   * - ``jtag_tck``
     - TCK, or a fixed level if unused
     - TCK, starts and reads the run
     - TCK, 10 MHz at most
     - Free
     - Free
   * - ``jtag_tms``, ``jtag_tdi``
     - TAP inputs, or fixed levels
     - TAP inputs
     - TAP inputs
     - Free
     - Functional inputs from the pattern
   * - ``jtag_trst_n``
     - TAP reset, or tied low
     - Held at 1
     - Held at 1
     - Free, ``rst_n`` resets the TAP
     - Free
   * - ``jtag_tdo``
     - TAP output
     - TAP output
     - TAP output
     - Held at 0 by the chip
     - Held at 0 by the chip
   * - ``test_mode``
     - 0
     - 0
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 0
     - 0
     - 1
     - 0

The pads below are generated from the final database, so their order and positions are those of the
layout. Every input pad is ``sg13g2_IOPadIn`` and every output pad ``sg13g2_IOPadOut16mA``. The 20 supply
pads are given in the integration notes.

.. include:: test_pins_pads.inc

Scan test
---------

The flow replaces every flip-flop by a scan flip-flop (sg13g2_sdfrbpq_1) and stitches eight chains in
placement order. In test mode the clock muxes feed the sample, TCK and host domains from ``clk_core``, so
one tester clock shifts and captures every chain. The domains keep their own trees, and a lockup latch
(sg13g2_dllrq_1) sits wherever a chain passes from one domain to another. Every flip-flop shifts on the
rising edge of ``clk_core`` at the pin. The memories are not in the chains.

The spare flip-flops (``spare_*``) are on no chain and no clock tree. Their clock, data, scan and reset
pins are tied low, so they hold 0 in every mode and take no part in a pattern. They are kept for a change
in metal alone, which can then use one without stitching a chain again or moving a clock sink.

The chain table is generated by ``make test-pins`` from the final database and the stitch report. The
figures below come from the build of commit 097b552 (the build of commit d511e0c gave the same table). A
latch position counts the elements from the head of the chain, latches included, and the clock named is
the one of the launching domain, which gates the latch.

.. include:: test_pins_chains.inc

Chain c is loaded from ``smp_data[c]`` and unloaded on ``host_data[c]``, and its response appears after
exactly its shift cycles. A pattern therefore takes as many shift cycles as the longest chain in the table.

Tester timing
~~~~~~~~~~~~~

The test clock is ``clk_core`` at 25 MHz, a period of 40 ns. Every timed tester pin has 45% of the period
each way, taken at the pins against the rising edge of ``clk_core``, with a minimum delay of 0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Event
     - Time after a rising edge of ``clk_core``
     - Pins
   * - Inputs may change
     - 0 ns
     - Scan inputs, pattern inputs, ``scan_en``
   * - Inputs must have settled
     - 18 ns
     - Scan inputs, pattern inputs, ``scan_en``
   * - Outputs are valid (strobe window opens)
     - 22 ns
     - ``host_data[7:0]``, ``host_tag[4:0]``, ``host_valid``, ``spi_miso``, ``irq``
   * - Strobe window closes
     - 40 ns (the next rising edge)
     - As above

Strobe the outputs between 22 ns and 40 ns, and drive the inputs within 18 ns of the edge, holding them
until the next rising edge. The scan shift simulation of the final netlist drives each bit 18 ns after
the rising edge and reads the outputs 5 ns before the next one. In the fourteenth whole sign-off run, on the
build of commit 04498a4, the worst setup slack of any path in shift mode is 12.738 ns (slow corner) and the
worst hold slack 0.050 ns (fast corner).

``scan_en`` is driven like the other tester inputs and must settle within 18 ns. Inside the chip its paths
are bounded to 20 ns by the flow constraints, so it reaches every flip-flop before the next edge. Sign-off
holds ``scan_en`` constant in each mode and does not time these paths.

``test_mode`` must only change while ``rst_n`` is low, because the clock muxes are plain multiplexers and
can pass a short pulse when they switch. Keep it at 1 for the whole scan test. ``rst_n`` drives every
asynchronous reset directly in test mode, so keep it at 1 through shift and capture. Taking it low resets
every flip-flop.

Scan sequence
~~~~~~~~~~~~~

1. Hold ``rst_n`` low and set ``test_mode`` to 1. Start ``clk_core`` at 25 MHz.
2. Release ``rst_n``.
3. Set ``scan_en`` to 1 and shift the pattern in for the shift cycles of the longest chain, comparing the
   previous response on ``host_data[7:0]``.
4. Set ``scan_en`` to 0 and apply the capture cycles. Mask the captures of the memory output registers,
   because no pattern controls the macro outputs. In capture each clock gate passes the clock only when its
   own enable is high, so generate the patterns with the gates modelled as clock gates and not as open
   wires (test specification, Scan).
5. Repeat from step 3 with the next pattern. The last unload needs a final shift with ``scan_en`` at 1.

Ending a scan test
~~~~~~~~~~~~~~~~~~

Stop shifting, then take ``rst_n`` low and set ``test_mode`` and ``scan_en`` to 0 while it is low. Run
``clk_core`` at its functional rate and start ``smp_clk``, keep ``rst_n`` low for at least 200 ns with the
clocks running, and release it. The chip then leaves reset through its synchronizers as after power-up,
with every register at its reset value. The memory contents are lost, because the memory enables toggle
during shift, so run the self-test afterwards if you need the memories in a known state. Configure the
chip again as the integration notes describe under bring-up.

JTAG and memory self-test
-------------------------

The TAP follows the IEEE 1149.1 state machine, with a 4-bit instruction register that captures 0001. TDO
changes on the falling edge of ``jtag_tck`` and is 0 outside Shift-IR and Shift-DR. The chip has no
boundary-scan register and claims no board-test compliance. ``jtag_tms`` and ``jtag_tdi`` must settle 40 ns
after the rising edge of ``jtag_tck``, and ``jtag_tdo`` is valid 40 ns before the next rising edge (40% of
the 100 ns period).

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 54

   * - IR
     - Instruction
     - DR length
     - Data register
   * - 0010
     - IDCODE
     - 32
     - 0x1C154001, selected in Test-Logic-Reset
   * - 1000
     - BIST_START
     - 1
     - Update-DR with 1 requests a self-test run
   * - 1001
     - BIST_STATUS
     - 203
     - Run state and results, below
   * - 1111 and all other codes
     - BYPASS
     - 1
     - Captures 0

A run takes 10,245 core cycles (86.8 us at 118 MHz). Keep ``rst_n`` high and ``test_mode`` at 0, start the
run with BIST_START, then read BIST_STATUS until busy is 0 and done is 1. BIST_STATUS is shifted out from
bit 0.

.. list-table:: BIST_STATUS
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 0
     - busy
   * - 1
     - done, a complete run has ended since the last request
   * - 2
     - refused, the last request came while the core was in reset or held, or while a run was requested
       or running
   * - 3 + 10 r
     - Pass flag of result r, 1 for no failing read
   * - 12 + 10 r to 4 + 10 r
     - First failing address of result r, 0 for a passing result

.. list-table:: Results
   :header-rows: 1
   :widths: 14 16 20 50

   * - r
     - Pass bit
     - Address bits
     - Memory
   * - 0 to 7
     - 3 to 73
     - 12:4 to 82:74
     - History memory of channel r, port A
   * - 8 to 15
     - 83 to 153
     - 92:84 to 162:154
     - History memory of channel r - 8, port B
   * - 16
     - 163
     - 172:164
     - FFT buffer 0
   * - 17
     - 173
     - 182:174
     - FFT buffer 1
   * - 18
     - 183
     - 192:184
     - Viterbi survivor memory
   * - 19
     - 193
     - 202:194
     - Deinterleaver and decoder context memory

Pass flags read 0 until a complete run has ended, so a die that was never tested never reads as passed.
Taking ``rst_n`` low during a run aborts it, and the receiver restarts from reset after every run.
