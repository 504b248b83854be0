Test
----

Production test has three parts. The test access port (``rx_tap``) runs on TCK and carries IDCODE, BYPASS
and the two memory self-test instructions. The memory self-test controller (``rx_mbist``) runs March C- on
the core clock through the BIST ports of all twelve macros, and each memory wrapper compares its own read
data. Full scan covers the logic in eight chains that the flow inserts after synthesis. The instructions and
the BIST_STATUS layout are given in the interface document. This section describes how they are built and
what you can rely on when you test them.

Memory wrappers
~~~~~~~~~~~~~~~

Every macro sits in a wrapper that registers its outputs once, with no logic in front, and holds the
comparator for the self-test.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Wrapper
     - Macro (instance ``u_mem``)
     - Instances in ``rx_core``
   * - ``rx_sram_2p512x32``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - ``g_hist[c].u_hist`` (c = 0 to 7)
   * - ``rx_sram_1p256x64``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``u_fft_buf0``, ``u_fft_buf1``, ``u_surv_mem``
   * - ``rx_sram_1p256x32``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ``u_ctx_mem``

The macro pins are tied as the datasheets require. A_DLY and B_DLY are tied to 1, every bit-mask input
(BM and BIST_BM) is tied to all ones, and port B of a two-port macro is read-only in function (B_WEN and
B_DIN tied to 0). The BIST data inputs take ``bist_data`` on every bit, so a background is all zeros or all
ones.

A self-test read is compared in the wrapper, against the registered output. When ``bist_check`` (or
``bist_check_a``, ``bist_check_b``) is high, the registered output holds a BIST read, and the wrapper sets
``bist_fail`` in the next cycle if any bit differs from ``bist_expect``. Only the fail bit travels back to
the controller, which keeps 32 or 64 data wires per port out of the long routes from the macros to the
controller.

The datasheets forbid any read or write in the cycle before and the cycle after a BIST enable changes.
Each wrapper contains an immediate assertion for this rule. It fires if any memory enable of the macro
(functional or BIST, either port) is high in the last cycle with the old ``bist_en`` value or in the first
cycle with the new one. The assertion runs in every simulation of the RTL, so a testbench run fails as soon
as the rule is broken. The flow reads the RTL with ``read_slang --ignore-assertions``, so the check and
the two registers that it uses are not built. Any other synthesis of the wrappers needs the same option.

Test access port
~~~~~~~~~~~~~~~~

The TAP follows the IEEE 1149.1 state machine. It is reset by ``jtag_trst_n`` (through its synchronizer) and
by five TCK cycles with TMS high. Test-Logic-Reset selects IDCODE and clears the refused flag at every TCK
edge spent in it. All DR instructions share one 203-bit shift register. TDI enters at bit 202 for BIST_STATUS,
at bit 31 for IDCODE and at bit 0 for the one-bit registers, and bit 0 drives TDO. TDO changes on the falling
edge of TCK and is 0 outside Shift-IR and Shift-DR, because the pad has no high-impedance state. The
instruction register and the BIST_START request take their new values at the rising edge of TCK that leaves
Update-IR or Update-DR, half a cycle later than the standard's falling edge. This is not visible at the pins,
because the next capture comes at least two TCK cycles later.

The chip top holds the ``jtag_tdo`` pad at 0 in test mode. In scan test ``clk_tck`` is the core clock, and
the TDO register is clocked through ``u_tdo_mux``, which passes the inverted TCK in function and TCK itself
in test mode. The register therefore shifts on the rising test edge like every other scan flip-flop. A
falling-edge flip-flop at a chain head would take ``scan_in`` 20 ns into the 40 ns period, 2 ns after the
end of the tester's 45% input budget. The TDO register itself is shifted out through its scan chain.

.. list-table:: ``rx_tap`` ports
   :header-rows: 1
   :widths: 24 10 66

   * - Port
     - Dir
     - Function
   * - ``clk_tck``, ``rst_tck_n``
     - in
     - TCK (the core clock in test mode) and the TCK-domain reset
   * - ``rst_core_tck_n``
     - in
     - Reset of the synchronizers of the core flags, asserted by ``rst_n`` or ``jtag_trst_n`` and released
       on TCK
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - TAP inputs from the pads
   * - ``jtag_tdo``
     - out
     - TAP output, launched on the falling edge of TCK
   * - ``core_ready``
     - in
     - Core domain register. High one core cycle after the core reset has ended or ``rx_hold`` has fallen
   * - ``bist_start_req``
     - out
     - Run request, a TCK-domain level
   * - ``bist_start_ack``
     - in
     - Core domain, acknowledges the request
   * - ``bist_code[1:0]``
     - in
     - Core domain, run state: 00 idle, 01 busy, 11 done
   * - ``bist_pass[19:0]``, ``bist_fail_addr[19:0][8:0]``
     - in
     - Core domain, results held from the end of a run until the next start or a core reset

A BIST_START with 1 shifted in is accepted at the edge that leaves Update-DR when the synchronized
``core_ready`` is high and no request is in flight. The TAP then raises ``bist_start_req`` and holds it until
it sees the synchronized ``bist_start_ack``. Otherwise the request is refused and the refused flag is set.
Because ``core_ready`` falls while ``rx_hold`` is high, a request is also refused during a self-test run and
during an SPI soft reset, and the run that is in progress is not disturbed. The refused flag clears on the
next accepted request, on ``rst_tck_n`` and in Test-Logic-Reset.

The synchronizer of ``core_ready``, ``bist_start_ack`` and ``bist_code`` is cleared by ``rst_core_tck_n``,
which ``rst_n`` asserts at once. The TAP therefore refuses a request from the moment ``rst_n`` falls, with
no TCK edge between, and sees busy 0 and done 0 from then on. ``rst_core_tck_n`` is released at the second
TCK edge after ``rst_n`` and ``jtag_trst_n`` are both high, and the synchronized ``core_ready`` rises two
TCK edges later, so the first request that can be accepted after ``rst_n`` leaves Update-DR at the fifth
rising TCK edge after ``rst_n`` rises. A request that is accepted just before ``rst_n`` falls is aborted or
dropped by the controller (below), and reads as a run aborted by the reset.

Memory self-test
~~~~~~~~~~~~~~~~

The controller waits for a rising edge of the synchronized request and answers it with
``bist_start_ack``, which follows the synchronized request. It then holds the receiver in reset, switches
every macro to its BIST ports, runs March C- through port A of all twelve macros in parallel, and then
through port B of the eight history macros. The two ports of a macro are never active in the same cycle.

.. list-table:: March C- elements, each over every address
   :header-rows: 1
   :widths: 12 18 30 40

   * - Element
     - Order
     - Operations
     - Expected read
   * - 0
     - up
     - write 0
     -
   * - 1
     - up
     - read, write 1
     - all zeros
   * - 2
     - up
     - read, write 0
     - all ones
   * - 3
     - down
     - read, write 1
     - all zeros
   * - 4
     - down
     - read, write 0
     - all ones
   * - 5
     - up
     - read
     - all zeros

One operation is issued every cycle, so a pass over 512 addresses takes 10 x 512 = 5,120 cycles. The 256-word
macros are enabled (``bist_small_men``) only while the address is below 256, so they see the same elements
over their own address range during the port A pass. The run ends with every macro holding zeros.

.. list-table:: Run timeline, cycle 0 is the first cycle with ``bist_busy`` high
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - 0
     - ``bist_hold`` high, so ``rx_hold`` is high and every functional memory enable is low. ``bist_code``
       reads busy
   * - 1
     - ``bist_en`` high, no access
   * - 2 to 5,121
     - Port A pass
   * - 5,122 to 10,241
     - Port B pass
   * - 10,242
     - Every BIST memory enable low
   * - 10,243
     - ``bist_en`` low
   * - 10,244
     - ``bist_hold`` low, the receiver restarts from reset. The last compare result arrives
   * - 10,245
     - ``bist_code`` reads done, ``bist_busy`` low, pass flags valid

A run therefore takes 10,245 core cycles, which is 86.8 us at 118 MHz. The controller leaves cycle 0 for
cycle 1 only when it sees ``rx_hold`` high, so the sequence stays correct if ``rx_hold`` lags ``bist_hold``.
``bist_busy`` rises at the third core clock edge after ``bist_start_req`` rises.

A read issued in cycle t is compared in the wrapper in cycle t + 2, and its fail bit reaches the controller
in cycle t + 3. The controller delays the BIST address by three cycles to match, and records for each of
the 20 results the address of its first failing read. Addresses of the 256-word macros read 0 to 255.
Results are cleared when a run starts. Pass flags read 0 until the run has ended, and then read 1 for each
result without a failing read. The failing address reads 0 for a passing result.

.. list-table:: ``rx_mbist`` ports (core domain)
   :header-rows: 1
   :widths: 34 10 56

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``, ``rx_hold``
     - in
     - Core clock, core reset, receiver hold
   * - ``bist_start_req``
     - in
     - Request from the TAP, synchronized inside
   * - ``bist_start_ack``
     - out
     - Acknowledge to the TAP
   * - ``bist_hold``
     - out
     - Holds the receiver in reset for the run, ORed into ``rx_hold``
   * - ``bist_busy``
     - out
     - High for the run, STATUS bit 1
   * - ``bist_code[1:0]``
     - out
     - Run state for the TAP: 00 idle, 01 busy, 11 done
   * - ``bist_pass[19:0]``, ``bist_fail_addr[19:0][8:0]``
     - out
     - Results in the order of BIST_STATUS
   * - ``bist_en``
     - out
     - BIST enable of every macro
   * - ``bist_a_men``, ``bist_b_men``
     - out
     - BIST memory enables of the history macros, port A and port B
   * - ``bist_small_men``
     - out
     - BIST memory enable of the 256-word macros
   * - ``bist_wen``, ``bist_ren``, ``bist_addr[8:0]``, ``bist_data``
     - out
     - Shared BIST operation, address and background bit
   * - ``bist_check_a``, ``bist_check_b``, ``bist_check_small``, ``bist_expect``
     - out
     - Compare strobes and the expected background
   * - ``bist_fail_a[7:0]``, ``bist_fail_b[7:0]``, ``bist_fail_small[3:0]``
     - in
     - Fail bits from the wrappers (small: FFT buffer 0, FFT buffer 1, survivor, context)

A core reset in a run aborts it. Every controller register is cleared at once, so ``bist_busy``,
``bist_code`` and every pass flag read 0, and the receiver leaves reset with the core. For three cycles
after the core reset ends, the controller copies the synchronized request into ``bist_start_ack`` without
starting. A request that was in flight across the reset is therefore acknowledged and dropped, and a TAP
reset, which lowers the request, never starts a run.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Signal
     - To
     - Scheme
   * - ``bist_start_req``
     - core
     - Two-flop ``rx_sync`` in ``rx_mbist``
   * - ``core_ready``, ``bist_start_ack``, ``bist_code[1:0]``
     - TCK
     - Two-flop ``rx_sync`` in ``rx_tap``, one flop pair per bit, cleared by ``rst_core_tck_n``
   * - ``bist_pass``, ``bist_fail_addr``
     - TCK
     - Qualified by the synchronized done code

The run state crosses as a two-bit code in which every change flips one bit: idle to busy and done to busy
at a start (``bist_code[0]`` rises or ``bist_code[1]`` falls) and busy to done at the end of a run
(``bist_code[1]`` rises). The two bits may be taken at different TCK edges, so a capture sees either the old
or the new state, never a mix. The TAP decodes 01 as busy and 11 as done, and 00 and the unused 10 as
neither. A core reset clears the code in the core and its copy in the TAP together, through
``rst_core_n`` and ``rst_core_tck_n``, which both fall with ``rst_n``.

The results are held in the core domain from the end of a run until the next start or a core reset. Capture-DR
of BIST_STATUS loads them only while the synchronized code reads done, and loads zeros otherwise. A core reset
clears the results and the TAP's copy of done at the same moment, so done never reads 1 over cleared results.
At a start the results clear in the core while the TAP still sees done at the next two TCK edges. This cannot
reach a capture. The code changes at the third core clock edge after the request, inside the TCK cycle that
follows Update-DR, and the IR scan that selects BIST_STATUS puts the next capture edge at least eleven TCK
edges after the edge that raised the request.

Scan
~~~~

Scan is inserted by the flow after synthesis. Every flip-flop becomes a scan flip-flop (sg13g2_sdfrbpq_1)
and joins one of eight chains.

.. list-table:: Scan pins in test mode (``test_mode`` = 1)
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - Use
   * - ``smp_data[7:0]``
     - Scan inputs of chains 0 to 7
   * - ``host_data[7:0]``
     - Scan outputs of chains 0 to 7, through the ``test_mode`` output mux in ``cashew_rx``
   * - ``scan_en``
     - High for shift, low for capture. It is also the test input of every clock gate.
   * - ``clk_core``
     - Shift and capture clock, 25 MHz
   * - ``rst_n``
     - Drives every asynchronous reset, since the reset synchronizers are bypassed
   * - ``host_tag[4:0]``, ``host_valid``
     - Boundary registers, launched on the rising edge of ``clk_core``
   * - ``host_clk``
     - ``clk_core`` inverted
   * - ``jtag_tdo``
     - Held at 0
   * - ``spi_miso``
     - Read data register, not gated by ``spi_cs_n``

In test mode the clock muxes feed the sample, TCK and host domains from ``clk_core``, so shift and capture
have a single clock source. The domains keep their own clock trees, however, and their skew against each
other is not balanced. The rules below keep shift safe across them.

* The chains are stitched after placement in placement order, so that each scan connection is short. Each
  chain is within ten flip-flops of the length of every other chain.
* A chain is ordered so that the flip-flops of one clock domain sit together. Where a chain passes from one
  domain to another, a lockup latch (sg13g2_dllrq_1, reset tied inactive) clocked by the launching domain's
  clock is placed between them. It holds the data for half a cycle, which covers the skew between the trees.
* No flip-flop is active on the falling edge in test mode. The host boundary registers see the rising
  edge of ``clk_core`` through the inverted test clock of the host mux, and the TDO register takes TCK
  itself through ``u_tdo_mux``.
* The clock gates (sg13g2_slgcp_1 behind ``rx_clock_gate``) stay in the design, and their test input is
  ``scan_en`` alone. Every gate is therefore open in shift, so every flip-flop behind a gate shifts. In
  capture a gate passes the clock only when its functional enable is high, so capture tests each enable
  and the logic ahead of it. A pattern generator must model each gate as a latch on the low phase of the
  clock followed by an AND gate, with ``scan_en`` ORed into the enable.
* The macros are not in the chains. The output registers in the wrappers capture the macro outputs, which
  a scan pattern does not control, so their captured values must be masked. The macro contents are lost
  after a scan test, because the memory enables toggle during shift.

A scan shift simulation through every chain on the final netlist checks the stitching, the lockup latches
and the chain lengths.
