// Frame job runner

module rx_demod
  import rx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rx_hold,
  input  logic               test_en,

  // frame jobs from rx_detector
  input  logic               job_valid,
  output logic               job_ready,
  input  logic [2:0]         job_ch,
  input  logic               job_mode,
  input  logic [23:0]        job_start,
  input  logic [11:0]        job_cfo,
  input  logic               job_coded,
  input  logic [10:0]        job_length,
  input  logic [15:0]        job_phr,

  // write progress from rx_capture
  input  logic               wr_valid,
  input  logic [2:0]         wr_ch,
  input  logic [23:0]        wr_count,

  // history reads through rx_capture
  output logic               dem_rd_req,
  output logic [2:0]         dem_rd_ch,
  output logic [8:0]         dem_rd_addr,
  input  logic               dem_rd_gnt,
  input  logic               dem_rd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        dem_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // symbol steps and samples to rx_fft
  output logic               fft_start,
  output logic [2:0]         fft_ch,
  output logic               fft_ltf,
  output logic               fft_in_valid,
  output logic signed [11:0] fft_in_re,
  output logic signed [11:0] fft_in_im,
  output logic [6:0]         fft_in_phase,
  output logic signed [5:0]  fft_slope,
  input  logic               fft_done,

  // tone items from rx_fft
  input  logic               fft_out_valid,
  output logic               fft_out_ready,
  input  logic signed [11:0] fft_out_y_re,
  input  logic signed [11:0] fft_out_y_im,
  input  logic signed [7:0]  fft_out_h_re,
  input  logic signed [7:0]  fft_out_h_im,
  input  logic               fft_out_last,

  // soft items to rx_demapper
  output logic               dm_valid,
  input  logic               dm_ready,
  output logic [2:0]         dm_ch,
  output logic               dm_mode,
  output logic               dm_phr,
  output logic               dm_first,
  output logic               dm_sym_last,
  output logic               dm_frame_last,
  output logic               dm_qpsk,
  output logic               dm_coded,
  output logic signed [11:0] dm_y_re,
  output logic signed [11:0] dm_y_im,
  output logic signed [7:0]  dm_h_re,
  output logic signed [7:0]  dm_h_im,
  output logic [15:0]        dm_fsk_phr,
  output logic [10:0]        dm_fsk_length,

  // PHR feedback from rx_viterbi
  input  logic               phr_valid,
  input  logic [2:0]         phr_ch,
  input  logic               phr_ok,
  input  logic [10:0]        phr_length,
  input  logic               phr_qpsk,

  // status records to rx_host
  output logic               stat_valid,
  output logic [2:0]         stat_ch,
  output logic [15:0]        stat_record
);

  typedef enum logic [3:0] {
    D_SCAN_SELECT,
    D_SCAN_LOAD,
    D_SCAN_CHECK,
    D_SETUP,
    D_OFDM_READ,
    D_OFDM_WAIT,
    D_FSK_READ,
    D_FSK_WAIT,
    D_FINE_READ,
    D_FINE_WAIT,
    D_FINE_ANGLE
  } state_t;

  localparam logic [1:0]  KIND_LTF = 2'd0;
  localparam logic [1:0]  KIND_PHR = 2'd1;
  localparam logic [1:0]  KIND_DATA = 2'd2;
  localparam logic [1:0]  KIND_FINE = 2'd3;
  localparam logic [4:0]  FSK_BLOCK_BITS = 5'd16;
  localparam logic [7:0]  STATUS_LOST = 8'd1;
  localparam logic [7:0]  STATUS_PHR_ERROR = 8'd2;
  localparam logic [7:0]  LOST_OVERWRITTEN = 8'd0;
  localparam logic [7:0]  LOST_BUSY = 8'd1;
  localparam int          ITEM_W = 77;
  localparam int          CONTEXT_W = 134;

  // place of the next FSK bit boundary within its sample, in thirds
  function automatic logic [1:0] next_third(input logic [1:0] third, input logic signed [1:0] move);
    logic [2:0] sum;
    sum = 3'(third) + 3'd2 - 3'(move);
    next_third = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Frame contexts, one per channel. The info field holds the OFDM phase, or the FSK PHR and length, and the
  // drift field the OFDM timing drift, or the FSK bit timing loop.
  logic        ctx_active [8];
  logic        ctx_mode [8];
  logic        ctx_wait [8];
  logic [1:0]  ctx_kind [8];
  logic [23:0] ctx_pos [8];
  logic [26:0] ctx_info [8];
  logic [11:0] ctx_cfo [8];
  logic [14:0] ctx_left [8];
  logic        ctx_qpsk [8];
  logic        ctx_coded [8];
  logic [1:0]  ctx_third [8];
  logic        ctx_first [8];
  logic [21:0] ctx_drift [8];
  logic [23:0] written [8];

  // The context at the pointer is copied into registers in D_SCAN_SELECT and used from there on, so that
  // no context multiplexer sits behind the pointer. A copy goes stale only where a new job or a decoded PHR
  // arrives for a channel that has no step to run, and the next pass finds the change.
  state_t      state;
  logic [2:0]  pointer;
  logic [7:0]  pointer_hot;
  logic [CONTEXT_W-1:0] context_word [8];
  logic [CONTEXT_W-1:0] context_choice;
  logic        selected_active;
  logic        selected_mode;
  logic        selected_wait;
  logic [1:0]  selected_kind;
  logic [23:0] selected_pos;
  logic [26:0] selected_info;
  logic [14:0] selected_left;
  logic        selected_qpsk;
  logic        selected_coded;
  logic [1:0]  selected_third;
  logic        selected_first;
  logic [11:0] selected_cfo;
  logic [21:0] selected_drift;
  logic [23:0] selected_written;
  logic [11:0] selected_phase;

  assign selected_phase = selected_info[11:0];

  // readiness and overrun of the candidate step
  logic        candidate_active;
  logic [23:0] candidate_age;
  logic [23:0] ready_age;
  logic [23:0] lost_age;
  logic        candidate_ready;
  logic        candidate_lost;
  logic        training;
  logic        feedback_take;
  logic        phr_error;
  logic        status_lost;
  logic        job_busy;
  logic        job_take;
  logic        job_drop;
  logic        drop_pending;
  logic [2:0]  drop_ch;
  logic        eligible;
  logic        step_ready;
  logic        start_step;
  logic [2:0]  scan_count;
  logic        ofdm_found;
  logic [2:0]  ofdm_channel;
  logic [7:0]  ofdm_hot;
  logic        ofdm_take;

  assign training = selected_kind == KIND_FINE || selected_kind == KIND_LTF;
  assign ready_age = (selected_mode == MODE_FSK) ? 24'd432 : training ? 24'd320 : 24'd160;
  assign lost_age = (selected_mode == MODE_FSK) ? 24'd496 : training ? 24'd544 : 24'd512;
  assign candidate_ready = !candidate_age[23] && candidate_age >= ready_age;
  assign candidate_lost = !candidate_age[23] && candidate_age > lost_age;
  assign feedback_take = phr_valid && ctx_active[phr_ch] && ctx_wait[phr_ch];
  assign phr_error = feedback_take && !phr_ok;
  assign eligible = candidate_active && selected_active && !selected_wait;
  assign step_ready = eligible && !candidate_lost && candidate_ready;
  assign start_step = state == D_SCAN_CHECK && step_ready && (selected_mode == MODE_FSK || ofdm_take);
  assign status_lost = state == D_SCAN_CHECK && eligible && candidate_lost && !feedback_take && !drop_pending;

  // step registers
  logic        step_busy;
  logic [2:0]  step_ch;
  logic        step_mode;
  logic [1:0]  step_kind;
  logic        step_fft;
  logic        step_fine;
  logic        step_moves;
  logic        step_shrinks;
  logic        step_last;
  logic        step_qpsk;
  logic        step_end;
  logic        first_pending;
  logic [8:0]  read_count;
  logic        read_last;
  logic [8:0]  read_base;
  logic [11:0] read_phase;
  logic [11:0] second_phase;
  logic [11:0] start_phase;
  logic [11:0] advance_phase;
  logic [8:0]  read_address;
  logic [11:0] sample_phase;
  logic        pair_reads;
  logic        read_ready;
  logic        push;
  logic        request_free;
  logic        request_ready;
  logic        request_clock;
  logic        read_grant;
  logic [6:0]  next_index;
  logic        next_bit_end;
  logic        next_block_end;
  logic        next_bit_long;
  logic        next_head;
  logic        next_tail;
  logic [6:0]  request_index;
  logic        request_bit_end;
  logic        request_block_end;
  logic        request_bit_long;
  logic        request_head;
  logic        request_tail;
  logic [8:0]  spare_addr;
  logic [6:0]  spare_index;
  logic        spare_bit_end;
  logic        spare_block_end;
  logic        spare_bit_long;
  logic        spare_head;
  logic        spare_tail;
  logic [23:0] finish_pos;
  logic [11:0] finish_phase;

  // clock drift of the symbol
  logic               step_drifts;
  logic               step_tracks;
  logic [14:0]        step_used;
  logic signed [19:0] drift_step;
  logic signed [22:0] drift_next;
  logic signed [1:0]  drift_carry;
  logic [11:0]        drift_phase;
  logic [21:0]        finish_drift;
  logic [14:0] finish_left;
  logic [23:0] fsk_position;
  logic [1:0]  fsk_third;
  logic [4:0]  fsk_sample;
  logic [4:0]  fsk_bit;
  logic [4:0]  fsk_block_bits;
  logic        fsk_bit_end;
  logic        fsk_block_end;
  logic        fsk_pending;

  // read return and FSK integration
  logic [2:0]         return_valid;
  logic [6:0]         return_index [3];
  logic [2:0]         return_bit_end;
  logic [2:0]         return_block_end;
  logic [2:0]         return_bit_long;
  logic [2:0]         return_head;
  logic [2:0]         return_tail;
  logic               sample_valid;
  logic [31:3]        sample_word;
  logic [6:0]         sample_index;
  logic               sample_bit_end;
  logic               sample_block_end;
  logic               sample_bit_long;
  logic               sample_head;
  logic               sample_tail;
  logic signed [11:0] fsk_sum;
  logic signed [11:0] fsk_total;
  logic signed [11:0] fsk_cfo;
  logic signed [9:0]  fsk_short_offset;
  logic signed [9:0]  fsk_long_offset;
  logic signed [16:0] fsk_short_product;
  logic signed [16:0] fsk_long_product;
  logic               fsk_out_valid;
  logic signed [11:0] fsk_out_y;
  logic               fsk_out_block_end;
  logic               fsk_out_frame_end;

  // FSK bit timing
  logic               fsk_long;
  logic signed [7:0]  fsk_value;
  logic signed [7:0]  fsk_head;
  logic signed [7:0]  fsk_tail_sum;
  logic signed [7:0]  fsk_tail;
  logic signed [9:0]  fsk_edge;
  logic signed [9:0]  fsk_edge_offset;
  logic signed [16:0] fsk_edge_product;
  logic signed [9:0]  fsk_loop;
  logic signed [9:0]  fsk_loop_sum;
  logic               fsk_previous;
  logic               fsk_previous_valid;
  logic               fsk_decision;
  logic signed [1:0]  fsk_move;
  logic               track_pending;
  logic [21:0]        fsk_track;

  // item buffer towards rx_demapper
  logic               item_in_valid;
  logic               item_ready;
  logic               item_take;
  logic               item_clock;
  logic [ITEM_W-1:0]  item_next;
  logic [ITEM_W-1:0]  item_out;
  logic [ITEM_W-1:0]  item_spare;

  // LTF phase turn for the fine carrier offset
  logic               fine_second;
  logic               first_negative_i;
  logic               first_negative_q;
  logic               same_ii;
  logic               same_qq;
  logic               same_iq;
  logic               same_qi;
  logic signed [8:0]  fine_re;
  logic signed [8:0]  fine_im;
  logic               fine_start;
  logic               fine_done;
  logic [11:0]        fine_turn;
  logic signed [12:0] fine_residual;
  logic signed [11:0] fine_step;
  logic [11:0]        fine_cfo;

  // Select the context at the pointer with a one-hot copy of the pointer, as an AND-OR over the channels.
  always_comb begin
    context_choice = '0;
    for (int c = 0; c < 8; c++) begin
      context_word[c] = {ctx_active[c], ctx_mode[c], ctx_wait[c], ctx_kind[c], ctx_pos[c], ctx_info[c],
                         ctx_left[c], ctx_qpsk[c], ctx_coded[c], ctx_third[c], ctx_first[c], ctx_cfo[c],
                         ctx_drift[c], written[c]};
      context_choice = context_choice | ({CONTEXT_W{pointer_hot[c]}} & context_word[c]);
    end
  end

  // copy the context at the pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_active <= 1'b0;
      selected_mode <= MODE_OFDM;
      selected_wait <= 1'b0;
      selected_kind <= KIND_LTF;
      selected_pos <= '0;
      selected_info <= '0;
      selected_left <= '0;
      selected_qpsk <= 1'b0;
      selected_coded <= 1'b0;
      selected_third <= '0;
      selected_first <= 1'b0;
      selected_cfo <= '0;
      selected_drift <= '0;
      selected_written <= '0;
    end else if (state == D_SCAN_SELECT) begin
      {selected_active, selected_mode, selected_wait, selected_kind, selected_pos, selected_info, selected_left,
       selected_qpsk, selected_coded, selected_third, selected_first, selected_cfo, selected_drift,
       selected_written} <= context_choice;
    end
  end

  // Accept every job one cycle after it is offered, so that a channel with a frame under way never holds
  // the jobs of the others. Such a channel drops its new job with a status record and keeps its frame.
  // The ready register waits while a drop record is pending, because the record register has one slot.
  // The busy flag is registered with it, which keeps the context lookup off the context enables. A frame
  // that ends in that cycle still counts as busy, and only a job that the model marks as timing-dependent
  // can meet it.
  assign job_take = job_valid && job_ready && !job_busy;
  assign job_drop = job_valid && job_ready && job_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_ready <= 1'b0;
      job_busy <= 1'b0;
    end else if (rx_hold) begin
      job_ready <= 1'b0;
      job_busy <= 1'b0;
    end else begin
      job_ready <= job_valid && !job_ready && !drop_pending;
      job_busy <= ctx_active[job_ch] || (step_busy && step_ch == job_ch);
    end
  end

  // phase at the window start and per step, in units of 2 pi / 4096
  always_comb begin
    if (selected_kind == KIND_LTF) begin
      start_phase = selected_phase + (selected_cfo << 5) + (selected_cfo << 4);
    end else begin
      start_phase = selected_phase + (selected_cfo << 4);
    end
    if (step_kind == KIND_LTF) begin
      advance_phase = (selected_cfo << 8) + (selected_cfo << 6);
    end else begin
      advance_phase = (selected_cfo << 7) + (selected_cfo << 5);
    end
  end

  // history address and phase of the next read, LTF repetitions in pairs
  assign second_phase = read_phase + (selected_cfo << 7);
  assign pair_reads = step_kind == KIND_LTF || step_kind == KIND_FINE;

  always_comb begin
    if (step_mode == MODE_FSK) begin
      read_address = fsk_position[8:0];
      sample_phase = read_phase;
    end else if (pair_reads && read_count[0]) begin
      read_address = read_base + {1'b0, read_count[8:1]} + 9'd128;
      sample_phase = second_phase;
    end else if (pair_reads) begin
      read_address = read_base + {1'b0, read_count[8:1]};
      sample_phase = read_phase;
    end else begin
      read_address = read_base + read_count;
      sample_phase = read_phase;
    end
  end

  assign read_last = read_count == ((step_kind == KIND_LTF || step_kind == KIND_FINE) ? 9'd255 : 9'd127);
  // A bit has 27 samples when its start boundary, less the move, lies a third or more into its sample.
  assign fsk_long = fsk_move == -2'sd1 || (fsk_move == 2'sd0 && fsk_third != 2'd0)
                    || (fsk_move == 2'sd1 && fsk_third == 2'd2);
  assign fsk_bit_end = fsk_sample == (fsk_long ? 5'd26 : 5'd25);
  assign fsk_block_end = fsk_bit_end && fsk_bit == fsk_block_bits - 5'd1;

  // An FSK bit may only end while no other bit end is under way and the output register is free, because
  // history reads cannot stall.
  assign fsk_pending = fsk_out_valid || (dem_rd_req && request_bit_end) || (!request_ready && spare_bit_end)
                       || return_bit_end != 3'b000 || (sample_valid && sample_bit_end) || track_pending;

  // OFDM reads come every other cycle at most, so that rx_fft can derotate each sample in two cycles.
  assign read_ready = (state == D_OFDM_READ && !dem_rd_req)
                      || state == D_FINE_READ
                      || (state == D_FSK_READ && !(fsk_bit_end && fsk_pending));
  assign push = request_ready && read_ready;
  assign read_grant = dem_rd_req && dem_rd_gnt;
  assign request_free = !dem_rd_req || dem_rd_gnt;

  assign step_end = (state == D_OFDM_WAIT && fft_done)
                    || (state == D_FINE_ANGLE && fine_done)
                    || (state == D_FSK_WAIT && !dem_rd_req && request_ready && return_valid == 3'b000
                        && !sample_valid && !fsk_out_valid && !track_pending);
  assign fine_start = state == D_FINE_WAIT && !dem_rd_req && request_ready && return_valid == 3'b000
                      && !sample_valid;

  // scheduler
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= D_SCAN_SELECT;
      pointer <= '0;
      pointer_hot <= 8'd1;
      scan_count <= '0;
      ofdm_found <= 1'b0;
      ofdm_channel <= '0;
      ofdm_hot <= 8'd1;
      ofdm_take <= 1'b0;
      candidate_active <= 1'b0;
      step_busy <= 1'b0;
      fft_start <= 1'b0;
    end else if (rx_hold) begin
      state <= D_SCAN_SELECT;
      pointer <= '0;
      pointer_hot <= 8'd1;
      scan_count <= '0;
      ofdm_found <= 1'b0;
      ofdm_channel <= '0;
      ofdm_hot <= 8'd1;
      ofdm_take <= 1'b0;
      candidate_active <= 1'b0;
      step_busy <= 1'b0;
      fft_start <= 1'b0;
    end else begin
      fft_start <= 1'b0;
      case (state)
        D_SCAN_SELECT: begin
          state <= D_SCAN_LOAD;
        end

        D_SCAN_LOAD: begin
          candidate_active <= selected_active && !selected_wait;
          state <= D_SCAN_CHECK;
        end

        // Take a ready FSK block at once, and an OFDM symbol only after a full pass found no FSK block.
        D_SCAN_CHECK: begin
          state <= D_SCAN_SELECT;
          if (start_step) begin
            step_busy <= 1'b1;
            ofdm_take <= 1'b0;
            ofdm_found <= 1'b0;
            scan_count <= '0;
            state <= D_SETUP;
          end else if (ofdm_take) begin
            ofdm_take <= 1'b0;
            ofdm_found <= 1'b0;
            scan_count <= '0;
            pointer <= pointer + 3'd1;
            pointer_hot <= {pointer_hot[6:0], pointer_hot[7]};
          end else begin
            if (step_ready && !ofdm_found) begin
              ofdm_found <= 1'b1;
              ofdm_channel <= pointer;
              ofdm_hot <= pointer_hot;
            end
            scan_count <= scan_count + 3'd1;
            if (scan_count == 3'd7 && (ofdm_found || step_ready)) begin
              ofdm_take <= 1'b1;
              pointer <= ofdm_found ? ofdm_channel : pointer;
              pointer_hot <= ofdm_found ? ofdm_hot : pointer_hot;
            end else begin
              pointer <= pointer + 3'd1;
              pointer_hot <= {pointer_hot[6:0], pointer_hot[7]};
            end
          end
        end

        D_SETUP: begin
          if (step_mode == MODE_FSK) begin
            state <= D_FSK_READ;
          end else if (step_kind == KIND_FINE) begin
            state <= D_FINE_READ;
          end else begin
            fft_start <= 1'b1;
            state <= D_OFDM_READ;
          end
        end

        D_OFDM_READ: begin
          if (push && read_last) begin
            state <= D_OFDM_WAIT;
          end
        end

        D_FSK_READ: begin
          if (push && fsk_block_end) begin
            state <= D_FSK_WAIT;
          end
        end

        D_FINE_READ: begin
          if (push && read_last) begin
            state <= D_FINE_WAIT;
          end
        end

        D_FINE_WAIT: begin
          if (fine_start) begin
            state <= D_FINE_ANGLE;
          end
        end

        D_OFDM_WAIT, D_FSK_WAIT, D_FINE_ANGLE: begin
          if (step_end) begin
            step_busy <= 1'b0;
            pointer <= pointer + 3'd1;
            pointer_hot <= {pointer_hot[6:0], pointer_hot[7]};
            state <= D_SCAN_SELECT;
          end
        end

        default: begin
          state <= D_SCAN_SELECT;
        end
      endcase
    end
  end

  // step data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_age <= '0;
      step_ch <= '0;
      step_mode <= MODE_OFDM;
      step_kind <= KIND_LTF;
      step_fft <= 1'b0;
      step_fine <= 1'b0;
      step_moves <= 1'b0;
      step_shrinks <= 1'b0;
      step_last <= 1'b0;
      step_qpsk <= 1'b0;
      fft_ltf <= 1'b0;
      read_count <= '0;
      read_base <= '0;
      read_phase <= '0;
      fsk_position <= '0;
      fsk_third <= '0;
      fsk_sample <= '0;
      fsk_bit <= '0;
      fsk_block_bits <= '0;
      step_drifts <= 1'b0;
      step_tracks <= 1'b0;
      step_used <= '0;
      drift_step <= '0;
      drift_next <= '0;
      fft_slope <= '0;
    end else begin
      if (state == D_SCAN_LOAD) begin
        candidate_age <= selected_written - selected_pos;
        drift_step <= (20'(signed'(selected_cfo)) <<< 8) - (20'(signed'(selected_cfo)) <<< 2);
      end
      if (state == D_SCAN_CHECK) begin
        step_ch <= pointer;
        step_mode <= selected_mode;
        step_kind <= selected_kind;
        step_fft <= selected_mode == MODE_OFDM && selected_kind != KIND_FINE;
        step_fine <= selected_mode == MODE_OFDM && selected_kind == KIND_FINE;
        step_moves <= selected_mode == MODE_FSK || selected_kind != KIND_FINE;
        step_shrinks <= selected_mode == MODE_FSK || selected_kind == KIND_DATA;
        step_qpsk <= selected_qpsk && selected_kind == KIND_DATA;
        step_last <= selected_kind == KIND_DATA && selected_left <= (selected_qpsk ? 15'd96 : 15'd48);
        fft_ltf <= selected_kind == KIND_LTF;
        read_count <= '0;
        read_phase <= start_phase;
        read_base <= selected_pos[8:0] + (training ? 9'd48 : 9'd16);
        fsk_position <= selected_pos;
        fsk_third <= selected_third;
        fsk_sample <= '0;
        fsk_bit <= '0;
        fsk_block_bits <= (selected_left < 15'(FSK_BLOCK_BITS)) ? selected_left[4:0] : FSK_BLOCK_BITS;
        step_drifts <= selected_mode == MODE_OFDM && (selected_kind == KIND_PHR || selected_kind == KIND_DATA);
        step_tracks <= selected_mode == MODE_FSK || selected_kind == KIND_PHR || selected_kind == KIND_DATA;

        // bits that the step consumes, ready ahead of its end
        if (selected_mode == MODE_FSK) begin
          step_used <= (selected_left < 15'(FSK_BLOCK_BITS)) ? selected_left : 15'(FSK_BLOCK_BITS);
        end else begin
          step_used <= (selected_qpsk && selected_kind == KIND_DATA) ? 15'd96 : 15'd48;
        end
        drift_next <= 23'(signed'(selected_drift)) + 23'(drift_step);
      end

      // move the window by the whole samples of drift, and send the rest as a tone slope
      if (state == D_SETUP) begin
        read_base <= read_base - 9'(drift_carry);
        read_phase <= read_phase + drift_phase;
        fft_slope <= step_drifts ? 6'((23'(signed'(drift_next[21:0])) + 23'sd65536) >>> 17) : 6'sd0;
      end
      if (push && state == D_FINE_READ) begin
        read_count <= read_count + 9'd1;
      end
      if (push && state == D_OFDM_READ) begin
        read_count <= read_count + 9'd1;
        if (step_kind != KIND_LTF || read_count[0]) begin
          read_phase <= read_phase + selected_cfo;
        end
      end
      if (push && state == D_FSK_READ) begin
        fsk_position <= fsk_position + 24'd1;
        if (fsk_bit_end) begin
          fsk_sample <= '0;
          fsk_third <= next_third(fsk_third, fsk_move);
          fsk_bit <= fsk_bit + 5'd1;
        end else begin
          fsk_sample <= fsk_sample + 5'd1;
        end
      end
    end
  end

  assign fft_ch = step_ch;

  // A drift of 2^21 or more either way moves the window one sample earlier or later, and wraps.
  always_comb begin
    drift_carry = 2'sd0;
    if (step_drifts && drift_next[22:21] == 2'b01) begin
      drift_carry = 2'sd1;
    end else if (step_drifts && drift_next[22:21] == 2'b10) begin
      drift_carry = -2'sd1;
    end
  end

  // phase change of the moved window
  always_comb begin
    if (drift_carry == 2'sd1) begin
      drift_phase = -selected_cfo;
    end else if (drift_carry == -2'sd1) begin
      drift_phase = selected_cfo;
    end else begin
      drift_phase = '0;
    end
  end

  // request fields of the next read
  assign next_index = 7'((sample_phase + 12'd16) >> 5);
  assign next_bit_end = state == D_FSK_READ && fsk_bit_end;
  assign next_block_end = state == D_FSK_READ && fsk_block_end;
  assign next_bit_long = fsk_long;
  assign next_head = fsk_sample < 5'd4;
  assign next_tail = fsk_sample >= (fsk_long ? 5'd23 : 5'd22);

  // Hold a read request in registers until it is granted, with the derotation index and the FSK bit marks
  // of its sample beside it. A spare register takes the next read while the request waits, so that the
  // grant reaches only a clock gate and a few control flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dem_rd_req <= 1'b0;
      request_ready <= 1'b1;
    end else if (rx_hold) begin
      dem_rd_req <= 1'b0;
      request_ready <= 1'b1;
    end else if (request_free) begin
      dem_rd_req <= !request_ready || push;
      request_ready <= 1'b1;
    end else if (push) begin
      request_ready <= 1'b0;
    end
  end

  rx_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_free),
    .test_en   (test_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      dem_rd_ch <= '0;
      dem_rd_addr <= '0;
      request_index <= '0;
      request_bit_end <= 1'b0;
      request_block_end <= 1'b0;
      request_bit_long <= 1'b0;
      request_head <= 1'b0;
      request_tail <= 1'b0;
    end else if (!request_ready) begin
      dem_rd_ch <= step_ch;
      dem_rd_addr <= spare_addr;
      request_index <= spare_index;
      request_bit_end <= spare_bit_end;
      request_block_end <= spare_block_end;
      request_bit_long <= spare_bit_long;
      request_head <= spare_head;
      request_tail <= spare_tail;
    end else begin
      dem_rd_ch <= step_ch;
      dem_rd_addr <= read_address;
      request_index <= next_index;
      request_bit_end <= next_bit_end;
      request_block_end <= next_block_end;
      request_bit_long <= next_bit_long;
      request_head <= next_head;
      request_tail <= next_tail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_addr <= '0;
      spare_index <= '0;
      spare_bit_end <= 1'b0;
      spare_block_end <= 1'b0;
      spare_bit_long <= 1'b0;
      spare_head <= 1'b0;
      spare_tail <= 1'b0;
    end else if (request_ready) begin
      spare_addr <= read_address;
      spare_index <= next_index;
      spare_bit_end <= next_bit_end;
      spare_block_end <= next_block_end;
      spare_bit_long <= next_bit_long;
      spare_head <= next_head;
      spare_tail <= next_tail;
    end
  end

  // Form the context values of the step's end ahead, so that the end itself only selects them. The FSK
  // position is final several cycles before the block ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_pos <= '0;
      finish_phase <= '0;
      finish_left <= '0;
    end else begin
      finish_pos <= (step_mode == MODE_FSK) ? fsk_position
                                            : selected_pos + ((step_kind == KIND_LTF) ? 24'd320 : 24'd160)
                                              - 24'(drift_carry);
      finish_phase <= selected_phase + advance_phase + drift_phase;
      finish_left <= selected_left - step_used;
    end
  end

  // context state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        ctx_active[c] <= 1'b0;
        ctx_wait[c] <= 1'b0;
        ctx_kind[c] <= KIND_LTF;
        ctx_first[c] <= 1'b0;
      end
    end else if (rx_hold) begin
      for (int c = 0; c < 8; c++) begin
        ctx_active[c] <= 1'b0;
        ctx_wait[c] <= 1'b0;
        ctx_kind[c] <= KIND_LTF;
        ctx_first[c] <= 1'b0;
      end
    end else begin
      // new frame
      if (job_take) begin
        ctx_active[job_ch] <= 1'b1;
        ctx_wait[job_ch] <= 1'b0;
        ctx_kind[job_ch] <= (job_mode == MODE_FSK) ? KIND_LTF : KIND_FINE;
        ctx_first[job_ch] <= 1'b1;
      end

      // history overrun
      if (status_lost) begin
        ctx_active[pointer] <= 1'b0;
      end

      // the PHR step waits for the decoded PHR
      if (state == D_SETUP && step_mode == MODE_OFDM && step_kind == KIND_PHR) begin
        ctx_wait[step_ch] <= 1'b1;
        ctx_kind[step_ch] <= KIND_DATA;
      end

      // decoded PHR
      if (feedback_take) begin
        ctx_wait[phr_ch] <= 1'b0;
        if (!phr_ok) begin
          ctx_active[phr_ch] <= 1'b0;
        end
      end

      // finished symbol or block
      if (step_end) begin
        if (step_mode == MODE_FSK) begin
          ctx_first[step_ch] <= 1'b0;
          if (selected_left == {10'd0, fsk_block_bits}) begin
            ctx_active[step_ch] <= 1'b0;
          end
        end else if (step_kind == KIND_FINE) begin
          ctx_kind[step_ch] <= KIND_LTF;
        end else if (step_kind == KIND_LTF) begin
          ctx_kind[step_ch] <= KIND_PHR;
        end else if (step_kind == KIND_DATA && step_last) begin
          ctx_active[step_ch] <= 1'b0;
        end
      end
    end
  end

  // Open the context and count gates during reset and in the first cycle after it. A simulator applies an
  // asynchronous reset only at an edge, and rst_n can be low from power-up without ever falling, which
  // would leave a register behind a closed gate at its start value. The contexts hold in the cycle after
  // reset, but the counts must be cleared again then, because their next value is the write count plus one.
  logic        reset_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_pending <= 1'b1;
    end else begin
      reset_pending <= 1'b0;
    end
  end

  // Clock each channel's context data only when it is written, which saves a hold multiplexer on every bit.
  logic [7:0] context_clock;
  logic [7:0] written_clock;

  for (genvar c = 0; c < 8; c++) begin : g_context
    logic        take;
    logic        feedback;
    logic        finish;
    logic        count;
    logic        mode;
    logic [23:0] pos;
    logic [26:0] info;
    logic [11:0] offset;
    logic [14:0] left;
    logic        qpsk;
    logic        coded;
    logic [1:0]  third;
    logic [21:0] drift;
    logic [23:0] samples;

    assign take = job_take && job_ch == 3'(c);
    assign feedback = feedback_take && phr_ch == 3'(c);
    assign finish = step_end && step_ch == 3'(c);
    assign count = reset_pending || rx_hold || (wr_valid && wr_ch == 3'(c));

    rx_clock_gate u_context_gate (
      .clk       (clk),
      .enable    (reset_pending || take || feedback || finish),
      .test_en   (test_en),
      .gated_clk (context_clock[c])
    );

    rx_clock_gate u_written_gate (
      .clk       (clk),
      .enable    (count),
      .test_en   (test_en),
      .gated_clk (written_clock[c])
    );

    // written count of the channel
    always_ff @(posedge written_clock[c] or negedge rst_n) begin
      if (!rst_n) begin
        samples <= '0;
      end else if (reset_pending || rx_hold) begin
        samples <= '0;
      end else begin
        samples <= wr_count + 24'd1;
      end
    end

    // frame data, qualified by ctx_active
    always_ff @(posedge context_clock[c] or negedge rst_n) begin
      if (!rst_n) begin
        mode <= MODE_OFDM;
        pos <= '0;
        info <= '0;
        offset <= '0;
        left <= '0;
        qpsk <= 1'b0;
        coded <= 1'b0;
        third <= '0;
        drift <= '0;
      end else if (take) begin
        mode <= job_mode;
        pos <= job_start;
        info <= (job_mode == MODE_FSK) ? {job_length, job_phr} : 27'd0;
        offset <= job_cfo;
        left <= job_coded ? {job_length, 4'd0} + 15'd16 : {1'b0, job_length, 3'd0};
        qpsk <= 1'b0;
        coded <= job_coded;
        third <= '0;
        drift <= '0;
      end else begin
        if (feedback) begin
          left <= {1'b0, phr_length, 3'd0} + 15'd6;
          qpsk <= phr_qpsk;
        end
        if (finish && step_moves) begin
          pos <= finish_pos;
        end
        if (finish && step_mode == MODE_FSK) begin
          third <= fsk_third;
        end
        if (finish && step_shrinks) begin
          left <= finish_left;
        end
        if (finish && step_fine) begin
          offset <= fine_cfo;
        end
        if (finish && step_fft) begin
          info[11:0] <= finish_phase;
        end
        if (finish && step_tracks) begin
          drift <= finish_drift;
        end
      end
    end

    assign written[c] = samples;
    assign ctx_mode[c] = mode;
    assign ctx_pos[c] = pos;
    assign ctx_info[c] = info;
    assign ctx_cfo[c] = offset;
    assign ctx_left[c] = left;
    assign ctx_qpsk[c] = qpsk;
    assign ctx_coded[c] = coded;
    assign ctx_third[c] = third;
    assign ctx_drift[c] = drift;
  end

  // history words return three cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      sample_valid <= 1'b0;
      fft_in_valid <= 1'b0;
    end else if (rx_hold) begin
      return_valid <= '0;
      sample_valid <= 1'b0;
      fft_in_valid <= 1'b0;
    end else begin
      return_valid <= {return_valid[1:0], read_grant};
      sample_valid <= dem_rd_valid && return_valid[2];
      fft_in_valid <= dem_rd_valid && return_valid[2] && step_fft;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        return_index[i] <= '0;
      end
      return_bit_end <= '0;
      return_block_end <= '0;
      return_bit_long <= '0;
      return_head <= '0;
      return_tail <= '0;
      sample_word <= '0;
      sample_index <= '0;
      sample_bit_end <= 1'b0;
      sample_block_end <= 1'b0;
      sample_bit_long <= 1'b0;
      sample_head <= 1'b0;
      sample_tail <= 1'b0;
    end else begin
      return_index[0] <= request_index;
      return_index[1] <= return_index[0];
      return_index[2] <= return_index[1];
      return_bit_end <= {return_bit_end[1:0], read_grant && request_bit_end};
      return_block_end <= {return_block_end[1:0], read_grant && request_block_end};
      return_bit_long <= {return_bit_long[1:0], request_bit_long};
      return_head <= {return_head[1:0], request_head};
      return_tail <= {return_tail[1:0], request_tail};
      if (dem_rd_valid) begin
        sample_word <= dem_rd_data[31:3];
        sample_index <= return_index[2];
        sample_bit_end <= return_bit_end[2];
        sample_block_end <= return_block_end[2];
        sample_bit_long <= return_bit_long[2];
        sample_head <= return_head[2];
        sample_tail <= return_tail[2];
      end
    end
  end

  assign fft_in_re = sample_word[31:20];
  assign fft_in_im = sample_word[19:8];
  assign fft_in_phase = sample_index;

  // integrate the phase difference over each FSK bit
  assign fsk_total = fsk_sum + 12'(signed'(sample_word[7:3]));

  // carrier offset of a 26-sample and a 27-sample bit, rounded
  assign fsk_cfo = selected_cfo;
  assign fsk_short_product = (17'(fsk_cfo) <<< 4) + (17'(fsk_cfo) <<< 3) + (17'(fsk_cfo) <<< 1);
  assign fsk_long_product = fsk_short_product + 17'(fsk_cfo);
  assign fsk_edge_product = 17'(fsk_cfo) <<< 3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fsk_short_offset <= '0;
      fsk_long_offset <= '0;
      fsk_edge_offset <= '0;
    end else if (state == D_SETUP) begin
      fsk_short_offset <= 10'((fsk_short_product + 17'sd64) >>> 7);
      fsk_long_offset <= 10'((fsk_long_product + 17'sd64) >>> 7);
      fsk_edge_offset <= 10'((fsk_edge_product + 17'sd64) >>> 7);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fsk_sum <= '0;
      fsk_out_valid <= 1'b0;
    end else if (rx_hold) begin
      fsk_sum <= '0;
      fsk_out_valid <= 1'b0;
    end else begin
      if (fsk_out_valid && item_ready) begin
        fsk_out_valid <= 1'b0;
      end
      if (sample_valid && step_mode == MODE_FSK) begin
        fsk_sum <= sample_bit_end ? 12'sd0 : fsk_total;
        if (sample_bit_end) begin
          fsk_out_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fsk_out_y <= '0;
      fsk_out_block_end <= 1'b0;
      fsk_out_frame_end <= 1'b0;
    end else if (sample_valid && sample_bit_end) begin
      fsk_out_y <= fsk_total - (sample_bit_long ? 12'(fsk_long_offset) : 12'(fsk_short_offset));
      fsk_out_block_end <= sample_block_end;
      fsk_out_frame_end <= sample_block_end && selected_left == {10'd0, fsk_block_bits};
    end
  end

  // Sum the first and the last four samples of each bit. Where the bit value changes, the last four of one
  // bit and the first four of the next cancel when the boundary is in place, and their sum tells whether
  // it is early or late. The loop moves the boundary after the next bit by a third of a sample once the
  // sums reach 64 either way. The read side runs at most six samples ahead, so each move arrives before
  // the bit that it shortens or lengthens can end.
  assign fsk_value = 8'(signed'(sample_word[7:3]));
  assign fsk_decision = !fsk_out_y[11];
  assign fsk_loop_sum = fsk_loop + (fsk_previous ? fsk_edge : -fsk_edge);
  assign fsk_track = {fsk_move, fsk_previous_valid, fsk_previous, fsk_tail, fsk_loop};
  assign finish_drift = step_drifts ? drift_next[21:0] : fsk_track;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_pending <= 1'b0;
      fsk_head <= '0;
      fsk_tail_sum <= '0;
      fsk_tail <= '0;
      fsk_edge <= '0;
      fsk_loop <= '0;
      fsk_previous <= 1'b0;
      fsk_previous_valid <= 1'b0;
      fsk_move <= '0;
    end else if (rx_hold) begin
      track_pending <= 1'b0;
    end else begin
      track_pending <= 1'b0;

      // take the tracker state of the block
      if (state == D_SCAN_CHECK) begin
        {fsk_move, fsk_previous_valid, fsk_previous, fsk_tail, fsk_loop} <= selected_drift;
        fsk_head <= '0;
        fsk_tail_sum <= '0;
      end

      // sum the edges of the bit
      if (sample_valid && step_mode == MODE_FSK) begin
        if (sample_bit_end) begin
          fsk_head <= '0;
          fsk_tail_sum <= '0;
          fsk_tail <= fsk_tail_sum + fsk_value;
          fsk_edge <= 10'(fsk_tail) + 10'(fsk_head) - fsk_edge_offset;
          track_pending <= 1'b1;
        end else begin
          if (sample_head) begin
            fsk_head <= fsk_head + fsk_value;
          end
          if (sample_tail) begin
            fsk_tail_sum <= fsk_tail_sum + fsk_value;
          end
        end
      end

      // update the loop one cycle after the bit's value is known
      if (track_pending) begin
        fsk_move <= 2'sd0;
        fsk_previous <= fsk_decision;
        fsk_previous_valid <= 1'b1;
        if (fsk_previous_valid && fsk_decision != fsk_previous) begin
          if (fsk_loop_sum >= 10'sd64) begin
            fsk_move <= -2'sd1;
            fsk_loop <= '0;
          end else if (fsk_loop_sum <= -10'sd64) begin
            fsk_move <= 2'sd1;
            fsk_loop <= '0;
          end else begin
            fsk_loop <= fsk_loop_sum;
          end
        end
      end
    end
  end

  // Correlate the signs of the two LTF repetitions on raw samples, at half scale so that each pair adds
  // -1, 0 or +1. The angle of the sum is the phase turn over 128 samples, which corrects job_cfo by up to
  // 16 units either way.
  assign same_ii = first_negative_i == sample_word[31];
  assign same_qq = first_negative_q == sample_word[19];
  assign same_iq = first_negative_i == sample_word[19];
  assign same_qi = first_negative_q == sample_word[31];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_second <= 1'b0;
      first_negative_i <= 1'b0;
      first_negative_q <= 1'b0;
      fine_re <= '0;
      fine_im <= '0;
    end else if (state == D_SETUP) begin
      fine_second <= 1'b0;
      fine_re <= '0;
      fine_im <= '0;
    end else if (sample_valid && step_kind == KIND_FINE) begin
      fine_second <= !fine_second;
      if (!fine_second) begin
        first_negative_i <= sample_word[31];
        first_negative_q <= sample_word[19];
      end else begin
        if (same_ii && same_qq) begin
          fine_re <= fine_re + 9'sd1;
        end else if (!same_ii && !same_qq) begin
          fine_re <= fine_re - 9'sd1;
        end
        if (same_iq && !same_qi) begin
          fine_im <= fine_im + 9'sd1;
        end else if (!same_iq && same_qi) begin
          fine_im <= fine_im - 9'sd1;
        end
      end
    end
  end

  rx_fft_angle #(
    .WIDTH (10)
  ) u_fine_angle (
    .clk     (clk),
    .rst_n   (rst_n),
    .rx_hold (rx_hold),
    .start   (fine_start),
    .start_x (10'(fine_re)),
    .start_y (10'(fine_im)),
    .done    (fine_done),
    .angle   (fine_turn)
  );

  // round the turn less 128 job_cfo to whole units, in 13 bits so that the rounding cannot wrap
  assign fine_residual = 13'(signed'(fine_turn - {selected_cfo[4:0], 7'd0}));
  assign fine_step = 12'((fine_residual + 13'sd64) >>> 7);
  assign fine_cfo = selected_cfo + fine_step;

  // first item of a frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (rx_hold) begin
      first_pending <= 1'b0;
    end else if (state == D_SETUP) begin
      first_pending <= (step_mode == MODE_FSK) ? selected_first : step_kind == KIND_PHR;
    end else if (item_take) begin
      first_pending <= 1'b0;
    end
  end

  // soft item of the running step, from the FFT or the FSK integrator
  always_comb begin
    if (step_mode == MODE_FSK) begin
      item_in_valid = fsk_out_valid;
      item_next = {step_ch, MODE_FSK, 1'b0, first_pending, fsk_out_block_end, fsk_out_frame_end, step_qpsk,
                   selected_coded, fsk_out_y, 12'sd0, 8'sd0, 8'sd0,
                   first_pending ? selected_info[15:0] : 16'd0, first_pending ? selected_info[26:16] : 11'd0};
    end else begin
      item_in_valid = fft_out_valid;
      item_next = {step_ch, MODE_OFDM, step_kind == KIND_PHR, first_pending, fft_out_last,
                   fft_out_last && step_last, step_qpsk, 1'b1, fft_out_y_re, fft_out_y_im, fft_out_h_re,
                   fft_out_h_im, 16'd0, 11'd0};
    end
  end

  assign item_take = item_in_valid && item_ready;
  assign fft_out_ready = item_ready;

  // Pass items through an output register and a spare register, so that both dm_valid and the ready
  // towards the item sources come from registers. The spare takes an item while the output stalls, and
  // dm_ready reaches only the clock gate of the output register and two control flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_valid <= 1'b0;
      item_ready <= 1'b1;
    end else if (rx_hold) begin
      dm_valid <= 1'b0;
      item_ready <= 1'b1;
    end else if (dm_valid && !dm_ready) begin
      if (item_in_valid) begin
        item_ready <= 1'b0;
      end
    end else begin
      dm_valid <= !item_ready || item_in_valid;
      item_ready <= 1'b1;
    end
  end

  rx_clock_gate u_item_gate (
    .clk       (clk),
    .enable    (!dm_valid || dm_ready),
    .test_en   (test_en),
    .gated_clk (item_clock)
  );

  always_ff @(posedge item_clock or negedge rst_n) begin
    if (!rst_n) begin
      item_out <= '0;
    end else if (!item_ready) begin
      item_out <= item_spare;
    end else begin
      item_out <= item_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_spare <= '0;
    end else if (item_ready) begin
      item_spare <= item_next;
    end
  end

  assign {dm_ch, dm_mode, dm_phr, dm_first, dm_sym_last, dm_frame_last, dm_qpsk, dm_coded, dm_y_re, dm_y_im,
          dm_h_re, dm_h_im, dm_fsk_phr, dm_fsk_length} = item_out;

  // hold a dropped job's record until the record register is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
      drop_ch <= '0;
    end else if (rx_hold) begin
      drop_pending <= 1'b0;
      drop_ch <= '0;
    end else if (job_drop) begin
      drop_pending <= 1'b1;
      drop_ch <= job_ch;
    end else if (!phr_error) begin
      drop_pending <= 1'b0;
    end
  end

  // Send status records. An overrun waits while a PHR error or a drop is sent, and the scan finds it
  // again on its next pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_valid <= 1'b0;
      stat_ch <= '0;
      stat_record <= '0;
    end else if (rx_hold) begin
      stat_valid <= 1'b0;
      stat_ch <= '0;
      stat_record <= '0;
    end else begin
      stat_valid <= status_lost || phr_error || drop_pending;
      if (phr_error) begin
        stat_ch <= phr_ch;
        stat_record <= {STATUS_PHR_ERROR, 8'd0};
      end else if (drop_pending) begin
        stat_ch <= drop_ch;
        stat_record <= {STATUS_LOST, LOST_BUSY};
      end else if (status_lost) begin
        stat_ch <= pointer;
        stat_record <= {STATUS_LOST, LOST_OVERWRITTEN};
      end
    end
  end

endmodule
