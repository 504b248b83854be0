// Scan shift testbench

`timescale 1ns / 1ps

`define OWN_CHECK_SHIFT

module scan_sim_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 512;

  `include "own_check_harness.svh"

  int shift [CHAINS];
  int cycles;
  bit [CHAINS-1:0] sent [];
  bit [CHAINS-1:0] seen [];
  int failures;

  initial begin
    string text;
    int longest;

    // Read the chain lengths in shift cycles
    if (!$value$plusargs("shifts=%s", text) ||
        $sscanf(text, "%d,%d,%d,%d,%d,%d,%d,%d", shift[0], shift[1], shift[2], shift[3],
                shift[4], shift[5], shift[6], shift[7]) != CHAINS) begin
      $display("SCAN SIM FAIL: give +shifts= with eight chain lengths");
      $fatal(1);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (shift[chain] > longest) ? shift[chain] : longest;
    end
    cycles = longest + EXTRA;
    sent = new[cycles];
    seen = new[cycles];

    // Reset every flop through rst_n, which test mode hands to all resets
    rst_n = 1'b0;
    #(3 * CORE_PERIOD);
    rst_n = 1'b1;
    #(2 * CORE_PERIOD);

    // Drive each bit 18 ns after the rising edge, at the end of the tester's 45% budget, and strobe the
    // outputs 5 ns before the next edge. A falling-edge flop at a chain head takes the bit 2 ns later.
    $display("Shifting %0d cycles at %0.1f ns through %0d chains", cycles, CORE_PERIOD, CHAINS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_core);
      #(CORE_PERIOD * 0.45);
      sent[cycle] = CHAINS'($urandom);
      smp_data[CHAINS-1:0] = sent[cycle];
      #(CORE_PERIOD * 0.425);
      seen[cycle] = host_data;
      if (cycle % 500 == 0) begin
        $display("  cycle %0d of %0d", cycle, cycles);
      end
    end

    // Compare each chain's output with its input delayed by the chain length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int found;
      wrong = 0;
      for (int cycle = shift[chain]; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] != sent[cycle - shift[chain]][chain]) begin
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("Chain %0d: %0d bits out after exactly %0d cycles", chain, cycles - shift[chain], shift[chain]);
        continue;
      end
      failures++;
      found = -1;
      for (int delay = 0; delay < cycles - 64 && found < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < cycles; cycle++) begin
          if (seen[cycle][chain] != sent[cycle - delay][chain]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          found = delay;
        end
      end
      if (found >= 0) begin
        $display("Chain %0d: %0d of %0d bits wrong, the pattern comes out after %0d cycles, not %0d",
                 chain, wrong, cycles - shift[chain], found, shift[chain]);
      end else begin
        $display("Chain %0d: %0d of %0d bits wrong, the pattern does not come out at any delay",
                 chain, wrong, cycles - shift[chain]);
      end
    end

    if (failures == 0) begin
      $display("SCAN SIM PASS");
      $finish;
    end else begin
      $display("SCAN SIM FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  end

endmodule
