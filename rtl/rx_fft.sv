// OFDM symbol FFT

module rx_fft
  import rx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rx_hold,

  // symbol steps and samples from rx_demod
  input  logic                   fft_start,
  input  logic [2:0]             fft_ch,
  input  logic                   fft_ltf,
  input  logic                   fft_in_valid,
  input  logic signed [11:0]     fft_in_re,
  input  logic signed [11:0]     fft_in_im,
  input  logic [6:0]             fft_in_phase,
  input  logic signed [5:0]      fft_slope,
  output logic                   fft_done,

  // tone items to rx_demod
  output logic                   fft_out_valid,
  input  logic                   fft_out_ready,
  output logic signed [11:0]     fft_out_y_re,
  output logic signed [11:0]     fft_out_y_im,
  output logic signed [7:0]      fft_out_h_re,
  output logic signed [7:0]      fft_out_h_im,
  output logic                   fft_out_last,

  // both FFT buffers
  output logic [1:0]             buf_men,
  output logic [1:0]             buf_wen,
  output logic [1:0]             buf_ren,
  output logic [1:0][7:0]        buf_addr,
  output logic [1:0][63:0]       buf_din,
  input  logic [1:0][63:0]       buf_dout
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_LOAD,
    S_STAGE,
    S_SCAN,
    S_EXPONENT,
    S_ESTIMATE,
    S_PILOT,
    S_ANGLE,
    S_TONES
  } state_t;

  // LTF sign of active tones 0..103, 1 = negative
  localparam logic [103:0] LTF_NEGATIVE = 104'h4bf03a55042ca24c2d3e7cc679;
  localparam logic [2:0]   FIFO_DEPTH = 3'd4;
  localparam logic [6:0]   LAST_ACTIVE = 7'd103;

  // active tone a = 0..103 covers tones -52..-1 and 1..52, stored bit-reversed
  function automatic logic [6:0] tone_address(input logic [6:0] active);
    logic [6:0] bin;
    bin = (active < 7'd52) ? active + 7'd76 : active - 7'd51;
    for (int i = 0; i < 7; i++) begin
      tone_address[i] = bin[6 - i];
    end
  endfunction

  function automatic logic is_pilot(input logic [6:0] active);
    case (active)
      7'd14, 7'd26, 7'd38, 7'd50, 7'd61, 7'd73, 7'd85, 7'd97: is_pilot = 1'b1;
      default: is_pilot = 1'b0;
    endcase
  endfunction

  function automatic logic [6:0] pilot_active(input logic [2:0] pilot);
    case (pilot)
      3'd0: pilot_active = 7'd14;
      3'd1: pilot_active = 7'd26;
      3'd2: pilot_active = 7'd38;
      3'd3: pilot_active = 7'd50;
      3'd4: pilot_active = 7'd61;
      3'd5: pilot_active = 7'd73;
      3'd6: pilot_active = 7'd85;
      default: pilot_active = 7'd97;
    endcase
  endfunction

  function automatic logic signed [11:0] saturate12(input logic signed [18:0] value);
    if (value > 19'sd2047) begin
      saturate12 = 12'sd2047;
    end else if (value < -19'sd2048) begin
      saturate12 = -12'sd2048;
    end else begin
      saturate12 = value[11:0];
    end
  endfunction

  function automatic logic signed [7:0] saturate8(input logic signed [16:0] value);
    if (value > 17'sd127) begin
      saturate8 = 8'sd127;
    end else if (value < -17'sd128) begin
      saturate8 = -8'sd128;
    end else begin
      saturate8 = value[7:0];
    end
  endfunction

  state_t      state;
  logic [2:0]  channel;
  logic        ltf;
  logic        bank;
  logic [3:0]  exponent_table [8];
  logic [3:0]  exponent;
  logic [7:0]  estimate_base;
  logic [6:0]  active;
  logic [2:0]  pilot;
  logic [6:0]  pilot_tone;
  logic        issue_gap;
  logic        issued_all;
  logic [1:0]  y_bank;
  logic [3:0]  h_bank;
  logic        stage_data_bank;
  logic [3:0]  in_load;
  logic [3:0]  in_stage;
  logic        in_pilot;
  logic        go_load;
  logic        go_stage;
  logic        go_tone;

  assign bank = channel[0];
  assign pilot_tone = pilot_active(pilot);

  // shared multiplier and twiddle table
  logic               cmul_go;
  logic signed [16:0] cmul_re;
  logic signed [16:0] cmul_im;
  logic signed [8:0]  cmul_c;
  logic signed [8:0]  cmul_s;
  logic signed [26:0] product_re;
  logic signed [26:0] product_im;
  logic [6:0]         twiddle_index;
  logic signed [8:0]  twiddle_c;
  logic signed [8:0]  twiddle_s;

  rx_fft_cmul u_cmul (
    .clk     (clk),
    .rst_n   (rst_n),
    .rx_hold (rx_hold),
    .go      (cmul_go),
    .a_re    (cmul_re),
    .a_im    (cmul_im),
    .c       (cmul_c),
    .s       (cmul_s),
    .p_re    (product_re),
    .p_im    (product_im)
  );

  rx_fft_twiddle u_twiddle (
    .index (twiddle_index),
    .c     (twiddle_c),
    .s     (twiddle_s)
  );

  // memory requests of the current phase
  logic        read_y;
  logic        read_y_bank;
  logic [7:0]  read_y_address;
  logic        read_h;
  logic [7:0]  read_h_address;
  logic        write;
  logic        write_bank;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [63:0] h_word;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;

  assign y_re = y_bank[1] ? buf_dout[0][31:16] : buf_dout[1][31:16];
  assign y_im = y_bank[0] ? buf_dout[0][15:0] : buf_dout[1][15:0];

  for (genvar lane = 0; lane < 4; lane++) begin : g_h_lane
    assign h_word[16 * lane +: 16] = h_bank[lane] ? buf_dout[1][16 * lane +: 16] : buf_dout[0][16 * lane +: 16];
  end

  // load and derotation
  logic [6:0]         load_count;
  logic               pair_second;
  logic [3:0]         load_pipe;
  logic               derotated_valid;
  logic signed [15:0] derotated_re;
  logic signed [15:0] derotated_im;
  logic signed [15:0] pair_re;
  logic signed [15:0] pair_im;
  logic signed [15:0] derotated_next_re;
  logic signed [15:0] derotated_next_im;
  logic signed [15:0] pair_mean_re;
  logic signed [15:0] pair_mean_im;

  // butterflies
  logic [2:0]         stage;
  logic [7:0]         stage_count;
  logic [2:0]         drain_count;
  logic [6:0]         stage_top;
  logic [6:0]         stage_address;
  logic [5:0]         stage_twiddle;
  logic [6:0]         stage_valid;
  logic [6:0]         stage_half;
  logic [6:0]         stage_addresses [7];
  logic [5:0]         stage_twiddles [3];
  logic               stage_read_bank;
  logic signed [15:0] stage_re;
  logic signed [15:0] stage_im;
  logic signed [15:0] top_re;
  logic signed [15:0] top_im;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] sum_late_re;
  logic signed [15:0] sum_late_im;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;

  // tone reads
  logic [5:0]         tone_valid;
  logic [1:0]         tone_lane [2];
  logic [4:0]         tone_word [2];
  logic [1:0]         tone_last;
  logic [1:0]         tone_negative;
  logic signed [7:0]  lane_re;
  logic signed [7:0]  lane_im;

  // exponent and estimate
  logic               scan_done;
  logic [15:0]        largest;
  logic [15:0]        magnitude_re;
  logic [15:0]        magnitude_im;
  logic [15:0]        scan_re;
  logic [15:0]        scan_im;
  logic [3:0]         scan_exponent;
  logic               estimate_loaded;
  logic [1:0]         estimate_lane;
  logic [4:0]         estimate_word;
  logic               estimate_last;
  logic signed [16:0] estimate_v_re;
  logic signed [16:0] estimate_v_im;
  logic signed [16:0] estimate_rounding;
  logic [15:0]        rounding;
  logic [63:0]        pack;
  logic               pack_write;
  logic [4:0]         pack_word;
  logic               pack_last;

  // pilots and common phase
  logic signed [27:0] pilot_re;
  logic signed [27:0] pilot_im;
  logic [2:0]         pilot_sums;
  logic               angle_start;
  logic               angle_done;
  logic [11:0]        angle;
  logic signed [5:0]  slope;
  logic [11:0]        slope_start;
  logic [11:0]        tone_angle;
  logic [6:0]         tone_theta;
  logic               tone_step;

  // phase-corrected data tones
  logic               tone_issue;
  logic               tone_push;
  logic [2:0]         in_flight;
  logic [7:0]         rotate_h_re [5];
  logic [7:0]         rotate_h_im [5];
  logic [4:0]         rotate_last;
  logic               rounded_valid;
  logic signed [26:0] rounded_re;
  logic signed [26:0] rounded_im;
  logic signed [26:0] tone_rounding;
  logic signed [18:0] shifted_re;
  logic signed [18:0] shifted_im;

  // output queue
  logic [40:0]        fifo [4];
  logic [1:0]         fifo_read;
  logic [1:0]         fifo_write;
  logic [2:0]         fifo_count;
  logic               fifo_pop;

  // step sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      channel <= '0;
      ltf <= 1'b0;
      estimate_base <= 8'd128;
      stage <= '0;
      stage_count <= '0;
      drain_count <= '0;
      active <= '0;
      pilot <= '0;
      issue_gap <= 1'b0;
      issued_all <= 1'b0;
      fft_done <= 1'b0;
      slope <= '0;
      slope_start <= '0;
      tone_angle <= '0;
    end else if (rx_hold) begin
      state <= S_IDLE;
      channel <= '0;
      ltf <= 1'b0;
      estimate_base <= 8'd128;
      stage <= '0;
      stage_count <= '0;
      drain_count <= '0;
      active <= '0;
      pilot <= '0;
      issue_gap <= 1'b0;
      issued_all <= 1'b0;
      fft_done <= 1'b0;
      slope <= '0;
      slope_start <= '0;
      tone_angle <= '0;
    end else begin
      fft_done <= 1'b0;
      issue_gap <= 1'b0;
      case (state)
        S_IDLE: begin
          if (fft_start) begin
            channel <= fft_ch;
            ltf <= fft_ltf;
            estimate_base <= 8'd128 + 8'd26 * {6'd0, fft_ch[2:1]};
            slope <= fft_slope;
            slope_start <= (12'(fft_slope) <<< 6) - (12'(fft_slope) <<< 3);
            state <= S_LOAD;
          end
        end

        S_LOAD: begin
          if (write && load_count == 7'd127) begin
            stage <= '0;
            stage_count <= '0;
            drain_count <= '0;
            state <= S_STAGE;
          end
        end

        // Wait seven cycles after the last read of a stage, so that the next stage reads written words.
        S_STAGE: begin
          if (!stage_count[7]) begin
            stage_count <= stage_count + 8'd1;
          end else if (drain_count != 3'd6) begin
            drain_count <= drain_count + 3'd1;
          end else begin
            stage_count <= '0;
            drain_count <= '0;
            active <= '0;
            pilot <= '0;
            issued_all <= 1'b0;
            if (stage != 3'd6) begin
              stage <= stage + 3'd1;
            end else if (ltf) begin
              state <= S_SCAN;
            end else begin
              state <= S_PILOT;
            end
          end
        end

        S_SCAN: begin
          if (active != LAST_ACTIVE) begin
            active <= active + 7'd1;
          end else begin
            drain_count <= '0;
            state <= S_EXPONENT;
          end
        end

        S_EXPONENT: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd3) begin
            active <= '0;
            issued_all <= 1'b0;
            state <= S_ESTIMATE;
          end
        end

        S_ESTIMATE: begin
          if (!issued_all) begin
            issued_all <= active == LAST_ACTIVE;
            if (active != LAST_ACTIVE) begin
              active <= active + 7'd1;
            end
          end
          if (pack_write && pack_last) begin
            fft_done <= 1'b1;
            state <= S_IDLE;
          end
        end

        S_PILOT: begin
          if (!issued_all && !issue_gap) begin
            issue_gap <= 1'b1;
            issued_all <= pilot == 3'd7;
            pilot <= pilot + 3'd1;
          end
          if (angle_start) begin
            state <= S_ANGLE;
          end
        end

        S_ANGLE: begin
          if (angle_done) begin
            tone_angle <= angle - slope_start;
            active <= '0;
            issued_all <= 1'b0;
            state <= S_TONES;
          end
        end

        S_TONES: begin
          if (tone_step) begin
            tone_angle <= tone_angle + ((active == 7'd51) ? 12'(slope) <<< 1 : 12'(slope));
          end
          if (!issued_all) begin
            if (is_pilot(active)) begin
              active <= active + 7'd1;
            end else if (tone_issue) begin
              issue_gap <= 1'b1;
              if (active == LAST_ACTIVE) begin
                issued_all <= 1'b1;
              end else begin
                active <= active + 7'd1;
              end
            end
          end else if (in_flight == 3'd0 && fifo_count == 3'd0) begin
            fft_done <= 1'b1;
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // derotate each sample, averaging the two LTF repetitions
  assign derotated_next_re = 16'((product_re + 27'sd16) >>> 5);
  assign derotated_next_im = 16'((product_im + 27'sd16) >>> 5);
  assign pair_mean_re = 16'((17'(pair_re) + 17'(derotated_re) + 17'sd1) >>> 1);
  assign pair_mean_im = 16'((17'(pair_im) + 17'(derotated_im) + 17'sd1) >>> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pipe <= '0;
      derotated_valid <= 1'b0;
      pair_second <= 1'b0;
      load_count <= '0;
    end else if (rx_hold) begin
      load_pipe <= '0;
      derotated_valid <= 1'b0;
      pair_second <= 1'b0;
      load_count <= '0;
    end else begin
      load_pipe <= {load_pipe[2:0], state == S_LOAD && fft_in_valid};
      derotated_valid <= load_pipe[3];
      if (state == S_IDLE) begin
        pair_second <= 1'b0;
        load_count <= '0;
      end else if (derotated_valid) begin
        pair_second <= ltf && !pair_second;
        if (write) begin
          load_count <= load_count + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derotated_re <= '0;
      derotated_im <= '0;
      pair_re <= '0;
      pair_im <= '0;
    end else begin
      if (load_pipe[3]) begin
        derotated_re <= derotated_next_re;
        derotated_im <= derotated_next_im;
      end
      if (derotated_valid && !pair_second) begin
        pair_re <= derotated_re;
        pair_im <= derotated_im;
      end
    end
  end

  // butterfly read order, top then bottom of each pair
  always_comb begin
    case (stage)
      3'd0: begin
        stage_top = {1'b0, stage_count[6:1]};
        stage_twiddle = stage_count[6:1];
      end
      3'd1: begin
        stage_top = {stage_count[6], 1'b0, stage_count[5:1]};
        stage_twiddle = {stage_count[5:1], 1'b0};
      end
      3'd2: begin
        stage_top = {stage_count[6:5], 1'b0, stage_count[4:1]};
        stage_twiddle = {stage_count[4:1], 2'b0};
      end
      3'd3: begin
        stage_top = {stage_count[6:4], 1'b0, stage_count[3:1]};
        stage_twiddle = {stage_count[3:1], 3'b0};
      end
      3'd4: begin
        stage_top = {stage_count[6:3], 1'b0, stage_count[2:1]};
        stage_twiddle = {stage_count[2:1], 4'b0};
      end
      3'd5: begin
        stage_top = {stage_count[6:2], 1'b0, stage_count[1]};
        stage_twiddle = {stage_count[1], 5'b0};
      end
      default: begin
        stage_top = {stage_count[6:1], 1'b0};
        stage_twiddle = '0;
      end
    endcase
    stage_address = stage_count[0] ? stage_top | (7'd64 >> stage) : stage_top;
  end

  assign stage_read_bank = bank ^ stage[0];

  // Copy the bank bits for the read data multiplexers, which load them heavily. The copies lag by a cycle,
  // and the data of a step or stage returns two cycles after its first read. The tone reads take one kept
  // copy for each 16-bit field (y real, y imaginary and the four estimate lanes), because a single register
  // needed a buffer tree ahead of the estimate adders.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_data_bank <= 1'b0;
    end else begin
      stage_data_bank <= stage_read_bank;
    end
  end

  for (genvar field = 0; field < 2; field++) begin : g_y_bank
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        y_bank[field] <= 1'b0;
      end else begin
        y_bank[field] <= bank;
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_h_bank
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        h_bank[lane] <= 1'b0;
      end else begin
        h_bank[lane] <= bank;
      end
    end
  end

  assign difference_re = 16'((product_re + 27'sd256) >>> 9);
  assign difference_im = 16'((product_im + 27'sd256) >>> 9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (rx_hold) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:0], state == S_STAGE && !stage_count[7]};
    end
  end

  // Register the selected read word before the butterfly adders, because the bank select drives 32
  // multiplexers and the adder carry chains behind them did not fit one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_re <= '0;
      stage_im <= '0;
    end else begin
      stage_re <= stage_data_bank ? buf_dout[1][31:16] : buf_dout[0][31:16];
      stage_im <= stage_data_bank ? buf_dout[1][15:0] : buf_dout[0][15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_half <= '0;
      for (int i = 0; i < 7; i++) begin
        stage_addresses[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        stage_twiddles[i] <= '0;
      end
      top_re <= '0;
      top_im <= '0;
      sum_re <= '0;
      sum_im <= '0;
      sum_late_re <= '0;
      sum_late_im <= '0;
    end else begin
      stage_half <= {stage_half[5:0], stage_count[0]};
      stage_addresses[0] <= stage_address;
      for (int i = 1; i < 7; i++) begin
        stage_addresses[i] <= stage_addresses[i - 1];
      end
      stage_twiddles[0] <= stage_twiddle;
      for (int i = 1; i < 3; i++) begin
        stage_twiddles[i] <= stage_twiddles[i - 1];
      end
      if (stage_valid[2] && !stage_half[2]) begin
        top_re <= stage_re;
        top_im <= stage_im;
      end
      if (stage_valid[2] && stage_half[2]) begin
        sum_re <= 16'((17'(top_re) + 17'(stage_re) + 17'sd1) >>> 1);
        sum_im <= 16'((17'(top_im) + 17'(stage_im) + 17'sd1) >>> 1);
      end
      sum_late_re <= sum_re;
      sum_late_im <= sum_im;
    end
  end

  // Turn each data tone by the common phase plus the slope of the remaining timing offset. The slope is
  // taken about tone 4, the centre of the pilots, because the common phase already holds the slope there.
  assign tone_step = state == S_TONES && !issued_all
                     && (is_pilot(active) || (tone_issue && active != LAST_ACTIVE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_theta <= '0;
    end else if (tone_issue) begin
      tone_theta <= 7'((tone_angle + 12'd16) >> 5);
    end
  end

  // tone reads for the estimate, the pilots and the data
  always_comb begin
    tone_issue = 1'b0;
    if (state == S_TONES && !issued_all && !is_pilot(active) && !issue_gap) begin
      tone_issue = (fifo_count + in_flight) < FIFO_DEPTH;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_valid <= '0;
    end else if (rx_hold) begin
      tone_valid <= '0;
    end else begin
      tone_valid <= {tone_valid[4:0], read_y && state != S_STAGE};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_last <= '0;
      tone_negative <= '0;
      tone_lane[0] <= '0;
      tone_lane[1] <= '0;
      tone_word[0] <= '0;
      tone_word[1] <= '0;
    end else begin
      tone_last <= {tone_last[0], active == LAST_ACTIVE};
      tone_negative <= {tone_negative[0], LTF_NEGATIVE[active]};
      tone_lane[0] <= (state == S_PILOT) ? pilot_tone[1:0] : active[1:0];
      tone_word[0] <= (state == S_PILOT) ? pilot_tone[6:2] : active[6:2];
      tone_lane[1] <= tone_lane[0];
      tone_word[1] <= tone_word[0];
    end
  end

  assign lane_re = h_word[16 * tone_lane[1] + 8 +: 8];
  assign lane_im = h_word[16 * tone_lane[1] +: 8];

  // largest estimate component sets the exponent
  assign magnitude_re = y_re[15] ? 16'(-y_re) : 16'(y_re);
  assign magnitude_im = y_im[15] ? 16'(-y_im) : 16'(y_im);

  // register the magnitudes, then compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_re <= '0;
      scan_im <= '0;
    end else if (tone_valid[1]) begin
      scan_re <= magnitude_re;
      scan_im <= magnitude_im;
    end
  end

  always_comb begin
    scan_exponent = '0;
    for (int i = 7; i < 16; i++) begin
      if (largest[i]) begin
        scan_exponent = 4'(i - 6);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      largest <= '0;
      scan_done <= 1'b0;
      exponent <= '0;
      for (int i = 0; i < 8; i++) begin
        exponent_table[i] <= '0;
      end
    end else if (rx_hold) begin
      largest <= '0;
      scan_done <= 1'b0;
      exponent <= '0;
      for (int i = 0; i < 8; i++) begin
        exponent_table[i] <= '0;
      end
    end else begin
      scan_done <= state == S_EXPONENT && drain_count == 3'd2;
      if (state == S_IDLE) begin
        largest <= '0;
      end else if ((state == S_SCAN || state == S_EXPONENT) && tone_valid[2]) begin
        if (scan_re > largest && scan_re >= scan_im) begin
          largest <= scan_re;
        end else if (scan_im > largest) begin
          largest <= scan_im;
        end
      end
      if (state == S_IDLE && fft_start) begin
        exponent <= exponent_table[fft_ch];
      end
      if (scan_done) begin
        exponent_table[channel] <= scan_exponent;
        exponent <= scan_exponent;
      end
    end
  end

  // Register one rounding term for both scalings, because synthesis merges two decodes of the exponent into
  // shared flops that the RTL comparison cannot pair. The estimate takes it rotated down eight bits, which
  // also covers the wrapped shift amount of exponents 9 to 15.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounding <= '0;
    end else begin
      rounding <= 16'd1 << (exponent + 4'd7);
    end
  end

  assign tone_rounding = 27'(rounding);
  assign estimate_rounding = {2'b00, rounding[6:0], rounding[15:8]};

  // channel estimate of each active tone, rounded, then shifted and packed four to a word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_loaded <= 1'b0;
      pack_write <= 1'b0;
    end else if (rx_hold) begin
      estimate_loaded <= 1'b0;
      pack_write <= 1'b0;
    end else begin
      estimate_loaded <= state == S_ESTIMATE && tone_valid[1];
      pack_write <= estimate_loaded && estimate_lane == 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_v_re <= '0;
      estimate_v_im <= '0;
      estimate_lane <= '0;
      estimate_word <= '0;
      estimate_last <= 1'b0;
      pack <= '0;
      pack_word <= '0;
      pack_last <= 1'b0;
    end else begin
      if (tone_valid[1]) begin
        estimate_v_re <= tone_negative[1] ? estimate_rounding - 17'(y_re) : estimate_rounding + 17'(y_re);
        estimate_v_im <= tone_negative[1] ? estimate_rounding - 17'(y_im) : estimate_rounding + 17'(y_im);
        estimate_lane <= tone_lane[1];
        estimate_word <= tone_word[1];
        estimate_last <= tone_last[1];
      end
      pack_word <= estimate_word;
      pack_last <= estimate_last;
      // Write the lane through a constant index, because Verilator reads the negative shift
      // that Yosys makes of a variable part-select write as zero
      if (estimate_loaded) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (estimate_lane == 2'(lane)) begin
            pack[16 * lane + 8 +: 8] <= saturate8(estimate_v_re >>> exponent);
            pack[16 * lane +: 8] <= saturate8(estimate_v_im >>> exponent);
          end
        end
      end
    end
  end

  // pilot correlation against the estimate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_sums <= '0;
      angle_start <= 1'b0;
    end else if (rx_hold) begin
      pilot_sums <= '0;
      angle_start <= 1'b0;
    end else begin
      angle_start <= state == S_PILOT && tone_valid[5] && pilot_sums == 3'd7;
      if (state != S_PILOT) begin
        pilot_sums <= '0;
      end else if (tone_valid[5]) begin
        pilot_sums <= pilot_sums + 3'd1;
      end
    end
  end

  // Clear the sums from a registered copy of the pilot state, to keep the state decode off the adders.
  // The copy is a cycle late at both ends, when no pilot product can arrive.
  logic        pilot_open;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_open <= 1'b0;
    end else begin
      pilot_open <= state == S_PILOT;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_re <= '0;
      pilot_im <= '0;
    end else if (!pilot_open) begin
      pilot_re <= '0;
      pilot_im <= '0;
    end else if (tone_valid[5]) begin
      pilot_re <= pilot_re + 28'(product_re);
      pilot_im <= pilot_im + 28'(product_im);
    end
  end

  rx_fft_angle u_angle (
    .clk     (clk),
    .rst_n   (rst_n),
    .rx_hold (rx_hold),
    .start   (angle_start),
    .start_x (22'(pilot_re >>> 8)),
    .start_y (22'(pilot_im >>> 8)),
    .done    (angle_done),
    .angle   (angle)
  );

  // rotate data tones by the common phase and scale by the frame exponent
  assign shifted_re = 19'(rounded_re >>> (exponent + 4'd8));
  assign shifted_im = 19'(rounded_im >>> (exponent + 4'd8));
  assign tone_push = rounded_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
      in_flight <= '0;
    end else if (rx_hold) begin
      rounded_valid <= 1'b0;
      in_flight <= '0;
    end else begin
      rounded_valid <= state == S_TONES && tone_valid[5];
      in_flight <= in_flight + 3'(tone_issue) - 3'(tone_push);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        rotate_h_re[i] <= '0;
        rotate_h_im[i] <= '0;
      end
      rotate_last <= '0;
      rounded_re <= '0;
      rounded_im <= '0;
    end else begin
      rotate_h_re[0] <= lane_re;
      rotate_h_im[0] <= lane_im;
      for (int i = 1; i < 5; i++) begin
        rotate_h_re[i] <= rotate_h_re[i - 1];
        rotate_h_im[i] <= rotate_h_im[i - 1];
      end
      rotate_last <= {rotate_last[3:0], tone_last[1]};
      rounded_re <= product_re + tone_rounding;
      rounded_im <= product_im + tone_rounding;
    end
  end

  // output queue
  assign fifo_pop = fft_out_valid && fft_out_ready;
  assign fft_out_valid = fifo_count != 3'd0;
  assign {fft_out_last, fft_out_y_re, fft_out_y_im, fft_out_h_re, fft_out_h_im} = fifo[fifo_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else if (rx_hold) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (tone_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(tone_push) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        fifo[i] <= '0;
      end
    end else if (tone_push) begin
      fifo[fifo_write] <= {rotate_last[4], saturate12(shifted_re), saturate12(shifted_im),
                           rotate_h_re[4], rotate_h_im[4]};
    end
  end

  // Keep a flag of each multiplier phase, one cycle behind the state. Its first product comes at least
  // two cycles after the state is entered and its last long before it is left, and the flags spare the
  // operand multiplexers the decoding of the state. Each group of multiplexers takes its own kept copy
  // (twiddle index, coefficients, real and imaginary data), because one set for all of them put a buffer
  // tree ahead of the twiddle table. A kept second set forms the multiplier's go alone, because go loads
  // every operand register.
  localparam int INDEX = 0;
  localparam int COEFFICIENT = 1;
  localparam int REAL = 2;
  localparam int IMAGINARY = 3;

  for (genvar group = 0; group < 4; group++) begin : g_phase
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_load[group] <= 1'b0;
        in_stage[group] <= 1'b0;
      end else begin
        in_load[group] <= state == S_LOAD;
        in_stage[group] <= state == S_STAGE;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pilot <= 1'b0;
    end else begin
      in_pilot <= state == S_PILOT;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_load <= 1'b0;
      go_stage <= 1'b0;
      go_tone <= 1'b0;
    end else begin
      go_load <= state == S_LOAD;
      go_stage <= state == S_STAGE;
      go_tone <= state == S_PILOT || state == S_TONES;
    end
  end

  // twiddle, derotation or phase correction angle
  always_comb begin
    if (in_load[INDEX]) begin
      twiddle_index = fft_in_phase;
    end else if (in_stage[INDEX]) begin
      twiddle_index = {1'b0, stage_twiddles[2]};
    end else begin
      twiddle_index = tone_theta;
    end
  end

  // multiplier start of each phase
  always_comb begin
    cmul_go = 1'b0;
    if (go_load) begin
      cmul_go = fft_in_valid;
    end else if (go_stage) begin
      cmul_go = stage_valid[2] && stage_half[2];
    end else if (go_tone) begin
      cmul_go = tone_valid[1];
    end
  end

  // multiplier operands of each phase
  always_comb begin
    if (in_load[REAL]) begin
      cmul_re = 17'(fft_in_re);
    end else if (in_stage[REAL]) begin
      cmul_re = 17'(top_re) - 17'(stage_re);
    end else begin
      cmul_re = 17'(y_re);
    end

    if (in_load[IMAGINARY]) begin
      cmul_im = 17'(fft_in_im);
    end else if (in_stage[IMAGINARY]) begin
      cmul_im = 17'(top_im) - 17'(stage_im);
    end else begin
      cmul_im = 17'(y_im);
    end

    if (!in_load[COEFFICIENT] && !in_stage[COEFFICIENT] && in_pilot) begin
      cmul_c = 9'(lane_re);
      cmul_s = 9'(lane_im);
    end else begin
      cmul_c = twiddle_c;
      cmul_s = twiddle_s;
    end
  end

  // memory requests
  always_comb begin
    read_y = 1'b0;
    read_y_bank = !bank;
    read_y_address = {1'b0, tone_address(active)};
    read_h = 1'b0;
    read_h_address = estimate_base + {3'd0, active[6:2]};
    write = 1'b0;
    write_bank = bank;
    write_address = {1'b0, load_count};
    write_data = {derotated_re, derotated_im};
    case (state)
      S_LOAD: begin
        write = derotated_valid && (!ltf || pair_second);
        if (ltf) begin
          write_data = {pair_mean_re, pair_mean_im};
        end
      end
      S_STAGE: begin
        read_y = !stage_count[7];
        read_y_bank = stage_read_bank;
        read_y_address = {1'b0, stage_address};
        write = stage_valid[6];
        write_bank = !stage_read_bank;
        write_address = {1'b0, stage_addresses[6]};
        if (stage_half[6]) begin
          write_data = {difference_re, difference_im};
        end else begin
          write_data = {sum_late_re, sum_late_im};
        end
      end
      S_SCAN: begin
        read_y = 1'b1;
      end
      S_ESTIMATE: begin
        read_y = !issued_all;
        write = pack_write;
        write_address = estimate_base + {3'd0, pack_word};
      end
      S_PILOT: begin
        read_y = !issued_all && !issue_gap;
        read_y_address = {1'b0, tone_address(pilot_tone)};
        read_h = read_y;
        read_h_address = estimate_base + {3'd0, pilot_tone[6:2]};
      end
      S_TONES: begin
        read_y = tone_issue;
        read_h = tone_issue;
      end
      default: begin
        read_y = 1'b0;
      end
    endcase
  end

  // map requests onto the two buffers
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buf_wen[b] = !rx_hold && write && write_bank == b[0];
      buf_ren[b] = !rx_hold && !buf_wen[b] && ((read_y && read_y_bank == b[0]) || (read_h && bank == b[0]));
      buf_men[b] = buf_wen[b] || buf_ren[b];
      if (buf_wen[b]) begin
        buf_addr[b] = write_address;
      end else if (read_y && read_y_bank == b[0]) begin
        buf_addr[b] = read_y_address;
      end else begin
        buf_addr[b] = read_h_address;
      end
      buf_din[b] = (state == S_ESTIMATE) ? pack : {32'd0, write_data};
    end
  end

endmodule
