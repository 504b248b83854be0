Receiver fixes after the eleventh run
=====================================

Directed simulation at the pins found frames that the receiver of commit 0c68f98 loses although the
specification asks for them, and four faults of the test logic. Each was traced to its cause in the RTL or
the constraints, mended there together with the model and the specification, and given a test that fails on
the RTL of commit a948872 (the RTL of the build of commit 0c68f98) and passes on the mended RTL. None of
these changes has been laid out yet.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Fault
     - Cause
     - Fix
   * - A frame's tail raises a detection that loses the next frame on the channel
     - OFDM data lies several level steps below G, so the 12-pass hold count could expire while the window
       still held the frame's end, and the tail was then scaled as noise
     - After a fall of G the bank scales by the gain from before the fall for 12 passes (pass gain rule 4).
       A hunt or a decided track ends when G rises by an octave, since a new burst has then arrived
   * - Pass gain settling count
     - A level 2 or more below G while settling left the count unchanged
     - The count goes up by one on such a level too
   * - A job for a busy channel stops the jobs of every channel
     - ``rx_demod`` took a job only when its channel was free, and the detector's output and waiting
       registers held every later job behind it
     - Every job is taken at once. A job for a channel whose frame still runs is dropped with status
       record 1/1, and the detector's lost-job path (1/0xFF) is gone
   * - A DC offset or a weak tone blinds a channel
     - Such a component keeps R above the FSK threshold, and each detection started a 4,000-sample hunt
       during which the channel did not search
     - The new-burst rule above ends the hunt when a frame arrives
   * - FSK preambles of 18 to 21 octets
     - The hunt ended 4,000 samples after the detection, before the SFD of such a preamble
     - A bit that leaves the alternating preamble pattern in the register restarts the time-out
   * - Long frames from a transmitter whose clock is off
     - FFT windows and FSK bit boundaries stayed where the job put them
     - The OFDM windows follow the drift taken from the carrier offset, with a tone phase slope for the
       rest, and the FSK bit boundaries follow an edge timing loop
   * - TAP reset by TMS leaves refused set
     - Test-Logic-Reset did not clear the flag
     - Every TCK edge in Test-Logic-Reset clears it
   * - BIST_START with ``rst_n`` low accepted and lost
     - The TAP learnt of the core reset only two TCK edges after it
     - A TCK-domain reset that ``rst_n`` asserts at once clears the TAP's copy of the ready flag
   * - BIST busy and done crossed as two bits
     - A capture between their arrivals read a state that the run never had
     - A two-bit run code in which one bit changes at a time, and results qualified on a done that
       ``rst_n`` clears
   * - Clock-gate enables untested by scan
     - The gates' test enable was ``test_mode | scan_en``, so they were open through capture
     - ``scan_en`` alone, held by the stitching stage and the chain check
   * - SPI read timing neither met nor constrained
     - The SPI pins were bounded to one core period with the clock insertion left out
     - Set-up and output bounds with the insertion counted, and ``make check-spi-read`` on the slow view

Model trials
------------

Trial scripts outside the repository played the faults' inputs through the model before and after each
change (B = 8 unless given).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Input
     - Before
     - After
   * - Pairs of OFDM frames on one channel, the second 200 to 1,500 samples after the first, 500 pairs
     - 21 second frames lost
     - 0
   * - The same, B = 16, 300 pairs
     - 33 lost
     - 0
   * - DC offset or tone of 20 LSB over 20 LSB of noise, four cases of 16 frames, at B = 8, 12 and 16
     - 27, 33 and 25 of 64 received
     - 64 of 64
   * - FSK preambles of 18 to 21 octets, four cases of 8 frames, B = 8 and 16
     - 0 of 32
     - 32 of 32
   * - A 2,047-octet BPSK frame at +20 ppm, a 1,000-octet QPSK frame at -40 ppm
     - both lost (669 and 170 bytes wrong)
     - both received
   * - A colliding STF during a 300-octet frame, frames on the seven other channels (six seeds)
     - lost on the other channels in the RTL, which the model, running channels apart, cannot show
     - every frame of the seven other channels received in five seeds; the sixth stops the model at a
       job whose fate depends on cycle timing

Noise alone at 20 to 452 LSB rms (40,000 samples a channel at B = 8, 12 and 16) raised no detection before
or after the changes. Single frames at 3 to 40 dB SNR gave the same detections and jobs before and after the
new-burst rule.

Tests
-----

The bench has a twelfth run, ``faults`` (doc/spec/verification.rst), whose channels carry the inputs
above, and the ``jtag`` run has two new steps. The item 9 crossing is checked by ``make bist-status-sim``
(RTL with synchronizers that resolve late at random), and the gate wiring by the stitching stage and
``make check-scan`` (bad input ``make scan-gate-bad``). The bench of commit a184bd4, with its tests and
vectors, was run on the RTL of commit a948872 (``signoff run signoff/cashew_rx.toml --only design,bench
-j 4``). A failing run stops at its first wrong record, and the run ends on the host port's byte count:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Result on the RTL of commit a948872
   * - ``faults``
     - BENCH FAIL: channel 0, byte 773 of the 1,000-octet payload of the +40 ppm frame (0x42 against
       0x8e), and 2,312 host bytes against 2,392
   * - ``jtag``
     - BENCH FAIL: busy 0, done 0 and refused 0 after a request that left Update-DR in reset, expected
       refused 1
   * - ``mixed``
     - BENCH FAIL: channel 7's detect record (index byte 0xe5 against 0xf1), which the settling rule moves
   * - the other nine runs
     - pass

On the mended RTL all twelve runs pass (17 of 17 items), with coverage of 98.3% of lines and 97.3% of
branches and mutants caught at 93.3% and 90.0%, the same four survivors as before
(``signoff run signoff/cashew_rx.toml --only lock,design,bench,coverage,mutants -j 6`` at commit ded3a1b). ``make bist-status-sim`` reports 27 bad captures in 48 runs on the RTL of commit a948872
and none on the mended RTL. ``python3 model/fault_trials.py`` passes with the new seed of ``lowsnr``
channel 0.

The 1,000-octet frames of channels 0 and 1 pass half a sample of drift near their end, so each moves its
window once (counted in the model). Not covered by the bench: FSK boundary moves, FSK frames at a clock
offset, preambles of 38 to 40 octets, and B = 16. These were checked in the model only.

Timing at placement
-------------------

Each placement below was made by ``make place NUM_CORES=8`` in one build folder, with placement parasitics
and ideal clocks at the slow corner (``reports/place_timing.rpt`` and ``make path-table-place``). The new
logic first stood on four paths that the RTL could shorten, and each was given a register stage or a
shorter enable before the flow went on.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Commit
     - Setup WNS, func
     - Worst paths and the change that followed
   * - cafc0dc
     - -3.958 ns
     - The new SPI input bound also reached the bond pad of ``spi_miso`` (3.0 ns against 6.96 ns), so it
       now ends at register data pins. The context length registers missed by 2.079 ns through the busy
       lookup (``step_ch`` and ``ctx_active`` by ``job_ch``) into the take enables, so the busy flag is
       registered with the ready flag. The hunt cut registers missed by 1.02 ns through the mode decision,
       so the cut request is registered and disarmed at the detection instead.
   * - 55d4043
     - -2.018 ns
     - ``finish_left`` hung on the fanout tree of ``step_mode``, which the drift updates had grown, so the
       consumed bits and the drift enable became step registers of their own.
   * - 0aa13d6
     - -2.159 ns
     - The capture sample registers took ``pop`` from the capture hold copy through the FIFO's empty flag
       over 2,468 um, and the gain update ran 25 levels from ``seen_ch`` into the lag registers. The
       sample registers now load while the slot counter idles, and the channel's gain state is fetched
       with its level.
   * - 5b5f72b
     - -0.598 ns (TNS -21.8 ns)
     - The detector's ``r3_ref_code`` is the worst (the result stage's reference level), and the flow goes on
       from here.

Build and early sign-off
------------------------

``make all handoff NUM_CORES=8`` from an empty build folder at commit 5b5f72b (18:19) went through global
route with 0 overflow and -0.040 ns of setup at the slow corner, detailed route with 0 violations and three
ECO rounds, whose inputs read -0.061, -0.005 and -0.508 ns of setup in func at the slow corner on their own
extraction (host outputs aside), each repaired to 0. The port bypass stage moved the ``spi_miso`` gate's
input ahead of a hold delay cell on the ``spi_cs_n`` trunk (-1.173 ns before), the clock sink stage moved
nothing, and the antenna buffer stage found no violating pin. The final database was written at 21:30 and
the GDS at 21:35.

``signoff run signoff/cashew_rx.toml --only slack,routing,antenna -j 6`` on that database::

   PASS  antenna      1 of 1 items passed, 69 s
   FAIL  slack        96 of 99 items passed, 319 s
           fail setup/func/slow_1p08V_125C: -0.46015 ns (at least 0), spi_cs_n to
           u_core/u_spi/u_pad_sync/meta[1]$_DFF_PN1_/D; 1 of 15053 endpoints miss, by 0.4601 ns in all
   PASS  routing      6 of 6 items passed, 482 s

The same endpoint fails in bist and jtag. The new 3.0 ns set-up bound of the SPI inputs sees the hold
delay cell that an ECO round's test session put on the ``spi_cs_n`` trunk, which the old one-period bound
let through. The port bypass stage mends only input-to-output paths, so the next build needs the stage, or
the test sessions, to keep such cells off the SPI inputs' register paths. Every other endpoint meets setup,
the typical and fast corners read +0.866 and +1.563 ns, and hold is met everywhere (+0.043 ns worst, fast
corner, shift and capture). The routed wire is 7.061 m with 796,005 vias. ``make handoff`` ended at 21:44,
and ``make check-spi-read-build`` on its slow view passed with 36.110 ns from a falling SCLK edge to MISO
and 43.871 ns from the eighth rising edge to bit 15, against 37.922 and 46.396 ns. That view's set-up of
``spi_cs_n`` (2.734 ns falling) lies 0.73 ns below the 3.460 ns that sign-off reads on the same path, and
the cause of that gap was not traced, so the check's pass does not stand against sign-off's fail. DRC, LVS,
power, IR drop, the other sign-off checks, the other own checks and the read-back of the hand-off views
were not run on this build, and its views are not committed.

``runs/layout.png`` now shows this build (``make layout-picture`` on its sealed GDS).
