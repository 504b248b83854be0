// Memory self-test testbench

`timescale 1ns / 1ps

module bist_sim_tb;

  `include "own_check_harness.svh"

  localparam int RESULTS = 20;
  localparam int STATUS_BITS = 203;
  localparam logic [31:0] IDCODE = 32'h1C15_4001;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam realtime RUN_LIMIT = 400_000.0;

  logic [STATUS_BITS-1:0] status;
  int failures;
  int planted_result = -1;
  int planted_address = 0;

  // Give up after the run limit
  initial begin
    #(RUN_LIMIT);
    $display("BIST SIM FAIL: no result after %0.0f ns", RUN_LIMIT);
    $fatal(1);
  end

  // Capture and shift a data register from Run-Test/Idle, bit 0 first, and return there
  task automatic scan_data(input int length, input logic [STATUS_BITS-1:0] data_in,
                           output logic [STATUS_BITS-1:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], tdo);
      data_out[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  function automatic string result_name(input int result);
    if (result < 8) begin
      return $sformatf("history %0d port A", result);
    end else if (result < 16) begin
      return $sformatf("history %0d port B", result - 8);
    end else if (result == 16) begin
      return "FFT buffer 0";
    end else if (result == 17) begin
      return "FFT buffer 1";
    end else if (result == 18) begin
      return "survivor memory";
    end
    return "context memory";
  endfunction

  initial begin
    logic [STATUS_BITS-1:0] captured;
    logic tdo;
    realtime started;
    bit seen_busy;

    // Take the result that a planted macro fault must fail, and its first failing address
    if ($value$plusargs("fail_result=%d", planted_result)) begin
      if (planted_result >= RESULTS || !$value$plusargs("fail_address=%d", planted_address)) begin
        $display("BIST SIM FAIL: give +fail_result below %0d with +fail_address", RESULTS);
        $fatal(1);
      end
      $display("Expecting result %0d to fail at address %0d and every other result to pass", planted_result,
               planted_address);
    end

    // Reset the core and the TAP together
    pulse_resets();
    $display("[%0.1f ns] resets released", $realtime);
    repeat (20) @(posedge clk_core);

    // Leave Test-Logic-Reset and read IDCODE, which reset selects
    failures = 0;
    tap_step(1'b0, 1'b0, tdo);
    scan_data(32, '0, captured);
    $display("[%0.1f ns] IDCODE 0x%h", $realtime, captured[31:0]);
    if (captured[31:0] !== IDCODE) begin
      $display("BIST SIM FAIL: IDCODE 0x%h, expected 0x%h", captured[31:0], IDCODE);
      $fatal(1);
    end

    // Request a run
    load_instruction(IR_BIST_START);
    scan_data(1, STATUS_BITS'(1), captured);
    started = $realtime;
    $display("[%0.1f ns] BIST_START shifted in", $realtime);

    // Poll BIST_STATUS until done
    load_instruction(IR_BIST_STATUS);
    seen_busy = 1'b0;
    do begin
      scan_data(STATUS_BITS, '0, status);
      $display("[%0.1f ns] status busy %b done %b refused %b", $realtime, status[0], status[1], status[2]);
      seen_busy |= status[0] === 1'b1;
      if (status[2] !== 1'b0) begin
        $display("BIST SIM FAIL: the request was refused");
        $fatal(1);
      end
    end while (status[1] !== 1'b1);
    $display("[%0.1f ns] run done %0.1f us after the request", $realtime, ($realtime - started) / 1000.0);
    if (!seen_busy) begin
      $display("BIST SIM FAIL: busy was never seen, so no run was observed");
      $fatal(1);
    end
    if (status[0] !== 1'b0) begin
      $display("BIST SIM FAIL: busy still set with done");
      failures++;
    end

    // Check each macro and port
    for (int result = 0; result < RESULTS; result++) begin
      logic pass;
      logic [8:0] address;
      pass = status[3 + 10 * result];
      address = status[4 + 10 * result +: 9];
      if (result == planted_result) begin
        if (pass === 1'b0 && address === 9'(planted_address)) begin
          $display("  result %2d %-18s fails at address %0d as planted", result, result_name(result), address);
        end else begin
          $display("  result %2d %-18s FAIL, pass flag %b, first failing address %0d, planted fault at %0d",
                   result, result_name(result), pass, address, planted_address);
          failures++;
        end
      end else if (pass === 1'b1 && address === 9'd0) begin
        $display("  result %2d %-18s pass", result, result_name(result));
      end else begin
        $display("  result %2d %-18s FAIL, pass flag %b, first failing address %0d", result,
                 result_name(result), pass, address);
        failures++;
      end
    end

    if (failures == 0 && planted_result >= 0) begin
      $display("BIST SIM PASS: result %0d fails at address %0d as planted, the other %0d results pass",
               planted_result, planted_address, RESULTS - 1);
      $finish;
    end else if (failures == 0) begin
      $display("BIST SIM PASS: %0d results of 12 macros pass", RESULTS);
      $finish;
    end else begin
      $display("BIST SIM FAIL: %0d of %0d results", failures, RESULTS);
      $fatal(1);
    end
  end

endmodule
