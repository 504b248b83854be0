// Correlator bank

module rx_correlator
  import rx_pkg::*;
#(
  parameter int LANE_COUNT = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rx_hold,
  input  logic                     test_en,

  // capture write stream
  input  logic                     wr_valid,
  input  logic [2:0]               wr_ch,
  input  logic [23:0]              wr_count,
  input  logic [31:0]              wr_word,

  // history port B of the eight macros
  output logic [7:0]               hist_b_men,
  output logic [7:0][8:0]          hist_b_addr,
  input  logic [7:0][31:0]         hist_b_dout,

  // reference taps from rx_spi_regs
  input  logic                     ref_wr,
  input  logic                     ref_sel,
  input  logic [7:0]               ref_index,
  input  logic [1:0]               ref_data,

  // combined lane results to rx_detector
  output logic                     res_valid,
  output logic [2:0]               res_ch,
  output logic [23:0]              res_index,
  output logic signed [15:0]       res_stf_re,
  output logic signed [15:0]       res_stf_im,
  output logic signed [15:0]       res_fsk_re,
  output logic signed [15:0]       res_fsk_im,
  output logic                     res_jump
);

  localparam int TAPS        = 11 * LANE_COUNT;
  localparam int WINDOW      = TAPS + LANE_COUNT - 1;
  localparam int GROUP_A     = (LANE_COUNT < 11) ? LANE_COUNT : 11;
  localparam int GROUP_B     = LANE_COUNT - GROUP_A;
  localparam int STF_PERIOD  = 16;

  // Pass gain in eighths of an octave of the level summed over a pass's
  // window, from model/search.py: gain_base() by lane count, the mantissas
  // 32 * 2^(-k/8) and the rule of next_gain().
  function automatic logic [6:0] gain_base(input int lanes);
    case (lanes)
      8: return 7'd42;
      9: return 7'd43;
      10: return 7'd43;
      11: return 7'd44;
      12: return 7'd45;
      13: return 7'd46;
      14: return 7'd46;
      15: return 7'd47;
      16: return 7'd47;
      default: return 7'd47;
    endcase
  endfunction

  function automatic logic [5:0] mantissa(input logic [2:0] fraction);
    case (fraction)
      3'd0: return 6'd32;
      3'd1: return 6'd29;
      3'd2: return 6'd27;
      3'd3: return 6'd25;
      3'd4: return 6'd23;
      3'd5: return 6'd21;
      3'd6: return 6'd19;
      3'd7: return 6'd17;
      default: return 6'd32;
    endcase
  endfunction

  localparam logic [6:0]      GAIN_BASE     = gain_base(LANE_COUNT);
  localparam logic [6:0]      GAIN_RESET    = 7'd127;
  localparam int              GAIN_JUMP     = 8;
  localparam int              GAIN_SETTLE   = 12;
  localparam int              GAIN_DEADBAND = 2;
  localparam int              GAIN_HOLD     = 12;
  localparam int              GAIN_LAG      = 12;

  // Reset values of the references, from model/preamble.py ref_taps(): one STF
  // period and the FSK preamble from a bit boundary, {I sign, Q sign} with 1 negative,
  // tap t in bits 2t + 1 and 2t.
  localparam logic [2*STF_PERIOD-1:0] STF_RESET = {
    2'b01, 2'b11, 2'b10, 2'b00, 2'b10, 2'b11, 2'b01, 2'b00,
    2'b10, 2'b11, 2'b01, 2'b00, 2'b01, 2'b11, 2'b10, 2'b00
  };
  localparam logic [351:0] FSK_RESET = {
    2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01,
    2'b01, 2'b01, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00,
    2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b01,
    2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01,
    2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b11, 2'b11, 2'b11,
    2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11,
    2'b11, 2'b11, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01,
    2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b00,
    2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00,
    2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b01, 2'b01, 2'b01,
    2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01,
    2'b01, 2'b01, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11,
    2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b01,
    2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01,
    2'b01, 2'b01, 2'b01, 2'b01, 2'b00, 2'b00, 2'b00, 2'b00,
    2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00,
    2'b00, 2'b00, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01,
    2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b11,
    2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11, 2'b11,
    2'b11, 2'b11, 2'b11, 2'b11, 2'b01, 2'b01, 2'b01, 2'b01,
    2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01, 2'b01,
    2'b01, 2'b01, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00
  };

  // local copies of rx_hold
  logic                    hold_bank;
  logic                    hold_lanes;

  // pass bookkeeping per channel
  logic                    reset_pending;
  logic [7:0][23:0]        target;
  logic [7:0]              ready;
  logic                    target_hit;
  logic [23:0]             target_next;
  logic [7:0][6:0]         gain;
  logic [7:0][3:0]         settle;
  logic [7:0][3:0]         hold;
  logic [7:0][3:0]         lag;
  logic [7:0][6:0]         lag_gain;
  logic [6:0]              start_scaled;
  logic [6:0]              update_gain;
  logic [3:0]              update_settle;
  logic [3:0]              update_hold;
  logic                    seen_jump;
  logic [7:0]              jump;
  logic [3:0]              update_lag;
  logic [6:0]              update_lag_gain;

  // next pass, chosen two cycles ahead
  logic [2:0]              choice_ch;
  logic                    chosen_valid;
  logic [2:0]              chosen_ch;
  logic [6:0]              chosen_gain;
  logic [6:0]              chosen_lag_gain;
  logic                    chosen_lagged;
  logic                    next_valid;
  logic [2:0]              next_ch;
  logic [23:0]             next_target;
  logic [6:0]              next_gain;
  logic                    next_jump;

  // lead tap counter of lane 0, in read timing
  logic                    lead_active;
  logic [7:0]              lead_tap;
  logic                    start_ok;
  logic                    start;
  logic                    parity;

  // the two readers, one per pass parity
  logic [1:0]              rd_active;
  logic [1:0][8:0]         rd_addr;
  logic [1:0][7:0]         rd_count;
  logic [1:0]              rd_valid_d1;
  logic [1:0]              rd_valid_d2;
  logic [1:0]              rd_last_d1;
  logic [1:0]              rd_last_d2;

  // passes in flight
  logic [1:0][2:0]         pass_ch;
  logic [1:0][23:0]        pass_first;
  logic [1:0][19:0]        pass_upper;
  logic [1:0][2:0]         pass_shift;
  logic [1:0][2:0]         pass_fraction;
  logic [1:0]              pass_jump;

  // bus pipeline
  logic [7:0][11:0]        dout_i;
  logic [7:0][11:0]        dout_q;
  logic [1:0]              word_valid;
  logic [1:0]              word_last;
  logic [1:0][11:0]        word_i;
  logic [1:0][11:0]        word_q;
  logic [1:0][12:0]        plus;
  logic [1:0][12:0]        minus;
  logic [1:0][10:0]        eighth_sum;
  logic [1:0][10:0]        eighth_diff;
  logic [1:0][16:0]        plus_scaled;
  logic [1:0][16:0]        minus_scaled;
  logic [1:0][8:0]         bus_sum;
  logic [1:0][8:0]         bus_diff;

  // level of each pass
  logic [1:0]              unit_valid;
  logic [1:0]              unit_last;
  logic [1:0][8:0]         unit_sum;
  logic [1:0][8:0]         unit_diff;
  logic [1:0]              level_valid;
  logic [1:0]              level_last;
  logic [1:0][8:0]         word_level;
  logic [1:0][16:0]        level_sum;
  logic [1:0][16:0]        level_total;
  logic                    seen_valid;
  logic [2:0]              seen_ch;
  logic [6:0]              seen;
  logic [6:0]              seen_gain;
  logic [3:0]              seen_settle;
  logic [3:0]              seen_hold;
  logic [3:0]              seen_lag;
  logic [6:0]              seen_lag_gain;

  // tap control of lane 0
  logic [3:0]              start_delay;
  logic [3:0]              parity_delay;
  logic                    ctl_run;
  logic                    ctl_parity;
  logic [7:0]              ctl_tap;
  logic [3:0]              ctl_seg_pos;

  // reference taps
  logic [STF_PERIOD-1:0][1:0] stf_ref;
  logic [175:0][1:0]          fsk_ref;

  // lane chain
  logic [LANE_COUNT:0]           chain_active;
  logic [LANE_COUNT:0]           chain_parity;
  logic [LANE_COUNT:0]           chain_seg_start;
  logic [LANE_COUNT:0]           chain_seg_end;
  logic [LANE_COUNT:0]           chain_first_seg;
  logic [LANE_COUNT:0]           chain_last_seg;
  logic [LANE_COUNT:0][1:0]      chain_ref_stf;
  logic [LANE_COUNT:0][1:0]      chain_ref_fsk;
  logic [LANE_COUNT-1:0][12:0]   lane_stf_re;
  logic [LANE_COUNT-1:0][12:0]   lane_stf_im;
  logic [LANE_COUNT-1:0][12:0]   lane_fsk_re;
  logic [LANE_COUNT-1:0][12:0]   lane_fsk_im;
  logic                          tail_active;
  logic                          tail_parity;
  logic                          tail_seg_end;
  logic                          tail_first_seg;
  logic                          tail_last_seg;
  logic [LANE_COUNT-1:0]         dump;
  logic [LANE_COUNT-1:0]         dump_first;
  logic [LANE_COUNT-1:0]         dump_last;
  logic [LANE_COUNT-1:0]         dump_parity;

  // combiner outputs
  logic                    stf_a_valid;
  logic [3:0]              stf_a_lane;
  logic                    stf_a_parity;
  logic signed [15:0]      stf_a_re;
  logic signed [15:0]      stf_a_im;
  logic                    fsk_a_valid;
  logic [3:0]              fsk_a_lane;
  logic                    fsk_a_parity;
  logic signed [15:0]      fsk_a_re;
  logic signed [15:0]      fsk_a_im;
  logic                    stf_b_valid;
  logic [3:0]              stf_b_lane;
  logic                    stf_b_parity;
  logic signed [15:0]      stf_b_re;
  logic signed [15:0]      stf_b_im;
  logic                    fsk_b_valid;
  logic signed [15:0]      fsk_b_re;
  logic signed [15:0]      fsk_b_im;
  logic                    out_parity;
  logic [3:0]              out_lane;
  logic [23:0]             out_first;
  logic [19:0]             out_upper;
  logic [4:0]              out_low;

  // Level code with eight steps an octave, as in the detector
  function automatic logic [6:0] level_code(input logic [16:0] value);
    logic [6:0] code;
    code = 7'(value[3:0]);
    for (int top = 4; top <= 16; top++) begin
      if (value[top]) begin
        code = 7'(8 * (top - 2)) + 7'((value >> (top - 3)) & 17'd7);
      end
    end
    return code;
  endfunction

  // Copy rx_hold once for the pass control and the bus, and once for the lanes, the combiners and the
  // results. Both copies are kept apart so that neither net spans the whole bank. The bank therefore
  // clears and restarts one cycle after rx_hold, and the port B enables are gated with rx_hold itself.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_bank <= 1'b0;
    end else begin
      hold_bank <= rx_hold;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_lanes <= 1'b0;
    end else begin
      hold_lanes <= rx_hold;
    end
  end

  // Mark a channel ready when its last new sample is written
  assign target_hit = wr_count == target[wr_ch];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
    end else if (hold_bank) begin
      ready <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (wr_valid && target_hit && wr_ch == 3'(c)) begin
          ready[c] <= 1'b1;
        end
        if (start && next_ch == 3'(c)) begin
          ready[c] <= 1'b0;
        end
      end
    end
  end

  // Update the channel's gain from the level of the pass that has just been read. A fall taken after
  // the hold count starts a lag of GAIN_LAG passes that keep the gain from before it, except the first
  // fall after a reset, which comes from GAIN_RESET and not from a measured level.
  always_comb begin
    logic signed [7:0] difference;
    logic              moved;
    logic              settling;

    difference      = 8'(seen) - 8'(seen_gain);
    moved           = difference >= 8'(GAIN_DEADBAND) || difference <= -8'(GAIN_DEADBAND);
    settling        = seen_settle < 4'(GAIN_SETTLE);
    update_gain     = seen_gain;
    update_settle   = seen_settle;
    update_hold     = 4'd0;
    update_lag      = (seen_lag != 4'd0) ? seen_lag - 4'd1 : 4'd0;
    update_lag_gain = seen_lag_gain;
    if (difference >= 8'(GAIN_JUMP)) begin
      update_gain   = seen;
      update_settle = 4'd0;
      update_lag    = 4'd0;
    end else if (settling && difference > -8'(GAIN_DEADBAND)) begin
      update_gain   = seen;
      update_settle = moved ? 4'd0 : seen_settle + 4'd1;
    end else if (moved && seen_hold == 4'(GAIN_HOLD - 1)) begin
      update_gain   = seen;
      update_settle = 4'd0;
      if (difference < 0 && seen_gain != GAIN_RESET) begin
        update_lag      = 4'(GAIN_LAG);
        update_lag_gain = seen_gain;
      end
    end else if (moved) begin
      update_settle = settling ? seen_settle + 4'd1 : seen_settle;
      update_hold   = seen_hold + 4'd1;
    end
  end

  // Note a rise of an octave or more, which the detector takes as a new burst
  always_comb begin
    logic signed [7:0] rise;

    rise      = 8'(seen) - 8'(seen_gain);
    seen_jump = rise >= 8'(GAIN_JUMP);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jump <= '0;
    end else if (hold_bank) begin
      jump <= '0;
    end else if (seen_valid) begin
      jump[seen_ch] <= seen_jump;
    end
  end

  // Load the gated registers' reset values again at the first clock edge
  // after reset. A simulator applies an asynchronous reset only at an edge,
  // and rst_n can be low from power-up without ever falling, which would
  // leave a register behind a closed gate at its power-up value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_pending <= 1'b1;
    end else begin
      reset_pending <= 1'b0;
    end
  end

  // Clock each channel's pass target and gain only when they change
  assign target_next = next_target + 24'(LANE_COUNT);

  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic target_enable;
    logic target_clk;
    logic gain_enable;
    logic gain_clk;

    assign target_enable = reset_pending || hold_bank || (start && next_ch == 3'(c));
    assign gain_enable   = reset_pending || hold_bank || (seen_valid && seen_ch == 3'(c));

    rx_clock_gate u_target_gate (
      .clk       (clk),
      .enable    (target_enable),
      .test_en   (test_en),
      .gated_clk (target_clk)
    );

    rx_clock_gate u_gain_gate (
      .clk       (clk),
      .enable    (gain_enable),
      .test_en   (test_en),
      .gated_clk (gain_clk)
    );

    always_ff @(posedge target_clk or negedge rst_n) begin
      if (!rst_n) begin
        target[c] <= 24'(WINDOW - 1);
      end else if (hold_bank || reset_pending) begin
        target[c] <= 24'(WINDOW - 1);
      end else begin
        target[c] <= target_next;
      end
    end

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain[c]     <= GAIN_RESET;
        settle[c]   <= 4'd0;
        hold[c]     <= 4'd0;
        lag[c]      <= 4'd0;
        lag_gain[c] <= 7'd0;
      end else if (hold_bank || reset_pending) begin
        gain[c]     <= GAIN_RESET;
        settle[c]   <= 4'd0;
        hold[c]     <= 4'd0;
        lag[c]      <= 4'd0;
        lag_gain[c] <= 7'd0;
      end else begin
        gain[c]     <= update_gain;
        settle[c]   <= update_settle;
        hold[c]     <= update_hold;
        lag[c]      <= update_lag;
        lag_gain[c] <= update_lag_gain;
      end
    end
  end

  // Pick the next ready channel after the last one served
  always_comb begin
    choice_ch = pass_ch[parity];
    for (int step = 8; step >= 1; step--) begin
      if (ready[3'(pass_ch[parity] + 3'(step))]) begin
        choice_ch = 3'(pass_ch[parity] + 3'(step));
      end
    end
  end

  // Scale a pass by the gain from before a fall while the lag lasts, if that is larger. The windows of
  // these passes still hold samples from before the fall, such as the tail of a burst, which the lower
  // gain would scale as noise.
  assign chosen_gain     = gain[chosen_ch];
  assign chosen_lag_gain = lag_gain[chosen_ch];
  assign chosen_lagged   = lag[chosen_ch] != 4'd0 && chosen_lag_gain > chosen_gain;

  // Register the choice, then its target and gain. The choices made in the two cycles after a start
  // still name the channel just started, which is harmless because no start follows within TAPS cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      next_valid   <= 1'b0;
    end else if (hold_bank) begin
      chosen_valid <= 1'b0;
      next_valid   <= 1'b0;
    end else begin
      chosen_valid <= ready != 8'd0;
      next_valid   <= chosen_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_ch   <= 3'd0;
      next_ch     <= 3'd0;
      next_target <= 24'd0;
      next_gain   <= 7'd0;
    end else begin
      chosen_ch   <= choice_ch;
      next_ch     <= chosen_ch;
      next_target <= target[chosen_ch];
      next_gain   <= chosen_lagged ? chosen_lag_gain : chosen_gain;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_jump <= 1'b0;
    end else begin
      next_jump <= jump[chosen_ch];
    end
  end

  // Start a pass when lane 0 is free. start_ok is registered one compare ahead, equal to
  // !lead_active || lead_tap == TAPS - 1 in every cycle, because start enables about 150 registers of
  // both passes and the compare in front of their buffer tree cost 2.5 ns at placement.
  assign start = start_ok && next_valid && !hold_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_active <= 1'b0;
      lead_tap    <= 8'd0;
      start_ok    <= 1'b1;
      parity      <= 1'b1;
    end else if (hold_bank) begin
      lead_active <= 1'b0;
      lead_tap    <= 8'd0;
      start_ok    <= 1'b1;
      parity      <= 1'b1;
    end else if (start) begin
      lead_active <= 1'b1;
      lead_tap    <= 8'd0;
      start_ok    <= 1'b0;
      parity      <= ~parity;
    end else if (lead_active) begin
      lead_active <= lead_tap != 8'(TAPS - 1);
      lead_tap    <= lead_tap + 8'd1;
      start_ok    <= lead_tap == 8'(TAPS - 1) || lead_tap == 8'(TAPS - 2);
    end
  end

  // Scale a pass by its gain above the base, never up and at most by 63
  // eighths, which full-scale samples do not reach
  always_comb begin
    if (next_gain <= GAIN_BASE) begin
      start_scaled = 7'd0;
    end else if (next_gain - GAIN_BASE > 7'd63) begin
      start_scaled = 7'd63;
    end else begin
      start_scaled = next_gain - GAIN_BASE;
    end
  end

  // Run the readers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_active <= '0;
      pass_ch   <= '0;
    end else if (hold_bank) begin
      rd_active <= '0;
      pass_ch   <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (start && parity != 1'(p)) begin
          rd_active[p] <= 1'b1;
          pass_ch[p]   <= next_ch;
        end else if (rd_active[p]) begin
          rd_active[p] <= rd_count[p] != 8'(WINDOW - 1);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr       <= '0;
      rd_count      <= '0;
      pass_first    <= '0;
      pass_upper    <= '0;
      pass_shift    <= '0;
      pass_fraction <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (start && parity != 1'(p)) begin
          rd_addr[p]       <= next_target[8:0] - 9'(WINDOW - 1);
          rd_count[p]      <= 8'd0;
          pass_first[p]    <= next_target - 24'(LANE_COUNT - 1);
          pass_upper[p]    <= 20'((next_target + 24'(17 - LANE_COUNT)) >> 4);
          pass_shift[p]    <= start_scaled[5:3];
          pass_fraction[p] <= start_scaled[2:0];
        end else if (rd_active[p]) begin
          rd_addr[p]  <= rd_addr[p] + 9'd1;
          rd_count[p] <= rd_count[p] + 8'd1;
        end
      end
    end
  end

  // Carry the jump with its pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_jump <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (start && parity != 1'(p)) begin
          pass_jump[p] <= next_jump;
        end
      end
    end
  end

  // Address port B of the channels being read
  always_comb begin
    hist_b_men  = '0;
    hist_b_addr = '0;
    for (int c = 0; c < 8; c++) begin
      for (int p = 0; p < 2; p++) begin
        if (rd_active[p] && pass_ch[p] == 3'(c)) begin
          hist_b_men[c]  = !rx_hold;
          hist_b_addr[c] = rd_addr[p];
        end
      end
    end
  end

  // Follow the reads through the macro latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_d1 <= '0;
      rd_valid_d2 <= '0;
    end else if (hold_bank) begin
      rd_valid_d1 <= '0;
      rd_valid_d2 <= '0;
    end else begin
      rd_valid_d1 <= rd_active;
      rd_valid_d2 <= rd_valid_d1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_last_d1 <= '0;
      rd_last_d2 <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        rd_last_d1[p] <= rd_count[p] == 8'(WINDOW - 1);
      end
      rd_last_d2 <= rd_last_d1;
    end
  end

  // Limit a bus value to 255
  function automatic logic [8:0] limit(input logic [10:0] value);
    if (signed'(value) > 11'sd255) begin
      return 9'd255;
    end
    return value[8:0];
  endfunction

  // Take the absolute value of a level input
  function automatic logic [8:0] magnitude(input logic [8:0] value);
    return value[8] ? 9'(-value) : value;
  endfunction

  // Take a word's magnitude within three percent at any phase
  function automatic logic [8:0] octagon(input logic [8:0] abs_a, input logic [8:0] abs_b);
    logic [17:0] diagonal;
    logic [8:0]  largest;
    diagonal = (18'(abs_a) + 18'(abs_b)) * 18'd181;
    largest  = (abs_a > abs_b) ? abs_a : abs_b;
    return (9'(diagonal >> 8) > largest) ? 9'(diagonal >> 8) : largest;
  endfunction

  // Register the word of each reader's channel. The history macros lie far from the lanes, so the
  // select gets a cycle of its own.
  for (genvar c = 0; c < 8; c++) begin : g_dout
    assign dout_i[c] = hist_b_dout[c][31:20];
    assign dout_q[c] = hist_b_dout[c][19:8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else if (hold_bank) begin
      word_valid <= '0;
    end else begin
      word_valid <= rd_valid_d2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_last <= '0;
      word_i    <= '0;
      word_q    <= '0;
    end else begin
      word_last <= rd_last_d2;
      for (int p = 0; p < 2; p++) begin
        word_i[p] <= dout_i[pass_ch[p]];
        word_q[p] <= dout_q[pass_ch[p]];
      end
    end
  end

  // Form I + Q and I - Q, in eighths for the bus and in sixteenths for the level
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      plus[p]  = 13'(signed'(word_i[p])) + 13'(signed'(word_q[p]));
      minus[p] = 13'(signed'(word_i[p])) - 13'(signed'(word_q[p]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_valid <= '0;
    end else if (hold_bank) begin
      unit_valid <= '0;
    end else begin
      unit_valid <= word_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_last   <= '0;
      unit_sum    <= '0;
      unit_diff   <= '0;
      eighth_sum  <= '0;
      eighth_diff <= '0;
    end else begin
      unit_last <= word_last;
      for (int p = 0; p < 2; p++) begin
        unit_sum[p]    <= magnitude(limit(11'((14'(signed'(plus[p])) + 14'sd8) >>> 4)));
        unit_diff[p]   <= magnitude(limit(11'((14'(signed'(minus[p])) + 14'sd8) >>> 4)));
        eighth_sum[p]  <= 11'((14'(signed'(plus[p])) + 14'sd4) >>> 3);
        eighth_diff[p] <= 11'((14'(signed'(minus[p])) + 14'sd4) >>> 3);
      end
    end
  end

  // Scale by the pass mantissa onto the broadcast bus, and take each word's level
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      plus_scaled[p]  = 17'(signed'(eighth_sum[p])) * 17'(mantissa(pass_fraction[p])) + 17'sd32;
      minus_scaled[p] = 17'(signed'(eighth_diff[p])) * 17'(mantissa(pass_fraction[p])) + 17'sd32;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= '0;
    end else if (hold_bank) begin
      level_valid <= '0;
    end else begin
      level_valid <= unit_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_sum    <= '0;
      bus_diff   <= '0;
      level_last <= '0;
      word_level <= '0;
    end else begin
      level_last <= unit_last;
      for (int p = 0; p < 2; p++) begin
        bus_sum[p]    <= limit(11'(signed'(plus_scaled[p]) >>> 6));
        bus_diff[p]   <= limit(11'(signed'(minus_scaled[p]) >>> 6));
        word_level[p] <= octagon(unit_sum[p], unit_diff[p]);
      end
    end
  end

  // Sum the level over each pass; the total includes the word in hand
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      level_total[p] = level_sum[p] + 17'(word_level[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_sum <= '0;
    end else if (hold_bank) begin
      level_sum <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (level_valid[p]) begin
          level_sum[p] <= level_last[p] ? 17'd0 : level_total[p];
        end
      end
    end
  end

  // Register the level code of a finished pass; two reads never end in the
  // same cycle, since passes start at least K cycles apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_valid <= 1'b0;
    end else if (hold_bank) begin
      seen_valid <= 1'b0;
    end else begin
      seen_valid <= level_valid[0] && level_last[0] || level_valid[1] && level_last[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_ch <= 3'd0;
      seen    <= 7'd0;
    end else if (level_valid[1] && level_last[1]) begin
      seen_ch <= pass_ch[1];
      seen    <= level_code(level_total[1]);
    end else begin
      seen_ch <= pass_ch[0];
      seen    <= level_code(level_total[0]);
    end
  end

  // Fetch the gain state of the pass's channel with its level. No update of that channel can fall
  // between, since its passes end at least K cycles apart and a hold clears seen_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_gain     <= 7'd0;
      seen_settle   <= 4'd0;
      seen_hold     <= 4'd0;
      seen_lag      <= 4'd0;
      seen_lag_gain <= 7'd0;
    end else begin
      seen_gain     <= gain[(level_valid[1] && level_last[1]) ? pass_ch[1] : pass_ch[0]];
      seen_settle   <= settle[(level_valid[1] && level_last[1]) ? pass_ch[1] : pass_ch[0]];
      seen_hold     <= hold[(level_valid[1] && level_last[1]) ? pass_ch[1] : pass_ch[0]];
      seen_lag      <= lag[(level_valid[1] && level_last[1]) ? pass_ch[1] : pass_ch[0]];
      seen_lag_gain <= lag_gain[(level_valid[1] && level_last[1]) ? pass_ch[1] : pass_ch[0]];
    end
  end

  // Time lane 0's taps four cycles behind the reads: two for the macro, one for the select
  // and one for the sums ahead of the bus register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay  <= '0;
      parity_delay <= '0;
      ctl_run      <= 1'b0;
      ctl_parity   <= 1'b0;
      ctl_tap      <= 8'd0;
      ctl_seg_pos  <= 4'd0;
    end else if (hold_bank) begin
      start_delay  <= '0;
      parity_delay <= '0;
      ctl_run      <= 1'b0;
      ctl_parity   <= 1'b0;
      ctl_tap      <= 8'd0;
      ctl_seg_pos  <= 4'd0;
    end else begin
      start_delay  <= {start_delay[2:0], start};
      parity_delay <= {parity_delay[2:0], ~parity};
      if (start_delay[3]) begin
        ctl_run     <= 1'b1;
        ctl_parity  <= parity_delay[3];
        ctl_tap     <= 8'd0;
        ctl_seg_pos <= 4'd0;
      end else if (ctl_run) begin
        ctl_run     <= ctl_tap != 8'(TAPS - 1);
        ctl_tap     <= ctl_tap + 8'd1;
        ctl_seg_pos <= (ctl_seg_pos == 4'd10) ? 4'd0 : ctl_seg_pos + 4'd1;
      end
    end
  end

  assign chain_active[0]    = ctl_run;
  assign chain_parity[0]    = ctl_parity;
  assign chain_seg_start[0] = ctl_seg_pos == 4'd0;
  assign chain_seg_end[0]   = ctl_seg_pos == 4'd10;
  assign chain_first_seg[0] = ctl_tap < 8'd11;
  assign chain_last_seg[0]  = ctl_tap >= 8'(TAPS - 11);
  assign chain_ref_stf[0]   = stf_ref[ctl_tap[3:0]];
  assign chain_ref_fsk[0]   = fsk_ref[ctl_tap];

  // Load reference taps; a tap changed during a pass can mix old and new taps
  // in that pass's results.
  rx_correlator_refs #(
    .TAPS       (TAPS),
    .STF_PERIOD (STF_PERIOD),
    .STF_RESET  (STF_RESET),
    .FSK_RESET  (FSK_RESET)
  ) u_refs (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .ref_wr    (ref_wr),
    .ref_sel   (ref_sel),
    .ref_index (ref_index),
    .ref_data  (ref_data),
    .stf_ref   (stf_ref),
    .fsk_ref   (fsk_ref)
  );

  // Lanes
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    rx_corr_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .rx_hold       (hold_lanes),
      .in_active     (chain_active[lane]),
      .in_parity     (chain_parity[lane]),
      .in_seg_start  (chain_seg_start[lane]),
      .in_seg_end    (chain_seg_end[lane]),
      .in_first_seg  (chain_first_seg[lane]),
      .in_last_seg   (chain_last_seg[lane]),
      .in_ref_stf    (chain_ref_stf[lane]),
      .in_ref_fsk    (chain_ref_fsk[lane]),
      .out_active    (chain_active[lane + 1]),
      .out_parity    (chain_parity[lane + 1]),
      .out_seg_start (chain_seg_start[lane + 1]),
      .out_seg_end   (chain_seg_end[lane + 1]),
      .out_first_seg (chain_first_seg[lane + 1]),
      .out_last_seg  (chain_last_seg[lane + 1]),
      .out_ref_stf   (chain_ref_stf[lane + 1]),
      .out_ref_fsk   (chain_ref_fsk[lane + 1]),
      .bus_sum       (bus_sum),
      .bus_diff      (bus_diff),
      .seg_stf_re    (lane_stf_re[lane]),
      .seg_stf_im    (lane_stf_im[lane]),
      .seg_fsk_re    (lane_fsk_re[lane]),
      .seg_fsk_im    (lane_fsk_im[lane])
    );
  end

  // Hold the last lane's control one more cycle for its dump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_active    <= 1'b0;
      tail_parity    <= 1'b0;
      tail_seg_end   <= 1'b0;
      tail_first_seg <= 1'b0;
      tail_last_seg  <= 1'b0;
    end else if (hold_lanes) begin
      tail_active    <= 1'b0;
      tail_parity    <= 1'b0;
      tail_seg_end   <= 1'b0;
      tail_first_seg <= 1'b0;
      tail_last_seg  <= 1'b0;
    end else begin
      tail_active    <= chain_active[LANE_COUNT];
      tail_parity    <= chain_parity[LANE_COUNT];
      tail_seg_end   <= chain_seg_end[LANE_COUNT];
      tail_first_seg <= chain_first_seg[LANE_COUNT];
      tail_last_seg  <= chain_last_seg[LANE_COUNT];
    end
  end

  // A lane's segment is complete while the next lane holds its seg_end tap
  always_comb begin
    for (int lane = 0; lane < LANE_COUNT - 1; lane++) begin
      dump[lane]        = chain_active[lane + 2] & chain_seg_end[lane + 2];
      dump_first[lane]  = chain_first_seg[lane + 2];
      dump_last[lane]   = chain_last_seg[lane + 2];
      dump_parity[lane] = chain_parity[lane + 2];
    end
    dump[LANE_COUNT - 1]        = tail_active & tail_seg_end;
    dump_first[LANE_COUNT - 1]  = tail_first_seg;
    dump_last[LANE_COUNT - 1]   = tail_last_seg;
    dump_parity[LANE_COUNT - 1] = tail_parity;
  end

  // Combiners for lanes 0 to 10
  rx_correlator_combiner #(
    .LANES      (GROUP_A),
    .FIRST_LANE (0),
    .ROTATE     (1'b1)
  ) u_stf_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .rx_hold     (hold_lanes),
    .dump        (dump[GROUP_A-1:0]),
    .dump_first  (dump_first[GROUP_A-1:0]),
    .dump_last   (dump_last[GROUP_A-1:0]),
    .dump_parity (dump_parity[GROUP_A-1:0]),
    .seg_re      (lane_stf_re[GROUP_A-1:0]),
    .seg_im      (lane_stf_im[GROUP_A-1:0]),
    .pass_shift  (pass_shift),
    .out_valid   (stf_a_valid),
    .out_lane    (stf_a_lane),
    .out_parity  (stf_a_parity),
    .out_re      (stf_a_re),
    .out_im      (stf_a_im)
  );

  rx_correlator_combiner #(
    .LANES      (GROUP_A),
    .FIRST_LANE (0),
    .ROTATE     (1'b1)
  ) u_fsk_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .rx_hold     (hold_lanes),
    .dump        (dump[GROUP_A-1:0]),
    .dump_first  (dump_first[GROUP_A-1:0]),
    .dump_last   (dump_last[GROUP_A-1:0]),
    .dump_parity (dump_parity[GROUP_A-1:0]),
    .seg_re      (lane_fsk_re[GROUP_A-1:0]),
    .seg_im      (lane_fsk_im[GROUP_A-1:0]),
    .pass_shift  (pass_shift),
    .out_valid   (fsk_a_valid),
    .out_lane    (fsk_a_lane),
    .out_parity  (fsk_a_parity),
    .out_re      (fsk_a_re),
    .out_im      (fsk_a_im)
  );

  // Combiners for lanes 11 and up, which dump in the same cycles as lanes 0 to 4
  if (GROUP_B > 0) begin : g_group_b
    logic [3:0] fsk_b_lane;
    logic       fsk_b_parity;
    wire        unused_b = &{1'b0, fsk_b_lane, fsk_b_parity};

    rx_correlator_combiner #(
      .LANES      (GROUP_B),
      .FIRST_LANE (11),
      .ROTATE     (1'b0)
    ) u_stf_b (
      .clk         (clk),
      .rst_n       (rst_n),
      .rx_hold     (hold_lanes),
      .dump        (dump[LANE_COUNT-1:GROUP_A]),
      .dump_first  (dump_first[LANE_COUNT-1:GROUP_A]),
      .dump_last   (dump_last[LANE_COUNT-1:GROUP_A]),
      .dump_parity (dump_parity[LANE_COUNT-1:GROUP_A]),
      .seg_re      (lane_stf_re[LANE_COUNT-1:GROUP_A]),
      .seg_im      (lane_stf_im[LANE_COUNT-1:GROUP_A]),
      .pass_shift  (pass_shift),
      .out_valid   (stf_b_valid),
      .out_lane    (stf_b_lane),
      .out_parity  (stf_b_parity),
      .out_re      (stf_b_re),
      .out_im      (stf_b_im)
    );

    rx_correlator_combiner #(
      .LANES      (GROUP_B),
      .FIRST_LANE (11),
      .ROTATE     (1'b0)
    ) u_fsk_b (
      .clk         (clk),
      .rst_n       (rst_n),
      .rx_hold     (hold_lanes),
      .dump        (dump[LANE_COUNT-1:GROUP_A]),
      .dump_first  (dump_first[LANE_COUNT-1:GROUP_A]),
      .dump_last   (dump_last[LANE_COUNT-1:GROUP_A]),
      .dump_parity (dump_parity[LANE_COUNT-1:GROUP_A]),
      .seg_re      (lane_fsk_re[LANE_COUNT-1:GROUP_A]),
      .seg_im      (lane_fsk_im[LANE_COUNT-1:GROUP_A]),
      .pass_shift  (pass_shift),
      .out_valid   (fsk_b_valid),
      .out_lane    (fsk_b_lane),
      .out_parity  (fsk_b_parity),
      .out_re      (fsk_b_re),
      .out_im      (fsk_b_im)
    );
  end else begin : g_no_group_b
    assign stf_b_valid  = 1'b0;
    assign stf_b_lane   = 4'd0;
    assign stf_b_parity = 1'b0;
    assign stf_b_re     = '0;
    assign stf_b_im     = '0;
    assign fsk_b_valid  = 1'b0;
    assign fsk_b_re     = '0;
    assign fsk_b_im     = '0;
  end

  // Merge the groups and stamp the window's last sample index
  assign out_parity = stf_b_valid ? stf_b_parity : stf_a_parity;
  assign out_lane   = stf_b_valid ? stf_b_lane : stf_a_lane;

  // Add the lane to the low bits of the pass's first index and take the upper bits from a copy
  // that already holds them plus one when the low bits carry. A full 24-bit add after the merge
  // does not fit the cycle.
  assign out_first = pass_first[out_parity];
  assign out_upper = pass_upper[out_parity];
  assign out_low   = {1'b0, out_first[3:0]} + {1'b0, out_lane};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (hold_lanes) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= stf_a_valid | stf_b_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_ch     <= 3'd0;
      res_index  <= 24'd0;
      res_stf_re <= '0;
      res_stf_im <= '0;
      res_fsk_re <= '0;
      res_fsk_im <= '0;
    end else begin
      res_ch     <= pass_ch[out_parity];
      res_index  <= {out_low[4] ? out_upper : out_first[23:4], out_low[3:0]};
      res_stf_re <= stf_b_valid ? stf_b_re : stf_a_re;
      res_stf_im <= stf_b_valid ? stf_b_im : stf_a_im;
      res_fsk_re <= fsk_b_valid ? fsk_b_re : fsk_a_re;
      res_fsk_im <= fsk_b_valid ? fsk_b_im : fsk_a_im;
    end
  end

  // Flag the first result of a pass that follows a jump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_jump <= 1'b0;
    end else begin
      res_jump <= pass_jump[out_parity] && out_lane == 4'd0;
    end
  end

  wire unused_ok = &{1'b0, wr_word, fsk_a_valid, fsk_a_lane, fsk_a_parity, chain_seg_start[LANE_COUNT],
                     chain_ref_stf[LANE_COUNT], chain_ref_fsk[LANE_COUNT]};

endmodule
