Verification
------------

The top-level testbench ``tb/cashew_rx_tb.sv`` (module ``cashew_rx_tb``) instantiates ``cashew_rx`` once as
``dut`` and works at its pins alone. It was written from the interface document and this specification,
not from the RTL, and it compares what leaves the host port with the bench vectors that ``model/cases.py``
writes into ``tests/cases/`` (see Reference model). Every run passes or fails by itself, so the bench
needs no waveform to be judged.

Testbench
~~~~~~~~~

The clocks run at their specified periods with phases that are not related to each other.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Period
     - Notes
   * - ``clk_core``
     - ``+period_ns``, 8.474 ns
     - Taken from the plusarg that every run receives, so a slower corner can be simulated
   * - ``smp_clk``
     - 93.75 ns
     - Free-running. Samples change 28 ns after the rising edge, inside the 45% input budget
   * - ``jtag_tck``
     - 100 ns
     - Free-running, except that the ``jtag`` run stops it low for a while and restarts it on the same
       grid of edges. TMS and TDI change 30 ns after the rising edge, TDO is sampled 5 ns before it
   * - ``spi_sclk``
     - 100 ns
     - Runs only during a transfer. MOSI changes on the falling edge, MISO is sampled 1 ns before the rising
       edge, and ``spi_cs_n`` stays high for at least 200 ns between transfers

The sample source drives one of four streams: a scenario from ``tests/cases`` word by word (valid, frame
and data bits as written), the ``noise`` scenario in a loop, zero samples with valid set, or nothing. It
changes stream only at the start of a group of eight, except when a run asks for a partial group in front
of a scenario. It counts the samples of each channel, so that it knows when a channel has left its blind
interval and which sample indices it has sent since a scenario began. A word with ``smp_frame`` set is
counted for channel 0 and the words after it for channels 1 to 7, as the sample port takes them, so a
scenario can also send samples of channel 0 alone.

The host monitor samples ``host_data``, ``host_tag`` and ``host_valid`` on the rising edge of ``host_clk``
and logs every byte. After a scenario it sorts the log into (channel, type) streams and compares each
stream with the expected bytes of the scenario, byte for byte. It then reads DETECT_COUNT, FRAME_COUNT and
LOST_COUNT over SPI and compares them with the scenario's counts file when no other traffic has reached the
counters since ``rst_n``.

A run ends at the end of the first step in which a check failed, with ``BENCH FAIL`` and the count of
errors. Each failing check prints its own ``BENCH FAIL`` line first. A run that passes ends with
``BENCH PASS``. Each run has a watchdog, and ``+keep_going`` lets a run continue past failed steps when you
need to see all of them.

Checks in every run
~~~~~~~~~~~~~~~~~~~

These checks start once the power-up reset has acted, and stop while ``test_mode`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Rule
   * - Host outputs change only at a falling edge of ``host_clk`` (or at the assertion of ``rst_n``)
     - Host port, interface document
   * - ``host_clk`` has a period of four core periods and is low for two
     - Clocks and resets
   * - ``host_data`` and ``host_tag`` are 0 while ``host_valid`` is 0
     - Host port, interface document
   * - The four bytes of a detect event leave in four consecutive host periods with one tag
     - Byte slots (Host interface), and detect events of several channels in the interface document
   * - No host byte until every channel has been sent K + B - 1 samples after a reset of the receiver
     - Sample index and the blind interval, interface document
   * - A detect event names a sample index of at least K - 1, and, in a scenario played from a reset, an
       index that has already been sent on that channel
     - Correlator bank (Search)
   * - In a scenario played from a reset, the last byte of a detect event leaves at most 12.62 us after the
       sample that it names was taken at the pins (derived below)
     - Correlator bank (Search), detect latency in the interface document
   * - A channel whose scenario holds one header sends all of it before its first payload byte
     - Byte order rules, interface document
   * - No detect event while only the ``noise`` scenario is sent with reset settings
     - Scenarios (Reference model)
   * - ``jtag_tdo`` changes only at a falling edge of ``jtag_tck`` and is 0 outside Shift-IR and Shift-DR
     - Test access port (Test)
   * - ``spi_miso`` is 0 whenever ``spi_cs_n`` has been high for 200 ns
     - SPI, interface document
   * - No control output is unknown (this matters in four-state simulators)
     - Resets

The detect latency limit adds up the worst case at B = 8 with a continuous sample stream. The sample
crosses into the core within 2 sample periods. Its pass starts once the channel has B - 1 more samples,
which is 8 (B - 1) sample periods. It then waits for at most seven other passes of 11 B cycles and runs
its own, 88 B core cycles in all, and the record leaves at most 16 cycles after the last tap. A record can
queue behind the records of the seven other channels, 16 cycles each, and its own four bytes take
another 16. This gives 58 sample periods and 848 core periods, or 12.62 us. The longest latency seen in the
runs on commit 0e81a50 is 10.33 us, in the ``bist`` run.

Runs
~~~~

Each run is selected with ``+test=NAME``. The sample rate of the workload run is printed as
``FIGURE sample_rate_msps``, and the specification's goal is at least 10.65 MS/s.

.. list-table::
   :header-rows: 1
   :widths: 11 30 37 22

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - The ``workload`` scenario on all eight channels at the full rate (3,100 samples a channel). The
       FSK step of channel 5 ends while channel 7 holds an accepted OFDM job and waits for its long
       training field.
     - Every host stream and the three counters equal the model. LOST_COUNT and IRQ_STATUS bit 3 read 0
       at the end, which shows that every sample was taken. The rate is the number of samples over the
       time from the first to the edge after the last, and the window must hold at least 2,000 samples.
     - Throughput, R1, R4, M11, M12, A1, a step of one channel beside the waiting context of another
       (Demodulation). The activity of this run gives the power figure.
   * - ``mixed``
     - Both references written over SPI with their reset values (the FSK taps from tap 1 upwards and tap 0
       last), then the ``mixed`` scenario with its register writes (CH_MODE, MS_TIMEOUT 300), then after a
       reset the ``fskonly`` scenario with its CH_MODE write (FSK-only hunts, below)
     - REF_INDEX after each reference. Every host stream and counter equals the model in both scenarios,
       which includes the mode-switch status records, the header check failure and the FSK-only channel.
       Channel 1 of ``mixed`` announces an FSK mode that never comes. Its OFDM frame starts 438 samples (K
       + MS_TIMEOUT + 50) after the mode-switch frame ends, so the time-out has run out and the frame is
       detected as OFDM and decoded. In ``fskonly`` an STF over the preamble of each FSK frame must leave
       the SFD hunt going. No sample is lost.
     - R2, R3, R4, A2, reference loading, an SFD hunt in a search that allows FSK only, by CH_MODE and by
       a mode switch (Search)
   * - ``alldetect``
     - The ``alldetect`` scenario, whose frames start on all eight channels at one sample, then after a
       reset the ``jumps`` scenario and after another the ``restarts`` scenario (Hunts over offsets and
       tones, below)
     - Every stream and counter equals the model in all three, every channel sends its detect event, no
       status record with code 4 appears and no sample is lost. In ``jumps`` every channel ends its SFD
       hunt at the first of two gain jumps, so all eight send the frame's detect record at one index. In
       ``restarts`` five channels receive their FSK frame only because the hunt restarts its window.
     - Detect events of several channels, A1, the end of a hunt with two jumps, the restart of a hunt on
       a new FSK burst (Search, New bursts)
   * - ``lowsnr``
     - The ``lowsnr`` scenario: eight samples of channel 0 alone, then one frame a channel near the
       decoding threshold (table below), then after a reset the ``offsets`` scenario (Hunts over offsets
       and tones, below)
     - Every stream and counter equals the model, byte errors included, and no sample is lost
     - Soft demapping, traceback start and path compare (FEC), frame exponent 1 and 2 (Demodulation), FSK
       bit sums and top gain tag (Capture), the detector's CORDIC angle and passes of channels whose sample
       counts differ, STF results that cut SFD hunts on DC offsets and tones (Search)
   * - ``load``
     - The ``load`` scenario: QPSK frames of 60 octets on channels 0 to 3 and FSK frames on channels 4 to
       7, whose PSDU blocks fall among the QPSK data symbols (3,300 samples a channel)
     - Every stream and counter equals the model, and no sample is lost. FSK blocks are written while the
       decoder runs QPSK jobs, so the last word of a block can wait for a free cycle of the decoder's
       forward pass, and the block must still close its own bank.
     - Demapper writes beside decoder access to the shared memory (Ports between the two units, FEC), R4
   * - ``bist``
     - Noise on every channel, then BIST_START, a second BIST_START during the run, a ``jtag_trst_n``
       pulse during the run, status reads until the run ends, a soft reset and the ``alldetect`` scenario
     - STATUS reads 3 during the run and 0 after it. The second request is refused and the run goes on.
       The TAP reset clears the refused flag and the run goes on. After the run, busy 0, done 1, refused 0,
       and all 20 results pass with address 0. No sample is counted lost. The scenario then matches the
       model in every stream, with the memories as March C- left them. The wrapper assertions check the
       memory enables around every BIST enable edge.
     - R5, R6, A3, reset of the TAP alone during a run
   * - ``jtag``
     - TAP operations with noise on every channel
     - IDCODE after reset, with a 32-bit register. Capture-IR gives 0001. BYPASS and three unused codes
       give a one-bit delay that captures 0. Five TMS cycles select IDCODE. An IDCODE read and a BYPASS
       load that stop in Pause-DR and Pause-IR come out whole, with ``jtag_tdo`` at 0 in the pause. A DR
       scan without a shift leaves IDCODE selected, and an IR scan without a shift loads 0001, which acts
       as BYPASS. BIST_START with ``rst_n`` low is refused and starts no run, and a TAP reset clears the
       flag. A BIST_START that enters Update-DR and waits there with TCK stopped low while ``rst_n`` falls
       is refused when TCK leaves Update-DR 1.0 or 3.9 us later, 300 ns before ``rst_n`` rises: refused
       reads 1, busy and done 0, and STATUS 0. BIST_START with 0 starts nothing. During a run a status
       read gives busy 1, done 0 and zero results, and STATUS reads 3. A second request during the run is
       refused, and five TCK cycles with TMS high clear the refused flag while the run goes on. A ``rst_n``
       pulse aborts the run (busy 0, done 0, every pass 0).
     - R8, TAP rules (Test)
   * - ``spi``
     - SPI transfers at 10 MHz with noise on every channel, then the ``alldetect`` scenario three times
     - Reset value of all 128 addresses. Write and read back of every read-write register with four
       patterns, unused bits reading 0. Writes to read-only, unlisted and aliased addresses change nothing.
       REF_INDEX increments and wraps within its select. IRQ_STATUS after the scenario, ``irq`` against each
       IRQ_MASK bit, write 1 to clear. STF taps written flat change the detect events, and the reset taps
       written back restore them exactly. A transfer of 23 clocks is ignored, and a write of 25 clocks
       stands, because clocks after the 24th are ignored. With ``irq`` set, ``rst_n`` asserted 1 ns after a
       core clock edge clears ``irq`` within 1 ns, and IRQ_STATUS and IRQ_MASK read 0 afterwards.
     - Registers and SPI (interface document), reference loading (Search)
   * - ``resets``
     - Noise and random settings, then each reset alone at its minimum length: ``rst_n``, ``jtag_trst_n``
       and SOFT_RESET, both pads together, twelve ``rst_n`` pulses stepped by one core period across a
       sample period, ``rst_n`` ahead of a partial group and the ``alldetect`` scenario, and ``rst_n``
       released 2 ns after a falling ``smp_clk`` edge with the scenario's first sample registered at the
       third rising edge after the release
     - An SPI read in the first core cycle after ``rst_core_n`` is released, and every register at its
       reset value. An SPI write cut by ``rst_n``, or begun during it, is not committed. An IDCODE read in
       the first TCK cycle after ``rst_tck_n`` is released. Each reset keeps what it must not clear
       (settings over a TAP reset or SOFT_RESET, the TAP instruction over ``rst_n`` and SOFT_RESET). After
       each step of the sweep IRQ_STATUS and LOST_COUNT read 0. Samples of a partial group in the first
       sample cycles after reset are not taken, so the detect events equal the model's. The release 2 ns
       after a falling edge makes ``hold_sample`` fall in the second half of the sample period, so
       ``rst_sample_n`` is released at the second rising edge and the frame sample registered at the third
       must be taken. A sample port that registers on the wrong edge drops that group, and every detect
       event then names the wrong sample.
     - A reset of one domain alone, release order after ``rst_n`` (Clocks and resets), A3
   * - ``blind``
     - The ``alldetect`` scenario up to its detect events, then zeros after a SOFT_RESET, then the same
       frames again after ``rst_n``
     - The detect events equal the model's. With the preambles still in the history, no detect event
       follows the soft reset, because a pass never reads a word that was not written since the reset.
       The same detect events come back after ``rst_n``.
     - R7, blind interval
   * - ``testmode``
     - ``test_mode`` 1 with ``scan_en`` low and high, then a reset back into function
     - ``host_clk`` has the core period in test mode. After it the registers read their reset values and
       IDCODE reads correctly.
     - Test mode clocking (Clocks and resets)
   * - ``faults``
     - The ``faults`` scenario (15,200 samples a channel, table below)
     - Every stream and counter equals the model, and IRQ_STATUS bit 3 reads 0 at the end. The scenario
       is strict, so the model receives every frame of it as sent.
     - Frame tails, the pass gain settling count, jobs of a busy channel, DC and tones, long FSK
       preambles, transmitter clock offsets (Search, Demodulation)

The ``lowsnr`` scenario puts its frames near the point where a small change in a soft value, a phase
difference, a job start or a scale moves decoded bits. Its frames are placed as follows, with the SNR
taken over the 4/3 MHz band.

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 14 36

   * - Ch
     - Frame
     - SNR (dB)
     - Noise (dBFS)
     - What the model decodes
   * - 0
     - OFDM BPSK, 64 octets
     - 4, data -4
     - -40
     - 60 of 64 octets wrong
   * - 1
     - FSK uncoded, 4 octets, 5 preamble octets
     - 10, PSDU 2
     - -40
     - 2 of 4 octets wrong
   * - 2
     - FSK uncoded, 4 octets, 5 preamble octets
     - 10, PSDU -2
     - -40
     - 4 of 4 octets wrong
   * - 3
     - FSK coded, 2 octets
     - 10, PSDU -2
     - -40
     - 2 of 2 octets wrong
   * - 4
     - OFDM BPSK, 12 octets
     - 5
     - -28
     - Clean, frame exponent 1
   * - 5
     - OFDM QPSK, 20 octets
     - 3
     - -18
     - 2 of 20 octets wrong, frame exponent 2
   * - 6
     - FSK uncoded, 4 octets, 5 preamble octets
     - 10, PSDU -2
     - -22
     - 4 of 4 octets wrong
   * - 7
     - FSK coded, 1 octet
     - 25
     - -27
     - Clean, gain tag 7 (about -2 dBFS)

An FSK frame near its threshold is not found at all, because its SFD must match exactly. Channels 1, 2,
3 and 6 therefore carry a clean preamble, SFD and PHR, and a noise burst covers their PSDU alone (8 dB
above the floor on channel 1, 12 dB on the others), so that their bit sums sit near zero. With five
preamble octets the PSDU of an uncoded frame starts exactly on a sample (72 bits of 80/3 samples), which
is the case in which the detector rounds ``job_start`` itself. The OFDM BPSK frame of channel 4 peaks at
about 9 times its RMS value, which keeps it 20 dB below full scale, so the QPSK frame of channel 5
carries the higher exponent.

The frame of channel 0 has a clean preamble and PHR, and its data symbols lie under a noise burst 8 dB
above the floor, so that many decoder jobs of the frame start their traceback from a best state chosen in
noise. Channel 0 also receives its first eight samples alone, each with ``smp_frame`` set, as a front end
sends them when it resynchronizes. Its sample count then runs one pass (B = 8 samples) ahead of the
other channels, so its pass target must follow its own count and not that of the channel served next.
The scenario has 3,500 samples a channel and 3,508 on channel 0.

The frames of channels 0 and 1 come from seeds that were kept because decoded bytes change in the model
under each of three small faults: a traceback start from a wrong best state, a path compare off by one
(bit 0 of one state metric) and a carrier CORDIC whose x update is a few LSB off. Run
``python3 model/fault_trials.py`` after the vectors are regenerated. It plays ``lowsnr`` through the
model with each fault in turn and fails when one of them changes no stream.

Fault scenario
~~~~~~~~~~~~~~

The ``faults`` scenario places on each channel frames that the search, the job scheduling or a
transmitter's clock can lose, although the specification asks for them to be received. Levels are RMS
values in LSB, and every frame and the noise come from fixed seeds. The OFDM frames are kept near
300 LSB, because an OFDM frame peaks at about 6.5 times its RMS value and the model refuses samples that
clip.

.. list-table::
   :header-rows: 1
   :widths: 6 7 55 32

   * - Ch
     - Noise
     - Frames
     - Covers
   * - 0, 1
     - 4
     - A 1,000-octet QPSK frame at 300 from sample 300, sent by a transmitter whose clock is 40 ppm fast
       (channel 0) or slow (channel 1), with the carrier offset that comes with it (+34.72 and
       -34.72 kHz)
     - Symbol windows of a long frame under a timing drift. The drift passes half a sample near symbol 78
       of 84, so each frame's window moves by one sample once, earlier on channel 0 and later on
       channel 1, and the tone slope carries the rest
   * - 2
     - 6
     - A 500 kHz tone of 285 over samples 300 to 779, then a 10-octet BPSK frame at the tone's last level.
       One block of eight samples (340 to 347) has four times the amplitude, and the tone rises by 9% from
       block 9 on.
     - Pass gain settling (rule 2). The spike leaves the window while G settles, so the level lies two
       steps below G for two passes and then comes back within one step. Whether G follows it decides
       the frame's detect record.
   * - 2
     -
     - A 100-octet BPSK frame at 300 from sample 2,600, with the STF of another transmitter (300,
       +5 kHz) added from sample 3,900, over its data
     - A job for a busy channel. The STF raises a detection and a job on channel 2 while its frame still
       runs for about 1,900 samples, and the jobs of channels 3, 4, 6 and 7 follow within 700 samples.
   * - 2
     -
     - A coded FSK frame (1 octet) with a 20-octet preamble at 500 from sample 6,500
     - Long FSK preambles
   * - 3
     - 10
     - A 41-octet QPSK frame at +11.5 kHz from sample 300 and a 10-octet BPSK frame 640 samples after
       its end. A 10-octet QPSK frame from sample 4,500. A 20-octet BPSK frame at -10.8 kHz from sample
       6,300 and a 10-octet BPSK frame 704 samples after its end. All at 300.
     - The tail of each pair's first frame must raise no detection that loses the second frame. The
       frame at 4,500 is one of those whose jobs come while the collision job of channel 2 waits.
   * - 4
     - 20
     - A DC offset of 20 at a fixed phase. An uncoded FSK frame (5 octets) from sample 3,000 and a
       10-octet BPSK frame 4,700 samples after its end, both at 280.
     - DC content. The FSK frame's job also comes while the collision job of channel 2 waits.
   * - 5
     - 20
     - A tone of 20 at -40 kHz. An 8-octet BPSK frame from sample 2,500 and an uncoded FSK frame (3
       octets) 4,500 samples after its end, both at 280.
     - Tone content
   * - 6
     - 4
     - An uncoded FSK frame (4 octets) with an 18-octet preamble at 500 from sample 300
     - Long FSK preambles, and a job behind the collision job of channel 2
   * - 7
     - 4
     - A coded FSK frame (1 octet) with a 19-octet preamble from sample 350 and an uncoded one (4 octets)
       with a 21-octet preamble from sample 6,300, both at 500
     - Long FSK preambles, and a job behind the collision job of channel 2

The colliding STF has the level of the frame that it meets, so that the frame still decodes under it
and the STF still raises its own detection. A coded FSK frame with a 1-octet PSDU is as long as an
uncoded one with 4 octets. The FSK frames of
channels 2, 6 and 7 and the 100-octet frame carry no carrier offset. Frames whose offset the table does
not give take one drawn as in the other scenarios.

The generator checks that the model receives every frame as sent, with two exceptions. The colliding STF
is a real preamble, so its own detection and job are not counted as frames. On channels 4 and 5 only the
last detection ahead of each frame is counted, since the specification does not say whether a DC offset
or a tone may raise a detection. The bench compares every record of both exactly.

An FSK frame under a clock offset is not in the scenario. The FSK bit boundaries move by one sample in
25,000 samples at 40 ppm, and a bit is 26.7 samples long, so a loss would need a frame far longer than
the run can afford.

Hunts over offsets and tones
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three scenarios hold SFD hunts that a DC offset or a tone raises. In each the noise is 20 LSB rms, and a
DC offset or a tone of 20 LSB keeps raising FSK detections, each of which starts a hunt.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Scenario
     - Content
     - Checks
   * - ``offsets``
     - 8,148 samples a channel. Two OFDM frames a channel (8 to 16 octets, BPSK or QPSK, offsets within
       +-10 kHz) at 40 to 44 LSB, 6.0 to 6.8 dB over the noise. The first starts between samples 1,500 and
       2,500 and the second 1,500 to 3,000 samples after the first ends. Channels 0 to 3 carry a DC offset,
       channel 4 a tone at -40 kHz and channel 5 one at +20 kHz, each at a drawn phase; channels 6 and 7
       carry none.
     - The generator writes the scenario only when the model finds every frame: an OFDM job that starts
       at the LTF or up to 16 samples before it. Frames at this SNR can still decode with byte errors, as
       they would over noise alone, so their bytes are left to the exact records; in this draw two of the
       16 (on channels 1 and 5) decode with two wrong bytes each. The bench compares every record
       exactly.
   * - ``jumps``
     - 3,400 samples, the same on every channel, with a DC offset at a fixed phase. The offset raises an
       FSK detect record at 443 and the channel hunts. A 10-octet BPSK frame at 1,500 LSB starts at
       sample 1,496, and its onset raises ``res_jump`` on the first results of two passes in a row (1,503
       and 1,511). The frame clips at full scale, which this scenario allows.
     - The hunt ends at the first jump, so every channel searches again from result 1,543 and sends the
       frame's STF detect record at 1,549, where a hunt ended by the second jump would give 1,551. The
       frame is received on every channel.
   * - ``restarts``
     - 3,694 samples a channel. One uncoded FSK frame a channel (1 or 2 octets, 4 preamble octets,
       offsets within +-5 kHz) at 42 to 46 LSB, 6.4 to 7.2 dB over the noise, starting between samples 900
       and 1,300. The offset and the tones are those of ``offsets``, and each raises an FSK detection
       between samples 186 and 493, so the frames of channels 0 to 5 arrive during a hunt.
     - The generator writes the scenario only when the model finds every frame (an FSK job of the right
       length within one sample of the PSDU), and when, with restarts taken out of the model, exactly
       channels 0, 1, 2, 4 and 5 lose their frame. The bench compares every record exactly.

In ``restarts`` the hunts of channels 0 to 5 measure D and T on the offset or the tone alone, and start
with an FSK level L of 61 to 65. Each frame raises the FSK code to 73 to 75 between 25 and 84 results
after it starts, more than 480 results after its hunt's start, and the hunt restarts its window 40
samples later. No frame of these channels raises a gain jump. The seed was kept because every frame is
found and five channels need the restart:

- On channels 0, 2, 4 and 5 a hunt without restart never finds the SFD and still runs when the
  scenario ends, so the frame's header and payload are missing. With the restart the hunt ends with the
  frame, and the offset or tone raises another FSK detect record after it.
- On channel 1 a hunt without restart finds the SFD with the bit clock of the offset, two samples early,
  and misreads the header and the payload.
- On channel 3 the hunt also restarts, but finds the frame either way.

On the RTL of commit 01e836a, which has no restart, the ``alldetect`` run fails in this scenario on
channels 0, 1, 2, 4 and 5, and DETECT_COUNT and FRAME_COUNT read 10 and 4 against the model's 14 and 8.

FSK-only hunts
~~~~~~~~~~~~~~

An SFD hunt goes on searching for the STF only in a search that allows OFDM (search chapter, New
bursts). The ``fskonly`` scenario (seed 1, 5,259 samples a channel, noise of 6 LSB rms) holds that rule
for both ways in which a channel can search for FSK alone.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Channels
     - Content
     - Checks
   * - 0 to 3
     - Set to FSK only by the CH_MODE write (0x00AA). One uncoded FSK frame (1 or 2 octets, 8 preamble
       octets, offsets within +-5 kHz) at 300 LSB from sample 115, and an STF of a second transmitter
       (offsets within +-10 kHz) 2 dB stronger, starting 705 to 947 samples after the frame, once the hunt
       has measured its window. The FSK detect record is at 189, and the preamble goes on for 120 to 362
       samples (4 to 13 bits) after the STF ends.
     - The generator writes the scenario only when the model receives every frame as sent: one detect
       event and one job a frame, at the PSDU start, with its header and payload bytes.
   * - 4 to 7
     - Both waveforms by CH_MODE. A mode-switch header that announces FSK from sample 115, then the same
       kind of frame and STF as channels 0 to 3, the frame from sample 1,972 and the STF 744 to 942
       samples after it, which leaves 125 to 323 samples of preamble after the STF.
     - As for channels 0 to 3, and one mode-switch status record a channel. The frame is hunted while
       the switch is in force.

With hunts that judge the STF as the search of both waveforms does, whatever the channel's mode, the
model loses the frame on all eight channels, and the generator requires exactly that. The STF then cuts
each hunt, and a new hunt needs 2 B + 64 results (80 at B = 8) to decide and 528 samples for its window
and first bits, more than the preamble left after the STF.
The bench compares every record exactly. On the RTL with the line that picks the hunt's search mode taken
out (``rx_detector.sv`` line 637), the ``mixed`` run fails in this scenario on every channel: 20 detect
bytes on channel 0 against 4, and no header or payload (``runs/mutants.rst``).

Run times
~~~~~~~~~

Each run stops as soon as its last check is done. The workload run plays the whole ``workload`` scenario,
because its window must hold at least 2,000 samples for the rate figure.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25

   * - Run
     - Simulated time (us)
     - Wall time (s)
   * - ``workload``
     - 2,391
     - 2.7
   * - ``mixed``
     - 7,311
     - 9.5
   * - ``alldetect``
     - 6,988
     - 9.7
   * - ``lowsnr``
     - 8,868
     - 15.4
   * - ``load``
     - 2,541
     - 3.0
   * - ``bist``
     - 1,520
     - 2.0
   * - ``jtag``
     - 354
     - 0.4
   * - ``spi``
     - 2,789
     - 3.8
   * - ``resets``
     - 844
     - 1.0
   * - ``blind``
     - 678
     - 0.8
   * - ``testmode``
     - 47
     - 0.1
   * - ``faults``
     - 11,463
     - 14.0

The time of the ``jtag`` run comes from the run ``signoff run signoff/cashew_rx.toml --only
lock,design,bench,coverage,mutants -j 6`` on the RTL of commit 5b5f72b, whose figure for all twelve runs on
the RTL (``rtl_simulation_s``) was 31.2 s against the limit of 40 s. The ``faults`` run, with its longer case
of commit ded3a1b, comes from the same command at that commit, where the figure was 40.8 s with a detailed
route of 12 threads running beside it. The others come from the run
``signoff run signoff/cashew_rx.toml --only design,bench -j 2`` on commit 9d025de, which took 34.5 s with
two runs side by side on a shared machine. The ``lowsnr`` run, which now also plays the ``offsets``
scenario, comes from ``signoff run signoff/cashew_rx.toml --only design,bench`` on the RTL of the commit
that added ``offsets`` and ``jumps``, with a layout run beside it, where all twelve runs took 75.2 s. The
``alldetect`` run, which now also plays ``jumps`` and ``restarts``, comes from ``signoff run
signoff/cashew_rx.toml --only lock,design,bench -j 3`` on the RTL of commit 01e836a, which fails its last
step. It ran for the whole scenario and waited up to 150 us longer for the missing bytes than a passing run
would. The same command on the bench without ``restarts`` gave 4,002 us and 5.9 s for the run, and 55.8 s
for all twelve runs against 59.4 s with it. The ``mixed`` run, which now also plays ``fskonly``, was timed
alone from the bench binary that ``signoff run signoff/cashew_rx.toml --only bench`` built on the RTL and
bench of commit 37fa541 (3.9 s and 3,298 us before, from the binary of commit d81f9b7). The function
checks at commit 37fa541 (``--only lock,design,bench,coverage,mutants -j 6``) gave 60.4 s for all twelve
runs. The figure moves with the load of the machine.

Coverage
~~~~~~~~

Run ``signoff run signoff/cashew_rx.toml --only coverage`` to measure the runs together. The figures
below are from commit fba2a88, with no exclusion, when the bench had eleven runs.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Measure
     - Covered
     - Limit
   * - Lines
     - 98.0% (4,002 of 4,083)
     - 90%
   * - Branches
     - 97.0% (1,531 of 1,579)
     - 90%

What is left falls into a few groups. The lost-record paths of the host interface, the full sample FIFO,
the demodulator's stall and history-overrun paths and a failing March compare need overload or a faulty
memory, which the specified clocks and the memory models cannot give. The saturation branches of the FFT
outputs, the carrier offset pre-shift and the largest gain code need more level than a frame can have
without clipping at the pins. The detector's mode-switch header with a failing check, a switch to an
unsupported mode and the FSK time-out, and a job that the demodulator drops because its channel is busy,
need frames that the scenarios do not contain.
The rest are ``default`` arms of complete case statements, a few hold and tail paths of the demapper and
the Viterbi decoder, and the SPI bit counter at its limit of 31 clocks. The sign-off run lists every point
in ``coverage/uncovered.txt``.

Not covered
~~~~~~~~~~~

The detect latency of 16 core cycles can only be measured inside the chip and is left to the search and
host unit benches. A write to IRQ_STATUS in the very cycle that an event sets the same bit cannot be
placed from the pins. A lost sample (IRQ_STATUS bit 3), a frame lost on history overrun and a lost detect
event cannot be caused with the specified clocks, so only their absence is checked. The order of header
and payload is checked only on channels that receive one frame in a scenario.

The bench sees nothing below the pins, so soft values, the frame exponent, carrier offset estimates and
the search state of a channel are checked only through the bytes that they produce. The ``lowsnr``
scenario is there for that reason. A fault that changes no byte, no counter and no byte order even near
the threshold or under load is not seen, as the surviving mutants below show.

The gain tag of the history word has no reader in the chip. The correlator bank measures its own level,
and the detector and the demodulation path take the other fields. The level estimate and the tag of every
channel therefore change no output, and the bench cannot check them.

Mutants
~~~~~~~

Run ``signoff run signoff/cashew_rx.toml --only mutants`` to play the runs against single-bit faults
drawn from the RTL. A mutant is caught when a run fails or hangs. The run on commit fba2a88, with eleven
runs, gave these figures.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Draw
     - Caught
     - Limit
   * - All modules
     - 28 of 30
     - 26 of 30
   * - Control logic
     - 18 of 20 (two others proved equivalent and replaced)
     - 14 of 20

Four mutants survive. None of them changed a host byte, a counter or the order of the bytes in any run
or in the trials made for them, and their traces found no design fault. They are listed as weaknesses of
the bench, and ``runs/mutants.rst`` gives the traces.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Why the pins do not show it
   * - ``rx_demapper.sv`` line 90, ``a_valid`` stuck at 1 in ``a_split``
     - The demapper spends one more cycle on an empty slot after a QPSK item. The FFT hands out data
       tones no faster than every other cycle, so the bytes leave in the same order and at most one host
       period later. The interface document sets no limit on the time of a record.
   * - ``rx_capture.sv`` line 183, bit 10 of the level of channel 7 stuck at 1
     - Changes only the gain tag, bits 2:0 of the history word, which no unit reads. Read back from the
       memories, those bits reach only the self-test compare, which sees only words that the self-test
       wrote. A trace of the RTL at the bit level finds no other path from the level to a pin.
   * - ``rx_demapper.sv`` line 189, ``b_frame_last`` loaded during a stall (control)
     - Acts only in a stall whose item ends a symbol. A stall on a busy bank holds the first item of a
       symbol, and by cycle count the decoder's load and metric save phases end long before the last items
       of the next symbol arrive. No run reaches the stall arm.
   * - ``rx_demod.sv`` line 436, ``ofdm_found`` set again when a taken OFDM step does not start (control)
     - Needs a channel that loses its step to a history overrun between the scan that finds it ready and
       the take, which the specified clocks cannot cause. No run reaches the branch.

A mutant outside the draw, ``rx_detector.sv`` line 637 taken out, so that an SFD hunt judges the STF as in
a search of both waveforms whatever the channel's mode, passed every run before the ``fskonly`` scenario and
fails the ``mixed`` run with it (FSK-only hunts, above). The function checks at commit 37fa541 caught 28 of
30 and 18 of 20 (one more control mutant proved equivalent), and the survivors were the four of the
fourteenth whole run (``rx_demapper.sv`` lines 90 and 189, ``rx_demod.sv`` line 508, ``rx_capture.sv`` line
185).

Running the bench
~~~~~~~~~~~~~~~~~

Build with Verilator from the repository root, with the RTL, the memory models of the PDK and
``+define+FUNCTIONAL``, and run each test with ``+test=NAME +period_ns=8.474`` from the root, where
``tests/cases`` is found. Runs that fail on the present RTL are listed with their reason in
``signoff/pending``.
