// Cashew-RX top-level testbench

`timescale 1ns / 1ps

module cashew_rx_tb;

  // Chip constants
  localparam int CHANNELS = 8;
  localparam int LANE_COUNT = 8;
  localparam int FIRST_RESULT = 11 * LANE_COUNT - 1;
  localparam int BLIND_SAMPLES = 12 * LANE_COUNT - 1;
  localparam logic [15:0] CHIP_ID = 16'hC154;
  localparam logic [31:0] IDCODE = 32'h1C15_4001;

  // Clock periods and minimum reset lengths in ns
  localparam real SAMPLE_PERIOD = 93.75;
  localparam real TCK_PERIOD = 100.0;
  localparam real SCLK_PERIOD = 100.0;
  localparam real RST_MIN = 200.0;
  localparam real TRST_MIN = 100.0;

  // Register addresses
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_CH_ENABLE = 7'h02;
  localparam logic [6:0] REG_CH_MODE = 7'h03;
  localparam logic [6:0] REG_STF_THRESHOLD = 7'h04;
  localparam logic [6:0] REG_FSK_THRESHOLD = 7'h05;
  localparam logic [6:0] REG_MS_TIMEOUT = 7'h06;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h07;
  localparam logic [6:0] REG_IRQ_MASK = 7'h08;
  localparam logic [6:0] REG_REF_INDEX = 7'h09;
  localparam logic [6:0] REG_REF_DATA = 7'h0A;
  localparam logic [6:0] REG_DETECT_COUNT = 7'h0B;
  localparam logic [6:0] REG_FRAME_COUNT = 7'h0C;
  localparam logic [6:0] REG_LOST_COUNT = 7'h0D;
  localparam logic [6:0] REG_STATUS = 7'h0E;
  localparam int REGISTERS = 15;

  // Reset values of the preamble model's settings
  localparam logic [15:0] STF_THRESHOLD_RESET = 16'd1000;
  localparam logic [15:0] FSK_THRESHOLD_RESET = 16'd1000;
  localparam logic [15:0] MS_TIMEOUT_RESET = 16'd4000;

  // Reset value of the STF reference from model/preamble.py, {I sign, Q sign} of tap t in bits 2t+1:2t
  localparam int STF_TAPS = 16;
  localparam logic [2 * STF_TAPS - 1:0] STF_REFERENCE = {2'b01, 2'b11, 2'b10, 2'b00, 2'b10, 2'b11, 2'b01, 2'b00,
                                                          2'b10, 2'b11, 2'b01, 2'b00, 2'b01, 2'b11, 2'b10, 2'b00};

  // Reset value of the FSK reference from model/preamble.py, one tap per lane tap, tap 0 in bits 1:0
  localparam int FSK_TAPS = 11 * LANE_COUNT;
  localparam logic [2 * FSK_TAPS - 1:0] FSK_REFERENCE = {
    2'b01, 2'b01, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11,
    2'b11, 2'b11, 2'b11, 2'b11, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01,
    2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00,
    2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b01, 2'b01,
    2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01,
    2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11,
    2'b11, 2'b11, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01,
    2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00
  };

  // Instructions and the status register
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int STATUS_BITS = 203;
  localparam int BIST_RESULTS = 20;

  // Record types
  localparam logic [1:0] REC_DETECT = 2'd0;
  localparam logic [1:0] REC_HEADER = 2'd1;
  localparam logic [1:0] REC_PAYLOAD = 2'd2;
  localparam logic [1:0] REC_STATUS = 2'd3;

  // Pins
  logic        clk_core;
  logic        rst_n;
  logic [23:0] smp_data;
  logic        smp_frame;
  logic        smp_valid;
  logic        smp_clk;
  wire  [7:0]  host_data;
  wire  [4:0]  host_tag;
  wire         host_valid;
  wire         host_clk;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         irq;
  logic        jtag_tck;
  logic        jtag_tms;
  logic        jtag_tdi;
  wire         jtag_tdo;
  logic        jtag_trst_n;
  logic        test_mode;
  logic        scan_en;

  cashew_rx dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .smp_data   (smp_data),
    .smp_frame  (smp_frame),
    .smp_valid  (smp_valid),
    .smp_clk    (smp_clk),
    .host_data  (host_data),
    .host_tag   (host_tag),
    .host_valid (host_valid),
    .host_clk   (host_clk),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .jtag_tck   (jtag_tck),
    .jtag_tms   (jtag_tms),
    .jtag_tdi   (jtag_tdi),
    .jtag_tdo   (jtag_tdo),
    .jtag_trst_n(jtag_trst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // Run state
  string test_name;
  int error_count;
  int step_errors;
  bit chip_ready;
  bit noise_only;
  bit counters_clean;
  bit keep_going;
  real core_period;
  real watchdog_us;

  function automatic string stamp();
    return $sformatf("[%9.3f us]", $realtime / 1000.0);
  endfunction

  task automatic note(input string text);
    $display("%s %s: %s", stamp(), test_name, text);
  endtask

  task automatic fail(input string text);
    error_count++;
    $display("%s BENCH FAIL %s: %s", stamp(), test_name, text);
  endtask

  // Stop the simulation and keep the calling process from going on
  task automatic finish_run();
    if (error_count == 0) begin
      $display("%s %s: finished", stamp(), test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: errors %0d", test_name, error_count);
    end
    $finish;
    wait (1'b0);
  endtask

  // End the run at the first step that failed
  task automatic end_step(input string step);
    if (error_count != step_errors) begin
      note({step, ": failed"});
      if (!keep_going) finish_run();
    end else begin
      note({step, ": passed"});
    end
    step_errors = error_count;
  endtask

  // Clocks at unrelated phases
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.474;
    #1.37;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    smp_clk = 1'b0;
    #11.31;
    forever #(SAMPLE_PERIOD / 2.0) smp_clk = ~smp_clk;
  end

  // TCK can be stopped low and started again on its own grid of edges
  bit tck_stopped;

  initial begin
    jtag_tck = 1'b0;
    #37.93;
    forever begin
      #(TCK_PERIOD / 2.0);
      if (jtag_tck || !tck_stopped) jtag_tck = ~jtag_tck;
    end
  end

  // Edge and reset times for the output timing checks
  realtime host_fall_time;
  realtime host_rise_time;
  realtime host_change_time;
  realtime tck_fall_time;
  realtime tdo_change_time;
  realtime rst_fall_time;
  realtime trst_fall_time;
  bit host_clock_known;
  wire checks_on = chip_ready && !test_mode;

  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    host_clock_known = 1'b0;
  end

  always @(negedge jtag_trst_n) trst_fall_time = $realtime;
  always @(negedge jtag_tck) tck_fall_time = $realtime;

  // Record output changes in timed loops, since Verilator treats a plain always block as combinational
  initial begin
    forever begin
      @(jtag_tdo);
      tdo_change_time = $realtime;
    end
  end

  initial begin
    forever begin
      @(host_data or host_tag or host_valid);
      host_change_time = $realtime;
    end
  end

  // Check host outputs change only on the falling edge of host_clk
  always @(negedge host_clk) begin
    host_fall_time = $realtime;
    #0.1;
    if (checks_on && host_change_time > host_fall_time && host_change_time != rst_fall_time)
      fail($sformatf("host outputs changed at %0.3f ns, off the falling edge of host_clk", host_change_time));
  end

  // Check host_clk runs at a quarter of clk_core with a 50% duty cycle
  always @(posedge host_clk) begin
    if (checks_on && rst_n && host_clock_known) begin
      if ($realtime - host_rise_time > 4.0 * core_period + 0.01 || $realtime - host_rise_time < 4.0 * core_period - 0.01)
        fail($sformatf("host_clk period %0.3f ns", $realtime - host_rise_time));
      if ($realtime - host_fall_time > 2.0 * core_period + 0.01 || $realtime - host_fall_time < 2.0 * core_period - 0.01)
        fail($sformatf("host_clk low for %0.3f ns", $realtime - host_fall_time));
    end
    host_clock_known = checks_on && rst_n;
    host_rise_time = $realtime;
    #0.1;
    if (checks_on && host_change_time > host_fall_time && host_change_time != rst_fall_time)
      fail($sformatf("host outputs changed at %0.3f ns, off the falling edge of host_clk", host_change_time));
  end

  // Check TDO changes only on the falling edge of TCK
  always @(posedge jtag_tck) begin
    #0.1;
    if (checks_on && tdo_change_time > tck_fall_time && tdo_change_time != trst_fall_time)
      fail($sformatf("jtag_tdo changed at %0.3f ns, off the falling edge of jtag_tck", tdo_change_time));
  end

  // Case files
  localparam int CASE_WORDS = 1 << 17;
  localparam int NOISE_WORDS = 1 << 14;
  localparam int CASE_BYTES = 1 << 14;
  localparam int CASE_WRITES = 256;

  logic [25:0] case_samples [CASE_WORDS];
  logic [25:0] noise_samples [NOISE_WORDS];
  logic [12:0] case_expect [CASE_BYTES];
  logic [23:0] case_config [CASE_WRITES];
  logic [31:0] case_counts [6];
  int case_words;
  int case_expect_count;
  int case_config_count;
  int case_detects;
  int case_last_detect;
  int case_status_bytes;
  int noise_words;
  string case_name;

  task automatic load_counts(input string name, output logic [31:0] counts [6]);
    for (int i = 0; i < 6; i++) counts[i] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/", name, "_counts.hex"}, counts);
    for (int i = 0; i < 6; i++)
      if (counts[i] == 32'hFFFF_FFFF) fail($sformatf("tests/cases/%s_counts.hex has no line %0d", name, i + 1));
  endtask

  task automatic load_noise();
    logic [31:0] counts [6];
    load_counts("noise", counts);
    for (int i = 0; i < NOISE_WORDS; i++) noise_samples[i] = 26'h0;
    $readmemh("tests/cases/noise_samples.hex", noise_samples);
    noise_words = int'(counts[0]);
    if (noise_words == 0 || noise_words > NOISE_WORDS || noise_words % CHANNELS != 0 ||
        !noise_samples[0][24] || !noise_samples[noise_words - 1][25])
      fail($sformatf("noise case has %0d words, not whole groups of eight", noise_words));
  endtask

  task automatic load_case(input string name);
    int index;
    case_name = name;
    load_counts(name, case_counts);
    for (int i = 0; i < CASE_WORDS; i++) case_samples[i] = 26'h0;
    for (int i = 0; i < CASE_BYTES; i++) case_expect[i] = 13'h0;
    for (int i = 0; i < CASE_WRITES; i++) case_config[i] = 24'h0;
    $readmemh({"tests/cases/", name, "_samples.hex"}, case_samples);
    $readmemh({"tests/cases/", name, "_expect.hex"}, case_expect);
    $readmemh({"tests/cases/", name, "_config.hex"}, case_config);

    case_words = int'(case_counts[0]);
    case_expect_count = int'(case_counts[1]);
    case_config_count = int'(case_counts[5]);
    if (case_words == 0 || case_words > CASE_WORDS || case_words % CHANNELS != 0 ||
        !case_samples[case_words - 1][25] || case_expect_count > CASE_BYTES || case_config_count > CASE_WRITES)
      fail($sformatf("case %s: counts file does not fit its files", name));

    // find the detect records and the last sample that they name
    case_detects = 0;
    case_last_detect = 0;
    case_status_bytes = 0;
    for (int i = 0; i < case_expect_count; i++) begin
      if (case_expect[i][9:8] == REC_STATUS) case_status_bytes++;
      if (case_expect[i][9:8] == REC_DETECT) begin
        case_detects++;
        if (case_detects % 4 == 0) begin
          index = int'({case_expect[i - 2][7:0], case_expect[i - 1][7:0], case_expect[i][7:0]});
          if (index > case_last_detect) case_last_detect = index;
        end
      end
    end
    case_detects = case_detects / 4;
    note($sformatf("case %s: %0d samples, %0d host bytes with %0d detect events, %0d register writes", name,
                   case_words, case_expect_count, case_detects, case_config_count));
  endtask

  // Sample source
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_NOISE = 1;
  localparam int SOURCE_ZERO = 2;
  localparam int SOURCE_CASE = 3;

  int source_kind;
  int source_request;
  int source_lead;
  int source_slot;
  int noise_position;
  int presented_channel;
  bit presented_case;
  bit presented_first;
  int case_position;
  bit case_done;
  realtime case_first_edge;
  realtime case_last_edge;
  int sent_count [CHANNELS];
  int case_count [CHANNELS];
  realtime case_sample_time [CHANNELS][CASE_WORDS / CHANNELS];
  int quiet_base [CHANNELS];
  bit quiet_armed;
  bit count_exact;

  function automatic logic [25:0] next_noise();
    logic [25:0] word;
    word = noise_samples[noise_position];
    noise_position = (noise_position + 1) % noise_words;
    return word;
  endfunction

  task automatic present_word(input logic [25:0] word, input bit from_case);
    smp_valid = word[25];
    smp_frame = word[24];
    smp_data = word[23:0];
    presented_case = from_case && word[25];
    if (word[25]) presented_channel = word[24] ? 0 : (presented_channel + 1) % CHANNELS;
    source_slot = (source_slot + 1) % CHANNELS;
  endtask

  task automatic present_sample();
    // take a request at a group boundary, or at once for a case after a partial group
    if (source_request >= 0 && (source_slot == 0 || (source_request == SOURCE_CASE && source_lead > 0))) begin
      source_kind = source_request;
      source_request = -1;
      if (source_kind == SOURCE_CASE) begin
        case_position = 0;
        if (source_lead > 0) begin
          source_slot = CHANNELS - source_lead;
          presented_channel = CHANNELS - source_lead - 1;
        end
      end
    end

    presented_first = 1'b0;
    if (source_kind == SOURCE_CASE && source_lead == 0 && case_position >= case_words) begin
      case_done = 1'b1;
      source_kind = SOURCE_IDLE;
    end

    case (source_kind)
      SOURCE_NOISE: present_word(next_noise(), 1'b0);
      SOURCE_ZERO: present_word({1'b1, source_slot == 0, 24'h000000}, 1'b0);
      SOURCE_CASE: begin
        if (source_lead > 0) begin
          present_word(next_noise() & ~26'h1000000, 1'b0);
          source_lead--;
        end else begin
          presented_first = (case_position == 0);
          present_word(case_samples[case_position], 1'b1);
          case_position++;
        end
      end
      default: present_word(26'h0, 1'b0);
    endcase
  endtask

  // Count the sample taken at each smp_clk edge, then present the next one
  always @(posedge smp_clk) begin
    if (smp_valid) begin
      sent_count[presented_channel]++;
      if (presented_case) begin
        case_sample_time[presented_channel][case_count[presented_channel]] = $realtime;
        case_count[presented_channel]++;
        case_last_edge = $realtime;
        if (presented_first) case_first_edge = $realtime;
      end
    end
    if (quiet_armed) begin
      quiet_armed = 1'b0;
      for (int c = 0; c < CHANNELS; c++)
        if (sent_count[c] - quiet_base[c] < BLIND_SAMPLES) quiet_armed = 1'b1;
    end
    #(0.3 * SAMPLE_PERIOD);
    present_sample();
  end

  task automatic source_set(input int kind);
    source_request = kind;
    wait (source_request < 0);
  endtask

  // Start the loaded case, after a partial group of lead samples
  task automatic source_start_case(input int lead);
    for (int c = 0; c < CHANNELS; c++) case_count[c] = 0;
    count_exact = 1'b1;
    case_done = 1'b0;
    source_lead = lead;
    source_request = SOURCE_CASE;
  endtask

  // Open the blind interval in which host_valid must stay 0
  task automatic quiet_start();
    for (int c = 0; c < CHANNELS; c++) quiet_base[c] = sent_count[c];
    quiet_armed = 1'b1;
  endtask

  // Host monitor
  localparam int LOG_SIZE = 1 << 16;

  logic [12:0] log_entry [LOG_SIZE];
  int log_count;
  int detect_left;
  bit framing_pause;
  int detect_channel;
  logic [31:0] detect_bytes;
  int detect_total;
  int detect_base;
  realtime detect_latency_max;
  int status_position [CHANNELS];
  logic [7:0] status_code [CHANNELS];
  int status_seen [CHANNELS][8];

  task automatic host_framing_clear();
    detect_left = 0;
    for (int c = 0; c < CHANNELS; c++) status_position[c] = 0;
  endtask

  // Latest end of a detect record after its sample reached the pins. The sample crosses into the core
  // within two sample periods, its pass waits for B - 1 more samples of the channel and then for at most
  // eight passes of 11 B cycles, and the record can queue behind seven others before its own 16 cycles.
  function automatic real detect_latency_limit();
    return (8.0 * (LANE_COUNT - 1) + 2.0) * SAMPLE_PERIOD + (8.0 * 11.0 * LANE_COUNT + 8.0 * 16.0 + 16.0) * core_period;
  endfunction

  task automatic detect_complete(input int channel, input logic [31:0] record);
    int index;
    realtime latency;
    index = int'(record[23:0]);
    detect_total++;
    note($sformatf("detect event on channel %0d: mode %s, metric %0d, sample %0d", channel,
                   record[31] ? "FSK" : "OFDM", record[30:24], index));
    if (noise_only) fail($sformatf("detect event on channel %0d from noise alone", channel));
    if (index < FIRST_RESULT)
      fail($sformatf("detect event on channel %0d names sample %0d, before the first result", channel, index));
    if (count_exact && index >= case_count[channel])
      fail($sformatf("detect event on channel %0d names sample %0d, but only %0d were sent", channel, index,
                     case_count[channel]));
    if (count_exact && index < case_count[channel]) begin
      latency = $realtime - case_sample_time[channel][index];
      if (latency > detect_latency_max) detect_latency_max = latency;
      if (latency > detect_latency_limit())
        fail($sformatf("detect event on channel %0d for sample %0d ended %0.3f us after the sample, limit %0.3f us",
                       channel, index, latency / 1000.0, detect_latency_limit() / 1000.0));
    end
  endtask

  task automatic status_byte(input int channel, input logic [7:0] data);
    if (status_position[channel] == 0) begin
      status_code[channel] = data;
      status_position[channel] = 1;
    end else begin
      status_position[channel] = 0;
      note($sformatf("status record on channel %0d: code %0d, argument %0d", channel, status_code[channel], data));
      if (status_code[channel] < 8) status_seen[channel][status_code[channel][2:0]]++;
    end
  endtask

  always @(posedge host_clk) begin
    if (checks_on) begin
      if ($isunknown({host_data, host_tag, host_valid, irq, spi_miso, jtag_tdo}))
        fail("a control output is unknown");
      if (!host_valid && (host_data != 8'h00 || host_tag != 5'h00))
        fail($sformatf("host_data 0x%02h and host_tag 0x%02h while host_valid is 0", host_data, host_tag));
      if (host_valid && quiet_armed)
        fail($sformatf("host byte with tag 0x%02h inside the blind interval after a reset", host_tag));

      // detect records leave whole, unless a soft reset drops them
      if (detect_left > 0 && (!host_valid || host_tag != {detect_channel[2:0], REC_DETECT})) begin
        if (!framing_pause)
          fail($sformatf("detect record of channel %0d broken after %0d bytes", detect_channel, 4 - detect_left));
        detect_left = 0;
      end

      if (host_valid) begin
        if (log_count < LOG_SIZE) log_entry[log_count] = {host_tag, host_data};
        else if (log_count == LOG_SIZE) fail("host byte log is full");
        log_count++;

        if (host_tag[1:0] == REC_DETECT) begin
          if (detect_left == 0) begin
            detect_channel = int'(host_tag[4:2]);
            detect_left = 4;
          end
          detect_bytes = {detect_bytes[23:0], host_data};
          detect_left--;
          if (detect_left == 0) detect_complete(detect_channel, detect_bytes);
        end

        if (host_tag[1:0] == REC_STATUS) status_byte(int'(host_tag[4:2]), host_data);
      end
    end
  end

  // Compare every selected (channel, type) stream since a log mark with the case
  task automatic compare_streams(input int from, input logic [3:0] kinds, input bit report, output int mismatches);
    int expected_index [$];
    int got_index [$];
    int position;

    mismatches = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int kind = 0; kind < 4; kind++) begin
        if (!kinds[kind]) continue;
        expected_index.delete();
        got_index.delete();
        for (int i = 0; i < case_expect_count; i++)
          if (case_expect[i][12:8] == {channel[2:0], kind[1:0]}) expected_index.push_back(i);
        for (int i = from; i < log_count && i < LOG_SIZE; i++)
          if (log_entry[i][12:8] == {channel[2:0], kind[1:0]}) got_index.push_back(i);
        position = 0;
        while (position < expected_index.size() && position < got_index.size() &&
               case_expect[expected_index[position]][7:0] == log_entry[got_index[position]][7:0])
          position++;
        if (position < expected_index.size() || position < got_index.size()) begin
          mismatches++;
          if (!report) continue;
          if (position < expected_index.size() && position < got_index.size())
            fail($sformatf("case %s channel %0d type %0d: byte %0d is 0x%02h, expected 0x%02h, %0d bytes for %0d",
                           case_name, channel, kind, position, log_entry[got_index[position]][7:0],
                           case_expect[expected_index[position]][7:0], got_index.size(), expected_index.size()));
          else
            fail($sformatf("case %s channel %0d type %0d: %0d bytes, expected %0d", case_name, channel, kind,
                           got_index.size(), expected_index.size()));
        end
      end
    end
    if (report && mismatches == 0) note($sformatf("case %s: host streams match the model", case_name));
  endtask

  // Check that a channel's single header leaves before its payload starts
  task automatic check_header_first(input int from);
    int header_bytes;
    int last_header;
    int first_payload;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      header_bytes = 0;
      for (int i = 0; i < case_expect_count; i++)
        if (case_expect[i][12:8] == {channel[2:0], REC_HEADER}) header_bytes++;
      if (header_bytes != 2 && header_bytes != 3) continue;
      last_header = -1;
      first_payload = -1;
      for (int i = from; i < log_count && i < LOG_SIZE; i++) begin
        if (log_entry[i][12:8] == {channel[2:0], REC_HEADER}) last_header = i;
        if (log_entry[i][12:8] == {channel[2:0], REC_PAYLOAD} && first_payload < 0) first_payload = i;
      end
      if (first_payload >= 0 && first_payload < last_header)
        fail($sformatf("case %s channel %0d: payload byte sent before the last header byte", case_name, channel));
    end
  endtask

  // Wait until the expected bytes are out and the host port has been idle for a while
  task automatic wait_drain(input int from, input real idle_us, input real limit_us);
    realtime start;
    realtime last_activity;
    int seen;
    start = $realtime;
    last_activity = $realtime;
    seen = log_count;
    while ($realtime - start < limit_us * 1000.0) begin
      #1000.0;
      if (log_count != seen) begin
        seen = log_count;
        last_activity = $realtime;
      end
      if (log_count - from >= case_expect_count && $realtime - last_activity > idle_us * 1000.0) break;
      if ($realtime - last_activity > 4.0 * idle_us * 1000.0) break;
    end
    note($sformatf("host port idle after %0d bytes, %0d expected", log_count - from, case_expect_count));
  endtask

  // SPI master, mode 0
  realtime spi_idle_since;

  task automatic spi_transfer(input logic [23:0] word, input int clocks, output logic [15:0] data);
    if ($realtime < spi_idle_since + 200.0) #(spi_idle_since + 200.0 - $realtime);
    if (checks_on && spi_miso !== 1'b0) fail("spi_miso is not 0 while spi_cs_n is high");
    data = 16'h0000;
    spi_mosi = word[23];
    spi_cs_n = 1'b0;
    for (int i = 0; i < clocks; i++) begin
      #(SCLK_PERIOD / 2.0 - 1.0);
      if (i >= 8 && i < 24) data[23 - i] = spi_miso;
      #1.0;
      spi_sclk = 1'b1;
      #(SCLK_PERIOD / 2.0);
      spi_sclk = 1'b0;
      spi_mosi = (i < 23) ? word[22 - i] : 1'b0;
    end
    #(SCLK_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_idle_since = $realtime;
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_transfer({1'b1, address, 16'h0000}, 24, data);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_transfer({1'b0, address, data}, 24, unused);
  endtask

  task automatic spi_expect(input logic [6:0] address, input logic [15:0] want, input string what);
    logic [15:0] data;
    spi_read(address, data);
    if (data !== want) fail($sformatf("%s (0x%02h) reads 0x%04h, expected 0x%04h", what, address, data, want));
  endtask

  // Soft reset, with the blind interval opened once the write has taken effect
  task automatic soft_reset();
    framing_pause = 1'b1;
    spi_write(REG_CTRL, 16'h0001);
    #30.0;
    framing_pause = 1'b0;
    host_framing_clear();
    quiet_start();
    count_exact = 1'b0;
  endtask

  // JTAG master on the free-running TCK
  task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
    @(posedge jtag_tck);
    #(0.3 * TCK_PERIOD);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(0.65 * TCK_PERIOD);
    tdo = jtag_tdo;
  endtask

  // Step the state machine outside the shift states, where TDO must be 0
  task automatic tap_move(input logic tms);
    logic tdo;
    tap_cycle(tms, 1'b0, tdo);
    if (checks_on && tdo !== 1'b0) fail("jtag_tdo is not 0 outside Shift-IR and Shift-DR");
  endtask

  task automatic tap_reset_by_tms();
    for (int i = 0; i < 5; i++) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) tap_cycle(i == 3, instruction[i], captured[i]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_dr(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) tap_cycle(i == length - 1, data_in[i], data_out[i]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Shift a register in two parts with a stay in Pause between them, from Run-Test/Idle
  task automatic tap_paused_scan(input bit instruction_scan, input int length, input int first_part,
                                 input logic [255:0] data_in, output logic [255:0] data_out);
    data_out = '0;
    tap_move(1'b1);
    if (instruction_scan) tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < first_part; i++) tap_cycle(i == first_part - 1, data_in[i], data_out[i]);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    for (int i = first_part; i < length; i++) tap_cycle(i == length - 1, data_in[i], data_out[i]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Pass through Capture, Exit1 and Update without a shift
  task automatic tap_empty_scan(input bit instruction_scan);
    tap_move(1'b1);
    if (instruction_scan) tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_ir(instruction, captured);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
  endtask

  // Read IDCODE with 8 more bits behind it, which must come out 32 bits late
  task automatic tap_idcode_read(input string when);
    logic [255:0] pattern;
    logic [255:0] data;
    pattern = 256'($urandom);
    tap_dr(40, pattern, data);
    if (data[31:0] !== IDCODE) fail($sformatf("IDCODE %s reads 0x%08h", when, data[31:0]));
    if (data[39:32] !== pattern[7:0]) fail($sformatf("IDCODE register %s is not 32 bits long", when));
  endtask

  // Shift 40 bits through a one-bit BYPASS register
  task automatic tap_bypass_check(input string what);
    logic [255:0] pattern;
    logic [255:0] data;
    pattern = 256'({$urandom, $urandom});
    tap_dr(40, pattern, data);
    if (data[0] !== 1'b0 || data[39:1] !== pattern[38:0])
      fail($sformatf("%s: shifted %h for %h, not a one-bit BYPASS", what, data[39:0], pattern[39:0]));
  endtask

  task automatic bist_request(input logic request);
    logic [255:0] unused;
    tap_instruction(IR_BIST_START);
    tap_dr(1, {255'h0, request}, unused);
  endtask

  task automatic bist_status(output logic [255:0] status);
    logic [255:0] pattern;
    pattern = 256'($urandom);
    tap_instruction(IR_BIST_STATUS);
    tap_dr(STATUS_BITS + 8, pattern, status);
    if (status[STATUS_BITS +: 8] !== pattern[7:0]) fail("BIST_STATUS register is not 203 bits long");
    status[255:STATUS_BITS] = '0;
  endtask

  // Check the flags, then every result for pass with address 0, or for all zeros
  task automatic bist_expect(input logic [255:0] status, input logic busy, input logic done, input logic refused,
                             input logic pass, input string when);
    if (status[0] !== busy || status[1] !== done || status[2] !== refused)
      fail($sformatf("BIST_STATUS %s: busy %b done %b refused %b, expected %b %b %b", when, status[0], status[1],
                     status[2], busy, done, refused));
    for (int r = 0; r < BIST_RESULTS; r++)
      if (status[3 + 10 * r] !== pass || status[4 + 10 * r +: 9] !== 9'd0)
        fail($sformatf("BIST_STATUS %s: result %0d pass %b address %0d, expected pass %b address 0", when, r,
                       status[3 + 10 * r], status[4 + 10 * r +: 9], pass));
  endtask

  // Resets
  task automatic wait_core_edges(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic power_up();
    note("power-up reset");
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #(3.0 * RST_MIN);
    @(posedge jtag_tck);
    #(0.3 * TCK_PERIOD);
    jtag_trst_n = 1'b1;
    #(RST_MIN);
    rst_n = 1'b1;
    quiet_start();
    host_framing_clear();
    detect_base = detect_total;
    counters_clean = 1'b1;
    repeat (3) @(posedge smp_clk);
    chip_ready = 1'b1;
    tap_move(1'b0);
  endtask

  // Assert rst_n for a length, then open the blind interval
  task automatic pulse_rst(input real length);
    rst_n = 1'b0;
    host_framing_clear();
    quiet_start();
    count_exact = 1'b0;
    #(length);
    rst_n = 1'b1;
    quiet_start();
    detect_base = detect_total;
    counters_clean = 1'b1;
  endtask

  task automatic pulse_trst(input real length);
    jtag_tms = 1'b1;
    jtag_trst_n = 1'b0;
    #(length);
    jtag_trst_n = 1'b1;
  endtask

  // Registers, their reset values and their implemented bits
  logic [6:0] register_address [REGISTERS];
  logic [15:0] register_reset [REGISTERS];
  logic [15:0] register_bits [REGISTERS];
  string register_name [REGISTERS];

  task automatic register_table();
    register_address = '{REG_ID, REG_CTRL, REG_CH_ENABLE, REG_CH_MODE, REG_STF_THRESHOLD, REG_FSK_THRESHOLD,
                         REG_MS_TIMEOUT, REG_IRQ_STATUS, REG_IRQ_MASK, REG_REF_INDEX, REG_REF_DATA,
                         REG_DETECT_COUNT, REG_FRAME_COUNT, REG_LOST_COUNT, REG_STATUS};
    register_reset = '{CHIP_ID, 16'h0000, 16'h00FF, 16'h0000, STF_THRESHOLD_RESET, FSK_THRESHOLD_RESET,
                       MS_TIMEOUT_RESET, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
                       16'h0000};
    register_bits = '{16'h0000, 16'h0000, 16'h00FF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h0000, 16'h000F,
                      16'h01FF, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
    register_name = '{"ID", "CTRL", "CH_ENABLE", "CH_MODE", "STF_THRESHOLD", "FSK_THRESHOLD", "MS_TIMEOUT",
                      "IRQ_STATUS", "IRQ_MASK", "REF_INDEX", "REF_DATA", "DETECT_COUNT", "FRAME_COUNT",
                      "LOST_COUNT", "STATUS"};
  endtask

  // Read every listed register except the write-only REF_DATA
  task automatic expect_reset_values(input string when);
    for (int r = 0; r < REGISTERS; r++)
      if (register_address[r] != REG_REF_DATA)
        spi_expect(register_address[r], register_reset[r], {register_name[r], " ", when});
  endtask

  // Write random values to the read-write settings, and read them back later
  logic [15:0] random_values [REGISTERS];

  function automatic bit random_setting(input int r);
    return register_bits[r] != 16'h0000 && register_address[r] != REG_REF_INDEX;
  endfunction

  task automatic write_random_settings();
    for (int r = 0; r < REGISTERS; r++) begin
      random_values[r] = register_reset[r];
      if (random_setting(r)) begin
        random_values[r] = 16'($urandom) & register_bits[r];
        spi_write(register_address[r], random_values[r]);
      end
    end
  endtask

  task automatic expect_random_settings(input string when);
    for (int r = 0; r < REGISTERS; r++)
      if (random_setting(r)) spi_expect(register_address[r], random_values[r], {register_name[r], " ", when});
  endtask

  // Check that no sample, detect event or frame was lost
  task automatic expect_no_loss(input string when);
    logic [15:0] data;
    spi_read(REG_LOST_COUNT, data);
    if (data !== 16'h0000) fail($sformatf("LOST_COUNT %s reads %0d", when, data));
    spi_read(REG_IRQ_STATUS, data);
    if (data[3] !== 1'b0) fail($sformatf("IRQ_STATUS %s has bit 3 (sample lost) set", when));
  endtask

  // Check the counters against the case, or DETECT_COUNT against the records seen
  task automatic expect_counters();
    logic [15:0] data;
    spi_read(REG_DETECT_COUNT, data);
    if (data !== 16'(detect_total - detect_base))
      fail($sformatf("DETECT_COUNT reads %0d, %0d detect events were sent", data, detect_total - detect_base));
    if (counters_clean) begin
      if (data !== case_counts[2][15:0])
        fail($sformatf("DETECT_COUNT reads %0d, the model gives %0d", data, case_counts[2][15:0]));
      spi_read(REG_FRAME_COUNT, data);
      if (data !== case_counts[3][15:0])
        fail($sformatf("FRAME_COUNT reads %0d, the model gives %0d", data, case_counts[3][15:0]));
      spi_read(REG_LOST_COUNT, data);
      if (data !== case_counts[4][15:0])
        fail($sformatf("LOST_COUNT reads %0d, the model gives %0d", data, case_counts[4][15:0]));
    end
    counters_clean = 1'b0;
  endtask

  // Wait for a started case, then compare every stream and the counters with the model
  task automatic check_case(input int mark, input real idle_us, input real limit_us);
    int mismatches;
    wait (case_done);
    note($sformatf("case %s: %0d samples sent", case_name, case_words));
    wait_drain(mark, idle_us, limit_us);
    compare_streams(mark, 4'b1111, 1'b1, mismatches);
    check_header_first(mark);
    expect_counters();
    if (detect_latency_max > 0.0)
      note($sformatf("longest detect latency %0.3f us, limit %0.3f us", detect_latency_max / 1000.0,
                     detect_latency_limit() / 1000.0));
  endtask

  // Play the whole case from its first sample, after a reset with no sample since
  task automatic play_case(input real idle_us, input real limit_us);
    int mark;
    mark = log_count;
    apply_case_config();
    source_start_case(0);
    check_case(mark, idle_us, limit_us);
  endtask

  task automatic apply_case_config();
    logic [15:0] unused;
    for (int i = 0; i < case_config_count; i++) spi_transfer(case_config[i], 24, unused);
  endtask

  // Play the case up to 160 samples a channel past its last detect event, then stop
  task automatic play_detect_part(input int lead);
    source_start_case(lead);
    wait (case_done || case_count[CHANNELS - 1] > case_last_detect + 160);
    source_set(SOURCE_IDLE);
    #20000.0;
    counters_clean = 1'b0;
  endtask

  // Write the 16 STF reference taps with the channels disabled
  task automatic write_stf_reference(input logic [2 * STF_TAPS - 1:0] taps);
    spi_write(REG_CH_ENABLE, 16'h0000);
    spi_write(REG_REF_INDEX, 16'h0000);
    for (int t = 0; t < STF_TAPS; t++) spi_write(REG_REF_DATA, {14'h0, taps[2 * t +: 2]});
    spi_expect(REG_REF_INDEX, 16'(STF_TAPS), "REF_INDEX after the STF taps");
    spi_write(REG_CH_ENABLE, 16'h00FF);
  endtask

  // Write the FSK reference taps with the channels disabled. Tap 0 goes last, so a tap that also takes
  // the writes meant for its neighbours ends with a wrong value.
  task automatic write_fsk_reference(input logic [2 * FSK_TAPS - 1:0] taps);
    spi_write(REG_CH_ENABLE, 16'h0000);
    spi_write(REG_REF_INDEX, 16'h0101);
    for (int t = 1; t < FSK_TAPS; t++) spi_write(REG_REF_DATA, {14'h0, taps[2 * t +: 2]});
    spi_expect(REG_REF_INDEX, 16'(16'h0100 + FSK_TAPS), "REF_INDEX after the FSK taps");
    spi_write(REG_REF_INDEX, 16'h0100);
    spi_write(REG_REF_DATA, {14'h0, taps[1:0]});
    spi_expect(REG_REF_INDEX, 16'h0101, "REF_INDEX after FSK tap 0");
    spi_write(REG_CH_ENABLE, 16'h00FF);
  endtask

  // Tests
  task automatic test_workload();
    real rate;
    load_case("workload");
    power_up();
    note("eight channels at the full sample rate");
    play_case(50.0, 2000.0);
    expect_no_loss("after the workload");
    if (case_words < 2000) fail($sformatf("the window holds %0d samples, under 2000", case_words));
    rate = case_words / ((case_last_edge - case_first_edge + SAMPLE_PERIOD) / 1000.0);
    $display("FIGURE sample_rate_msps %0.3f", rate);
    end_step("sustained workload");
  endtask

  task automatic test_mixed();
    load_case("mixed");
    power_up();
    note("both references written back with their reset values");
    write_stf_reference(STF_REFERENCE);
    write_fsk_reference(FSK_REFERENCE);
    end_step("references loaded");

    note("OFDM and FSK frames, mode switches, header error, FSK-only channel");
    play_case(50.0, 3000.0);
    expect_no_loss("after the mixed frames");
    end_step("mixed frames");

    load_case("fskonly");
    power_up();
    note("an STF over FSK preambles during the SFD hunt, on channels set to FSK and switched to FSK");
    play_case(50.0, 3000.0);
    expect_no_loss("after the frames");
    end_step("FSK-only hunts past an STF");
  endtask

  task automatic test_alldetect();
    load_case("alldetect");
    power_up();
    note("frames starting on all eight channels at once");
    play_case(20.0, 1500.0);
    for (int c = 0; c < CHANNELS; c++) begin
      if (stream_bytes(0, c, REC_DETECT) == 0) fail($sformatf("no detect event on channel %0d", c));
      if (status_seen[c][4] != 0) fail($sformatf("detect event lost on channel %0d", c));
    end
    expect_no_loss("after eight detect events");
    end_step("eight detect events");

    load_case("jumps");
    power_up();
    note("two gain jumps in one SFD hunt, the same samples on every channel");
    play_case(50.0, 3000.0);
    expect_no_loss("after the frame");
    end_step("the first jump of a hunt ends it on every channel");

    load_case("restarts");
    power_up();
    note("weak FSK frames during SFD hunts on DC offsets and tones, found when a hunt restarts its window");
    play_case(50.0, 3000.0);
    expect_no_loss("after the frames");
    end_step("FSK frames past the hunts of DC offsets and tones");
  endtask

  task automatic test_lowsnr();
    load_case("lowsnr");
    power_up();
    note("frames near the decoding threshold, and frames near full scale");
    play_case(50.0, 3000.0);
    expect_no_loss("after the frames");
    end_step("weak and strong frames");

    load_case("offsets");
    power_up();
    note("weak OFDM frames on DC offsets and tones at the noise level, which keep raising FSK detections");
    play_case(50.0, 6500.0);
    expect_no_loss("after the frames");
    end_step("weak frames past the hunts of DC offsets and tones");
  endtask

  task automatic test_load();
    load_case("load");
    power_up();
    note("QPSK symbols in the decoder while FSK blocks are written");
    play_case(50.0, 3000.0);
    expect_no_loss("after the frames");
    end_step("QPSK and FSK frames at once");
  endtask

  task automatic test_faults();
    logic [15:0] data;
    load_case("faults");
    power_up();
    note("long frames at 40 ppm, gain staircase, colliding STF, frame tails, DC and tone, long FSK preambles");
    play_case(50.0, 12000.0);
    spi_read(REG_IRQ_STATUS, data);
    if (data[3] !== 1'b0) fail("IRQ_STATUS has bit 3 (sample lost) set after the frames");
    end_step("frames past the search, scheduling and timing faults");
  endtask

  task automatic test_bist();
    logic [255:0] status;
    int polls;
    load_case("alldetect");
    power_up();
    noise_only = 1'b1;
    source_set(SOURCE_NOISE);
    spi_expect(REG_STATUS, 16'h0000, "STATUS before BIST");
    end_step("receiver running");

    note("BIST_START with samples arriving");
    bist_request(1'b1);
    #500.0;
    host_framing_clear();
    quiet_start();
    spi_expect(REG_STATUS, 16'h0003, "STATUS during BIST");
    bist_status(status);
    bist_expect(status, 1'b1, 1'b0, 1'b0, 1'b0, "during the run");
    end_step("run started");

    note("BIST_START again during the run");
    bist_request(1'b1);
    bist_status(status);
    bist_expect(status, 1'b1, 1'b0, 1'b1, 1'b0, "after a request during the run");
    end_step("second request refused");

    note("jtag_trst_n during the run");
    @(posedge jtag_tck);
    #(0.3 * TCK_PERIOD);
    pulse_trst(TRST_MIN);
    tap_move(1'b1);
    tap_move(1'b0);
    bist_status(status);
    bist_expect(status, 1'b1, 1'b0, 1'b0, 1'b0, "after jtag_trst_n during the run");
    end_step("run goes on through a TAP reset");

    polls = 0;
    do begin
      bist_status(status);
      polls++;
    end while (status[0] === 1'b1 && polls < 10);
    note($sformatf("run ended after %0d status reads", polls));
    bist_expect(status, 1'b0, 1'b1, 1'b0, 1'b1, "after the run");
    quiet_start();
    spi_expect(REG_STATUS, 16'h0000, "STATUS after BIST");
    spi_expect(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after BIST");
    spi_expect(REG_LOST_COUNT, 16'h0000, "LOST_COUNT after BIST");
    end_step("every macro and port passes");

    note("receiver after BIST");
    source_set(SOURCE_IDLE);
    noise_only = 1'b0;
    soft_reset();
    #1000.0;
    play_case(20.0, 1500.0);
    expect_no_loss("after the frames");
    end_step("frames received after BIST");
  endtask

  task automatic test_jtag();
    logic [255:0] status;
    logic [255:0] data;
    logic [255:0] unused;
    logic [3:0] others [3];
    logic tdo;
    real stop_gaps [2];
    stop_gaps = '{1000.0, 3900.0};
    power_up();
    noise_only = 1'b1;
    source_set(SOURCE_NOISE);

    note("IDCODE from Test-Logic-Reset");
    tap_idcode_read("after reset");
    end_step("IDCODE");

    note("BYPASS and unused instructions");
    tap_instruction(IR_BYPASS);
    tap_bypass_check("BYPASS");
    others = '{4'b0000, 4'b0101, 4'b1110};
    for (int i = 0; i < 3; i++) begin
      tap_instruction(others[i]);
      tap_bypass_check($sformatf("instruction %b", others[i]));
    end
    tap_instruction(IR_IDCODE);
    tap_idcode_read("after loading IDCODE");
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    tap_idcode_read("after Test-Logic-Reset by TMS");
    end_step("BYPASS");

    note("scans through Pause-DR and Pause-IR, and scans without a shift");
    tap_paused_scan(1'b0, 32, 13, 256'h0, data);
    if (data[31:0] !== IDCODE) fail($sformatf("IDCODE read through Pause-DR reads 0x%08h", data[31:0]));
    tap_empty_scan(1'b0);
    tap_idcode_read("after a DR scan without a shift");
    tap_paused_scan(1'b1, 4, 2, {252'h0, IR_BYPASS}, data);
    if (data[3:0] !== 4'b0001) fail($sformatf("Capture-IR through Pause-IR shifted out %b", data[3:0]));
    tap_bypass_check("BYPASS loaded through Pause-IR");
    tap_instruction(IR_IDCODE);
    tap_empty_scan(1'b1);
    tap_bypass_check("instruction 0001 left by an IR scan without a shift");
    tap_instruction(IR_IDCODE);
    tap_idcode_read("after the pause scans");
    end_step("pause states");

    note("BIST_START with rst_n low");
    rst_n = 1'b0;
    host_framing_clear();
    quiet_start();
    #(RST_MIN);
    bist_request(1'b1);
    bist_status(status);
    bist_expect(status, 1'b0, 1'b0, 1'b1, 1'b0, "after a request in reset");
    rst_n = 1'b1;
    quiet_start();
    #5000.0;
    spi_expect(REG_STATUS, 16'h0000, "STATUS after a refused request");
    bist_status(status);
    bist_expect(status, 1'b0, 1'b0, 1'b1, 1'b0, "after the reset ends");
    end_step("request in reset refused");

    note("TAP reset clears the refused flag");
    @(posedge jtag_tck);
    #(0.3 * TCK_PERIOD);
    pulse_trst(TRST_MIN);
    tap_move(1'b1);
    tap_move(1'b0);
    bist_status(status);
    bist_expect(status, 1'b0, 1'b0, 1'b0, 1'b0, "after jtag_trst_n");
    end_step("refused flag cleared");

    foreach (stop_gaps[i]) begin
      note($sformatf("BIST_START held in Update-DR with TCK stopped while rst_n falls, %0.1f us to the next edge",
                     stop_gaps[i] / 1000.0));
      tap_instruction(IR_BIST_START);

      // shift a 1 to Exit1-DR, then set TMS for Update-DR
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      tap_cycle(1'b1, 1'b1, tdo);
      tap_move(1'b1);

      // stop TCK low in Update-DR
      @(posedge jtag_tck);
      tck_stopped = 1'b1;
      #(0.3 * TCK_PERIOD);
      jtag_tms = 1'b0;
      @(negedge jtag_tck);
      #(0.2 * TCK_PERIOD);

      // lower rst_n, then leave Update-DR and release rst_n 300 ns after that edge
      rst_n = 1'b0;
      host_framing_clear();
      quiet_start();
      count_exact = 1'b0;
      #(stop_gaps[i] + 0.1 * TCK_PERIOD);
      tck_stopped = 1'b0;
      @(posedge jtag_tck);
      note($sformatf("TCK edge out of Update-DR %0.3f us after rst_n fell", ($realtime - rst_fall_time) / 1000.0));
      #300.0;
      rst_n = 1'b1;
      quiet_start();

      bist_status(status);
      bist_expect(status, 1'b0, 1'b0, 1'b1, 1'b0, "after a request that left Update-DR in reset");
      spi_expect(REG_STATUS, 16'h0000, "STATUS after a request that left Update-DR in reset");
      end_step("request across a stopped TCK refused");

      // clear refused with jtag_trst_n
      @(posedge jtag_tck);
      #(0.3 * TCK_PERIOD);
      pulse_trst(TRST_MIN);
      tap_move(1'b1);
      tap_move(1'b0);
    end

    note("BIST_START with 0 shifted in");
    bist_request(1'b0);
    #2000.0;
    spi_expect(REG_STATUS, 16'h0000, "STATUS after BIST_START with 0");
    end_step("no run without a request");

    note("BIST_START, then a status read during the run");
    bist_request(1'b1);
    bist_status(status);
    bist_expect(status, 1'b1, 1'b0, 1'b0, 1'b0, "during the run");
    spi_expect(REG_STATUS, 16'h0003, "STATUS during BIST");
    end_step("status during the run");

    note("BIST_START during the run, then Test-Logic-Reset by TMS");
    bist_request(1'b1);
    bist_status(status);
    bist_expect(status, 1'b1, 1'b0, 1'b1, 1'b0, "after a request during the run");
    tap_reset_by_tms();
    bist_status(status);
    bist_expect(status, 1'b1, 1'b0, 1'b0, 1'b0, "after Test-Logic-Reset by TMS");
    end_step("refused flag cleared by TMS");

    note("rst_n pulse during the run");
    pulse_rst(RST_MIN);
    #2000.0;
    bist_status(status);
    bist_expect(status, 1'b0, 1'b0, 1'b0, 1'b0, "after rst_n during the run");
    spi_expect(REG_STATUS, 16'h0000, "STATUS after the aborted run");
    #20000.0;
    bist_status(status);
    bist_expect(status, 1'b0, 1'b0, 1'b0, 1'b0, "20 us after the aborted run");
    end_step("run aborted");
  endtask

  task automatic test_spi();
    logic [15:0] data;
    logic [15:0] patterns [4];
    logic [15:0] previous [REGISTERS];
    logic [3:0] expected_irq;
    int mark;
    int mismatches;
    load_case("alldetect");
    power_up();
    noise_only = 1'b1;
    source_set(SOURCE_NOISE);

    note("reset value of every address");
    expect_reset_values("after reset");
    for (int a = 15; a < 128; a++) spi_expect(7'(a), 16'h0000, "unlisted address");
    end_step("reset values");

    note("write and read back");
    // Stop the noise while the registers hold test patterns, because a threshold of 0 detects any sample
    source_set(SOURCE_IDLE);
    patterns = '{16'hFFFF, 16'h0000, 16'hA5C3, 16'h5A3C};
    for (int r = 0; r < REGISTERS; r++) begin
      if (register_bits[r] != 16'h0000) begin
        for (int p = 0; p < 4; p++) begin
          spi_write(register_address[r], patterns[p]);
          spi_expect(register_address[r], patterns[p] & register_bits[r], register_name[r]);
        end
        spi_write(register_address[r], register_reset[r]);
      end
    end
    spi_write(REG_CTRL, 16'hFFFE);
    spi_expect(REG_CTRL, 16'h0000, "CTRL after writing 0xFFFE");
    spi_expect(REG_STATUS, 16'h0000, "STATUS after writing CTRL bit 0 clear");
    source_set(SOURCE_NOISE);
    end_step("write and read back");

    note("read-only and unlisted addresses ignore writes");
    for (int r = 0; r < REGISTERS; r++) spi_read(register_address[r], previous[r]);
    spi_write(REG_ID, 16'h0000);
    spi_write(REG_DETECT_COUNT, 16'hFFFF);
    spi_write(REG_FRAME_COUNT, 16'hFFFF);
    spi_write(REG_LOST_COUNT, 16'hFFFF);
    spi_write(REG_STATUS, 16'hFFFF);
    for (int a = 15; a < 128; a += 16) spi_write(7'(a), 16'hFFFF);
    spi_write(7'h42, 16'h0000);
    spi_write(7'h13, 16'hFFFF);
    spi_write(7'h28, 16'h000F);
    for (int r = 0; r < REGISTERS; r++)
      if (register_address[r] != REG_REF_DATA) spi_expect(register_address[r], previous[r], register_name[r]);
    spi_expect(7'h42, 16'h0000, "unlisted address 0x42");
    end_step("writes ignored");

    note("reference index");
    spi_write(REG_CH_ENABLE, 16'h0000);
    spi_write(REG_REF_INDEX, 16'h01FE);
    spi_write(REG_REF_DATA, 16'h0001);
    spi_expect(REG_REF_INDEX, 16'h01FF, "REF_INDEX after one FSK tap");
    spi_write(REG_REF_DATA, 16'h0003);
    spi_expect(REG_REF_INDEX, 16'h0100, "REF_INDEX after the wrap");
    spi_write(REG_REF_INDEX, 16'h00FF);
    spi_write(REG_REF_DATA, 16'h0003);
    spi_expect(REG_REF_INDEX, 16'h0000, "REF_INDEX after the STF wrap");
    spi_write(REG_CH_ENABLE, 16'h00FF);
    end_step("reference index");

    note("interrupt status and mask after eight frames");
    noise_only = 1'b0;
    source_set(SOURCE_IDLE);
    #1000.0;
    pulse_rst(RST_MIN);
    #1000.0;
    play_case(20.0, 1500.0);
    expected_irq = {1'b0, case_status_bytes != 0, case_counts[3] != 0, case_counts[2] != 0};
    spi_read(REG_IRQ_STATUS, data);
    if (data !== {12'h0, expected_irq}) fail($sformatf("IRQ_STATUS is 0x%04h after the frames, expected 0x%04h", data, expected_irq));
    if (irq !== 1'b0) fail("irq is set with IRQ_MASK 0");
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      spi_write(REG_IRQ_MASK, 16'(1 << bit_index));
      #100.0;
      if (irq !== data[bit_index])
        fail($sformatf("irq is %b with IRQ_MASK bit %0d and IRQ_STATUS 0x%04h", irq, bit_index, data));
    end
    spi_write(REG_IRQ_MASK, 16'h000F);
    spi_write(REG_IRQ_STATUS, 16'h0000);
    spi_expect(REG_IRQ_STATUS, data, "IRQ_STATUS after writing 0");
    spi_write(REG_IRQ_STATUS, 16'h0001);
    spi_expect(REG_IRQ_STATUS, data & 16'hFFFE, "IRQ_STATUS after clearing bit 0");
    #100.0;
    if (irq !== |data[3:1]) fail($sformatf("irq is %b with IRQ_STATUS 0x%04h and IRQ_MASK 0x000F", irq, data & 16'hFFFE));
    spi_write(REG_IRQ_STATUS, 16'h000E);
    spi_expect(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after clearing every bit");
    #100.0;
    if (irq !== 1'b0) fail("irq is set with IRQ_STATUS clear");
    spi_write(REG_IRQ_MASK, 16'h0000);
    end_step("interrupts");

    note("STF reference taps written as +1 +j");
    source_set(SOURCE_IDLE);
    soft_reset();
    write_stf_reference('0);
    mark = log_count;
    play_detect_part(0);
    compare_streams(mark, 4'b0001, 1'b0, mismatches);
    if (mismatches == 0) fail("detect events with flat STF taps equal those of the reset taps");
    end_step("reference taps take effect");

    note("STF reference taps written back");
    soft_reset();
    write_stf_reference(STF_REFERENCE);
    mark = log_count;
    play_detect_part(0);
    compare_streams(mark, 4'b0001, 1'b1, mismatches);
    end_step("reference taps restored");

    note("a 23-clock transfer is ignored, clocks after the 24th are ignored");
    spi_transfer({1'b0, REG_CH_MODE, 16'h1234}, 23, data);
    spi_expect(REG_CH_MODE, 16'h0000, "CH_MODE after a 23-clock write");
    spi_transfer({1'b1, REG_ID, 16'h0000}, 23, data);
    spi_expect(REG_ID, CHIP_ID, "ID after a 23-clock read");
    spi_transfer({1'b0, REG_CH_MODE, 16'h1234}, 25, data);
    spi_expect(REG_CH_MODE, 16'h1234, "CH_MODE after a 25-clock write");
    spi_write(REG_CH_MODE, 16'h0000);
    end_step("wrong lengths");

    note("irq falls as soon as rst_n is asserted");
    spi_read(REG_IRQ_STATUS, data);
    spi_write(REG_IRQ_MASK, 16'h000F);
    #100.0;
    if (data[3:0] == 4'h0 || irq !== 1'b1) fail($sformatf("irq is %b with IRQ_STATUS 0x%04h before the reset", irq, data));
    @(posedge clk_core);
    #1.0;
    rst_n = 1'b0;
    host_framing_clear();
    quiet_start();
    #1.0;
    if (irq !== 1'b0) fail("irq is still set 1 ns after rst_n fell");
    #(RST_MIN - 2.0);
    rst_n = 1'b1;
    quiet_start();
    wait_core_edges(2);
    spi_expect(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after rst_n");
    spi_expect(REG_IRQ_MASK, 16'h0000, "IRQ_MASK after rst_n");
    if (irq !== 1'b0) fail("irq is set after rst_n");
    end_step("irq cleared by rst_n");
  endtask

  task automatic test_resets();
    logic [15:0] data;
    int mark;
    int mismatches;
    load_case("alldetect");
    power_up();
    source_set(SOURCE_NOISE);

    note("random start state");
    write_random_settings();
    tap_instruction(IR_BYPASS);
    #(1000.0 + $urandom % 5000);
    end_step("random start");

    note("rst_n alone at its minimum length, SPI read in the first cycle after");
    pulse_rst(RST_MIN);
    wait_core_edges(2);
    spi_expect(REG_ID, CHIP_ID, "ID in the first cycle after rst_n");
    expect_reset_values("after rst_n");
    tap_bypass_check("TAP after rst_n");
    end_step("rst_n alone");

    note("SPI writes cut by rst_n");
    fork
      spi_write(REG_CH_MODE, 16'h1234);
      begin
        #1000.0;
        pulse_rst(RST_MIN);
      end
    join
    spi_expect(REG_CH_MODE, 16'h0000, "CH_MODE after a write cut by rst_n");
    #(RST_MIN);
    rst_n = 1'b0;
    host_framing_clear();
    quiet_start();
    fork
      begin
        #50.0;
        spi_write(REG_CH_MODE, 16'h4321);
      end
      begin
        #1000.0;
        rst_n = 1'b1;
        quiet_start();
      end
    join
    spi_expect(REG_CH_MODE, 16'h0000, "CH_MODE after a write that began in reset");
    end_step("SPI transfers across rst_n");

    note("jtag_trst_n alone at its minimum length, IDCODE in the first cycle after");
    write_random_settings();
    tap_instruction(IR_BYPASS);
    @(posedge jtag_tck);
    #(0.3 * TCK_PERIOD);
    pulse_trst(TRST_MIN);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_idcode_read("in the first cycle after jtag_trst_n");
    expect_random_settings("after jtag_trst_n");
    end_step("jtag_trst_n alone");

    note("soft reset alone");
    tap_instruction(IR_BYPASS);
    soft_reset();
    spi_expect(REG_ID, CHIP_ID, "ID after soft reset");
    expect_random_settings("after soft reset");
    tap_bypass_check("TAP after soft reset");
    end_step("soft reset alone");

    note("rst_n and jtag_trst_n together");
    @(posedge jtag_tck);
    #(0.3 * TCK_PERIOD + $urandom % 50);
    fork
      pulse_rst(RST_MIN);
      begin
        #($urandom % 100);
        pulse_trst(TRST_MIN);
      end
    join
    fork
      begin
        wait_core_edges(2);
        spi_expect(REG_ID, CHIP_ID, "ID after both resets");
      end
      begin
        tap_move(1'b1);
        tap_move(1'b0);
        tap_idcode_read("after both resets");
      end
    join
    expect_reset_values("after both resets");
    end_step("both resets");

    note("rst_n swept through the sample transfer, one core cycle a step");
    for (int step = 0; step < 12; step++) begin
      @(posedge smp_clk);
      #(step * core_period + 1.3);
      pulse_rst(RST_MIN);
      #1000.0;
      spi_expect(REG_IRQ_STATUS, 16'h0000, $sformatf("IRQ_STATUS after sweep step %0d", step));
      spi_expect(REG_LOST_COUNT, 16'h0000, $sformatf("LOST_COUNT after sweep step %0d", step));
    end
    end_step("reset sweep");

    note("first sample after rst_n taken from the next smp_frame");
    @(posedge smp_clk);
    #7.5;
    mark = log_count;
    pulse_rst(RST_MIN);
    @(posedge smp_clk);
    @(posedge smp_clk);
    play_detect_part(1 + $urandom % 7);
    compare_streams(mark, 4'b0001, 1'b1, mismatches);
    expect_no_loss("after the frames");
    end_step("first sample after reset");

    // Release rst_n just after a falling smp_clk edge, so that hold_sample falls in the second half of the
    // sample period. The sample side then leaves reset at the second rising edge after that, and the
    // frame sample registered at the third rising edge must be taken.
    note("frame sample in the first sample cycle after rst_sample_n is released");
    source_set(SOURCE_NOISE);
    mark = log_count;
    rst_n = 1'b0;
    host_framing_clear();
    quiet_start();
    count_exact = 1'b0;
    #(RST_MIN);
    @(negedge smp_clk);
    #2.0;
    rst_n = 1'b1;
    quiet_start();
    detect_base = detect_total;
    counters_clean = 1'b1;
    play_detect_part(1);
    compare_streams(mark, 4'b0001, 1'b1, mismatches);
    expect_no_loss("after the frames");
    end_step("first frame sample after release");
  endtask

  task automatic test_blind();
    int mark;
    int mismatches;
    int detects;
    load_case("alldetect");
    power_up();

    note("detect events from reset, then soft reset with the preambles in the history");
    mark = log_count;
    play_detect_part(0);
    compare_streams(mark, 4'b0001, 1'b1, mismatches);
    source_set(SOURCE_ZERO);
    soft_reset();
    detects = detect_total;
    #((BLIND_SAMPLES + 32) * CHANNELS * SAMPLE_PERIOD);
    if (detect_total != detects) fail("an old preamble was detected again after soft reset");
    end_step("no detection from stale history");

    note("the same frames after rst_n");
    source_set(SOURCE_IDLE);
    pulse_rst(RST_MIN);
    #1000.0;
    mark = log_count;
    play_detect_part(0);
    compare_streams(mark, 4'b0001, 1'b1, mismatches);
    expect_no_loss("after the frames");
    end_step("detection after rst_n");
  endtask

  task automatic test_testmode();
    realtime rise;
    power_up();
    note("test mode: host_clk follows clk_core");
    @(posedge clk_core);
    #1.0;
    test_mode = 1'b1;
    repeat (4) @(posedge clk_core);
    @(posedge host_clk);
    rise = $realtime;
    @(posedge host_clk);
    if ($realtime - rise > core_period + 0.01 || $realtime - rise < core_period - 0.01)
      fail($sformatf("host_clk period %0.3f ns in test mode", $realtime - rise));
    scan_en = 1'b1;
    repeat (8) @(posedge clk_core);
    scan_en = 1'b0;
    repeat (4) @(posedge clk_core);
    rst_n = 1'b0;
    #(RST_MIN);
    test_mode = 1'b0;
    #(RST_MIN);
    rst_n = 1'b1;
    @(posedge jtag_tck);
    #(0.3 * TCK_PERIOD);
    pulse_trst(TRST_MIN);
    quiet_start();
    repeat (3) @(posedge smp_clk);
    tap_move(1'b1);
    tap_move(1'b0);
    end_step("test mode");

    note("function after test mode");
    spi_expect(REG_ID, CHIP_ID, "ID after test mode");
    expect_reset_values("after test mode");
    tap_idcode_read("after test mode");
    end_step("function after test mode");
  endtask

  // Count received bytes of one stream since a log mark
  function automatic int stream_bytes(input int from, input int channel, input logic [1:0] kind);
    int total;
    total = 0;
    for (int i = from; i < log_count && i < LOG_SIZE; i++)
      if (log_entry[i][12:8] == {channel[2:0], kind}) total++;
    return total;
  endfunction

  // Watchdog
  initial begin
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us", watchdog_us));
    finish_run();
  end

  // Run one test
  initial begin
    error_count = 0;
    step_errors = 0;
    chip_ready = 1'b0;
    noise_only = 1'b0;
    counters_clean = 1'b0;
    watchdog_us = 0.0;
    host_clock_known = 1'b0;
    host_fall_time = 0.0;
    host_rise_time = 0.0;
    host_change_time = 0.0;
    tck_fall_time = 0.0;
    tdo_change_time = 0.0;
    rst_fall_time = -1.0;
    trst_fall_time = -1.0;
    spi_idle_since = 0.0;
    source_kind = SOURCE_IDLE;
    source_request = -1;
    source_lead = 0;
    source_slot = 0;
    noise_position = 0;
    noise_words = 8;
    presented_channel = 0;
    presented_case = 1'b0;
    presented_first = 1'b0;
    case_words = 0;
    case_expect_count = 0;
    case_config_count = 0;
    case_detects = 0;
    case_last_detect = 0;
    case_status_bytes = 0;
    case_position = 0;
    case_done = 1'b0;
    case_first_edge = 0.0;
    case_last_edge = 0.0;
    quiet_armed = 1'b0;
    count_exact = 1'b0;
    log_count = 0;
    detect_left = 0;
    framing_pause = 1'b0;
    detect_channel = 0;
    detect_bytes = 32'h0;
    detect_total = 0;
    detect_base = 0;
    detect_latency_max = 0.0;
    for (int c = 0; c < CHANNELS; c++) begin
      sent_count[c] = 0;
      case_count[c] = 0;
      quiet_base[c] = 0;
      status_position[c] = 0;
      status_code[c] = 8'h00;
      for (int k = 0; k < 8; k++) status_seen[c][k] = 0;
    end
    for (int r = 0; r < REGISTERS; r++) random_values[r] = 16'h0000;

    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    smp_data = 24'h000000;
    smp_frame = 1'b0;
    smp_valid = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    register_table();
    load_noise();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    keep_going = $test$plusargs("keep_going");
    $display("%s %s: clk_core period %0.3f ns", stamp(), test_name, core_period);
    case (test_name)
      "workload": begin
        watchdog_us = 4000.0;
        test_workload();
      end
      "mixed": begin
        watchdog_us = 9000.0;
        test_mixed();
      end
      "alldetect": begin
        watchdog_us = 9000.0;
        test_alldetect();
      end
      "lowsnr": begin
        watchdog_us = 10500.0;
        test_lowsnr();
      end
      "load": begin
        watchdog_us = 4000.0;
        test_load();
      end
      "faults": begin
        watchdog_us = 12500.0;
        test_faults();
      end
      "bist": begin
        watchdog_us = 2500.0;
        test_bist();
      end
      "jtag": begin
        watchdog_us = 500.0;
        test_jtag();
      end
      "spi": begin
        watchdog_us = 4000.0;
        test_spi();
      end
      "resets": begin
        watchdog_us = 2000.0;
        test_resets();
      end
      "blind": begin
        watchdog_us = 2000.0;
        test_blind();
      end
      "testmode": begin
        watchdog_us = 200.0;
        test_testmode();
      end
      default: fail({"no test named ", test_name});
    endcase
    finish_run();
  end

endmodule
