// Unknown-output testbench

`timescale 1ns / 1ps

module xprop_sim_tb;

  `include "own_check_harness.svh"

  localparam int MAX_WORDS = 16000;

  logic [25:0] words [MAX_WORDS];
  int word_count;
  bit checking;
  int unknown_events;
  int wrong_answers;
  realtime first_unknown;
  string first_name;

  // Record any control output that turns unknown once the resets have ended
  task automatic look(input string name, input logic [4:0] value);
    if (checking && $isunknown(value)) begin
      if (unknown_events == 0) begin
        first_unknown = $realtime;
        first_name = name;
        $display("[%0.1f ns] %s is unknown: %b", $realtime, name, value);
      end
      unknown_events++;
    end
  endtask

  always @(host_valid) look("host_valid", {4'd0, host_valid});
  always @(host_tag) look("host_tag", host_tag);
  always @(irq) look("irq", {4'd0, irq});
  always @(spi_miso) look("spi_miso", {4'd0, spi_miso});
  always @(jtag_tdo) look("jtag_tdo", {4'd0, jtag_tdo});
  always @(host_clk) look("host_clk", {4'd0, host_clk});

  task automatic look_all();
    look("host_valid", {4'd0, host_valid});
    look("host_tag", host_tag);
    look("irq", {4'd0, irq});
    look("spi_miso", {4'd0, spi_miso});
    look("jtag_tdo", {4'd0, jtag_tdo});
    look("host_clk", {4'd0, host_clk});
  endtask

  initial begin
    logic [23:0] reply;
    logic [31:0] idcode;
    logic tdo;
    int limit;

    if (!$value$plusargs("words=%d", limit)) begin
      limit = 1600;
    end
    for (int index = 0; index < MAX_WORDS; index++) begin
      words[index] = '0;
    end
    $readmemh("tests/cases/noise_samples.hex", words);
    word_count = 0;
    while (word_count < MAX_WORDS && word_count < limit && words[word_count][25]) begin
      word_count++;
    end
    if (word_count == 0) begin
      $display("XPROP SIM FAIL: no samples read from tests/cases/noise_samples.hex");
      $finish;
    end

    // Reset the core and the TAP together, with TMS low
    jtag_tms = 1'b0;
    pulse_resets();
    $display("[%0.1f ns] resets released", $realtime);
    repeat (4) @(posedge clk_core);
    checking = 1'b1;
    look_all();

    // Read the chip identifier and unmask every interrupt
    spi_transfer({1'b1, 7'h00, 16'h0000}, reply);
    $display("[%0.1f ns] SPI ID read 0x%h", $realtime, reply[15:0]);
    if (reply[15:0] !== 16'hC154) begin
      wrong_answers++;
    end
    spi_transfer({1'b0, 7'h08, 16'h000F}, reply);
    $display("[%0.1f ns] SPI IRQ_MASK written", $realtime);

    // Shift out the IDCODE from Test-Logic-Reset
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31, 1'b0, tdo);
      idcode[bit_index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    $display("[%0.1f ns] JTAG IDCODE 0x%h", $realtime, idcode);
    if (idcode !== 32'h1C15_4001) begin
      wrong_answers++;
    end

    // Stream noise samples past the blind interval
    $display("[%0.1f ns] sending %0d sample words", $realtime, word_count);
    for (int index = 0; index < word_count; index++) begin
      send_sample(words[index]);
      if (index % 400 == 0) begin
        $display("[%0.1f ns] sample word %0d", $realtime, index);
      end
    end
    @(negedge smp_clk);
    smp_valid = 1'b0;
    repeat (2000) @(posedge clk_core);

    // Read the status once more, so that spi_miso moves after the traffic
    spi_transfer({1'b1, 7'h07, 16'h0000}, reply);
    $display("[%0.1f ns] SPI IRQ_STATUS read 0x%h, irq %b", $realtime, reply[15:0], irq);
    look_all();

    // A design that does not answer its ID reads would show nothing useful
    if (wrong_answers != 0) begin
      $display("XPROP SIM FAIL: %0d wrong ID answers over SPI or JTAG", wrong_answers);
    end else if (unknown_events == 0) begin
      $display("XPROP SIM PASS: host_valid, host_tag, irq, spi_miso, jtag_tdo and host_clk known to %0.1f ns", $realtime);
    end else begin
      $display("XPROP SIM FAIL: %0d unknown values, first %s at %0.1f ns", unknown_events, first_name, first_unknown);
    end
    $finish;
  end

endmodule
