// BIST status crossing testbench

`timescale 1ns / 1ps

module bist_status_sim_tb;

  `include "own_check_harness.svh"

  localparam int RESULTS = 20;
  localparam int STATUS_BITS = 203;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam int POLL_PHASES = 6;
  localparam realtime POLL_LIMIT = 200_000.0;
  localparam realtime RESET_LENGTH = 400.0;

  int runs = 48;
  int run;
  int captures;
  int failures;

  task automatic report(input string text);
    $display("[%0.1f ns] run %0d: %s", $realtime, run, text);
  endtask

  task automatic fault(input string text);
    $display("[%0.1f ns] run %0d: FAULT %s", $realtime, run, text);
    failures++;
  endtask

  // Capture and shift a data register from Run-Test/Idle and return there. A positive reset_lead lowers
  // rst_n that long before the capture edge.
  task automatic scan_data(input int length, input logic [STATUS_BITS-1:0] data_in, input realtime reset_lead,
                           output logic [STATUS_BITS-1:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (reset_lead > 0.0) begin
      fork
        begin
          #(2.0 * TCK_PERIOD - reset_lead);
          rst_n = 1'b0;
        end
      join_none
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], tdo);
      data_out[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  function automatic bit results_pass(input logic [STATUS_BITS-1:0] status);
    for (int result = 0; result < RESULTS; result++) begin
      if (status[3 + 10 * result] !== 1'b1 || status[4 + 10 * result +: 9] !== 9'd0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Judge a whole capture against the two states that a finished run and a core reset leave
  function automatic string whole_state(input logic [STATUS_BITS-1:0] status);
    if (status[2:0] === 3'b010 && results_pass(status)) begin
      return "done";
    end else if (status[2:0] === 3'b000 && status[STATUS_BITS-1:3] === '0) begin
      return "reset";
    end
    return "";
  endfunction

  // Request a run, poll busy and done until the end of the run, then check the whole status. A run that
  // follows another without a reset starts with done read from the run before.
  task automatic run_and_poll(input int phase);
    logic [STATUS_BITS-1:0] status;
    logic tdo;
    logic busy;
    logic done;
    bit busy_seen;
    bit done_seen;
    int polls;
    int after_done;
    realtime started;

    load_instruction(IR_BIST_START);
    scan_data(1, STATUS_BITS'(1), 0.0, status);
    load_instruction(IR_BIST_STATUS);
    started = $realtime;
    repeat (phase) tap_step(1'b0, 1'b0, tdo);

    // Capture and read two bits each six TCK cycles, from Run-Test/Idle or Update-DR through Update-DR
    busy_seen = 1'b0;
    done_seen = 1'b0;
    polls = 0;
    after_done = 0;
    while (after_done < 4 && $realtime - started < POLL_LIMIT) begin
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, busy);
      tap_step(1'b1, 1'b0, done);
      tap_step(1'b1, 1'b0, tdo);
      polls++;
      captures++;
      if ($isunknown({busy, done})) begin
        fault($sformatf("poll %0d reads busy %b done %b", polls, busy, done));
      end else if (busy && done) begin
        fault($sformatf("poll %0d reads busy 1 and done 1", polls));
      end else if (!busy && !done && busy_seen) begin
        fault($sformatf("poll %0d reads busy 0 and done 0, an aborted run, after busy and without a reset",
                        polls));
      end else if (busy && done_seen) begin
        fault($sformatf("poll %0d reads busy 1 after done", polls));
      end
      busy_seen |= busy === 1'b1;
      done_seen |= busy_seen && done === 1'b1;
      if (done_seen) begin
        after_done++;
      end
    end
    tap_step(1'b0, 1'b0, tdo);
    if (!busy_seen || !done_seen) begin
      fault($sformatf("busy seen %b, done seen %b in %0d polls", busy_seen, done_seen, polls));
    end
    report($sformatf("%0d polls from TCK phase %0d, done %0.1f us after the request", polls, phase,
                     ($realtime - started) / 1000.0));

    // Read the whole register once the run has ended
    scan_data(STATUS_BITS, '0, 0.0, status);
    captures++;
    if (whole_state(status) != "done") begin
      fault($sformatf("after the run: busy %b done %b refused %b, results %s", status[0], status[1], status[2],
                      results_pass(status) ? "pass" : "not all pass"));
    end
  endtask

  // Lower rst_n just ahead of a capture, then read the register again after the reset
  task automatic reset_after_run();
    logic [STATUS_BITS-1:0] status;
    realtime lead;
    string state;

    lead = TCK_PERIOD * (0.05 + 1.9 * real'($urandom_range(1000)) / 1000.0);
    scan_data(STATUS_BITS, '0, lead, status);
    captures++;
    state = whole_state(status);
    if (state == "") begin
      fault($sformatf("rst_n %0.1f ns before the capture: busy %b done %b refused %b, results %s", lead,
                      status[0], status[1], status[2], results_pass(status) ? "pass" : "not all pass"));
    end else begin
      report($sformatf("rst_n %0.1f ns before the capture reads the %s state", lead, state));
    end

    #(RESET_LENGTH);
    rst_n = 1'b1;
    scan_data(STATUS_BITS, '0, 0.0, status);
    captures++;
    if (whole_state(status) != "reset") begin
      fault($sformatf("after the reset: busy %b done %b refused %b", status[0], status[1], status[2]));
    end
    #3000;
  endtask

  initial begin
    logic tdo;

    // Take the number of runs
    void'($value$plusargs("runs=%d", runs));
    if (runs < POLL_PHASES) begin
      $display("BIST STATUS SIM FAIL: give +runs= of at least %0d", POLL_PHASES);
      $fatal(1);
    end
    fork
      begin
        #(runs * 300_000.0);
        $display("BIST STATUS SIM FAIL: %0d runs not finished in %0.0f us", runs, runs * 300.0);
        $fatal(1);
      end
    join_none

    // Reset the core and the TAP, then leave Test-Logic-Reset
    pulse_resets();
    #3000;
    tap_step(1'b0, 1'b0, tdo);

    // Start each run at another TCK phase of the poll loop. Reset the core after the runs of every other
    // round of phases, so that the others start from done.
    failures = 0;
    captures = 0;
    for (run = 0; run < runs; run++) begin
      run_and_poll(run % POLL_PHASES);
      if ((run / POLL_PHASES) % 2 == 0) begin
        reset_after_run();
      end
    end

    if (failures == 0) begin
      $display("BIST STATUS SIM PASS: %0d runs, %0d captures, each in a state that a run or a reset leaves",
               runs, captures);
      $finish;
    end else begin
      $display("BIST STATUS SIM FAIL: %0d captures in states that no run has, over %0d runs", failures, runs);
      $fatal(1);
    end
  end

endmodule
