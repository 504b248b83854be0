Clocks and resets
-----------------

``rx_clocks`` holds every clock mux, the host clock divider and every reset synchronizer. It sits in
``rx_core`` beside the SPI registers and the TAP at the south edge.

Clock generation
~~~~~~~~~~~~~~~~

Three ``rx_clock_mux`` instances select the test clock when ``test_mode`` is 1. The host clock is the
upper bit of a two-bit counter on ``clk_core``, so it runs at a quarter of the core rate with a 50% duty
cycle, and its mux output is both ``clk_host`` and the forwarded ``clk_host_out`` on pad ``host_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - Clock
     - Function (``test_mode`` 0)
     - Test (``test_mode`` 1)
     - Mux instance
   * - ``clk_sample``
     - pad ``smp_clk``
     - ``clk_core``
     - ``u_sample_mux``
   * - ``clk_tck``
     - pad ``jtag_tck``
     - ``clk_core``
     - ``u_tck_mux``
   * - ``clk_host``
     - ``divider[1]``, ``clk_core`` / 4
     - ``clk_core`` inverted
     - ``u_host_mux``

The host mux takes the inverted core clock in test mode because the boundary registers launch on the
falling edge of ``clk_host``. With the plain core clock they would launch on the falling edge of the 40 ns
test clock, 20 ns after the tester's edge, and the 45% output budget would leave 2 ns for the register and
the 4.6 ns output pad. With the inversion they launch on the rising edge like the rest of the chip, and
``host_clk`` carries the inverted test clock.

Core logic that feeds the host boundary registers needs to know where it stands in the host period. It
reads ``host_phase``, which is decoded from the divider register itself, so it never crosses a clock
boundary.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - ``divider``
     - ``host_phase``
     - Core cycle
   * - 2
     - 0
     - starts with the rising edge of ``clk_host``
   * - 3
     - 1
     - second cycle of the high phase
   * - 0
     - 2
     - starts with the falling edge of ``clk_host``, where the boundary registers launch
   * - 1
     - 3
     - second cycle of the low phase

The divider is reset by ``rst_core_n``, so ``clk_host`` stays low while the core is in reset and its first
rising edge comes two core cycles after ``rst_core_n`` is released. ``test_en`` is ``scan_en`` and goes
to the test pin of every clock gate, so the gates are open in shift and follow their enables in capture.

Resets
~~~~~~

Every reset is asserted asynchronously and released through its own two-flop ``rx_sync_reset`` on the
clock of its domain. ``rx_hold`` is a synchronous hold of the receiver datapath in the core domain.

.. list-table::
   :header-rows: 1
   :widths: 14 24 22 20 20

   * - Reset
     - Source
     - Released after
     - Minimum length
     - Clears
   * - ``rst_core_n``
     - pad ``rst_n``
     - 2 ``clk_core`` edges
     - ``rst_n`` low 200 ns
     - every core-domain flop
   * - ``rst_host_n``
     - pad ``rst_n``
     - 2 falling ``clk_host`` edges
     - same pulse
     - the 14 host boundary registers
   * - ``rst_sample_n``
     - pad ``rst_n``, or ``rx_hold`` registered once
     - 2 ``clk_sample`` edges
     - same pulse, or ``rx_hold`` 4 core cycles
     - sample bus registers, FIFO entries, write pointer
   * - ``rst_tck_n``
     - pad ``jtag_trst_n``
     - 2 ``clk_tck`` edges
     - ``jtag_trst_n`` low 100 ns
     - the TAP
   * - ``rst_core_tck_n``
     - pads ``rst_n`` and ``jtag_trst_n``
     - 2 ``clk_tck`` edges
     - either pulse
     - the TAP's synchronizers of ``core_ready``, ``bist_start_ack`` and ``bist_code``
   * - ``rx_hold``
     - SPI SOFT_RESET (16 cycles) or the BIST controller
     - its last cycle
     - 4 core cycles
     - the receiver datapath, synchronously

Because assertion is asynchronous, a reset clears its flops as soon as the pad goes low, and no clock
needs to run. The minimum lengths are therefore not set by pipelines. A ``rst_n`` pulse of 200 ns spans
more than two periods of the slowest functional clock (``smp_clk``, 93.75 ns), and a ``jtag_trst_n`` pulse
of 100 ns spans one TCK period. Test the resets at these lengths.

``rx_hold`` must last at least 4 core cycles. The sample-domain reset is driven from a register of
``rx_hold`` (one cycle), and the cleared write pointer must then cross the two-flop synchronizer into the
core domain (two cycles) before the read side leaves the hold. A SOFT_RESET holds for 16 cycles and a BIST
run for about 87 us, so both meet this.

Release order after ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``rst_n`` rises, the domains leave reset in this order:

1. ``rst_core_n`` is released on the second ``clk_core`` edge.
2. The divider starts, and ``rst_host_n`` is released on the second falling edge of ``clk_host``, eight
   core cycles after ``rst_core_n``. The host synchronizer runs on the inverted ``clk_host``, the edge of
   the boundary registers that it clears, so its release has a whole host period of recovery time.
3. The register ``hold_sample`` resets to 1 with the core and falls in the first core cycle after
   ``rst_core_n`` is released, because ``rx_hold`` is 0. ``rst_sample_n`` is released two ``smp_clk``
   edges later, so the sample side never runs while the core side is in reset.
4. The capture unit takes the first sample at the next ``smp_frame`` after ``rst_sample_n`` is released.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pad ``rst_n`` resets the core, host and sample domains together, with the TAP's copies of the core
flags. The rest of the TAP is reset only by ``jtag_trst_n``. ``rx_hold`` is the only way to reset the
receiver without the registers. The table gives what each reset does when it is applied alone.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n``
     - Every register, counter and queue of the core returns to its reset value, including the SPI
       registers and the BIST controller. A BIST run is aborted. ``host_valid`` is 0 from the assertion
       until the first record after reset. An SPI transfer under way is lost. The TAP keeps its state,
       instruction and refused flag, but its copies of the core flags are cleared at once. It refuses every
       BIST_START that leaves Update-DR from the fall of ``rst_n`` up to the fourth rising TCK edge after
       its rise.
   * - ``jtag_trst_n``
     - The TAP returns to Test-Logic-Reset with IDCODE selected. A BIST run in the core goes on, and its
       result can be read once the TAP has left reset. The receiver is not affected.
   * - ``rx_hold`` (SOFT_RESET)
     - Capture, correlator, detector, demodulation, FFT, demapper, Viterbi decoder and the host record
       queues are cleared. Records under way are dropped, and ``host_valid`` falls at the next host
       period. At the first clock edge of the hold the capture read pointer is cleared, and the sample
       domain enters reset through ``hold_sample``, clearing the write pointer. The sample side is released
       two ``smp_clk`` edges after the hold ends and resumes at the next ``smp_frame``. Per-channel
       sample counts restart from 0, so a new blind interval begins. SPI registers, interrupt state,
       counters, TAP and BIST controller keep their values.
   * - ``rx_hold`` (BIST)
     - As for SOFT_RESET, for the length of the run. No sample is taken during the run.

No port accepts a transfer while the logic behind it is in reset. The sample port takes nothing while
``rst_sample_n`` is low, and after it is released nothing before the next ``smp_frame``. The capture
unit grants no history read and writes no history word while ``rx_hold`` is 1. The host interface takes
no detect event, status event or record byte during ``rx_hold``. An SPI transfer that is under way when
``rst_core_n`` is released counts fewer than 24 clocks, so it is ignored. The TAP refuses BIST_START while
``rst_n`` is low and while its copy of ``core_ready`` is low.

Test mode
~~~~~~~~~

With ``test_mode`` at 1 every ``rx_sync_reset`` passes its reset input straight through, the sample
reset takes ``rst_n`` alone (without ``hold_sample``), and ``rst_tck_n`` and ``rst_core_tck_n`` take
``rst_n`` in place of ``jtag_trst_n``. ``rst_n`` then controls every asynchronous reset directly, and no
flop drives an asynchronous reset during scan. The host synchronizer and the boundary registers both see
the rising edge of ``clk_core`` in test mode. The TDO register takes TCK itself through ``u_tdo_mux`` in
test mode, so every flop shifts on the rising edge during scan.

Ready flag
~~~~~~~~~~

``core_ready`` tells the TAP that the core can start a self-test. It is a register on ``clk_core``,
cleared by ``rst_core_n`` and loaded with the inverse of ``rx_hold`` in every cycle, so it follows
``rx_hold`` one core cycle late. It is registered because it crosses into the TCK domain, where its
synchronizer must see one flop and no gate. That synchronizer is cleared by ``rst_core_tck_n``, so the TAP's
copy falls with ``rst_n`` and not two TCK edges after ``core_ready``.

Clock tree targets
~~~~~~~~~~~~~~~~~~

The tree is built after placement with clusters of at most eight sinks, the fanout limit of the cell
library. The SRAM clock pins hang one buffer level ahead of the registers that capture their outputs, which
gives the history read path (6.9 ns clock-to-output at the slow corner) that buffer's delay back. The port
budgets count from the mean clock arrival at the registers, so the registers of one interface must arrive
together, and a long tree raises the hold that the macro inputs need. ``scripts/clock_figures.tcl`` holds
the tree database to the limits below at the slow corner.

Clock nets are routed on Metal4 and Metal5, and the tree is built and timed with the RC of those layers. A
buffer beside the ``clk_core`` pad drives the wire to the tree root. In test mode the host boundary
registers take the core clock through the inverter ahead of ``u_host_mux`` and then the host tree, so that
inverter is fed from a register tree tap near the root, chosen so that the host registers arrive with the
mean of the core registers. The clock gates are fed the same way, each so that its registers arrive with
that mean. These feeds run through buffers of their own beside their taps, so that their long wires do not
load the trunk of the core tree (``doc/spec/floorplan.rst``, clock tree).

.. list-table:: Clock tree limits at the slow corner
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Limit
     - Reason
   * - Insertion delay of ``clk_core`` at any register
     - 3.0 ns
     - About a third of the core period
   * - Skew among the registers of one port interface and clock
     - 1.5% of that clock's period (0.127 ns on ``clk_core``)
     - Inside the port budgets, which count from the mean arrival
   * - Core utilization after the tree and repair
     - 70%
     - Room left for routing over a core with twelve macros
