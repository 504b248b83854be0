Cashew-RX integration notes
===========================

Cashew-RX sits between an RF front end and a host processor. The front end drives the 12-bit I/Q samples of
eight channels onto the west pads with a forwarded sample clock. The host reads detect events, headers and
payload bytes from the east pads with the forwarded host clock, and configures the chip over SPI on the
south pads. A JTAG port on the south side runs the memory self-test. The pins, registers and records are
given in the interface document. This page gives what you need to put the chip on a board, bring it up
and test it.

Supplies and pads
-----------------

The pad ring has 76 pads: 56 signal pads and 20 supply pads. Every input pad is ``sg13g2_IOPadIn`` and every
output pad is ``sg13g2_IOPadOut16mA``.

.. list-table:: Pads per side
   :header-rows: 1
   :widths: 12 52 9 9 9 9

   * - Side
     - Signal pads
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - West
     - ``smp_data[23:0]``, ``smp_frame``, ``smp_valid``, ``smp_clk`` (27)
     - 1
     - 1
     - 1
     - 1
   * - East
     - ``host_data[7:0]``, ``host_tag[4:0]``, ``host_valid``, ``host_clk`` (15)
     - 1
     - 1
     - 1
     - 1
   * - South
     - ``clk_core``, ``rst_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``,
       ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_trst_n``, ``test_mode``, ``scan_en`` (14)
     - 2
     - 2
     - 1
     - 1
   * - North
     - none
     - 2
     - 2
     - 1
     - 1
   * - Total
     - 56
     - 6
     - 6
     - 4
     - 4

VDD and VSS feed the core grid, and IOVDD and IOVSS the pad ring. Signal levels are those of IOVDD.
Timing is analysed with the pad library at three corners.

.. list-table:: Supply corners
   :header-rows: 1
   :widths: 20 20 20 40

   * - Corner
     - VDD
     - IOVDD
     - Temperature
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 C
   * - typical
     - 1.2 V
     - 3.3 V
     - 25 C
   * - fast
     - 1.32 V
     - 3.6 V
     - -40 C

Connect every supply pad. The grid analysis feeds the core from all six VDD and all six VSS pads, and a
missing pad raises the drop near it beyond what was analysed.

Rail budget
~~~~~~~~~~~

The static drop on each core rail may be at most 2% of 1.2 V at 1.25 times the heavier of the two core
loads. That is the memory self-test, which drew 116.94 mW against 115.06 mW for eight channels of traffic
in the first whole sign-off run (build of commit cbae564, runs/signoff_first.rst). Static drop scales
with the current, so at the self-test load itself the whole rail, from your regulator to the farthest
cell, may lose

.. math::

   V_\mathrm{rail} = \frac{0.02 \times 1.2\ \mathrm{V}}{1.25} = 19.2\ \mathrm{mV}.

The chip's grid takes its share of this, measured from the pads inward (V_grid, under `Layout figures`_).
The bond wires, the package and the board together may add the rest,

.. math::

   V_\mathrm{board} = V_\mathrm{rail} - V_\mathrm{grid}, \qquad
   R_\mathrm{board} = \frac{V_\mathrm{board}}{I}, \qquad I = \frac{P}{1.2\ \mathrm{V}},

where P is the core power at the self-test load and R_board is the resistance of the whole supply path
outside the die, with the six pads of the rail in parallel. Both results are listed under
`Layout figures`_. The current does not divide evenly among the six pads, so keep each pad's own path well
below six times R_board. The I/O supply feeds no core logic and has no budget here.

Power-up and reset
------------------

Every reset is asserted asynchronously, so it acts as soon as its pin falls and no clock needs to run while
it is low. Each domain leaves reset through a two-flop synchronizer on its own clock, so ``clk_core`` and
``smp_clk`` must run when ``rst_n`` rises, and ``jtag_tck`` when ``jtag_trst_n`` rises.

1. Hold ``rst_n`` and ``jtag_trst_n`` low, and ``test_mode`` and ``scan_en`` low, while VDD and IOVDD come
   up. Keep ``rst_n`` low until both are within their ranges, because the reset reaches the core only
   through an input pad.
2. Start ``clk_core`` and the front end's ``smp_clk`` and sample stream. Keep ``rst_n`` low for at least
   200 ns with the clocks stable, then release it.
3. The core leaves reset on the second ``clk_core`` edge. ``host_clk`` starts two core cycles later, and
   the host boundary registers leave reset eight core cycles after the core. The sample side follows two
   ``smp_clk`` edges after the core and takes its first sample at the next ``smp_frame``.
4. If you use JTAG, release ``jtag_trst_n`` at least 100 ns after it fell, with ``jtag_tck`` running. If you
   do not, tie ``jtag_trst_n`` low and ``jtag_tck``, ``jtag_tms`` and ``jtag_tdi`` to fixed levels.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 14 32 38

   * - Reset
     - Minimum
     - Clears
     - Release
   * - ``rst_n`` low
     - 200 ns
     - Core, host and sample domains, including the registers, reference taps and BIST controller, and the
       TAP's copies of the core flags
     - Core after 2 ``clk_core`` edges, host after 2 falling ``host_clk`` edges, sample side after 2
       ``smp_clk`` edges, first sample at the next ``smp_frame``
   * - ``jtag_trst_n`` low
     - 100 ns
     - The TAP alone
     - After 2 ``jtag_tck`` edges
   * - SOFT_RESET (CTRL bit 0)
     - 16 core cycles, fixed
     - Receiver datapath and host record queues. Registers, taps, counters, interrupt state and TAP keep
       their values.
     - Sample side at the next ``smp_frame`` after the hold

The TAP can also be reset by five TCK cycles with TMS high. Tie ``test_mode`` and ``scan_en`` low in the
application.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 44

   * - Pin
     - Frequency
     - Source
     - Relation
   * - ``clk_core``
     - 118 MHz (8.474 ns) at most, 25 MHz in scan test
     - your oscillator
     - Clocks the whole core and the memory self-test. Must run at least 11 times as fast as ``smp_clk``.
   * - ``smp_clk``
     - 10.667 MHz (93.75 ns)
     - the front end, forwarded with the samples
     - Asynchronous to ``clk_core``
   * - ``jtag_tck``
     - 10 MHz at most
     - JTAG controller
     - Asynchronous to ``clk_core``
   * - ``spi_sclk``
     - 10 MHz at most
     - host
     - Oversampled by ``clk_core``, so each phase must last at least 17 ns
   * - ``host_clk`` (output)
     - ``clk_core`` / 4, 29.5 MHz
     - the chip
     - Forwarded with the host outputs, 50% duty cycle

The capture unit takes at most one sample every 11 core cycles, and the correlator needs the same 11
cycles a sample. The two clocks must therefore satisfy

.. math::

   11 \cdot f_\mathrm{smp} \le f_\mathrm{core} \le 118\ \mathrm{MHz}.

At the nominal 10.667 MHz sample clock the lower bound is 117.33 MHz, which leaves a window of 0.57%
(5,700 ppm) for the tolerances of both oscillators together. Centre ``clk_core`` in that window, at about
117.67 MHz, so that the two oscillators together may drift by about ±2,800 ppm. If ``clk_core`` runs
slower than 11 times ``smp_clk``, the sample FIFO overflows, IRQ_STATUS bit 3 is set and LOST_COUNT counts
the dropped samples, and the search of a channel can then stop until its sample count wraps (2^24 samples,
12.6 s) or the next reset.

The demodulator takes the timing drift of an OFDM frame from its carrier offset (demodulation chapter,
Clock drift). This assumes that the front end's local oscillator and ``smp_clk`` come from one
reference, as the transmitter's do, and a carrier near 868 MHz. If they come from separate references,
every x ppm between them leaves 0.055 x samples of timing error at the end of a 2,047-octet BPSK frame.

No phase relation is needed between ``clk_core``, ``smp_clk`` and ``jtag_tck``. ``host_clk`` stays low
while the core is in reset. In test mode it is the inverted ``clk_core``.

Pin timing
----------

Every budget is taken at the pins, against the named edge of the clock at its own pin, and holds at every
corner.

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 42

   * - Pins
     - Edge
     - Budget
     - Rule
   * - ``smp_data[23:0]``, ``smp_frame``, ``smp_valid``
     - rising ``smp_clk``
     - 45%, 42.19 ns
     - May change at the rising edge, must be stable from 42.19 ns after it until the next rising edge
   * - ``host_data[7:0]``, ``host_tag[4:0]``, ``host_valid``
     - rising ``host_clk``
     - 40%, 13.56 ns
     - Change after the falling edge, are valid at least 13.56 ns before the next rising edge and stay
       until that edge has passed
   * - ``jtag_tms``, ``jtag_tdi``
     - rising ``jtag_tck``
     - 40%, 40 ns
     - Must be stable from 40 ns after the rising edge until the next rising edge
   * - ``jtag_tdo``
     - rising ``jtag_tck``
     - 40%, 40 ns
     - Changes after the falling edge and is valid at least 40 ns before the next rising edge
   * - ``spi_miso``
     - falling ``spi_sclk``
     - 37.9 ns
     - Valid at most 37.9 ns after the falling edge, and bit 15 at most 46.4 ns after the eighth rising
       edge
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``rst_n``, ``jtag_trst_n``, ``irq``
     - none
     - asynchronous
     - Inputs pass two-flop synchronizers in their domain. ``irq`` is a level.

The ``spi_miso`` figures follow from the bounds that the mission constraints put on the SPI pins, with the
core clock insertion counted: 3.0 ns of set-up for each SPI input against ``clk_core`` and 9.5 ns from
``clk_core`` to ``spi_miso`` into 10 pF. The host chapter of the specification derives them. The layout of
the build of commit 04498a4 meets both bounds in the fourteenth whole sign-off run. Its slow Liberty view
gives 35.4 ns and 43.2 ns (``make check-spi-read-build``), estimates that leave out the clock uncertainty
and derates that sign-off counts. ``spi_miso`` falls to
0 at most one core period (8.47 ns) after ``spi_cs_n`` rises.

Sign-off times ``jtag_tms`` and ``jtag_tdi`` as settling 40 ns after the rising edge of TCK. A controller
that changes them on the falling edge, as most do, is 10 ns later at 10 MHz, plus its own output delay and
the board delay. Check that the setup slack that sign-off reports on these two inputs covers that.

Host bus timing
~~~~~~~~~~~~~~~

The chip makes ``host_clk`` and the host bus from the same rising ``clk_core`` edges. ``host_clk`` rises and
falls one divider and clock mux delay after a rising ``clk_core`` edge, and the bus changes after the rising
``clk_core`` edge that makes ``host_clk`` fall, so it changes shortly after the falling ``host_clk`` edge at
the pins. The hand-off Liberty views carry both as arcs from the rising edge of ``clk_core``. The table gives
their delays into the 10 pF board load and the figures at the pins that follow from them, over the 14 bus
outputs. They are late delays without the 5% on-chip variation derate that sign-off adds, and the views
carry no separate early delays.

.. list-table:: Host bus at the pins, from the Liberty views of the build of commit 04498a4 (``make host-bus-table``)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - ``host_clk`` after ``clk_core``, rise and fall
     - Bus after ``clk_core``
     - Bus after falling ``host_clk``
     - Bus valid before the next rising ``host_clk``
   * - slow
     - 7.91 ns, 7.69 ns
     - 8.59 to 9.05 ns
     - 0.90 to 1.36 ns
     - 15.81 ns
   * - typical
     - 4.90 ns, 4.56 ns
     - 5.13 to 5.61 ns
     - 0.57 to 1.05 ns
     - 16.24 ns
   * - fast
     - 3.37 ns, 3.04 ns
     - 3.43 to 3.84 ns
     - 0.38 to 0.80 ns
     - 16.48 ns

The bus is therefore valid at least 15.81 ns before the rising ``host_clk`` edge that captures it, against
the 13.56 ns of the pin budget. The views of the build of commit 04498a4, committed with this document, give the
host bus a worst setup slack of 1.151 ns against the pin budget at the slow corner (``make handoff-check``),
within 0.36 ns of sign-off's figure for the same outputs. The last column is half the host period (two core periods, 16.948 ns) plus
the ``host_clk`` rise delay less the latest bus delay. Because the bus changes only after the falling edge,
it stays stable across the rising edge by about half a host period.

To time the host bus from the views in your own board analysis, generate the host clock on the chip's
``host_clk`` pin from its ``clk_core`` pin, and tell the tool which ``clk_core`` edge launches the bus. Its
arcs start at the rising ``clk_core`` edge two core periods before the ``host_clk`` edge that captures it,
and its hold is checked against the ``host_clk`` edge half a host period before each launch:

.. code-block:: tcl

   create_generated_clock -name host_clk -source [get_pins u_chip/clk_core] -divide_by 4 \
     [get_pins u_chip/host_clk]
   set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to [get_clocks host_clk]
   set_multicycle_path -hold -start 3 -from [get_clocks clk_core] -to [get_clocks host_clk]

``make handoff-check`` times the bus in this way from each view, with the budget, loads, margins and derates
of the func constraints, and compares every output's slack with the whole sign-off run. Against the fourteenth
whole run, on the build of commit 04498a4, the views read 0.13 to 0.36 ns less slack than sign-off, setup and
hold, at every corner (worst setup 1.151 ns from the views against 1.444 ns at the slow corner). The difference is the credit that sign-off
gives for the clock path that launch and capture share inside the chip, from the ``clk_core`` pad through the
divider and the host clock mux, which two separate arcs cannot share.

Output edges
~~~~~~~~~~~~

Every output is timed into a 10 pF board load. This lies above the pad's Liberty capacitance limit
(2.1 pF at the slow corner) but inside its delay tables, which reach 15 pF. The table gives the 16 mA
pad's own figures at 10 pF, interpolated from the ``sg13g2_io`` Liberty files of the PDK, with the delay
taken at an input transition of 0.1 ns.

.. list-table:: ``sg13g2_IOPadOut16mA`` into 10 pF
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Delay, rise and fall
     - Rise time, 10% to 90%
     - Fall time, 10% to 90%
   * - slow
     - 4.27 ns, 4.05 ns
     - 3.75 ns
     - 3.55 ns
   * - typical
     - 2.60 ns, 2.26 ns
     - 2.45 ns
     - 2.27 ns
   * - fast
     - 1.84 ns, 1.50 ns
     - 1.73 ns
     - 1.61 ns

Sign-off measures a transition between 20% and 80%, as the standard-cell library does, so it reports
three quarters of the pad's 10% to 90% figure at the bond pads (3.75 ns x 0.75 = 2.81 ns at the slow
corner). Keep each output's load at or below 10 pF. A heavier load slows the edges and eats into the host
and TDO budgets, and a lighter one gives faster edges than the table.

Configuration
-------------

After ``rst_n`` has been released:

1. Wait at least two ``clk_core`` periods, then read ID (address 0x00) over SPI. It returns 0xC154. A
   transfer that is under way when the core leaves reset is ignored.
2. If you load your own reference taps, first write CH_ENABLE to 0x0000, so that no channel pass mixes old
   and new taps.
3. Write REF_INDEX to 0x0000 and the 16 STF taps to REF_DATA. Then write REF_INDEX to 0x0100 and the
   K = 11 B FSK taps, which are 88 taps (REF_INDEX 0x0100 to 0x0157) on the chip as built with
   ``LANE_COUNT`` B = 8. REF_INDEX steps on after each REF_DATA write.
4. Write STF_THRESHOLD, FSK_THRESHOLD, MS_TIMEOUT and CH_MODE if the reset values (1000, 1000, 4,000 samples
   and both modes on every channel) do not suit you.
5. Clear IRQ_STATUS by writing 0x000F, then write IRQ_MASK.
6. Write CH_ENABLE with the channels in use.

CH_ENABLE resets to 0x00FF, so all eight channels search with the reset taps and thresholds as soon as
the core leaves reset. Steps 2 to 4 are needed only where those values do not suit you. An SPI transfer is
24 bits, most significant bit first. Bit 23 is 1 for a read, bits 22:16 hold the address and bits 15:0 the
data. For example, 0x0200FF writes 0x00FF to CH_ENABLE and 0x800000 reads ID. Keep ``spi_cs_n`` high for at
least 200 ns between transfers.

Blind interval
~~~~~~~~~~~~~~

After every ``rst_n``, SOFT_RESET and memory self-test, each channel reports no detection until it has
written K + B - 1 samples, where B is ``LANE_COUNT`` and K = 11 B. With B = 8 that is

.. math::

   K + B - 1 = 88 + 8 - 1 = 95\ \mathrm{samples}, \qquad
   95 \times 750\ \mathrm{ns} = 71.25\ \mathrm{us},

counted from the first sample taken at ``smp_frame``, at 750 ns a sample of one channel. A frame whose
preamble starts in this interval can be missed, so issue resets only where a missed frame is acceptable.

Interrupts
----------

``irq`` is active high and a level. It is registered in the core domain and is 1 while any bit is set in
both IRQ_STATUS and IRQ_MASK.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Bit
     - Event
     - Counter
   * - 0
     - Detect record sent on the host port
     - DETECT_COUNT
   * - 1
     - Frame finished
     - FRAME_COUNT
   * - 2
     - Status record sent on the host port
     - none
   * - 3
     - Sample lost in the capture FIFO
     - LOST_COUNT

To service ``irq``, read IRQ_STATUS and write the value back, which clears the bits that you read. An
event in the cycle of the clear keeps its bit set, so no event is missed. The counters wrap at 2^16.
Because the records themselves arrive on the host port, you can leave bits 0 and 1 masked and use ``irq``
for status records and lost samples alone.

Production test
---------------

A tester runs two procedures, the memory self-test through JTAG and the scan test through the sample and
host pads. The pins that each uses and their levels are listed in the test pin map
(``doc/test_pins.rst``).

Memory self-test
~~~~~~~~~~~~~~~~

The self-test runs March C- on all twelve macros at the core clock, first through port A of every macro
and then through port B of the eight history macros. A run takes 10,245 core cycles (86.8 us at 118 MHz).
The receiver is held in reset for the run and takes no samples. It restarts from reset afterwards with a
new blind interval, registers and taps keep their values, and every macro holds zeros.

1. Keep ``rst_n`` high and ``test_mode`` low, and run ``clk_core`` at 118 MHz and ``jtag_tck`` at 10 MHz
   at most. The core must be out of reset and not in a soft reset, and the TAP needs four TCK cycles after
   ``rst_n`` rises to see that.
2. Reset the TAP. IDCODE (32 bits, 0x1C154001) is then selected, and you can read it to check the TAP.
3. Shift 1000 (BIST_START) into the instruction register, then shift a 1 through the one-bit data register.
   The request is taken at Update-DR.
4. Shift 1001 (BIST_STATUS) into the instruction register and read the 203-bit status, bit 0 first. Repeat
   until busy (bit 0) is 0 and done (bit 1) is 1. One status read takes about 22 us at 10 MHz, so a run
   ends within five reads. The TAP samples the core on TCK, and each read shows busy and done as they stood
   two TCK edges before Capture-DR, so keep TCK running while you poll. If refused (bit 2) reads 1, the
   core was not ready, and if busy, done and refused all read 0, ``rst_n`` has aborted the run. In either
   case start again from step 3. STATUS bit 1 over SPI also shows the run.
5. For each result r, bit 3 + 10 r is the pass flag and bits 12 + 10 r to 4 + 10 r the first failing
   address. A good die reads every pass flag as 1.

.. list-table:: Results
   :header-rows: 1
   :widths: 20 80

   * - r
     - Memory
   * - 0 to 7
     - History memory of channel r, port A
   * - 8 to 15
     - History memory of channel r - 8, port B
   * - 16, 17
     - FFT buffers 0 and 1
   * - 18
     - Viterbi survivor memory
   * - 19
     - Deinterleaver and decoder context memory

If refused (bit 2) reads 1, no run started, because the request came while the core was in reset or held,
or while a run was requested or running. Pass flags read 0 until a complete run has ended, so a die that
was never tested never reads as passed. Taking ``rst_n`` low during a run aborts it, and busy, done and
every pass flag then read 0. A TAP reset during a run does not stop it.

Scan test
~~~~~~~~~

In test mode the clock muxes feed every clock domain from ``clk_core``, and ``rst_n`` drives every
asynchronous reset directly, bypassing the synchronizers. Eight chains run from ``smp_data[7:0]`` to
``host_data[7:0]``, and their lengths are listed under `Layout figures`_.

1. With ``rst_n`` low, set ``test_mode`` to 1 and run ``clk_core`` at 25 MHz (40 ns). Change
   ``test_mode`` only while ``rst_n`` is low, because the clock muxes are plain multiplexers and can pass
   a short pulse when they switch.
2. Release ``rst_n`` and keep it high through shift and capture.
3. Shift each pattern in with ``scan_en`` at 1 for as many cycles as the longest chain has flip-flops,
   capture with ``scan_en`` at 0, and shift the response out while the next pattern goes in.
4. After the test, take ``rst_n`` low, set ``test_mode`` to 0, and reset the chip as in
   `Power-up and reset`_ before you use it.

Drive every input so that it settles within 45% of the period (18 ns) after a rising edge of ``clk_core``
at the pin and stays until the next rising edge. Outputs are valid from 22 ns after a rising edge until the
next rising edge, so strobe them in that window. Change ``scan_en`` just after a rising edge, because the
flow bounds its paths inside the chip to 20 ns. ``jtag_tdo`` is held at 0 in test mode.

The memories are not in the chains. The registers that capture their outputs take values that no pattern
controls, so those captures must be masked, and the memory contents are lost after a scan test.

Layout figures
--------------

Every figure in this table comes from the fourteenth whole sign-off run on the build of commit 04498a4
(runs/signoff_fourteenth.rst, runs/signoff.csv) or from the build folder of that layout, as its row says.

.. list-table:: Figures of the fourteenth whole sign-off run, build of commit 04498a4
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - Static drop of the core grid on VDD (V_grid), self-test load, typical corner
     - 0.599% of 1.2 V (7.18 mV)
     - sign-off ``ir``
   * - Static drop of the core grid on VSS (V_grid)
     - 0.526% of 1.2 V (6.31 mV)
     - sign-off ``ir``
   * - Core power at the self-test load, typical corner (P)
     - 110.34 mW, 92.0 mA at 1.2 V
     - sign-off ``power``
   * - Left for bond wires, package and board on VDD (V_board, R_board)
     - 12.0 mV (1.00%), 0.131 ohm
     - derived from the rows above
   * - Left for bond wires, package and board on VSS (V_board, R_board)
     - 12.9 mV (1.07%), 0.140 ohm
     - derived from the rows above
   * - Output transition at the bond pads into 10 pF, 20% to 80%, slow, typical, fast
     - 2.811 ns, 1.834 ns, 1.298 ns
     - sign-off ``electrical``
   * - Setup slack at the slow corner in func, bist and jtag
     - +0.233 ns
     - sign-off ``slack``
   * - Setup slack at the typical and fast corners
     - +1.297 ns, +1.840 ns
     - sign-off ``slack``
   * - Hold slack, worst of every mode and corner
     - +0.050 ns (fast)
     - sign-off ``slack``
   * - Port register skew, worst of every mode and corner
     - 0.815 ns, within its limit in every mode at every corner
     - sign-off ``clocks``
   * - Core clock insertion delay at the slow corner
     - 2.309 to 2.722 ns (mean 2.432 ns), within the 3.0 ns limit
     - ``scripts/clock_figures.tcl`` on the build
   * - Scan chains
     - 8 chains of 1,671 or 1,672 flip-flops, 11 lockup latches
     - ``reports/scan_chains.rpt`` of the build

The drop figures come from a static analysis with ideal supplies at the pads. The pads' own current is
left out, and IOVDD and IOVSS were not analysed.

Open items and what is not delivered
------------------------------------

The chip is not signed off. The fourteenth whole run ended SIGNOFF OPEN with one check open; the project's
own checks pass on the same build.

- The output pads cannot meet sign-off's 0.75 ns slew limit on the 10 pF board load at any corner, since
  the pad's own edge is slower (`Output edges`_). No pin inside the core misses its slew limit.

The following is not delivered at all:

- Stuck-at ATPG patterns and their fault coverage. No ATPG tool is installed with the flow, so the chains
  are stitched and shown to shift on the final netlist, but no pattern set exists. You need to generate
  patterns from the final netlist and the chain report with your own ATPG tool. No at-speed (transition)
  patterns exist either, and scan runs at 25 MHz only.
- A boundary-scan register. The TAP carries IDCODE, BYPASS and the two self-test instructions, so the chip
  cannot be used for board interconnect test through JTAG.
- A dynamic drop analysis and an analysis of the I/O supplies. Only the static drop of the core grid was
  analysed.
- Silicon results. Every figure on this page comes from analysis and simulation.
