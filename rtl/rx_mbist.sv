// Memory BIST controller

module rx_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rx_hold,

  // handshake with the TAP
  input  logic             bist_start_req,
  output logic             bist_start_ack,

  // report hold and results
  output logic             bist_hold,
  output logic             bist_busy,
  output logic [1:0]       bist_code,
  output logic [19:0]      bist_pass,
  output logic [19:0][8:0] bist_fail_addr,

  // drive the macro BIST ports
  output logic             bist_en,
  output logic             bist_a_men,
  output logic             bist_b_men,
  output logic             bist_small_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [8:0]       bist_addr,
  output logic             bist_data,
  output logic             bist_check_a,
  output logic             bist_check_b,
  output logic             bist_check_small,
  output logic             bist_expect,
  input  logic [7:0]       bist_fail_a,
  input  logic [7:0]       bist_fail_b,
  input  logic [3:0]       bist_fail_small
);

  // name the sequence states
  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    RUN,
    DRAIN,
    QUIET,
    RELEASE,
    FINISH
  } state_t;

  state_t state;

  // Code the run state for the TAP so that every change flips one bit, because the two bits cross to TCK
  // through separate synchronizer flops.
  localparam logic [1:0] CODE_IDLE = 2'b00;
  localparam logic [1:0] CODE_BUSY = 2'b01;
  localparam logic [1:0] CODE_DONE = 2'b11;

  // synchronize the request from the TCK domain
  logic request;

  rx_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_start_req),
    .q     (request)
  );

  // Track the request level for three cycles after reset without starting, so that a request
  // that was pending across a core reset is acknowledged and dropped instead of starting a run.
  logic [1:0] settle_count;
  logic       settled;
  logic       start;

  assign settled = (settle_count == 2'd3);
  assign start = settled && request && !bist_start_ack && (state == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
      bist_start_ack <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 2'd1;
      end
      bist_start_ack <= request;
    end
  end

  // count March C- elements, addresses and operations
  logic [2:0] element;
  logic       second_op;
  logic [8:0] address_count;
  logic       port_b;

  logic       element_down;
  logic [8:0] address;
  logic       op_read;
  logic       op_write;
  logic       write_one;
  logic       read_one;
  logic       last_op;
  logic       last_address;
  logic       last_element;

  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign address = element_down ? ~address_count : address_count;
  assign op_read = (element != 3'd0) && !second_op;
  assign op_write = (element == 3'd0) || second_op;
  assign write_one = (element == 3'd1) || (element == 3'd3);
  assign read_one = (element == 3'd2) || (element == 3'd4);
  assign last_op = (element == 3'd0) || (element == 3'd5) || second_op;
  assign last_address = (address_count == 9'd511);
  assign last_element = (element == 3'd5);

  // step the sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_hold <= 1'b0;
      bist_en <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address_count <= 9'd0;
      port_b <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            bist_hold <= 1'b1;
            port_b <= 1'b0;
            state <= HOLD;
          end
        end

        // wait for the receiver hold, then switch the macros to their BIST ports
        HOLD: begin
          if (rx_hold) begin
            bist_en <= 1'b1;
            state <= RUN;
          end
        end

        RUN: begin
          if (last_op) begin
            second_op <= 1'b0;
            address_count <= address_count + 9'd1;
            if (last_address) begin
              if (last_element) begin
                element <= 3'd0;
                port_b <= 1'b1;
                if (port_b) begin
                  state <= DRAIN;
                end
              end else begin
                element <= element + 3'd1;
              end
            end
          end else begin
            second_op <= 1'b1;
          end
        end

        DRAIN: begin
          state <= QUIET;
        end

        // drop bist_en one cycle after the memory enables
        QUIET: begin
          bist_en <= 1'b0;
          state <= RELEASE;
        end

        RELEASE: begin
          bist_hold <= 1'b0;
          state <= FINISH;
        end

        // return to idle from FINISH and the unused code
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // issue one operation per cycle
  logic issue_expect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_a_men <= 1'b0;
      bist_b_men <= 1'b0;
      bist_small_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
      issue_expect <= 1'b0;
    end else if (state == RUN) begin
      bist_a_men <= !port_b;
      bist_b_men <= port_b;
      bist_small_men <= !port_b && !address[8];
      bist_wen <= op_write;
      bist_ren <= op_read;
      bist_addr <= address;
      bist_data <= write_one;
      issue_expect <= read_one;
    end else begin
      bist_a_men <= 1'b0;
      bist_b_men <= 1'b0;
      bist_small_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end
  end

  // delay read checks to the registered macro output
  logic       read_a_delayed;
  logic       read_b_delayed;
  logic       read_small_delayed;
  logic       expect_delayed;
  logic [8:0] address_delayed_1;
  logic [8:0] address_delayed_2;
  logic [8:0] address_delayed_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a_delayed <= 1'b0;
      read_b_delayed <= 1'b0;
      read_small_delayed <= 1'b0;
      expect_delayed <= 1'b0;
      bist_check_a <= 1'b0;
      bist_check_b <= 1'b0;
      bist_check_small <= 1'b0;
      bist_expect <= 1'b0;
      address_delayed_1 <= 9'd0;
      address_delayed_2 <= 9'd0;
      address_delayed_3 <= 9'd0;
    end else begin
      read_a_delayed <= bist_ren && bist_a_men;
      read_b_delayed <= bist_ren && bist_b_men;
      read_small_delayed <= bist_ren && bist_small_men;
      expect_delayed <= issue_expect;
      bist_check_a <= read_a_delayed;
      bist_check_b <= read_b_delayed;
      bist_check_small <= read_small_delayed;
      bist_expect <= expect_delayed;
      address_delayed_1 <= bist_addr;
      address_delayed_2 <= address_delayed_1;
      address_delayed_3 <= address_delayed_2;
    end
  end

  // record each port's first failing address
  logic [19:0] fail_now;
  logic [19:0] fail_seen;

  assign fail_now = {bist_fail_small, bist_fail_b, bist_fail_a};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_seen <= '0;
      bist_fail_addr <= '0;
    end else if (start) begin
      fail_seen <= '0;
      bist_fail_addr <= '0;
    end else begin
      for (int r = 0; r < 20; r++) begin
        if (fail_now[r] && !fail_seen[r]) begin
          fail_seen[r] <= 1'b1;
          bist_fail_addr[r] <= address_delayed_3;
        end
      end
    end
  end

  // report pass only once a complete run has ended
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_code <= CODE_IDLE;
      bist_pass <= '0;
    end else if (start) begin
      bist_busy <= 1'b1;
      bist_code <= CODE_BUSY;
      bist_pass <= '0;
    end else if (state == FINISH) begin
      bist_busy <= 1'b0;
      bist_code <= CODE_DONE;
      bist_pass <= ~(fail_seen | fail_now);
    end
  end

endmodule
