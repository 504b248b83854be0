Host interface and registers
----------------------------

``rx_host`` sits at the east edge beside the host pads. It collects detect events from the detector,
status events from the detector and the demodulation path, and header and payload bytes from the Viterbi
decoder, and sends one byte in every host clock period. ``rx_spi_regs`` sits at the south edge and holds
the SPI slave and the register file. The formats seen at the pins are given in the interface document.

Byte slots
~~~~~~~~~~

A host period is four core cycles, numbered by ``host_phase`` (see Clocks and resets). In the cycle with
``host_phase`` 0 the unit picks the next byte and loads it into a core-domain present register
(``present_valid``, ``present_data``, ``present_tag``). The 14 boundary registers (``host_data``,
``host_tag``, ``host_valid``) are clocked by ``clk_host`` and take the present register on its falling
edge, which starts the cycle with ``host_phase`` 2. The present register is therefore stable for a whole
core cycle before the boundary registers take it, and each byte is taken exactly once. The host samples
the pins on the next rising edge of ``host_clk``, half a host period (16.9 ns) after the launch. In test mode
``clk_host`` is the inverted core clock, so the boundary registers launch on the rising edge of
``clk_core`` (see Clocks and resets).

In each slot the byte comes from the first of these that has one:

1. the detect queue, or a detect event that has just arrived,
2. the second byte of the status record being sent,
3. the first byte of a waiting status record,
4. ``rec_byte`` from the Viterbi decoder, taken with ``rec_ready``.

``rec_ready`` is 1 only in a slot that nothing above claims, so header and payload bytes never wait in
``rx_host``. An empty slot gives ``host_valid`` 0 with data and tag 0. The four bytes of a detect event
leave in four consecutive host periods, because detect bytes win every slot.

Detect path
~~~~~~~~~~~

``det_valid``, ``det_ch`` and ``det_record`` are registered at the input, because the detector is about
1 mm away. Events then enter a two-entry queue. When the queue is empty, a slot takes byte 0 straight from
the input register, so an event waits for at most one slot.

.. list-table:: Detect latency in core cycles
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Least
     - Most
   * - ``det_valid`` cycle to the input register
     - 1
     - 1
   * - Wait for the slot cycle (``host_phase`` 0)
     - 0
     - 3
   * - Slot cycle to the present register
     - 1
     - 1
   * - Present register to the boundary launch
     - 1
     - 1
   * - Total, ``det_valid`` to the launch at the pins
     - 3
     - 6

The specification allows 16 core cycles from the last tap of a correlation to the east pads, of which the
detector takes up to 8 and the host interface 7. A unit testbench that starts an event in each of the
four host phases saw launches 3, 4, 5 and 6 core cycles after ``det_valid``.

The detector sends at most one event per channel pass, and an event takes four host periods (16 core
cycles), so the queue normally holds at most one event. An event that finds the queue full is lost. It is
counted in LOST_COUNT and in a lost-event report, which leaves as a status record with code 4. The
report's channel is that of the first event lost since the last report, and its argument is the number of
events lost since then, saturating at 255. A new report starts with the first loss after the previous
report's first byte has been sent.

Status path
~~~~~~~~~~~

Each status input has one holding register. Input 0 is the detector and input 1 the demodulation path.
``stat_record[15:8]`` is the code (byte 0) and ``stat_record[7:0]`` the argument (byte 1). A waiting
record is sent in input order, and the lost-event report after the inputs. The holding register is freed
when byte 0 is sent, and byte 1 follows from its own register at the next free slot. A status event that
finds its input's holding register still waiting is dropped and counted in LOST_COUNT. A status event with
code 1 (frame lost) is counted in LOST_COUNT when it arrives.

Events for the registers
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - Event
     - Source
     - Effect
   * - ``det_sent``
     - ``rx_host``, last byte of a detect event loaded
     - DETECT_COUNT + 1, IRQ_STATUS bit 0
   * - ``frame_pulse``
     - ``rx_viterbi``
     - FRAME_COUNT + 1, IRQ_STATUS bit 1
   * - ``status_sent``
     - ``rx_host``, last byte of a status record loaded
     - IRQ_STATUS bit 2
   * - ``fifo_overflow``
     - ``rx_capture``
     - LOST_COUNT + 1, IRQ_STATUS bit 3
   * - ``det_lost``
     - ``rx_host``
     - LOST_COUNT + 1
   * - ``frame_lost``
     - ``rx_host``, status code 1 arrived
     - LOST_COUNT + 1
   * - ``status_lost``
     - ``rx_host``
     - LOST_COUNT + 1

LOST_COUNT adds every event of the cycle, so several losses in one cycle are all counted. An event sets its
IRQ_STATUS bit even in the cycle in which an SPI write clears it. ``irq`` is registered from
IRQ_STATUS AND IRQ_MASK.

During ``rx_hold`` the input registers, the detect queue, the status holding registers, the lost-event
report and the present register are cleared, and ``rec_ready`` is 0. The boundary registers are reset
only by ``rst_host_n``, and they show an empty slot at the next falling edge of ``clk_host``.

SPI slave
~~~~~~~~~

``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` pass a two-flop ``rx_sync`` in the core domain, and a third
flop on SCLK finds its edges. Both SCLK phases must therefore last at least two core cycles (17 ns), far
less than the 50 ns of a 10 MHz clock. While the synchronized ``spi_cs_n`` is high, the bit counter is 0.
Each rising edge shifts MOSI into a 24-bit register and counts, up to 31.

A read takes the register value one core cycle after the eighth rising edge has been seen, that is once
the R/nW bit and the address are in, and each falling edge from the ninth on shifts the next bit out. An
SCLK edge is taken by the first core edge whose set-up window it meets at the synchronizer, which is at
most one core period plus the input set-up after it reaches the pin. A falling edge then moves the
``spi_miso`` register two core cycles later, and the eighth rising edge loads bit 15 three cycles later.
The pin follows the register by the ``clk_core`` to ``spi_miso`` delay. The input set-up and that delay
both count the core clock insertion, and the mission constraints bound them at the pins to 3.0 ns for
every SPI input and 9.5 ns into 10 pF.

.. list-table:: SPI read timing at the pins
   :header-rows: 1
   :widths: 34 36 15 15

   * - Path
     - Sum
     - Bound
     - Estimate
   * - Falling SCLK edge to the next bit valid
     - set-up + 3 x 8.474 ns + ``spi_miso`` delay
     - 37.9 ns
     - 36.1 ns
   * - Eighth rising SCLK edge to bit 15 valid
     - set-up + 4 x 8.474 ns + ``spi_miso`` delay
     - 46.4 ns
     - 43.9 ns

Sign-off holds the layout to the bounds: in the twelfth whole run, on the build of commit 02d7b27, every
SPI input meets its 3.0 ns set-up and ``spi_miso`` its 9.5 ns in func, bist and jtag at every corner. The
estimates come from that build's slow Liberty view (2.17 ns of set-up for a falling SCLK edge, 1.46 ns for
a rising one, 8.52 ns to ``spi_miso``), which ``make check-spi-read-build`` reads and holds to the bounds.
The view leaves out the clock uncertainty (0.25 ns) and the 5% derates that sign-off counts, which on the
``spi_cs_n`` path of the build of commit 5b5f72b came to 0.61 ns of set-up, so the estimates lie below
what sign-off reads. Each SCLK low phase of a read must last at least 37.9 ns plus the
master's set-up and the board delay of ``spi_miso``. With the high phase at its least of 17 ns, the eighth
and ninth rising edges are then at least 54.9 ns apart, which covers bit 15. A 10 MHz clock with a 50 ns
low phase leaves 12.1 ns for the master and the board.

``spi_miso`` is gated in ``cashew_rx`` with the ``spi_cs_n`` pad itself, so it is 0 as soon as
``spi_cs_n`` rises. The gate is open in test mode, because a path from one pad to another cannot meet the
tester's 45% budgets at both ends. They leave 4 ns of the 40 ns period, and the output pad alone takes
4.6 ns.

A write commits on the 24th rising edge. The core sees that edge in cycle R. The request is registered
in R + 1, the address is decoded in R + 2, the register strobe is set in R + 3 and the register holds the
new value from cycle R + 4 on. A SOFT_RESET write sets ``soft_hold`` from R + 4 for exactly 16 core
cycles. A REF_DATA write gives a one-cycle ``ref_wr`` with the tap's select, index and signs in R + 4,
and REF_INDEX bits 7:0 increment in the same cycle, wrapping from 255 to 0 with bit 8 unchanged.

A transfer that ends with fewer than 24 rising edges commits nothing. Because the write commits on the
24th edge, clocks after the 24th cannot undo it, and they are ignored.

The reset values of STF_THRESHOLD (1000), FSK_THRESHOLD (1000) and MS_TIMEOUT (4,000 samples) are those of
the preamble model (``model/preamble.py``).

Size
~~~~

A trial synthesis with Yosys and ABC at the slow corner gives 849 cells for ``rx_host`` (203 flops) and
821 cells for ``rx_spi_regs`` (260 flops), against the plan's 800 and 1,000.
