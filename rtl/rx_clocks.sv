// Clocks and resets

module rx_clocks (
  input  logic       clk_core,
  input  logic       smp_clk,
  input  logic       jtag_tck,
  input  logic       rst_n,
  input  logic       jtag_trst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       soft_hold,
  input  logic       bist_hold,

  output logic       clk_sample,
  output logic       clk_tck,
  output logic       clk_host,
  output logic       clk_host_out,
  output logic [1:0] host_phase,
  output logic       rst_core_n,
  output logic       rst_host_n,
  output logic       rst_sample_n,
  output logic       rst_tck_n,
  output logic       rst_core_tck_n,
  output logic       rx_hold,
  output logic       core_ready,
  output logic       test_en
);

  logic [1:0] divider;
  logic       clk_core_inverted;
  logic       clk_host_inverted;
  logic       hold_sample;
  logic       rst_sample_source_n;
  logic       rst_tck_source_n;
  logic       rst_core_tck_source_n;

  assign test_en = scan_en;

  // select test clocks
  rx_clock_mux u_sample_mux (
    .clk_0   (smp_clk),
    .clk_1   (clk_core),
    .select  (test_mode),
    .clk_out (clk_sample)
  );

  rx_clock_mux u_tck_mux (
    .clk_0   (jtag_tck),
    .clk_1   (clk_core),
    .select  (test_mode),
    .clk_out (clk_tck)
  );

  // divide the core clock by four
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      divider <= '0;
    end else begin
      divider <= divider + 2'd1;
    end
  end

  // The host boundary registers launch on the falling edge of clk_host. In test mode the mux passes the
  // inverted core clock, so that they launch on the rising test clock edge and keep the tester's output
  // budget, which half a test period would not.
  assign clk_core_inverted = ~clk_core;

  rx_clock_mux u_host_mux (
    .clk_0   (divider[1]),
    .clk_1   (clk_core_inverted),
    .select  (test_mode),
    .clk_out (clk_host)
  );

  assign clk_host_out = clk_host;

  // count core cycles from the host rising edge
  assign host_phase = {~divider[1], divider[0]};

  // synchronize the resets
  rx_sync_reset u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  // Release the host reset on the falling edge of clk_host, the edge of the registers that it clears.
  // In test mode its two flops then share the rising test clock edge with the rest of the host domain.
  assign clk_host_inverted = ~clk_host;

  rx_sync_reset u_host_reset (
    .clk       (clk_host_inverted),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_host_n)
  );

  // Keep the sample domain in reset until the core is out of reset and
  // rx_hold has fallen, so both FIFO pointers restart together.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hold_sample <= 1'b1;
    end else begin
      hold_sample <= rx_hold;
    end
  end

  assign rst_sample_source_n = rst_n & (test_mode | ~hold_sample);

  rx_sync_reset u_sample_reset (
    .clk       (clk_sample),
    .rst_in_n  (rst_sample_source_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sample_n)
  );

  // take TCK reset from rst_n in test mode
  assign rst_tck_source_n = test_mode ? rst_n : jtag_trst_n;

  rx_sync_reset u_tck_reset (
    .clk       (clk_tck),
    .rst_in_n  (rst_tck_source_n),
    .test_mode (test_mode),
    .rst_out_n (rst_tck_n)
  );

  // The TAP's copies of the core flags are cleared by rst_n as well as by the TAP reset, so that the TAP
  // stops trusting the core as soon as rst_n falls and not two TCK edges later. Release is on TCK.
  assign rst_core_tck_source_n = rst_n & rst_tck_source_n;

  rx_sync_reset u_core_tck_reset (
    .clk       (clk_tck),
    .rst_in_n  (rst_core_tck_source_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_tck_n)
  );

  // hold the receiver for a soft reset or a BIST run
  assign rx_hold = soft_hold | bist_hold;

  // Register the ready flag before it crosses to TCK, so that one flop and no gate feeds the synchronizer
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ~rx_hold;
    end
  end

endmodule
