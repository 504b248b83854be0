// Detect latency testbench

`timescale 1ns / 1ps

`define OWN_CHECK_TCK_DELAY 0.0

module detect_latency_tb #(
  parameter int LANES = 8
);

  `include "own_check_harness.svh"

  localparam int LIMIT = 16;
  localparam int MAX_WORDS = 40000;
  localparam int MAX_WRITES = 64;
  localparam logic [1:0] REC_DETECT = 2'd0;

  logic [25:0] words [MAX_WORDS];
  logic [23:0] writes [MAX_WRITES];
  realtime last_tap [int];
  realtime host_fall_time;
  realtime byte_time [8];
  logic [7:0] record [8][4];
  int byte_count [8];
  int measured;
  int worst;
  int failures;

  // Correlator probes, bit n of the chain from lane n - 1
  logic [LANES:1]  chain_active;
  logic [LANES:1]  chain_parity;
  logic [LANES:1]  chain_seg_end;
  logic [LANES:1]  chain_last_seg;
  logic [5:0]      pass_ch;
  logic [47:0]     pass_first;

  // Probe the RTL by its hierarchy, or the netlist by the flattened net names that the script lists
`ifdef NETLIST
  `include "detect_probes.svh"
`else
  assign chain_active   = dut.u_core.u_correlator.chain_active[LANES:1];
  assign chain_parity   = dut.u_core.u_correlator.chain_parity[LANES:1];
  assign chain_seg_end  = dut.u_core.u_correlator.chain_seg_end[LANES:1];
  assign chain_last_seg = dut.u_core.u_correlator.chain_last_seg[LANES:1];
  assign pass_ch        = dut.u_core.u_correlator.pass_ch;
  assign pass_first     = dut.u_core.u_correlator.pass_first;

  initial begin
    if ($bits(dut.u_core.u_correlator.chain_active) != LANES + 1) begin
      $display("DETECT LATENCY FAIL: the RTL has %0d lanes, the testbench %0d",
               $bits(dut.u_core.u_correlator.chain_active) - 1, LANES);
      $finish;
    end
  end
`endif

  // Note the edge that registers the last tap of each lane's window. A lane holds its own
  // tap control one cycle behind the lane before it, and its window ends at the sample
  // index of its pass's first result plus the lane number.
  always @(negedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (chain_active[lane + 1] && chain_seg_end[lane + 1] && chain_last_seg[lane + 1]) begin
        automatic logic parity = chain_parity[lane + 1];
        automatic int channel = int'(pass_ch[parity * 3 +: 3]);
        automatic int index = int'(pass_first[parity * 24 +: 24]) + lane;
        last_tap[(channel << 24) | (index & 24'hFFFFFF)] = $realtime + CORE_PERIOD / 2.0;
      end
    end
  end

  // Collect detect records at the east pads, timing each from the host edge that launched its first byte
  always @(negedge host_clk) host_fall_time = $realtime;

  always @(posedge host_clk) begin
    if (rst_n && host_valid && host_tag[1:0] == REC_DETECT) begin
      automatic int channel = int'(host_tag[4:2]);
      if (byte_count[channel] == 0) begin
        byte_time[channel] = host_fall_time;
      end
      record[channel][byte_count[channel]] = host_data;
      byte_count[channel]++;
      if (byte_count[channel] == 4) begin
        automatic int index = int'({record[channel][1], record[channel][2], record[channel][3]});
        automatic int key = (channel << 24) | index;
        byte_count[channel] = 0;
        if (!last_tap.exists(key)) begin
          $display("Channel %0d index %0d: no lane registered the last tap of this window", channel, index);
          failures++;
        end else begin
          automatic realtime cycles = (byte_time[channel] - last_tap[key]) / CORE_PERIOD;
          automatic int latency = int'(cycles + 0.5);
          $display("Channel %0d index %0d: detect byte at the pad %0d core cycles after the last tap",
                   channel, index, latency);
          measured++;
          worst = (latency > worst) ? latency : worst;
          if (latency > LIMIT) begin
            failures++;
          end
        end
      end
    end
  end

  initial begin
    string scenario;
    int word_count;
    int write_count;
    int counts [6];
    logic [23:0] reply;

    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "alldetect";
    end
    for (int index = 0; index < MAX_WORDS; index++) begin
      words[index] = '0;
    end
    $readmemh({"tests/cases/", scenario, "_counts.hex"}, counts);
    word_count = counts[0];
    write_count = counts[5];
    if (word_count <= 0 || word_count > MAX_WORDS || write_count < 0 || write_count > MAX_WRITES) begin
      $display("DETECT LATENCY FAIL: counts of scenario %s out of range", scenario);
      $finish;
    end
    $readmemh({"tests/cases/", scenario, "_samples.hex"}, words, 0, word_count - 1);
    if (write_count > 0) begin
      $readmemh({"tests/cases/", scenario, "_config.hex"}, writes, 0, write_count - 1);
    end
    $display("Scenario %s: %0d sample words, %0d register writes", scenario, word_count, write_count);

    // Reset the core and the TAP together, configure, then stream the samples
    pulse_resets();
    #1000;
    for (int index = 0; index < write_count; index++) begin
      spi_transfer(writes[index], reply);
    end
    for (int index = 0; index < word_count; index++) begin
      send_sample(words[index]);
      if (index % 4000 == 0) begin
        $display("  sample word %0d of %0d, %0d detect events timed", index, word_count, measured);
      end
    end
    @(negedge smp_clk);
    smp_valid = 1'b0;
    repeat (3000) @(posedge clk_core);

    if (measured == 0) begin
      $display("DETECT LATENCY FAIL: no detect event reached the pads");
    end else if (failures > 0) begin
      $display("DETECT LATENCY FAIL: %0d of %0d detect events, worst %0d core cycles against %0d",
               failures, measured, worst, LIMIT);
    end else begin
      $display("DETECT LATENCY PASS: %0d detect events, worst %0d core cycles against %0d", measured, worst, LIMIT);
    end
    $finish;
  end

endmodule
