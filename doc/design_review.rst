Design review
=============

Each row is a fault that a worked case showed in the architecture, either before design work or in a later
change, with its fix. Bench runs are the ``+test`` runs of ``tb/cashew_rx_tb.sv``. Where a row cites a layout
result, it names the run.

The cases were worked at the planned ``LANE_COUNT`` of 12. The first synthesis at 12 lanes counted 77,434
logic cells against the estimate of about 33,000 (runs/synth_lane12.rst), so the chip is built with 8
lanes, the fewest accepted. A failing case keeps the figures that it was found with, marked B = 12, and
a fix gives its figures for the built chip. The blind interval is given for the built chip throughout,
and only M13 keeps its 12-lane figure, to explain the change.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With K = 10 B + 1 each lane idled at the start and end of a pass and evaluated about 10 taps a
       sample. Raising K alone made eight passes take 1,144 cycles against 1,062 of arrivals at B = 12.
     - Serious
     - Passes overlap, a finished lane starts the next channel at once, and the bus carries two samples for
       B - 1 cycles. K = 11 B, and eight passes take 88 B cycles (704 of 708 at B = 8).
     - ``+test=workload``, eight channels at the full sample rate with no sample lost
   * - R2
     - One coherent sum over the 91 us window of B = 12 loses 12 dB at 10 ppm (8.7 kHz at 868 MHz) and
       27 dB at 34.7 kHz, and nothing corrected the offset ahead of the FFT.
     - Serious
     - Lanes dump every 11 taps, shared multipliers combine the segments differentially, and the STF phase
       sets a derotator ahead of the FFT.
     - ``+test=mixed``, OFDM at +34.72 and -34.72 kHz
   * - R3
     - A 16-bit FSK SFD spans 427 samples against a 121-sample window at B = 12, so a partial match recurs
       by chance, and coded and uncoded frames use different SFDs.
     - Serious
     - The lanes find the FSK preamble only, and a bit-rate matcher in the detector looks for both SFDs.
     - ``+test=mixed``, coded and uncoded FSK
   * - R4
     - Eight channels at a traceback depth of 35 need 280 decision words against 256, and 64 path metrics
       fill half the 256x32 macro for one channel.
     - Serious
     - The decoder saves the metrics and soft inputs of the undecided tail (722 bits) and decodes the tail
       again at the channel's next job. The 256x32 macro holds 48 words of deinterleaver and 208 of context.
     - ``+test=workload`` and ``+test=mixed``
   * - R5
     - BIST_START in traffic switched the BIST enables while the correlator read port B, which the
       datasheets forbid and no timing check sees.
     - Serious
     - The receiver is held with every memory enable low before the BIST enables rise, and every BIST
       memory enable falls a cycle before them. CLK and BIST_CLK share one net. Every wrapper asserts the
       rule.
     - ``+test=bist``, a run started while samples arrive. The wrapper assertion fails any run.
   * - R6
     - March C- on both ports of a two-port macro at once writes one word from both ports, hides a port A
       write fault, and fails every good die when port B runs 256 words ahead.
     - Serious
     - Port A of every macro, then port B of the two-port ones, each reported on its own.
     - ``+test=bist`` reads all 20 results as passing. ``make own-checks-bad`` runs the BIST on the final
       netlist with a stuck bit in the context memory model, and result 19 then fails at address 0.
   * - R7
     - The first passes after a reset read unwritten history, so simulation goes unknown and silicon raises
       false or repeated detect events for the first K + B - 1 samples (71.25 us at B = 8).
     - Serious
     - Results of a channel are held back until it has written K + B - 1 samples since its reset.
     - ``+test=blind``, soft reset with the preambles still in the history, and ``scripts/xprop_sim.sh``
       (no unknown control output after reset).
   * - R8
     - BIST_START with ``rst_n`` low never ran, and the status then passed an untested die. A status read
       in a run captured an address that was changing across the clock domains.
     - Serious
     - Busy, done and refused flags, pass flags 0 until a complete run has ended, status captured only on
       a synchronized done, and BIST_START refused while the core is in reset.
     - ``+test=jtag`` (request in reset, ``rst_n`` in a run, status read in a run) and ``+test=bist``
       (request in a run)
   * - R9
     - Host outputs launched from ``clk_core`` registers failed setup by 5.34 ns on all fourteen outputs.
     - Serious
     - The boundary registers run on ``clk_host`` and launch on its falling edge. The divider is bypassed in
       test mode.
     - Setup and hold of the host outputs pass in every mode at every corner (seventh whole sign-off run, build of commit 097b552).
       Every bench run checks that the outputs change only on the falling edge of ``host_clk``.
   * - R10
     - At the slow corner the macro data and address inputs need about 1.0 ns of hold, more than a scan
       flop and one delay cell give.
     - Serious
     - About 1.1 ns of minimum delay on each of about 950 inputs, counted in the cell and area budget.
     - Hold is met in every mode at every corner, +0.050 ns worst (seventh whole sign-off run, build of commit 097b552).
   * - R11
     - Stacked FFT buffers put the pin edge of one macro against the back of the other, under blocked
       Metal1 to Metal4.
     - Serious
     - The buffers face each other across a channel of at least 100 um.
     - ``scripts/check_floorplan.tcl`` checks the channel and the pin sides after detailed placement.
   * - M1
     - A 4 mA pad takes 8.6 ns into 10 pF, too slow for ``jtag_tdo`` and tight for the host bus.
     - Minor
     - Every output uses the 16 mA pad.
     - Open: the bond pads read 2.811 ns of slew at the slow corner into 10 pF against the 0.75 ns limit
       (seventh whole sign-off run, build of commit 097b552), listed in ``signoff/pending``.
   * - M2
     - After derate and setup a two-port read leaves about 0.9 ns, not 1.2 ns.
     - Minor
     - Budget corrected. Every macro output is registered with no logic in front.
     - Setup is met in every mode at every corner, macro read paths included (seventh whole sign-off run, build of commit 097b552).
   * - M3
     - 8,000 scan flops at 68.9 um² take 0.55 mm², and the core may grow to about 1,934 by 2,321 um.
     - Minor
     - The first synthesis sets the core size, fixed since RTL freeze at 2,095.68 x 2,517.48 um.
     - ``scripts/check_floorplan.tcl`` checks the outline and the starting utilization (51.9%).
   * - M4
     - The 31 west pads fill the pad row, and some supply pads need an I/O filler beside them.
     - Minor
     - The die grows by the fillers.
     - DRC is clean on the pad ring (seventh whole sign-off run, build of commit 097b552).
   * - M5
     - A core at 52% utilization can be shorter than the 2,138 um history column.
     - Minor
     - Outline and utilization stay fixed, and the column arrangement gives way.
     - ``scripts/check_floorplan.tcl`` and sign-off's ``placement`` check (seventh whole sign-off run, build of commit 097b552).
   * - M6
     - Without a boundary-scan register the TAP is not compliant for board test.
     - Minor
     - None needed. The interface document claims no such compliance.
     - Nothing to run
   * - M7
     - The platform's 2.2 um TopMetal straps leave about 18 mV of drop against 19.2 mV.
     - Minor
     - Straps are sized from the drop map.
     - Static drop 0.579% on VDD and 0.521% on VSS against 1.6% (seventh whole sign-off run, build of commit 097b552).
   * - M8
     - Metal5 straps over the macros take the only layer on which the west pad signals cross them.
     - Minor
     - Stacked vias from TopMetal2 or short Metal5 straps, keeping tracks for the pad signals.
     - Routing has 0 violations and DRC is clean (seventh whole sign-off run, build of commit 097b552).
   * - M9
     - With K = 11 B the window and the detection gain follow ``LANE_COUNT``.
     - Minor
     - None needed. The search section states the sensitivity against ``LANE_COUNT``.
     - Nothing to run
   * - M10
     - The detect path from the farthest lane to the east pad is about 1.6 mm.
     - Minor
     - Pipelined, 7 cycles in the detector and at most 6 in the host interface against 16.
     - ``scripts/detect_latency.sh`` measures 11 to 15 cycles in RTL simulation.
   * - M11
     - An in-place FFT in one single-port buffer needs about 1,920 cycles a symbol against 1,770.
     - Minor
     - Stages alternate between the two buffers, 1,482 to 1,484 cycles a symbol in simulation, 7 more
       since the read word register was added.
     - ``+test=workload`` and ``+test=alldetect``
   * - M12
     - Channel estimates of eight frames fit the spare words of the FFT buffers only when packed.
     - Minor
     - They are stored as 8-bit I and Q.
     - ``+test=alldetect``, OFDM on all eight channels at once, and ``+test=workload``
   * - M13
     - The blind interval after a reset was given as 99 us, which counts the K samples of the window alone.
       The first result needs K + B - 1 written samples, 143 samples or 107 us at B = 12.
     - Minor
     - The interface document and the search section give K + B - 1, which is 95 samples (71.25 us) on
       the chip as built with B = 8.
     - ``+test=blind`` waits K + B + 31 samples a channel after a soft reset (127 at B = 8).
   * - A1
     - One differential combiner for each waveform cannot keep up with 12 or more lanes, because lanes 11
       and up dump in the same cycles as lanes 0 to 4.
     - Serious
     - A second pair of combiners serves lanes 11 and up.
     - ``+test=alldetect`` and ``+test=workload``
   * - A2
     - A mode-switch header left its channel searching only for the announced mode, with no way back when
       that frame never came.
     - Serious
     - The channel returns to its configured search after MS_TIMEOUT samples without the frame.
     - ``+test=mixed``, channel 1
   * - A3
     - The BIST hold cleared only the core side of the sample FIFO, so the write pointer ran on and the two
       pointers no longer matched.
     - Serious
     - The sample domain stays in reset until the core has left reset and the hold has ended, and takes its
       first sample at the next ``smp_frame``.
     - ``+test=bist``, samples arriving through the run, and ``+test=resets``
