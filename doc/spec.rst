Cashew-RX specification
=======================

Cashew-RX is an eight-channel IEEE 802.15.4g SUN baseband receiver for MR-OFDM and MR-FSK frames in IHP
SG13G2. It sits beside an external RF front end in smart-meter data concentrators and replaces a
single-channel part whose pinout it keeps. The front end delivers 12-bit I/Q samples of eight channels,
time-multiplexed on the west pads at 1.333 MS/s a channel. The chip finds frames on every channel,
demodulates and decodes them, and sends detect events, headers and payload bytes to a host on the east pads.
The core runs at 118 MHz (8.474 ns) at the slow corner (1.08 V, 125 C) with 5% on-chip variation.

The pins, registers and host records are given in the interface document, and the use of the chip on a
board in the integration notes. This document gives the architecture behind them, with the budgets that
the design must meet.

Data flow
---------

The core is a pipeline from west to east. Samples enter the capture unit, are written to one history SRAM
for each channel, are read out twice (once by the correlator bank and once by the demodulation path) and
leave as host records.

.. list-table:: Units
   :header-rows: 1
   :widths: 30 25 45

   * - Unit
     - Module
     - Function
   * - Capture
     - ``rx_capture``
     - Sample FIFO into the core domain, FSK phase difference, gain tag, history writes
   * - Correlator bank
     - ``rx_correlator``, ``rx_corr_lane``
     - ``LANE_COUNT`` lanes against the OFDM STF and the FSK preamble, differential combining
   * - Preamble and mode detector
     - ``rx_detector``
     - Threshold, peak, mode, SFD matcher, FSK PHR and mode switch, frame jobs
   * - Demodulation front end
     - ``rx_demod``, ``rx_fft``
     - Job scheduling, history reads, derotator, 128-point FFT, channel estimate, FSK bit integration
   * - Soft demapper and deinterleaver
     - ``rx_demapper``
     - Soft bits for BPSK, QPSK and FSK, per-symbol deinterleaving
   * - Viterbi decoder
     - ``rx_viterbi``
     - K = 7 and K = 4 codes on one array of 64 add-compare-select units, byte output
   * - Host interface
     - ``rx_host``
     - Record queues and priority, boundary registers on ``clk_host``
   * - SPI and registers
     - ``rx_spi_regs``
     - SPI slave oversampled in the core domain, register file
   * - TAP and memory BIST
     - ``rx_tap``, ``rx_mbist``
     - IEEE 1149.1 TAP, March C- on all twelve macros
   * - Clocks and resets
     - ``rx_clocks``
     - Test clock muxes, host clock divider, reset synchronizers
   * - Top
     - ``cashew_rx``, ``rx_core``
     - 76 pads, scan pin sharing, memory wrappers

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers ``rx_sram_*``, ``rx_clock_gate``,
``rx_clock_mux``, ``rx_sync`` and ``rx_sync_reset``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Memory
     - Count
     - Use
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 8
     - History of one channel each, 512 samples (384 us). Port A takes capture writes and demodulation reads,
       port B serves the correlator alone.
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - FFT buffers. The stages alternate between them, and the spare words hold the channel estimates.
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - Viterbi survivor decisions of the job in progress
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - Deinterleaver buffer (48 words) and per-channel decoder context (208 words)

A history word holds one sample:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:20
     - I, two's complement
   * - 19:8
     - Q, two's complement
   * - 7:3
     - Phase difference to the previous sample of the channel, signed, in units of pi/16
   * - 2:0
     - Gain tag from the running level estimate

Every memory output is registered once beside the macro with no logic in front, because the macro's
clock-to-output is 6.56 ns at the slow corner. A read therefore has a latency of two cycles. Each macro's
CLK and BIST_CLK pins share one clock net, so that the macro's internal clock switch cannot glitch.

Size
----

The requirements estimated the logic at about 33,000 cells. The first synthesis at ``LANE_COUNT`` = 12
counted 77,434 logic cells (runs/synth_lane12.rst). ``LANE_COUNT`` was then set to 8, the fewest accepted,
which comes nearest the estimate, and the size plan is the measured count at 8 lanes below. No unit was
cut to meet the estimate and none was padded.

The split is that of the layout of commit df276c9, whose synthesis is that of the frozen RTL with the
FFT rounding register of commit 640a937 (``reports/synth_stat.txt`` of that build). The counts are logic
cells without the buffers and tie cells of synthesis, before scan replacement and hold buffering. Every
flip-flop becomes a scan flip-flop later.

.. list-table:: Logic cells by unit, ``LANE_COUNT`` = 8, build of commit df276c9
   :header-rows: 1
   :widths: 34 30 12 12 12

   * - Unit
     - Instance
     - Cells
     - Flip-flops
     - Share
   * - Correlator bank
     - ``u_correlator``
     - 18,657
     - 2,743
     - 23.5%
   * - Viterbi decoder
     - ``u_viterbi``
     - 12,517
     - 1,117
     - 15.8%
   * - Preamble and mode detector
     - ``u_detector``
     - 12,392
     - 2,408
     - 15.6%
   * - FFT with derotator
     - ``u_fft``
     - 10,991
     - 1,174
     - 13.9%
   * - Demodulation control and fine offset
     - ``u_demod``
     - 8,819
     - 1,603
     - 11.1%
   * - Capture
     - ``u_capture``
     - 6,414
     - 1,327
     - 8.1%
   * - Soft demapper and deinterleaver
     - ``u_demapper``
     - 3,095
     - 331
     - 3.9%
   * - Memory wrappers (12)
     - ``g_hist[*].u_hist``, ``u_fft_buf*``, ``u_surv_mem``, ``u_ctx_mem``
     - 2,216
     - 756
     - 2.8%
   * - TAP and memory BIST
     - ``u_tap``, ``u_mbist``
     - 2,029
     - 539
     - 2.6%
   * - Host interface
     - ``u_host``
     - 1,001
     - 203
     - 1.3%
   * - SPI and registers
     - ``u_spi``
     - 968
     - 261
     - 1.2%
   * - Clocks, resets and top
     - ``u_clocks``, ``rx_core``, ``cashew_rx``
     - 169
     - 20
     - 0.2%
   * - Total
     -
     - 79,268
     - 12,482
     -

With the buffers and ties the netlist has 85,439 cells besides the 76 pads and 12 macros, and the cells
without buffers take 1,205,948 um², from which the floorplan sizes the core. Sign-off's size check allows
1.5 times its ``cells`` setting of 66,000, that is 99,000 cells, and the fourth whole sign-off run on this
build passed it.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 40 14 28

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk_core``
     - pad ``clk_core``
     - 8.474 ns
     - func, bist, jtag
   * - ``clk_core``
     - pad ``clk_core``
     - 40 ns
     - shift, capture
   * - ``clk_sample``
     - pad ``smp_clk``
     - 93.75 ns
     - func, bist, jtag
   * - ``clk_tck``
     - pad ``jtag_tck``
     - 100 ns
     - func, bist, jtag
   * - ``clk_host``
     - clock mux after the divide-by-4 register on ``clk_core``
     - 33.896 ns
     - func, bist, jtag
   * - ``clk_host_out``
     - port ``host_clk``, forwarded from ``clk_host``
     - 33.896 ns
     - func, bist, jtag

The sample clock and TCK are asynchronous to the core clock. SPI runs at 10 MHz at most and is oversampled
in the core domain, so its pins pass two-flop synchronizers and carry no clock.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 42 44

   * - Mode
     - Case values
     - Purpose
   * - func
     - ``test_mode`` 0, ``scan_en`` 0, BIST enables 0
     - Receive on eight channels
   * - bist
     - ``test_mode`` 0, ``scan_en`` 0, BIST enables 1
     - March C- through the macros' BIST ports at 118 MHz
   * - jtag
     - ``test_mode`` 0, ``scan_en`` 0, BIST enables free
     - TAP at 10 MHz, BIST start and status readout
   * - shift
     - ``test_mode`` 1, ``scan_en`` 1
     - Scan shift at 25 MHz from the core clock pad
   * - capture
     - ``test_mode`` 1, ``scan_en`` 0
     - Scan capture at 25 MHz from the core clock pad

In test mode the clock muxes feed the sample, TCK and host domains from the core clock pad, bypassing the
host clock divider, so shift and capture have ``clk_core`` alone. The reset synchronizers are bypassed so
that ``rst_n`` controls every asynchronous reset.

Throughput
----------

One sample reaches the core every 11 core cycles on average (8.474 ns x 11 = 93.2 ns against the sample
period of 93.75 ns). The budgets below are counted in core cycles at B = ``LANE_COUNT`` lanes.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Unit
     - Work
     - Time available
   * - Correlator bank, eight passes
     - 88 B cycles
     - 88.5 B cycles of arrivals (0.6% to spare)
   * - FFT, one OFDM symbol of one channel
     - 1,498 to 1,500 cycles, counted (1,482 to 1,484 measured with one cycle less in each of the 7 stages
       and a CORDIC of one cycle a step)
     - 1,770 cycles with eight OFDM channels
   * - Host port
     - one byte every 4 cycles
     - 29.5 MB/s against at most 0.8 MB/s of decoded data

Timing budget
-------------

At the slow corner the period is 8.474 ns. The 0.25 ns setup uncertainty and the 5% derate leave about
7.8 ns for a register-to-register path. A read from a two-port history macro leaves about 0.9 ns after the
macro once the derate and the flop's set-up time are counted, and a read from a single-port macro about
2.3 ns. The macros' data and address inputs have a hold requirement of about 1.0 ns at the slow corner, so
about 950 macro inputs each get about 1.1 ns of minimum delay (two ``sg13g2_dlygate4sd3_1``), which puts
about 1,900 delay cells into the pin channels. The host port registers launch on the falling edge of
``clk_host``, which leaves about 2.5 ns of set-up and 17 ns of hold against the 40% output delay.

No path relies on a multicycle exception.

.. include:: spec/clocks.rst
.. include:: spec/capture.rst
.. include:: spec/search.rst
.. include:: spec/demod.rst
.. include:: spec/fec.rst
.. include:: spec/host.rst
.. include:: spec/test.rst
.. include:: spec/floorplan.rst
.. include:: spec/model.rst
.. include:: spec/verification.rst
