// Viterbi decoder for the K = 7 and K = 4 codes

module rx_viterbi
  import rx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rx_hold,
  input  logic               step_hold,
  input  logic               trace_hold,
  input  logic               byte_hold,
  input  logic               port_hold,
  input  logic               test_en,

  // decoder jobs from rx_demapper
  input  logic               dec_valid,
  output logic               dec_ready,
  input  logic [2:0]         dec_ch,
  input  logic               dec_bank,
  input  logic               dec_mode,
  input  logic               dec_coded,
  input  logic               dec_qpsk,
  input  logic               dec_phr,
  input  logic               dec_first,
  input  logic               dec_last,
  input  logic [7:0]         dec_count,
  input  logic [15:0]        dec_fsk_phr,
  input  logic [10:0]        dec_fsk_length,
  output logic               dec_release,

  // deinterleaver and context memory through rx_demapper
  output logic               vit_men,
  output logic               vit_wen,
  output logic [7:0]         vit_addr,
  output logic [31:0]        vit_din,
  input  logic [31:0]        vit_dout,

  // survivor memory
  output logic               surv_men,
  output logic               surv_wen,
  output logic               surv_ren,
  output logic [7:0]         surv_addr,
  output logic [63:0]        surv_din,
  input  logic [63:0]        surv_dout,

  // PHR feedback to rx_demod
  output logic               phr_valid,
  output logic [2:0]         phr_ch,
  output logic               phr_ok,
  output logic [10:0]        phr_length,
  output logic               phr_qpsk,

  // byte records to rx_host
  output logic               rec_valid,
  input  logic               rec_ready,
  output logic [2:0]         rec_ch,
  output logic [1:0]         rec_type,
  output logic [7:0]         rec_byte,
  output logic               rec_last,

  output logic               frame_pulse
);

  localparam logic [3:0] S_IDLE    = 4'd0;
  localparam logic [3:0] S_LOAD    = 4'd1;
  localparam logic [3:0] S_SEGMENT = 4'd2;
  localparam logic [3:0] S_SAVE    = 4'd3;
  localparam logic [3:0] S_BEST    = 4'd4;
  localparam logic [3:0] S_TRACE   = 4'd5;
  localparam logic [3:0] S_CHECK   = 4'd6;
  localparam logic [3:0] S_STATE   = 4'd7;
  localparam logic [3:0] S_HEADER  = 4'd8;
  localparam logic [3:0] S_PAYLOAD = 4'd9;
  localparam logic [3:0] S_DONE    = 4'd10;

  // Decoder constants, from model/fec.py
  localparam logic [8:0] TRACEBACK   = 9'd35;
  localparam logic [7:0] METRIC_INIT = 8'd32;
  localparam logic [7:0] TAIL_WORD   = 8'd17;
  localparam logic [7:0] STACK_BASE  = 8'hE0;
  localparam logic [7:0] BANK_WORDS  = 8'd24;
  localparam logic [7:0] HCS_POLY    = 8'h07;

  logic [3:0]  state;
  logic [4:0]  count;

  // job fields
  logic [2:0]  job_ch;
  logic        job_bank;
  logic        job_fsk;
  logic        job_coded;
  logic        job_qpsk;
  logic        job_phr;
  logic        job_first;
  logic        job_last;
  logic [7:0]  job_count;
  logic [10:0] job_fsk_length;
  logic        uncoded;
  logic        terminated;
  logic [7:0]  new_steps;
  logic [7:0]  context_base;
  logic [7:0]  bank_base;

  assign uncoded = job_fsk && !job_coded;
  assign terminated = job_last || job_phr || uncoded;
  assign new_steps = job_coded ? {1'b0, job_count[7:1]} : job_count;
  assign context_base = 8'd48 + 8'(job_ch) * 8'd26;
  assign bank_base = job_bank ? BANK_WORDS : 8'd0;

  // channel context
  logic [5:0]  tail_steps;
  logic [10:0] bytes_done;
  logic [10:0] frame_length;
  logic [7:0]  steps;
  logic [7:0]  decided;
  logic [8:0]  excess;
  logic [4:0]  stack_bytes;
  logic [11:0] bytes_sum;
  logic [10:0] bytes_after;
  logic [5:0]  tail_after;
  logic [23:0] phr_word;
  logic        header_ok;

  assign excess = {1'b0, steps} - TRACEBACK;
  assign stack_bytes = 5'((9'(decided) + 9'd7) >> 3);
  assign bytes_sum = {1'b0, bytes_done} + {7'd0, stack_bytes};
  assign bytes_after = job_phr ? 11'd0 : ((bytes_sum > {1'b0, frame_length}) ? frame_length : bytes_sum[10:0]);
  assign tail_after = terminated ? 6'd0 : 6'(steps - decided);

  // forward pass
  logic        second_segment;
  logic [1:0]  phase;
  logic [7:0]  issue_step;
  logic [7:0]  segment_end;
  logic        issue_go;
  logic        issue_tail;
  logic [3:0]  tail_word_index;
  logic [2:0]  tail_slot;
  logic [7:0]  new_index;
  logic [3:0]  ofdm_column;
  logic [3:0]  ofdm_row;
  logic [4:0]  word_a;
  logic [4:0]  word_b;
  logic [2:0]  select_a;
  logic [2:0]  select_b;

  assign segment_end = second_segment ? steps : decided;
  assign issue_go = state == S_SEGMENT && phase == 2'd0 && issue_step != segment_end;
  assign issue_tail = issue_step < {2'd0, tail_steps};

  // deinterleaver addresses of the step's two coded bits
  always_comb begin
    if (uncoded) begin
      word_a = new_index[7:3];
      word_b = new_index[7:3];
      select_a = new_index[2:0];
      select_b = new_index[2:0];
    end else if (job_fsk) begin
      word_a = {new_index[6:3], new_index[0]};
      word_b = {new_index[6:3], new_index[0]};
      select_a = {1'b0, new_index[2:1]};
      select_b = {1'b1, new_index[2:1]};
    end else if (job_qpsk) begin
      word_a = {ofdm_column, ofdm_row[3]};
      word_b = {ofdm_column + 4'd1, ofdm_row[3]};
      select_a = ofdm_row[2:0];
      select_b = ofdm_row[2:0];
    end else begin
      word_a = {1'b0, ofdm_column};
      word_b = {1'b0, ofdm_column + 4'd1};
      select_a = ofdm_row[2:0];
      select_b = ofdm_row[2:0];
    end
  end

  // pipeline stages of one step
  logic        s1_valid;
  logic        s1_tail;
  logic        s1_read_tail;
  logic [2:0]  s1_slot;
  logic [2:0]  s1_select_a;
  logic [2:0]  s1_select_b;
  logic [4:0]  s1_word_b;
  logic        s2_valid;
  logic        s2_tail;
  logic        s2_read_tail;
  logic [2:0]  s2_slot;
  logic [2:0]  s2_select_a;
  logic [2:0]  s2_select_b;
  logic        s3_valid;
  logic        s3_tail;
  logic [2:0]  s3_select_b;
  logic        s4_valid;
  logic        s5_valid;
  logic        s5_hard;
  logic        s6_valid;
  logic        s6_hard;
  logic [29:0] tail_word;
  logic [29:0] tail_data;
  logic [2:0]  soft_a;
  logic [2:0]  soft_b;
  logic [3:0][15:0] branch;
  logic [3:0][19:0] lean;
  logic [7:0]  stage4_step;
  logic [7:0]  write_step;
  logic [29:0] save_word;
  logic [2:0]  save_slot;
  logic [3:0]  save_index;
  logic        save_pending;
  logic        segment_idle;

  assign tail_data = s2_read_tail ? vit_dout[29:0] : tail_word;
  assign segment_idle = issue_step == segment_end && !s1_valid && !s2_valid && !s3_valid &&
                        !s4_valid && !s5_valid && !s6_valid && !save_pending;

  // Cost of the odd branch into a state less that of the even one, for each even-branch label
  function automatic logic [4:0] lean_of(input logic [2:0] first, input logic [2:0] second, input logic [1:0] label);
    logic [3:0] cost;
    cost = {1'b0, label[1] ? ~first : first} + {1'b0, label[0] ? ~second : second};
    return 5'd14 - {cost, 1'b0};
  endfunction

  // Load the branch costs into one kept copy for each group of 16 add-compare-select units, together with
  // a copy of the step flag that selects between a step and a rotation. A single register would need a
  // buffer tree ahead of the add-compare-select recursion, which closes in one cycle.
  logic [3:0]  acs_rotate;

  for (genvar g = 0; g < 4; g++) begin : g_acs_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        branch[g] <= '0;
        lean[g] <= '0;
      end else if (s4_valid) begin
        branch[g] <= {4'({1'b0, ~soft_a}) + 4'({1'b0, ~soft_b}),
                      4'({1'b0, ~soft_a}) + 4'({1'b0, soft_b}),
                      4'({1'b0, soft_a}) + 4'({1'b0, ~soft_b}),
                      4'({1'b0, soft_a}) + 4'({1'b0, soft_b})};
        lean[g] <= {lean_of(soft_a, soft_b, 2'd3), lean_of(soft_a, soft_b, 2'd2),
                    lean_of(soft_a, soft_b, 2'd1), lean_of(soft_a, soft_b, 2'd0)};
      end
    end

    // Mirror s5_valid inverted. The array only rotates in states where no step is in flight.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acs_rotate[g] <= 1'b1;
      end else begin
        acs_rotate[g] <= step_hold || state == S_IDLE || !s4_valid;
      end
    end
  end

  // Give each of the eight units that serve the K = 4 code its own kept copy of the code selection. The
  // copies follow dec_mode through every idle cycle, so they hold the job's code while it runs.
  logic [7:0]  acs_k4;

  for (genvar u = 0; u < 8; u++) begin : g_k4_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acs_k4[u] <= 1'b0;
      end else if (state == S_IDLE) begin
        acs_k4[u] <= dec_mode == MODE_FSK;
      end
    end
  end

  // Open the array's clock gate during reset and in the first cycle after it. A simulator applies an
  // asynchronous reset only at an edge, and rst_n can be low from power-up without ever falling, which
  // would leave the metrics behind a closed gate at their start values. In the cycle after reset the
  // array rotates zeros, so the metrics stay cleared.
  logic        reset_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_pending <= 1'b1;
    end else begin
      reset_pending <= 1'b0;
    end
  end

  // add-compare-select array
  logic        acs_step;
  logic        acs_shift;
  logic        acs_load;
  logic [31:0] acs_word;
  logic [31:0] head_word;
  logic [63:0] decisions;

  assign acs_step = s5_valid && job_coded;
  assign acs_shift = (state == S_LOAD && count >= 5'd3) || state == S_SAVE ||
                     (state == S_BEST && count <= 5'd15);
  assign acs_load = state == S_LOAD;
  assign acs_word = !job_first ? vit_dout :
                    (count == 5'd3) ? {METRIC_INIT, METRIC_INIT, METRIC_INIT, 8'd0} :
                    {METRIC_INIT, METRIC_INIT, METRIC_INIT, METRIC_INIT};

  // Clock the metric registers only on a step or a rotation
  logic        acs_clk;

  rx_clock_gate u_acs_gate (
    .clk       (clk),
    .enable    (reset_pending || acs_step || acs_shift),
    .test_en   (test_en),
    .gated_clk (acs_clk)
  );

  rx_viterbi_acs u_acs (
    .clk        (acs_clk),
    .rst_n      (rst_n),
    .k4         (acs_k4),
    .shift      (acs_rotate),
    .shift_load (acs_load),
    .shift_word (acs_word),
    .branch     (branch),
    .lean       (lean),
    .head_word  (head_word),
    .decisions  (decisions)
  );

  // best state of the last step
  logic [5:0]  best_state;

  rx_viterbi_best u_best (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (state != S_BEST),
    .word_valid (state == S_BEST && count <= 5'd15 && (!job_fsk || count < 5'd2)),
    .word_index (count[3:0]),
    .word       (head_word),
    .best_state (best_state)
  );

  // traceback
  logic [7:0]  trace_issue;
  logic        trace_issuing;
  logic        trace_gap;
  logic        trace_read;
  logic        return_1;
  logic        return_2;
  logic [7:0]  return_step;
  logic [5:0]  trace_state;
  logic        trace_bit;
  logic        trace_decision;
  logic [6:0]  assembly;
  logic [7:0]  assembly_next;
  logic        byte_pending;
  logic [7:0]  byte_value;
  logic [7:0]  byte_addr;

  assign trace_read = state == S_TRACE && trace_issuing && !trace_gap;
  assign trace_decision = surv_dout[trace_state];
  assign trace_bit = uncoded ? surv_dout[0] : (job_fsk ? trace_state[2] : trace_state[5]);
  assign assembly_next = (return_step[2:0] == 3'd7 || return_step == decided - 8'd1) ?
                         {7'd0, trace_bit} : {assembly[6:0], trace_bit};

  // PHR check
  function automatic logic [7:0] header_check(input logic [15:0] value);
    logic [7:0] crc;
    crc = 8'hFF;
    for (int j = 15; j >= 0; j--) begin
      if (crc[7] ^ value[j]) begin
        crc = {crc[6:0], 1'b0} ^ HCS_POLY;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  logic        phr_good;
  assign phr_good = header_check(phr_word[23:8]) == phr_word[7:0] && phr_word[23:20] == 4'd0;

  // record output
  logic [1:0]  header_total;
  logic [1:0]  header_count;
  logic [10:0] out_index;
  logic [1:0]  out_phase;
  logic [11:0] out_global;
  logic        out_stored;
  logic        payload_more;

  assign header_total = job_phr ? (header_ok ? 2'd3 : 2'd0) : ((job_fsk && job_first) ? 2'd2 : 2'd0);
  assign out_global = {1'b0, bytes_done} + {1'b0, out_index};
  assign out_stored = out_index < {6'd0, stack_bytes};
  assign payload_more = !job_phr && out_global < {1'b0, frame_length} && (out_stored || job_last);

  assign dec_ready = state == S_IDLE && !rx_hold;

  // job sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      count <= '0;
      job_ch <= '0;
      job_bank <= 1'b0;
      job_fsk <= 1'b0;
      job_coded <= 1'b0;
      job_qpsk <= 1'b0;
      job_phr <= 1'b0;
      job_first <= 1'b0;
      job_last <= 1'b0;
      job_count <= '0;
      job_fsk_length <= '0;
      tail_steps <= '0;
      bytes_done <= '0;
      frame_length <= '0;
      steps <= '0;
      decided <= '0;
      phr_word <= '0;
      header_ok <= 1'b0;
      second_segment <= 1'b0;
      dec_release <= 1'b0;
      phr_valid <= 1'b0;
      phr_ch <= '0;
      phr_ok <= 1'b0;
      phr_length <= '0;
      phr_qpsk <= 1'b0;
      frame_pulse <= 1'b0;
      header_count <= '0;
      out_index <= '0;
      out_phase <= '0;
      rec_valid <= 1'b0;
      rec_ch <= '0;
      rec_type <= REC_HEADER;
      rec_byte <= '0;
      rec_last <= 1'b0;
    end else if (rx_hold) begin
      state <= S_IDLE;
      dec_release <= 1'b0;
      phr_valid <= 1'b0;
      frame_pulse <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      dec_release <= 1'b0;
      phr_valid <= 1'b0;
      frame_pulse <= 1'b0;
      case (state)
        S_IDLE: begin
          count <= '0;
          if (dec_valid) begin
            job_ch <= dec_ch;
            job_bank <= dec_bank;
            job_fsk <= dec_mode == MODE_FSK;
            job_coded <= dec_coded;
            job_qpsk <= dec_qpsk;
            job_phr <= dec_phr;
            job_first <= dec_first;
            job_last <= dec_last;
            job_count <= dec_count;
            job_fsk_length <= dec_fsk_length;
            phr_word <= {dec_fsk_phr, 8'd0};
            second_segment <= 1'b0;
            state <= S_LOAD;
          end
        end

        // read the state word and the 16 metric words
        S_LOAD: begin
          count <= count + 5'd1;
          if (count == 5'd2) begin
            tail_steps <= job_first ? 6'd0 : vit_dout[5:0];
            bytes_done <= job_first ? 11'd0 : vit_dout[16:6];
            frame_length <= (job_fsk && job_first) ? job_fsk_length : vit_dout[27:17];
          end
          if (count == 5'd3) begin
            steps <= {2'd0, tail_steps} + new_steps;
          end
          if (count == 5'd4) begin
            decided <= terminated ? steps : (excess[8] ? 8'd0 : 8'(excess & 9'h0F8));
          end
          if (count == 5'd18) begin
            count <= '0;
            state <= (decided == 8'd0) ? S_SAVE : S_SEGMENT;
          end
        end

        S_SEGMENT: begin
          if (segment_idle) begin
            if (second_segment || terminated) begin
              dec_release <= 1'b1;
              state <= terminated ? S_TRACE : S_BEST;
            end else begin
              state <= S_SAVE;
            end
          end
        end

        // write the metrics at the start of the undecided tail
        S_SAVE: begin
          count <= count + 5'd1;
          if (count == 5'd15) begin
            count <= '0;
            second_segment <= 1'b1;
            state <= S_SEGMENT;
          end
        end

        S_BEST: begin
          count <= count + 5'd1;
          if (count == 5'd17) begin
            count <= '0;
            state <= S_TRACE;
          end
        end

        S_TRACE: begin
          if (!trace_issuing && !return_1 && !return_2 && !byte_pending && count != 5'd0) begin
            state <= job_phr ? S_CHECK : S_STATE;
          end
          count <= 5'd1;
          if (return_2 && job_phr && return_step < 8'd24) begin
            phr_word <= {trace_bit, phr_word[23:1]};
          end
        end

        S_CHECK: begin
          phr_valid <= 1'b1;
          phr_ch <= job_ch;
          phr_ok <= phr_good;
          phr_length <= phr_word[18:8];
          phr_qpsk <= phr_word[19];
          header_ok <= phr_good;
          frame_length <= phr_word[18:8];
          state <= S_STATE;
        end

        S_STATE: begin
          header_count <= '0;
          state <= S_HEADER;
        end

        S_HEADER: begin
          if (rec_valid) begin
            if (rec_ready) begin
              rec_valid <= 1'b0;
              header_count <= header_count + 2'd1;
            end
          end else if (header_count != header_total) begin
            rec_valid <= 1'b1;
            rec_ch <= job_ch;
            rec_type <= REC_HEADER;
            case (header_count)
              2'd0: rec_byte <= phr_word[23:16];
              2'd1: rec_byte <= phr_word[15:8];
              default: rec_byte <= phr_word[7:0];
            endcase
            rec_last <= header_count == header_total - 2'd1;
          end else begin
            out_index <= '0;
            out_phase <= '0;
            state <= S_PAYLOAD;
          end
        end

        // read each byte back from the stack and send it
        S_PAYLOAD: begin
          case (out_phase)
            2'd0: begin
              if (payload_more) begin
                out_phase <= 2'd1;
              end else begin
                state <= S_DONE;
              end
            end
            2'd1: begin
              out_phase <= 2'd2;
            end
            2'd2: begin
              rec_valid <= 1'b1;
              rec_ch <= job_ch;
              rec_type <= REC_PAYLOAD;
              rec_byte <= out_stored ? surv_dout[7:0] : 8'd0;
              rec_last <= out_global == {1'b0, frame_length} - 12'd1;
              out_phase <= 2'd3;
            end
            default: begin
              if (rec_ready) begin
                rec_valid <= 1'b0;
                out_index <= out_index + 11'd1;
                out_phase <= 2'd0;
              end
            end
          endcase
        end

        S_DONE: begin
          frame_pulse <= job_last && !job_phr;
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // step issue and pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      issue_step <= '0;
      tail_word_index <= '0;
      tail_slot <= '0;
      new_index <= '0;
      ofdm_column <= '0;
      ofdm_row <= '0;
      s1_valid <= 1'b0;
      s1_tail <= 1'b0;
      s1_read_tail <= 1'b0;
      s1_slot <= '0;
      s1_select_a <= '0;
      s1_select_b <= '0;
      s1_word_b <= '0;
      s2_valid <= 1'b0;
      s2_tail <= 1'b0;
      s2_read_tail <= 1'b0;
      s2_slot <= '0;
      s2_select_a <= '0;
      s2_select_b <= '0;
      s3_valid <= 1'b0;
      s3_tail <= 1'b0;
      s3_select_b <= '0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s5_hard <= 1'b0;
      s6_valid <= 1'b0;
      s6_hard <= 1'b0;
      tail_word <= '0;
      soft_a <= '0;
      soft_b <= '0;
      stage4_step <= '0;
      write_step <= '0;
      save_word <= '0;
      save_slot <= '0;
      save_index <= '0;
      save_pending <= 1'b0;
    end else if (step_hold || state == S_IDLE) begin
      phase <= '0;
      issue_step <= '0;
      tail_word_index <= '0;
      tail_slot <= '0;
      new_index <= '0;
      ofdm_column <= '0;
      ofdm_row <= '0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      stage4_step <= '0;
      write_step <= '0;
      save_slot <= '0;
      save_index <= '0;
      save_pending <= 1'b0;
    end else begin
      if (state == S_SEGMENT) begin
        phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      end else begin
        phase <= '0;
      end

      // stage 0, first read
      s1_valid <= issue_go;
      if (issue_go) begin
        issue_step <= issue_step + 8'd1;
        s1_tail <= issue_tail;
        s1_read_tail <= issue_tail && tail_slot == 3'd0;
        s1_slot <= tail_slot;
        s1_select_a <= select_a;
        s1_select_b <= select_b;
        s1_word_b <= word_b;
        if (issue_tail) begin
          if (tail_slot == 3'd4) begin
            tail_slot <= '0;
            tail_word_index <= tail_word_index + 4'd1;
          end else begin
            tail_slot <= tail_slot + 3'd1;
          end
        end else begin
          new_index <= new_index + 8'd1;
          if (ofdm_column == 4'd10) begin
            ofdm_column <= '0;
            ofdm_row <= ofdm_row + 4'd1;
          end else begin
            ofdm_column <= ofdm_column + 4'd2;
          end
        end
      end

      // stage 1, second read
      s2_valid <= s1_valid;
      s2_tail <= s1_tail;
      s2_read_tail <= s1_read_tail;
      s2_slot <= s1_slot;
      s2_select_a <= s1_select_a;
      s2_select_b <= s1_select_b;

      // stage 2, first soft value, or both from a tail word
      s3_valid <= s2_valid;
      s3_tail <= s2_tail;
      s3_select_b <= s2_select_b;
      if (s2_valid) begin
        if (s2_tail) begin
          tail_word <= tail_data;
          soft_a <= tail_data[6 * s2_slot +: 3];
          soft_b <= tail_data[6 * s2_slot + 3 +: 3];
        end else begin
          soft_a <= vit_dout[3 * s2_select_a +: 3];
        end
      end

      // stage 3, second soft value
      s4_valid <= s3_valid;
      if (s3_valid && !s3_tail) begin
        soft_b <= job_coded ? vit_dout[3 * s3_select_b +: 3] : 3'd0;
      end

      // stage 4, the tail copy
      s5_valid <= s4_valid;
      if (s4_valid) begin
        s5_hard <= soft_a[2];
        stage4_step <= stage4_step + 8'd1;
        if (second_segment) begin
          // Write the slot through a constant index to keep the Yosys netlist free of negative shifts
          for (int slot = 0; slot < 5; slot++) begin
            if (save_slot == 3'(slot)) begin
              save_word[6 * slot +: 6] <= {soft_b, soft_a};
            end
          end
          if (save_slot == 3'd4 || stage4_step == steps - 8'd1) begin
            save_slot <= '0;
            save_pending <= 1'b1;
          end else begin
            save_slot <= save_slot + 3'd1;
          end
        end
      end

      // stage 5, step the array and write a full tail word
      s6_valid <= s5_valid;
      s6_hard <= s5_hard;
      if (save_pending) begin
        save_pending <= 1'b0;
        save_index <= save_index + 4'd1;
      end

      // stage 6, decision write
      if (s6_valid) begin
        write_step <= write_step + 8'd1;
      end

    end
  end

  // traceback and byte stack
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_issue <= '0;
      trace_issuing <= 1'b0;
      trace_gap <= 1'b0;
      return_1 <= 1'b0;
      return_2 <= 1'b0;
      return_step <= '0;
      trace_state <= '0;
      byte_pending <= 1'b0;
    end else if (trace_hold || state != S_TRACE) begin
      trace_issue <= steps - 8'd1;
      trace_issuing <= 1'b1;
      trace_gap <= 1'b0;
      return_1 <= 1'b0;
      return_2 <= 1'b0;
      return_step <= steps - 8'd1;
      trace_state <= terminated ? 6'd0 : best_state;
      byte_pending <= 1'b0;
    end else begin
      return_1 <= trace_read;
      return_2 <= return_1;
      if (trace_read) begin
        trace_gap <= trace_issue[2:0] == 3'd0;
        if (trace_issue == 8'd0) begin
          trace_issuing <= 1'b0;
        end else begin
          trace_issue <= trace_issue - 8'd1;
        end
      end else begin
        trace_gap <= 1'b0;
        if (byte_pending) begin
          byte_pending <= 1'b0;
        end
      end

      if (return_2) begin
        return_step <= return_step - 8'd1;
        trace_state <= job_fsk ? {3'd0, trace_state[1:0], trace_decision} : {trace_state[4:0], trace_decision};
        if (return_step < decided && return_step[2:0] == 3'd0) begin
          byte_pending <= 1'b1;
        end
      end
    end
  end

  // Assemble the bytes in a process of their own with their own hold copy, so that the traceback's clear
  // select, which loads about 30 registers, does not also stand ahead of the byte registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly <= '0;
      byte_value <= '0;
      byte_addr <= '0;
    end else if (!byte_hold && state == S_TRACE && return_2 && return_step < decided) begin
      assembly <= assembly_next[6:0];
      if (return_step[2:0] == 3'd0) begin
        byte_value <= assembly_next;
        byte_addr <= STACK_BASE + {3'd0, return_step[7:3]};
      end
    end
  end

  // memory ports
  always_comb begin
    vit_men = 1'b0;
    vit_wen = 1'b0;
    vit_addr = '0;
    vit_din = '0;
    case (state)
      S_LOAD: begin
        vit_men = count <= 5'd16;
        vit_addr = context_base + 8'(count);
      end
      S_SEGMENT: begin
        if (issue_go && (!issue_tail || tail_slot == 3'd0)) begin
          vit_men = 1'b1;
          vit_addr = issue_tail ? context_base + TAIL_WORD + 8'(tail_word_index) : bank_base + 8'(word_a);
        end else if (s1_valid && !s1_tail && job_coded) begin
          vit_men = 1'b1;
          vit_addr = bank_base + 8'(s1_word_b);
        end else if (save_pending) begin
          vit_men = 1'b1;
          vit_wen = 1'b1;
          vit_addr = context_base + TAIL_WORD + 8'(save_index);
          vit_din = {2'd0, save_word};
        end
      end
      S_SAVE: begin
        vit_men = 1'b1;
        vit_wen = 1'b1;
        vit_addr = context_base + 8'd1 + 8'(count);
        vit_din = head_word;
      end
      S_STATE: begin
        vit_men = 1'b1;
        vit_wen = 1'b1;
        vit_addr = context_base;
        vit_din = {4'd0, frame_length, bytes_after, tail_after};
      end
      default: begin
      end
    endcase
    if (port_hold) begin
      vit_men = 1'b0;
    end
  end

  always_comb begin
    surv_men = 1'b0;
    surv_wen = 1'b0;
    surv_addr = '0;
    surv_din = '0;
    if (state == S_SEGMENT && s6_valid) begin
      surv_men = 1'b1;
      surv_wen = 1'b1;
      surv_addr = write_step;
      surv_din = uncoded ? {64{s6_hard}} : decisions;
    end else if (trace_read) begin
      surv_men = 1'b1;
      surv_addr = trace_issue;
    end else if (state == S_TRACE && byte_pending) begin
      surv_men = 1'b1;
      surv_wen = 1'b1;
      surv_addr = byte_addr;
      surv_din = {56'd0, byte_value};
    end else if (state == S_PAYLOAD && out_phase == 2'd0 && payload_more && out_stored) begin
      surv_men = 1'b1;
      surv_addr = STACK_BASE + 8'(out_index);
    end
    if (port_hold) begin
      surv_men = 1'b0;
    end
  end

  assign surv_ren = surv_men && !surv_wen;

  // Check that the three port users of a step never meet in one cycle
  always_ff @(posedge clk) begin
    if (state == S_SEGMENT) begin
      assert (!(issue_go && s1_valid) && !(s1_valid && save_pending && job_coded && !s1_tail))
        else $error("%m: context port requests collide");
    end
  end

endmodule
