Scan stitching and design checks
--------------------------------

The scan chains are stitched by ``flow/scan_stitch.tcl``, a flow stage between global and detailed
placement, once scan replacement has turned every flip-flop into sg13g2_sdfrbpq_1 and tied its SCE pin to
``scan_en``. It reads ``global_place.odb`` and writes ``scan_stitch.odb``, ``scan_stitch.v`` and
``reports/scan_chains.rpt``, and ``make place`` runs it whenever its inputs change.

Stitching
~~~~~~~~~

Every scan flip-flop is traced back through buffers, inverters, clock gates and the test-mode input (A1)
of every clock mux to the ``clk_core`` pad, which clocks every domain in test mode. The first of the
sample, TCK and host muxes on the way gives the flip-flop's clock (``clk_sample``, ``clk_tck`` or
``clk_host``), and a flip-flop behind none of them is on ``clk_core``. Each of these clocks has its own tree
behind its mux, so a chain that passes from one to another needs a lockup latch even though one pad drives
them all. The edge is counted from the pad, so it is the edge of the test clock that the flip-flop shifts
on. The host mux passes the inverted core clock in test mode, and the host boundary registers and the host
reset synchronizer, which are active on the falling edge of ``clk_host``, therefore shift on the rising
test edge. The TDO register takes ``clk_tck`` through the test-mode input of ``u_tdo_mux`` and shifts on
the rising edge with the rest of the TAP. No flip-flop shifts on the falling edge in test mode. A
falling-edge flip-flop, if the trace finds one, goes to the head of the chain whose scan input pad lies
nearest, and that chain then shifts one cycle less than it has flip-flops.

The rising-edge flip-flops are cut into eight horizontal bands of equal flip-flop count. The lowest band
becomes chain 0, whose input ``smp_data[0]`` is the lowest of the scan input pads. Inside a chain the
flip-flops are grouped by clock, and each group is ordered in a serpentine of vertical strips. The width of
a strip is the square root of three times the group's area per flip-flop. The order and direction of the
groups are chosen for the shortest hops between them and on to the tail pad.

A lockup latch (sg13g2_dllrq_1) is placed wherever a chain passes from one clock to another. Its GATE_N
pin takes the clock net of the flip-flop ahead of it, so it holds the launched bit for half a cycle, and
its RESET_B pin is held high by a tie cell of its own. A falling-edge flip-flop that feeds a rising-edge one
gets no latch, since half a cycle already lies between them. The two stages of every synchronizer
(``rx_sync``, ``rx_sync_reset``) stay together in their chain, so the first stage feeds only its second
stage and never ends a chain. The tail of chain c replaces the tie cell on ``scan_out[c]`` in the test
multiplexer of pad ``host_data[c]``.

The spare flip-flops (``spare_*``, see the spare cells in the floorplan section) are on no scan chain and
no clock tree. Their ``CLK``, ``D``, ``SCD``, ``SCE`` and ``RESET_B`` pins are held low by tie cells, so
they stay in reset. A metal change that puts one to use then rewires only its own pins, with no chain to
stitch again and no clock sink to move, and the unused ones draw no clock power. The stitching, the scan
check and the clock tree therefore leave them out, and the eight chains hold every other flip-flop within
ten flip-flops of each other.

The script stops with an error if a flip-flop has no scan twin, an SCE pin is not on ``scan_en``, a
clock gate's test enable is anything but the ``scan_en`` pad through buffers, a clock passes a cell
that is not a buffer, inverter, clock gate or clock multiplexer, a clock mux is not selected by
``test_mode``, or a clock does not reach the ``clk_core`` pad.

It writes the chains to ``reports/scan_chains.rpt`` in the build folder, or to the file that
``SCAN_REPORT`` names. The file holds one summary line for each chain and then one line for each element
from head to tail.

.. list-table:: Chain report
   :header-rows: 1
   :widths: 30 70

   * - Line
     - Fields
   * - ``chain``
     - chain number, head pad, tail pad, flip-flops, shift cycles, lockup latches
   * - Element
     - chain, position from the head, ``flop`` or ``lockup``, clock, active edge, instance name

Scripts
~~~~~~~

Each script reports its progress, ends with a PASS or FAIL line and exits with a non-zero status on
failure. A missing tool, file or model, a compile error or a run that measures nothing counts as a
failure. Run them from the repository root.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Script
     - What it checks
   * - ``scripts/check_scan.tcl``
     - Traces every chain in the database from its ``smp_data`` pad, through buffers, to its ``host_data``
       pad. It requires eight chains whose lengths differ by at most ten flip-flops, every scan flip-flop
       but the spares on exactly one chain, no flip-flop without a scan twin, a lockup latch clocked like its launching
       flip-flop at every change of clock (none where a falling-edge flip-flop feeds a rising-edge one),
       with clocks and edges traced as in the stitching,
       falling-edge flip-flops only ahead of rising-edge ones, synchronizer first stages followed by their
       own second stage, every SCE pin on ``scan_en`` and every clock gate's test enable on the
       ``scan_en`` pad through buffers alone. If ``SCAN_REPORT`` is set, the report must list the same
       chains.
   * - ``scripts/scan_sim.sh``
     - Shifts random bits through all eight chains of a netlist written by ``write_verilog``, in Verilator
       with cell models read from the kit's Liberty and the clock gate model in ``scripts/sim_cells.v``.
       The flip-flops start from random states, ``test_mode`` and ``scan_en`` are 1 and ``clk_core`` runs at
       40 ns. Each bit is driven 18 ns after the rising edge and read 5 ns before the next one. Every chain
       must give back at least 512 bits after exactly its shift cycles from the report.
   * - ``scripts/xprop_sim.sh``
     - Simulates the RTL in Icarus (``-g2012``) with the kit's cell, pad and SRAM models in four states.
       Both resets are applied, the ID register is read over SPI, IDCODE is shifted out of the TAP and 1,600
       words of ``tests/cases/noise_samples.hex`` (200 samples a channel, past the blind interval) are sent.
       From four core cycles after reset to the end, ``host_valid``, ``host_tag``, ``irq``, ``spi_miso``,
       ``jtag_tdo`` and ``host_clk`` must never be unknown. A file given on the command line replaces the
       RTL module that it defines.
   * - ``scripts/detect_latency.sh``
     - Runs the RTL in Verilator, or with ``-n NETLIST`` a netlist with the cell and SRAM models of
       ``bist_sim.sh``, on the vectors of ``tests/cases`` (``alldetect``, ``mixed`` and ``workload`` unless
       you name others) and times every detect record at the pads, see below.
   * - ``scripts/bist_sim.sh``
     - Runs BIST_START and polls BIST_STATUS over the TAP on a netlist in Verilator, with the kit's SRAM
       models or the replacements named after the netlist. Every one of the 20 results must pass, unless
       ``BIST_PLUSARGS`` names a planted fault (``tests/cases/README.rst``).
   * - ``scripts/bist_status_sim.sh``
     - Builds the RTL in Verilator with ``scripts/sync_late.sv`` in place of ``rx_sync``. In that model the
       first stage of a synchronizer bit whose input has changed keeps its old value for one more edge, at
       random one time in two, as a flop that resolves metastability the wrong way does. The testbench
       makes 48 BIST runs (``BIST_STATUS_RUNS``). Through each run it captures BIST_STATUS every six TCK
       cycles and reads busy and done, starting the loop at each of its six phases in turn, and then reads
       the whole register. After the runs of every other round of six it lowers ``rst_n`` 0.05 to 1.95
       TCK periods before a capture and reads the register again after the reset, so the other runs start
       from done. A capture fails if busy and done are both 1, if busy and done are 0 after busy in a run
       that no reset ended, if busy returns after done, or if it is neither of the two settled states: done
       with every result passing at address 0, and the reset state with every field 0. ``-r DIR`` takes
       the RTL from another folder.
   * - ``scripts/sim_results.sh``
     - Runs the simulation checks of a build one after another (``make sim-results``) and writes their
       results and key figures to ``reports/sim_results.txt`` in the build folder. It fails if any check
       fails or leaves no figures in its log.

Detect latency
~~~~~~~~~~~~~~

The testbench looks inside the correlator bank. In the cycle in which lane j holds its tap control with
``active``, ``seg_end`` and ``last_seg`` set, the next rising edge of ``clk_core`` registers the last tap of
the lane's window. That window belongs to channel ``pass_ch`` and ends at sample index ``pass_first`` + j
of the lane's pass. At the pads, the first byte of each detect record is timed from the falling edge of
``host_clk`` that launched it, and the channel and sample index in the record select the window. The
difference, in core cycles, must be at most 16 for every record, and a scenario without any detect record
fails.

A netlist keeps these signals as flattened nets (``u_core/u_correlator/chain_active[1]`` to
``[8]``, ``pass_ch[0]`` to ``[5]`` and ``pass_first[0]`` to ``[47]``). The script writes one probe for each
of them into an include file, so a net that the netlist lacks stops the build. The netlist run starts from
random flip-flop and memory states.

Failing cases
~~~~~~~~~~~~~

Every check has an input under ``tests/cases`` on which it must fail.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Expected failure
   * - ``CHECK_DB=STITCHED BAD_DB=BAD.odb BAD_NETLIST=BAD.v openroad -exit tests/cases/scan_bad.tcl``,
       then ``scripts/check_scan.tcl`` with ``CHECK_DB=BAD.odb``
     - The first lockup latch is bypassed, the inputs of the TDO clock mux are swapped and the hundredth
       flip-flop of chain 5 is taken out, so the check reports the missing latch, the falling-edge TDO
       register behind a rising-edge flip-flop and the unstitched flip-flop
   * - ``make scan-gate-bad``, where ``tests/cases/gate_enable_bad.tcl`` drives the test enable of every
       clock gate from ``test_mode`` OR ``scan_en``, first on ``global_place.odb`` and then on the stitched
       database
     - The stitching stage stops on the first clock gate, and ``scripts/check_scan.tcl`` reports all 103
   * - ``scripts/scan_sim.sh BAD.v REPORT``
     - Chains 0 and 5 give their patterns back one cycle early
   * - ``scripts/xprop_sim.sh BAD.v``, where ``tests/cases/cut_pin.awk`` ties the ``RESET_B`` pin of the host
       clock divider's ``divider[1]`` register to 1
     - The divider never resets, so the host clock and the host outputs stay unknown
   * - ``make bist-status-sim-bad``, which runs ``scripts/bist_status_sim.sh`` on the RTL of commit
       a948872, where busy and done cross as separate bits and the results are qualified by a done that a
       core reset does not clear
     - Captures just after ``rst_n`` falls read done 1 with the results cleared, and a few polls at the end
       of a run read busy 0 and done 0 or busy 1 and done 1
   * - ``scripts/detect_latency.sh noise``
     - No detect record reaches the pads
   * - ``scripts/detect_latency.sh -n BAD.v alldetect``, where ``tests/cases/delay_pin.awk`` delays the
       detect input registers of the host interface by four core cycles
     - Detect records reach the pads up to 19 core cycles after the last tap
