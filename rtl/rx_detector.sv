// Preamble and mode detector

module rx_detector
  import rx_pkg::*;
#(
  parameter int LANE_COUNT = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rx_hold,
  input  logic                     test_en,

  // combined lane results from rx_correlator
  input  logic                     res_valid,
  input  logic [2:0]               res_ch,
  input  logic [23:0]              res_index,
  input  logic signed [15:0]       res_stf_re,
  input  logic signed [15:0]       res_stf_im,
  input  logic signed [15:0]       res_fsk_re,
  input  logic signed [15:0]       res_fsk_im,
  input  logic                     res_jump,

  // capture write stream
  input  logic                     wr_valid,
  input  logic [2:0]               wr_ch,
  input  logic [23:0]              wr_count,
  input  logic [31:0]              wr_word,

  // settings from rx_spi_regs
  input  logic [7:0]               ch_enable,
  input  logic [15:0]              ch_mode,
  input  logic [15:0]              stf_threshold,
  input  logic [15:0]              fsk_threshold,
  input  logic [15:0]              ms_timeout,

  // detect events to rx_host
  output logic                     det_valid,
  output logic [2:0]               det_ch,
  output logic [31:0]              det_record,

  // frame jobs to rx_demod
  output logic                     job_valid,
  input  logic                     job_ready,
  output logic [2:0]               job_ch,
  output logic                     job_mode,
  output logic [23:0]              job_start,
  output logic [11:0]              job_cfo,
  output logic                     job_coded,
  output logic [10:0]              job_length,
  output logic [15:0]              job_phr,

  // status records to rx_host
  output logic                     stat_valid,
  output logic [2:0]               stat_ch,
  output logic [15:0]              stat_record,
  output logic                     det_pulse
);

  localparam int TAPS         = 11 * LANE_COUNT;
  localparam int SETTLE       = TAPS + 16;
  localparam int DECIDE_SKIP  = 2 * LANE_COUNT;
  localparam int DECIDE_END   = DECIDE_SKIP + 64;
  localparam int END_GAP      = 48;
  localparam int EDGE_CODES   = LANE_COUNT + 3;
  localparam int TRACK_LIMIT  = 1536;
  localparam int LTF_GUARD    = 320;
  localparam int STF_END      = TAPS - 49;
  localparam int DC_START     = 40;
  localparam int DC_END       = DC_START + 480;
  localparam int BITS_START   = DC_END + 8;
  localparam int HUNT_LIMIT   = 4000;
  localparam int DC_SPAN      = DC_END - DC_START;
  localparam int HUNT_RISE    = 8;
  localparam int CUT_DELAY    = DC_START;
  localparam int JOB_IDLE     = LTF_GUARD + TAPS - STF_END;

  // Bit clock from the FSK timing sum, from model/search.py: a quarter of the
  // two-bit period less half a sample in units of 2*pi/16384, and the
  // reference 7 cos(2*pi k/160) for k = 0 to 40
  localparam int TIMING_OFFSET = 3942;

  function automatic logic [2:0] timing_quarter(input logic [5:0] step);
    case (step)
      6'd0: return 3'd7;
      6'd1: return 3'd7;
      6'd2: return 3'd7;
      6'd3: return 3'd7;
      6'd4: return 3'd7;
      6'd5: return 3'd7;
      6'd6: return 3'd7;
      6'd7: return 3'd7;
      6'd8: return 3'd7;
      6'd9: return 3'd7;
      6'd10: return 3'd6;
      6'd11: return 3'd6;
      6'd12: return 3'd6;
      6'd13: return 3'd6;
      6'd14: return 3'd6;
      6'd15: return 3'd6;
      6'd16: return 3'd6;
      6'd17: return 3'd5;
      6'd18: return 3'd5;
      6'd19: return 3'd5;
      6'd20: return 3'd5;
      6'd21: return 3'd5;
      6'd22: return 3'd5;
      6'd23: return 3'd4;
      6'd24: return 3'd4;
      6'd25: return 3'd4;
      6'd26: return 3'd4;
      6'd27: return 3'd3;
      6'd28: return 3'd3;
      6'd29: return 3'd3;
      6'd30: return 3'd3;
      6'd31: return 3'd2;
      6'd32: return 3'd2;
      6'd33: return 3'd2;
      6'd34: return 3'd2;
      6'd35: return 3'd1;
      6'd36: return 3'd1;
      6'd37: return 3'd1;
      6'd38: return 3'd1;
      6'd39: return 3'd0;
      6'd40: return 3'd0;
      default: return 3'd0;
    endcase
  endfunction

  localparam logic [15:0] SFD_UNCODED = 16'h904E;
  localparam logic [15:0] SFD_CODED   = 16'h6F4E;
  localparam logic [15:0] PREAMBLE_A  = 16'h5555;
  localparam logic [15:0] PREAMBLE_B  = 16'hAAAA;

  localparam logic [2:0] ST_SEARCH = 3'd0;
  localparam logic [2:0] ST_TRACK  = 3'd1;
  localparam logic [2:0] ST_HUNT   = 3'd2;
  localparam logic [2:0] ST_PHR    = 3'd3;
  localparam logic [2:0] ST_HOLD   = 3'd4;
  localparam logic [2:0] ST_IDLE   = 3'd5;

  localparam logic [1:0] SEARCH_BOTH = 2'd0;
  localparam logic [1:0] SEARCH_OFDM = 2'd1;
  localparam logic [1:0] SEARCH_FSK  = 2'd2;

  localparam logic [7:0] STATUS_PHR_ERROR   = 8'd2;
  localparam logic [7:0] STATUS_MODE_SWITCH = 8'd3;

  // Level code: eight steps an octave, values below 16 as they are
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

  function automatic logic mark_after(input logic [11:0] index, input logic [11:0] mark);
    logic [11:0] distance;
    distance = index - mark;
    return distance < 12'd2048;
  endfunction

  function automatic logic [3:0] bch_check(input logic [10:0] head);
    logic [4:0] register;
    register = 5'd0;
    for (int k = 10; k >= -4; k--) begin
      register = {register[3:0], (k >= 0) ? head[k < 0 ? 0 : k] : 1'b0};
      if (register[4]) begin
        register = register ^ 5'b10011;
      end
    end
    return register[3:0];
  endfunction

  function automatic logic [16:0] magnitude(input logic [15:0] a, input logic [15:0] b);
    if (a > b) begin
      return 17'(a) + 17'(b >> 1);
    end
    return 17'(b) + 17'(a >> 1);
  endfunction

  // per-channel state, shared by the result and write sides
  logic [7:0][2:0]   state;
  logic [7:0][11:0]  mark;
  logic [7:0][15:0]  count;
  logic [7:0]        ms_active;
  logic [7:0][1:0]   ms_mode;

  // per-channel tracking state
  logic [7:0][6:0]   ref_code;
  logic [7:0][6:0]   fsk_code;
  logic [7:0][15:0]  peak_re;
  logic [7:0][15:0]  peak_im;

  // per-channel bit-rate matcher
  logic [7:0][6:0]   third;
  logic [7:0]        parity;
  logic [7:0][9:0]   cum;
  logic [7:0][9:0]   saved;
  logic [7:0][15:0]  shift;
  logic [7:0][9:0]   dc;
  logic [7:0][12:0]  timing_re;
  logic [7:0][12:0]  timing_im;
  logic [7:0][6:0]   phase;
  logic [7:0]        timing_pending;
  logic [7:0]        coded;
  logic [7:0][4:0]   bits;

  // per-channel hunt cut, armed by the result side
  logic [7:0]        cut_armed;
  logic [7:0][11:0]  cut_mark;

  // per-channel hunt restart, requested by the result side
  logic [7:0]        restart_armed;
  logic [7:0][11:0]  restart_mark;

  // settings in level codes
  logic [6:0]              stf_thr_code;
  logic [6:0]              fsk_thr_code;
  logic [15:0]             timeout_limit;

  // result pipeline
  logic                    r1_valid;
  logic [2:0]              r1_ch;
  logic [23:0]             r1_index;
  logic [15:0]             r1_stf_abs_re;
  logic [15:0]             r1_stf_abs_im;
  logic [15:0]             r1_fsk_abs_re;
  logic [15:0]             r1_fsk_abs_im;
  logic signed [15:0]      r1_stf_re;
  logic signed [15:0]      r1_stf_im;
  logic                    r1_jump;
  logic                    r2_valid;
  logic [2:0]              r2_ch;
  logic [23:0]             r2_index;
  logic [16:0]             r2_stf_mag;
  logic [16:0]             r2_fsk_mag;
  logic signed [15:0]      r2_stf_re;
  logic signed [15:0]      r2_stf_im;
  logic                    r2_jump;
  logic [6:0]              r2_stf_code;
  logic [6:0]              r2_fsk_code;
  logic [1:0]              r2_setting;
  logic                    r2_forward;
  logic                    r3_valid;
  logic [2:0]              r3_ch;
  logic [23:0]             r3_index;
  logic [6:0]              r3_stf_code;
  logic [6:0]              r3_fsk_code;
  logic                    r3_stf_over;
  logic                    r3_fsk_over;
  logic                    r3_fsk_ahead;
  logic signed [15:0]      r3_stf_re;
  logic signed [15:0]      r3_stf_im;
  logic                    r3_jump;
  logic                    r3_enabled;
  logic [1:0]              r3_setting;

  // channel state as the result in r3 sees it
  logic [2:0]              r3_state;
  logic [11:0]             r3_mark;
  logic [15:0]             r3_count;
  logic                    r3_ms_active;
  logic [1:0]              r3_ms_mode;
  logic [6:0]              r3_ref_code;
  logic [6:0]              r3_fsk_peak;
  logic                    r3_idle_over;
  logic                    r3_cut_armed;
  logic                    r3_restart_armed;
  logic                    r2_fsk_forward;

  // result side decision
  logic [11:0]             r3_index_low;
  logic [11:0]             r3_gap;
  logic                    res_write;
  logic [2:0]              res_state;
  logic [11:0]             res_mark;
  logic [15:0]             res_count;
  logic                    res_ms_active;
  logic [6:0]              res_ref_code;
  logic [6:0]              res_fsk_code;
  logic                    res_peak_write;
  logic                    res_event;
  logic                    res_event_fsk;
  logic [6:0]              res_event_code;
  logic                    res_job;
  logic                    res_cut;
  logic                    res_fsk_write;
  logic                    res_restart;

  // write side
  logic                    s0_valid;
  logic [2:0]              s0_ch;
  logic [23:0]             s0_index;
  logic signed [4:0]       s0_step;
  logic                    s1_valid;
  logic                    s1_enabled;
  logic [2:0]              s1_state;
  logic [11:0]             s1_mark;
  logic [11:0]             s1_since;
  logic [7:0]              sample_select;
  logic [2:0]              fetch_ch;
  logic [6:0]              s1_third;
  logic                    s1_parity;
  logic [6:0]              s1_place;
  logic [9:0]              s1_cum;
  logic [9:0]              s1_saved;
  logic [9:0]              s1_dc;
  logic [12:0]             s1_timing_re;
  logic [12:0]             s1_timing_im;
  logic                    s1_wrap;
  logic [6:0]              s1_distance;
  logic                    s1_hunting;
  logic                    s1_timeout;
  logic                    s1_cut_armed;
  logic [11:0]             s1_cut_mark;
  logic                    s1_restart;
  logic                    s1_restarting;
  logic signed [3:0]       s1_cos;
  logic signed [3:0]       s1_sin;
  logic                    s2_valid;
  logic                    s2_timeout;
  logic                    s2_window;
  logic                    s2_window_start;
  logic                    s2_window_end;
  logic                    s2_bit_use;
  logic                    s2_restart;
  logic                    s2_late;
  logic [6:0]              s2_third;
  logic                    s2_parity;
  logic signed [3:0]       s2_cos;
  logic signed [3:0]       s2_sin;
  logic [9:0]              s2_dc_next;
  logic [12:0]             s2_timing_re_next;
  logic [12:0]             s2_timing_im_next;
  logic [9:0]              s2_saved_next;
  logic signed [9:0]       s2_integral;
  logic signed [14:0]      s2_weighted;
  logic                    s3_valid;
  logic                    s3_clear;
  logic                    s3_bit_use;
  logic                    s3_bit;

  // channel state as the sample in s3 sees it
  logic [2:0]              s3_state;
  logic [11:0]             s3_mark;
  logic [15:0]             s3_count;
  logic                    s3_ms_active;
  logic [1:0]              s3_ms_mode;
  logic [15:0]             s3_shift;
  logic                    s3_coded;
  logic [4:0]              s3_bits;
  logic [9:0]              s3_dc;

  // write side decision
  logic                    frame_write;
  logic [2:0]              frame_state;
  logic [11:0]             frame_mark;
  logic [15:0]             frame_count;
  logic                    frame_ms_active;
  logic [1:0]              frame_ms_mode;
  logic [15:0]             frame_word;
  logic                    frame_coded;
  logic [4:0]              frame_bits;
  logic                    frame_job;
  logic                    frame_restart;
  logic                    fsk_issue;
  logic [23:0]             frame_start;
  logic [15:0]             frame_length;
  logic                    phr_switch;
  logic                    phr_check_ok;
  logic [1:0]              phr_scheme;
  logic [7:0]              phr_argument;
  logic [11:0]             s0_index_low;
  logic                    frame_status;
  logic [15:0]             frame_status_record;

  // jobs
  logic                    job_issue;
  logic [2:0]              job_issue_ch;
  logic [23:0]             job_issue_start;
  logic                    cordic_start;
  logic signed [15:0]      cordic_re;
  logic signed [15:0]      cordic_im;
  logic                    cordic_idle;
  logic                    cordic_done;
  logic [13:0]             cordic_angle;
  logic [11:0]             cordic_cfo;
  logic [3:0]              cordic_tag;
  logic [3:0]              cordic_done_tag;
  logic                    cordic_fsk;
  logic [2:0]              cordic_ch;
  logic [6:0]              cordic_phase;
  logic [7:0]              timing_waiting;
  logic [2:0]              timing_pick;
  logic                    timing_start;
  logic [11:0]             fsk_cfo_value;
  logic [2:0]              ofdm_wait_ch;
  logic [23:0]             ofdm_wait_start;
  logic                    ofdm_pending;
  logic [2:0]              ofdm_ch;
  logic [23:0]             ofdm_start;
  logic [11:0]             ofdm_cfo;
  logic                    fsk_pending;
  logic [2:0]              fsk_ch;
  logic [23:0]             fsk_start;
  logic                    fsk_coded;
  logic [15:0]             fsk_phr;
  logic [11:0]             fsk_cfo;
  logic                    job_free;

  // Register the settings as level codes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stf_thr_code  <= 7'd0;
      fsk_thr_code  <= 7'd0;
      timeout_limit <= 16'd0;
    end else begin
      stf_thr_code  <= level_code(17'(stf_threshold));
      fsk_thr_code  <= level_code(17'(fsk_threshold));
      timeout_limit <= ms_timeout;
    end
  end

  // Take magnitudes of the lane results; only the valid flags clear on rx_hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else if (rx_hold) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else begin
      r1_valid <= res_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_ch         <= 3'd0;
      r1_index      <= 24'd0;
      r1_stf_abs_re <= 16'd0;
      r1_stf_abs_im <= 16'd0;
      r1_fsk_abs_re <= 16'd0;
      r1_fsk_abs_im <= 16'd0;
      r1_stf_re     <= '0;
      r1_stf_im     <= '0;
      r1_jump       <= 1'b0;
    end else begin
      r1_ch         <= res_ch;
      r1_index      <= res_index;
      r1_stf_abs_re <= res_stf_re[15] ? 16'(-res_stf_re) : 16'(res_stf_re);
      r1_stf_abs_im <= res_stf_im[15] ? 16'(-res_stf_im) : 16'(res_stf_im);
      r1_fsk_abs_re <= res_fsk_re[15] ? 16'(-res_fsk_re) : 16'(res_fsk_re);
      r1_fsk_abs_im <= res_fsk_im[15] ? 16'(-res_fsk_im) : 16'(res_fsk_im);
      r1_stf_re     <= res_stf_re;
      r1_stf_im     <= res_stf_im;
      r1_jump       <= res_jump;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_ch      <= 3'd0;
      r2_index   <= 24'd0;
      r2_stf_mag <= 17'd0;
      r2_fsk_mag <= 17'd0;
      r2_stf_re  <= '0;
      r2_stf_im  <= '0;
      r2_jump    <= 1'b0;
    end else begin
      r2_ch      <= r1_ch;
      r2_index   <= r1_index;
      r2_stf_mag <= magnitude(r1_stf_abs_re, r1_stf_abs_im);
      r2_fsk_mag <= magnitude(r1_fsk_abs_re, r1_fsk_abs_im);
      r2_stf_re  <= r1_stf_re;
      r2_stf_im  <= r1_stf_im;
      r2_jump    <= r1_jump;
    end
  end

  // Compare the result with the thresholds before the channel's state is involved
  assign r2_stf_code = level_code(r2_stf_mag);
  assign r2_fsk_code = level_code(r2_fsk_mag);

  always_comb begin
    r2_setting = SEARCH_BOTH;
    for (int c = 0; c < 8; c++) begin
      if (r2_ch == 3'(c)) begin
        r2_setting = {ch_mode[2 * c + 1], ch_mode[2 * c]};
      end
    end
    if (r2_setting == 2'd3) begin
      r2_setting = SEARCH_BOTH;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_ch        <= 3'd0;
      r3_index     <= 24'd0;
      r3_stf_code  <= 7'd0;
      r3_fsk_code  <= 7'd0;
      r3_stf_over  <= 1'b0;
      r3_fsk_over  <= 1'b0;
      r3_fsk_ahead <= 1'b0;
      r3_stf_re    <= '0;
      r3_stf_im    <= '0;
      r3_jump      <= 1'b0;
      r3_enabled   <= 1'b0;
      r3_setting   <= SEARCH_BOTH;
    end else begin
      r3_ch        <= r2_ch;
      r3_index     <= r2_index;
      r3_stf_code  <= r2_stf_code;
      r3_fsk_code  <= r2_fsk_code;
      r3_stf_over  <= r2_stf_mag >= 17'(stf_threshold);
      r3_fsk_over  <= r2_fsk_mag >= 17'(fsk_threshold);
      r3_fsk_ahead <= signed'(8'(r2_fsk_code) - 8'(fsk_thr_code)) > signed'(8'(r2_stf_code) - 8'(stf_thr_code));
      r3_stf_re    <= r2_stf_re;
      r3_stf_im    <= r2_stf_im;
      r3_jump      <= r2_jump;
      r3_enabled   <= ch_enable[r2_ch];
      r3_setting   <= r2_setting;
    end
  end

  // Copy the channel's state beside the result. A result of the same channel
  // in the decision stage hands its new state on, because consecutive results
  // of a pass belong to one channel. The end of the idle interval is found
  // here too. A handed-on idle state comes from a job, whose interval ends
  // more than 100 results later, so it is never over at the next result.
  assign r2_forward     = res_write && r3_ch == r2_ch;
  assign r2_fsk_forward = res_fsk_write && r3_ch == r2_ch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_state     <= ST_SEARCH;
      r3_mark      <= 12'd0;
      r3_count     <= 16'd0;
      r3_ms_active <= 1'b0;
      r3_ms_mode   <= SEARCH_BOTH;
      r3_ref_code  <= 7'd0;
      r3_fsk_peak  <= 7'd0;
      r3_idle_over <= 1'b0;
    end else if (r2_forward) begin
      r3_state     <= res_state;
      r3_mark      <= res_mark;
      r3_count     <= res_count;
      r3_ms_active <= res_ms_active;
      r3_ms_mode   <= ms_mode[r2_ch];
      r3_ref_code  <= res_ref_code;
      r3_fsk_peak  <= res_fsk_code;
      r3_idle_over <= 1'b0;
    end else begin
      r3_state     <= state[r2_ch];
      r3_mark      <= mark[r2_ch];
      r3_count     <= count[r2_ch];
      r3_ms_active <= ms_active[r2_ch];
      r3_ms_mode   <= ms_mode[r2_ch];
      r3_ref_code  <= ref_code[r2_ch];
      r3_fsk_peak  <= r2_fsk_forward ? res_fsk_code : fsk_code[r2_ch];
      r3_idle_over <= mark_after(r2_index[11:0], mark[r2_ch]);
    end
  end

  // Step the channel's search on each result
  assign r3_index_low = r3_index[11:0];
  assign r3_gap       = r3_index_low - r3_mark;

  always_comb begin
    logic [2:0]  current;
    logic [1:0]  mode;
    logic        stf_hit;
    logic        fsk_hit;
    logic        pick_fsk;
    logic        edge_hit;
    logic signed [7:0] stf_margin;
    logic signed [7:0] fsk_margin;

    res_write      = 1'b0;
    res_state      = r3_state;
    res_mark       = r3_mark;
    res_count      = r3_count;
    res_ms_active  = r3_ms_active;
    res_ref_code   = r3_ref_code;
    res_fsk_code   = r3_fsk_peak;
    res_peak_write = 1'b0;
    res_event      = 1'b0;
    res_event_fsk  = 1'b0;
    res_event_code = 7'd0;
    res_job        = 1'b0;
    res_cut        = 1'b0;
    res_fsk_write  = 1'b0;
    res_restart    = 1'b0;
    current        = r3_state;
    stf_hit        = 1'b0;
    fsk_hit        = 1'b0;
    pick_fsk       = 1'b0;
    edge_hit       = 1'b0;
    stf_margin     = '0;
    fsk_margin     = '0;
    mode           = SEARCH_BOTH;

    if (r3_valid && !r3_enabled) begin
      res_write     = 1'b1;
      res_state     = ST_SEARCH;
      res_ms_active = 1'b0;
    end else if (r3_valid) begin
      // leave the idle interval once its end is reached
      if (current == ST_IDLE && r3_idle_over) begin
        current   = ST_SEARCH;
        res_write = 1'b1;
        res_state = ST_SEARCH;
      end

      // A jump of the gain means a new burst. Drop a track that has decided its
      // mode and search this result. A hunt is cut on the write side instead,
      // CUT_DELAY samples on, because that side may have taken samples up to there.
      if (r3_jump && current == ST_TRACK && r3_count >= 16'(DECIDE_END)) begin
        current       = ST_SEARCH;
        res_write     = 1'b1;
        res_state     = ST_SEARCH;
        res_ms_active = 1'b0;
      end

      // A hunt goes on searching for the STF: a result that would send an STF
      // detect event in search cuts it as a jump does.
      if (current == ST_HUNT) begin
        mode     = r3_ms_active ? r3_ms_mode : r3_setting;
        stf_hit  = mode != SEARCH_FSK && r3_stf_over;
        fsk_hit  = mode != SEARCH_OFDM && r3_fsk_over;
        pick_fsk = fsk_hit && (!stf_hit || r3_fsk_ahead);
        res_cut  = r3_jump || (stf_hit && !pick_fsk);

        // follow the FSK level, and restart the window on a result an octave above it
        if (!r3_cut_armed && !res_cut) begin
          if (r3_restart_armed || r3_gap < 12'(DC_SPAN)) begin
            if (r3_fsk_code > r3_fsk_peak) begin
              res_fsk_write = 1'b1;
              res_fsk_code  = r3_fsk_code;
            end
          end else if (8'(r3_fsk_code) >= 8'(r3_fsk_peak) + 8'(HUNT_RISE)) begin
            res_fsk_write = 1'b1;
            res_fsk_code  = r3_fsk_code;
            res_restart   = 1'b1;
          end
        end
      end

      if (current == ST_SEARCH) begin
        res_write = 1'b1;

        // count the mode switch timeout
        if (res_ms_active) begin
          if (r3_count >= timeout_limit) begin
            res_ms_active = 1'b0;
          end else begin
            res_count = r3_count + 16'd1;
          end
        end
        mode = res_ms_active ? r3_ms_mode : r3_setting;

        // compare against the thresholds
        stf_hit  = mode != SEARCH_FSK && r3_stf_over;
        fsk_hit  = mode != SEARCH_OFDM && r3_fsk_over;
        pick_fsk = fsk_hit && (!stf_hit || r3_fsk_ahead);
        if (stf_hit || fsk_hit) begin
          res_event      = 1'b1;
          res_event_fsk  = pick_fsk;
          res_event_code = pick_fsk ? r3_fsk_code : r3_stf_code;
          res_state      = ST_TRACK;
          res_count      = 16'd0;
          res_ref_code   = 7'd0;
          res_fsk_code   = 7'd0;
          res_peak_write = 1'b1;
          res_mark       = r3_index_low;
        end
      end else if (current == ST_TRACK) begin
        // the count stays below TRACK_LIMIT here, so it is compared before the increment
        res_write = 1'b1;
        res_count = r3_count + 16'd1;
        if (r3_count < 16'(DECIDE_END)) begin
          // peak pick both waveforms, then decide the mode
          if (r3_count >= 16'(DECIDE_SKIP)) begin
            if (r3_stf_code > r3_ref_code) begin
              res_ref_code = r3_stf_code;
            end
            if (r3_fsk_code > r3_fsk_peak) begin
              res_fsk_code = r3_fsk_code;
            end
          end
          if (r3_count == 16'(DECIDE_END - 1)) begin
            mode         = r3_ms_active ? r3_ms_mode : r3_setting;
            stf_margin   = 8'(res_ref_code) - 8'(stf_thr_code);
            fsk_margin   = 8'(res_fsk_code) - 8'(fsk_thr_code);
            pick_fsk     = mode == SEARCH_FSK || (mode == SEARCH_BOTH && fsk_margin > stf_margin);
            res_ref_code = 7'd0;
            if (pick_fsk) begin
              res_state = ST_HUNT;
              res_mark  = r3_index_low;
            end
          end
        end else begin
          // follow the STF level to its falling edge; a new mark leaves no gap
          if (r3_count >= 16'(SETTLE)) begin
            edge_hit = 8'(r3_stf_code) + 8'(EDGE_CODES) >= 8'(r3_ref_code);
            if (r3_stf_code > r3_ref_code) begin
              res_ref_code   = r3_stf_code;
              res_peak_write = 1'b1;
            end
            if (edge_hit) begin
              res_mark = r3_index_low;
            end
          end
          if (r3_count >= 16'(SETTLE) && !edge_hit && r3_gap >= 12'(END_GAP)) begin
            res_job       = 1'b1;
            res_ms_active = 1'b0;
            res_state     = ST_IDLE;
            res_mark      = r3_mark + 12'(JOB_IDLE);
          end else if (r3_count >= 16'(TRACK_LIMIT - 1)) begin
            res_ms_active = 1'b0;
            res_state     = ST_SEARCH;
          end
        end
      end
    end
  end

  // Send the detect event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid  <= 1'b0;
      det_ch     <= 3'd0;
      det_record <= 32'd0;
    end else if (rx_hold) begin
      det_valid  <= 1'b0;
      det_ch     <= 3'd0;
      det_record <= 32'd0;
    end else begin
      det_valid  <= res_event;
      det_ch     <= r3_ch;
      det_record <= {res_event_fsk, res_event_code, r3_index};
    end
  end

  assign det_pulse = det_valid;

  // Register the write stream sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (rx_hold) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s0_valid <= wr_valid;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_ch    <= 3'd0;
      s0_index <= 24'd0;
      s0_step  <= '0;
    end else if (wr_valid) begin
      s0_ch    <= wr_ch;
      s0_index <= wr_count;
      s0_step  <= wr_word[7:3];
    end
  end

  // Decode the channel once and copy it for the search state fetch, to keep
  // the fanout of s0_ch off the write-back paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_select <= 8'd0;
      fetch_ch      <= 3'd0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        sample_select[c] <= s0_ch == 3'(c);
      end
      fetch_ch <= s0_ch;
    end
  end

  // Fetch the channel's matcher state. Samples come at least 11 cycles apart,
  // so the sample and the stage registers before it hold still while a stage
  // works, and each stage reads them in place instead of carrying copies.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_enabled   <= 1'b0;
      s1_state     <= ST_SEARCH;
      s1_mark      <= 12'd0;
      s1_third     <= 7'd0;
      s1_parity    <= 1'b0;
      s1_place     <= 7'd0;
      s1_cum       <= 10'd0;
      s1_saved     <= 10'd0;
      s1_dc        <= 10'd0;
      s1_timing_re <= 13'd0;
      s1_timing_im <= 13'd0;
      s1_cut_armed <= 1'b0;
      s1_cut_mark  <= 12'd0;
      s1_restart   <= 1'b0;
    end else begin
      s1_enabled   <= ch_enable[s0_ch];
      s1_state     <= state[s0_ch];
      s1_mark      <= mark[s0_ch];
      s1_third     <= third[s0_ch];
      s1_parity    <= parity[s0_ch];
      s1_place     <= phase[s0_ch];
      s1_cum       <= cum[s0_ch];
      s1_saved     <= saved[s0_ch];
      s1_dc        <= dc[s0_ch];
      s1_timing_re <= timing_re[s0_ch];
      s1_timing_im <= timing_im[s0_ch];
      s1_cut_armed <= cut_armed[s0_ch];
      s1_cut_mark  <= cut_mark[s0_ch];
      s1_restart   <= restart_armed[s0_ch] && restart_mark[s0_ch] == s0_index[11:0];
    end
  end

  // Step the bit clock and place the channel's bit boundary within this sample
  assign s1_wrap     = s1_third >= 7'd77;
  assign s1_distance = (s1_place >= s1_third) ? s1_place - s1_third : s1_place + 7'd80 - s1_third;

  // Find where the channel stands in its hunt
  assign s1_since   = s0_index[11:0] - s1_mark;
  assign s1_hunting = s1_enabled && s1_state == ST_HUNT;
  assign s1_timeout = s1_hunting && (s1_since >= 12'(HUNT_LIMIT) ||
                                     (s1_cut_armed && mark_after(s0_index[11:0], s1_cut_mark)));
  assign s1_restarting = s1_hunting && !s1_timeout && s1_restart;

  // Look up the timing reference at the sample's place in the two-bit period
  always_comb begin
    logic [1:0] quadrant;
    logic [5:0] step;
    logic [2:0] near;
    logic [2:0] far;

    quadrant = {s1_parity, s1_third >= 7'd40};
    step     = (s1_third >= 7'd40) ? 6'(s1_third - 7'd40) : 6'(s1_third);
    near     = timing_quarter(step);
    far      = timing_quarter(6'd40 - step);
    case (quadrant)
      2'd0: begin
        s1_cos = 4'(near);
        s1_sin = 4'(far);
      end
      2'd1: begin
        s1_cos = -4'(far);
        s1_sin = 4'(near);
      end
      2'd2: begin
        s1_cos = -4'(near);
        s1_sin = -4'(far);
      end
      default: begin
        s1_cos = 4'(far);
        s1_sin = -4'(near);
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_timeout      <= 1'b0;
      s2_window       <= 1'b0;
      s2_window_start <= 1'b0;
      s2_window_end   <= 1'b0;
      s2_bit_use      <= 1'b0;
      s2_restart      <= 1'b0;
      s2_late         <= 1'b0;
      s2_third        <= 7'd0;
      s2_parity       <= 1'b0;
      s2_cos          <= '0;
      s2_sin          <= '0;
    end else begin
      s2_timeout      <= s1_timeout;
      s2_window       <= s1_restarting ||
                         (s1_hunting && !s1_timeout && s1_since >= 12'(DC_START) && s1_since < 12'(DC_END));
      s2_window_start <= s1_restarting || (s1_hunting && s1_since == 12'(DC_START));
      s2_window_end   <= s1_hunting && !s1_restarting && s1_since == 12'(DC_END);
      s2_bit_use      <= s1_distance < 7'd3 && s1_enabled &&
                         ((s1_hunting && !s1_timeout && !s1_restarting && s1_since >= 12'(BITS_START)) ||
                          s1_state == ST_PHR || s1_state == ST_HOLD);
      s2_restart      <= s1_restarting;
      s2_late         <= s1_distance != 7'd0;
      s2_third        <= s1_wrap ? s1_third - 7'd77 : s1_third + 7'd3;
      s2_parity       <= s1_parity ^ s1_wrap;
      s2_cos          <= s1_cos;
      s2_sin          <= s1_sin;
    end
  end

  // Sum the carrier offset and the timing over the preamble window
  always_comb begin
    s2_dc_next        = s1_dc;
    s2_timing_re_next = s1_timing_re;
    s2_timing_im_next = s1_timing_im;
    if (s2_window_start) begin
      s2_dc_next        = s1_cum;
      s2_timing_re_next = '0;
      s2_timing_im_next = '0;
    end else if (s2_window_end) begin
      s2_dc_next = s1_cum - s1_dc;
    end
    if (s2_window) begin
      s2_timing_re_next = s2_timing_re_next + 13'(s0_step) * 13'(s2_cos);
      s2_timing_im_next = s2_timing_im_next - 13'(s0_step) * 13'(s2_sin);
    end
  end

  // Decide the bit that ends in this sample against the carrier offset
  assign s2_saved_next = (s2_window_end || s2_bit_use) ? s1_cum : s1_saved;
  assign s2_integral   = signed'(s1_cum - s1_saved);
  assign s2_weighted   = 15'(s2_integral) * 15'sd18;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_clear   <= 1'b0;
      s3_bit_use <= 1'b0;
      s3_bit     <= 1'b0;
    end else begin
      s3_clear   <= s2_window_start;
      s3_bit_use <= s2_bit_use;
      s3_bit     <= s2_weighted > 15'(signed'(s2_dc_next));
    end
  end

  // Fetch the channel's search state for the bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_state     <= ST_SEARCH;
      s3_mark      <= 12'd0;
      s3_count     <= 16'd0;
      s3_ms_active <= 1'b0;
      s3_ms_mode   <= SEARCH_BOTH;
      s3_shift     <= 16'd0;
      s3_coded     <= 1'b0;
      s3_bits      <= 5'd0;
      s3_dc        <= 10'd0;
    end else begin
      s3_state     <= state[fetch_ch];
      s3_mark      <= mark[fetch_ch];
      s3_count     <= count[fetch_ch];
      s3_ms_active <= ms_active[fetch_ch];
      s3_ms_mode   <= ms_mode[fetch_ch];
      s3_shift     <= shift[fetch_ch];
      s3_coded     <= coded[fetch_ch];
      s3_bits      <= bits[fetch_ch];
      s3_dc        <= s2_dc_next;
    end
  end

  // Ask for the channel's bit clock once its timing sums are complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_pending <= '0;
    end else if (rx_hold) begin
      timing_pending <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (s2_valid && s2_window_end && sample_select[c]) begin
          timing_pending[c] <= 1'b1;
        end else if (cordic_done && cordic_fsk && cordic_ch == 3'(c)) begin
          timing_pending[c] <= 1'b0;
        end
      end
    end
  end

  // Clear the per-channel registers from a local flop one cycle into rx_hold,
  // which keeps the long rx_hold net off their paths. No sample or result can
  // reach them until three cycles after rx_hold falls, so the late clear is
  // safe. The flop is also set by reset, so the gated registers are cleared
  // again at the first clock edge after reset, because a simulator applies
  // an asynchronous reset only at an edge and rst_n can be low from power-up
  // without ever falling.
  logic state_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_clear <= 1'b1;
    end else begin
      state_clear <= rx_hold;
    end
  end

  // Arm a hunt cut from the result side, and disarm it at the detection that starts the channel's next
  // track, which comes at least DECIDE_END results before any hunt. The request is registered to keep the
  // mode decision off the enables of the cut registers. A cut one cycle late still acts at its mark, which
  // lies CUT_DELAY samples ahead. The first cut of a hunt stays: a later request for an armed channel
  // leaves its mark, so the end of the hunt does not depend on when the write side passes that mark.
  logic        cut_set;
  logic        restart_set;
  logic        cut_clear;
  logic [2:0]  cut_ch;
  logic [11:0] cut_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_set     <= 1'b0;
      restart_set <= 1'b0;
      cut_clear   <= 1'b0;
      cut_ch      <= 3'd0;
      cut_index   <= 12'd0;
    end else if (state_clear) begin
      cut_set     <= 1'b0;
      restart_set <= 1'b0;
      cut_clear   <= 1'b0;
    end else begin
      cut_set     <= res_cut;
      restart_set <= res_restart;
      cut_clear   <= res_event;
      cut_ch      <= r3_ch;
      cut_index   <= r3_index_low + 12'(CUT_DELAY);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_armed <= '0;
      cut_mark  <= '0;
    end else if (state_clear) begin
      cut_armed <= '0;
      cut_mark  <= '0;
    end else if (cut_clear || (cut_set && !cut_armed[cut_ch])) begin
      cut_armed[cut_ch] <= cut_set;
      cut_mark[cut_ch]  <= cut_index;
    end
  end

  // Hold a restart of the hunt's window until the write side reaches its mark. The mark lies DC_START
  // samples after the result, as a cut's does, so the request shares the cut's channel and mark registers.
  // The restart itself and the next detection clear it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_armed <= '0;
      restart_mark  <= '0;
    end else if (state_clear) begin
      restart_armed <= '0;
      restart_mark  <= '0;
    end else begin
      if (cut_clear || restart_set) begin
        restart_armed[cut_ch] <= restart_set;
        restart_mark[cut_ch]  <= cut_index;
      end
      for (int c = 0; c < 8; c++) begin
        if (frame_restart && sample_select[c]) begin
          restart_armed[c] <= 1'b0;
        end
      end
    end
  end

  // Copy the hunt's cut and restart flags beside the result. A request reaches its flag two cycles after
  // its result, so the request in flight and the one from the decision stage are added here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_cut_armed     <= 1'b0;
      r3_restart_armed <= 1'b0;
    end else begin
      r3_cut_armed     <= cut_armed[r2_ch] || (cut_set && cut_ch == r2_ch) || (res_cut && r3_ch == r2_ch);
      r3_restart_armed <= restart_armed[r2_ch] || (restart_set && cut_ch == r2_ch) ||
                          (res_restart && r3_ch == r2_ch);
    end
  end

  // Clock the matcher and tracking registers of a channel only when it is
  // updated; the tracking levels and the peak need no clear, since a
  // detection sets them before any use.
  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic sample_enable;
    logic sample_clk;
    logic shift_enable;
    logic shift_clk;
    logic phase_enable;
    logic phase_clk;
    logic track_enable;
    logic track_clk;
    logic peak_enable;
    logic peak_clk;
    logic [6:0]  third_q;
    logic        parity_q;
    logic [9:0]  cum_q;
    logic [9:0]  dc_q;
    logic [9:0]  saved_q;
    logic [12:0] timing_re_q;
    logic [12:0] timing_im_q;
    logic [15:0] shift_q;
    logic [6:0]  phase_q;
    logic [6:0]  ref_code_q;
    logic [6:0]  fsk_code_q;
    logic [15:0] peak_re_q;
    logic [15:0] peak_im_q;

    assign third[c]     = third_q;
    assign parity[c]    = parity_q;
    assign cum[c]       = cum_q;
    assign dc[c]        = dc_q;
    assign saved[c]     = saved_q;
    assign timing_re[c] = timing_re_q;
    assign timing_im[c] = timing_im_q;
    assign shift[c]     = shift_q;
    assign phase[c]     = phase_q;
    assign ref_code[c]  = ref_code_q;
    assign fsk_code[c]  = fsk_code_q;
    assign peak_re[c]   = peak_re_q;
    assign peak_im[c]   = peak_im_q;

    assign sample_enable = state_clear || (s2_valid && sample_select[c]);
    assign shift_enable  = state_clear || (s3_valid && (s3_bit_use || s3_clear) && sample_select[c]);
    assign phase_enable  = state_clear || (cordic_done && cordic_fsk && cordic_ch == 3'(c));
    assign track_enable  = (res_write || res_fsk_write) && r3_ch == 3'(c);
    assign peak_enable   = res_peak_write && r3_ch == 3'(c);

    rx_clock_gate u_sample_gate (
      .clk       (clk),
      .enable    (sample_enable),
      .test_en   (test_en),
      .gated_clk (sample_clk)
    );

    rx_clock_gate u_shift_gate (
      .clk       (clk),
      .enable    (shift_enable),
      .test_en   (test_en),
      .gated_clk (shift_clk)
    );

    rx_clock_gate u_phase_gate (
      .clk       (clk),
      .enable    (phase_enable),
      .test_en   (test_en),
      .gated_clk (phase_clk)
    );

    rx_clock_gate u_track_gate (
      .clk       (clk),
      .enable    (track_enable),
      .test_en   (test_en),
      .gated_clk (track_clk)
    );

    rx_clock_gate u_peak_gate (
      .clk       (clk),
      .enable    (peak_enable),
      .test_en   (test_en),
      .gated_clk (peak_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
      if (!rst_n) begin
        third_q     <= 7'd0;
        parity_q    <= 1'b0;
        cum_q       <= 10'd0;
        dc_q        <= 10'd0;
        saved_q     <= 10'd0;
        timing_re_q <= 13'd0;
        timing_im_q <= 13'd0;
      end else if (state_clear) begin
        third_q     <= 7'd0;
        parity_q    <= 1'b0;
        cum_q       <= 10'd0;
        dc_q        <= 10'd0;
        saved_q     <= 10'd0;
        timing_re_q <= 13'd0;
        timing_im_q <= 13'd0;
      end else begin
        third_q     <= s2_third;
        parity_q    <= s2_parity;
        cum_q       <= s1_cum + 10'(s0_step);
        dc_q        <= s2_dc_next;
        saved_q     <= s2_saved_next;
        timing_re_q <= s2_timing_re_next;
        timing_im_q <= s2_timing_im_next;
      end
    end

    // take each decided bit, or clear the register when the hunt's window opens
    always_ff @(posedge shift_clk or negedge rst_n) begin
      if (!rst_n) begin
        shift_q <= 16'd0;
      end else if (state_clear || s3_clear) begin
        shift_q <= 16'd0;
      end else begin
        shift_q <= frame_word;
      end
    end

    always_ff @(posedge phase_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_q <= 7'd0;
      end else if (state_clear) begin
        phase_q <= 7'd0;
      end else begin
        phase_q <= cordic_phase;
      end
    end

    always_ff @(posedge track_clk or negedge rst_n) begin
      if (!rst_n) begin
        ref_code_q <= 7'd0;
        fsk_code_q <= 7'd0;
      end else begin
        ref_code_q <= res_ref_code;
        fsk_code_q <= res_fsk_code;
      end
    end

    // Write back the channel's search state; the two sides never act on one
    // channel's state in the same cycle except to disable it, which they do alike
    logic        state_enable;
    logic        state_clk;
    logic        hunt_enable;
    logic        hunt_clk;
    logic        from_samples;
    logic [2:0]  state_q;
    logic [11:0] mark_q;
    logic [15:0] count_q;
    logic        ms_active_q;
    logic [1:0]  ms_mode_q;
    logic        coded_q;
    logic [4:0]  bits_q;

    assign from_samples = frame_write && sample_select[c];
    assign state_enable = state_clear || from_samples || (res_write && r3_ch == 3'(c));
    assign hunt_enable  = state_clear || from_samples;

    rx_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (state_enable),
      .test_en   (test_en),
      .gated_clk (state_clk)
    );

    rx_clock_gate u_hunt_gate (
      .clk       (clk),
      .enable    (hunt_enable),
      .test_en   (test_en),
      .gated_clk (hunt_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q     <= ST_SEARCH;
        mark_q      <= 12'd0;
        count_q     <= 16'd0;
        ms_active_q <= 1'b0;
        ms_mode_q   <= SEARCH_BOTH;
      end else if (state_clear) begin
        state_q     <= ST_SEARCH;
        mark_q      <= 12'd0;
        count_q     <= 16'd0;
        ms_active_q <= 1'b0;
        ms_mode_q   <= SEARCH_BOTH;
      end else if (from_samples) begin
        state_q     <= frame_state;
        mark_q      <= frame_mark;
        count_q     <= frame_count;
        ms_active_q <= frame_ms_active;
        ms_mode_q   <= frame_ms_mode;
      end else begin
        state_q     <= res_state;
        mark_q      <= res_mark;
        count_q     <= res_count;
        ms_active_q <= res_ms_active;
      end
    end

    always_ff @(posedge hunt_clk or negedge rst_n) begin
      if (!rst_n) begin
        coded_q <= 1'b0;
        bits_q  <= 5'd0;
      end else if (state_clear) begin
        coded_q <= 1'b0;
        bits_q  <= 5'd0;
      end else begin
        coded_q <= frame_coded;
        bits_q  <= frame_bits;
      end
    end

    assign state[c]     = state_q;
    assign mark[c]      = mark_q;
    assign count[c]     = count_q;
    assign ms_active[c] = ms_active_q;
    assign ms_mode[c]   = ms_mode_q;
    assign coded[c]     = coded_q;
    assign bits[c]      = bits_q;

    always_ff @(posedge peak_clk or negedge rst_n) begin
      if (!rst_n) begin
        peak_re_q <= 16'd0;
        peak_im_q <= 16'd0;
      end else begin
        peak_re_q <= r3_stf_re;
        peak_im_q <= r3_stf_im;
      end
    end
  end

  // Hunt for the SFD, read the PHR and count the frame out
  assign frame_word   = {s3_shift[14:0], s3_bit};
  assign frame_start  = s0_index + 24'(s2_late);
  assign frame_length = s3_coded ? 16'({frame_word[10:0], 4'd0} + 15'd16) : 16'({frame_word[10:0], 3'd0});
  assign phr_switch   = frame_word[15];
  assign phr_check_ok = bch_check(frame_word[15:5]) == frame_word[4:1] && !(^frame_word);
  assign phr_scheme   = frame_word[10:9];
  assign phr_argument = frame_word[12:5];
  assign s0_index_low = s0_index[11:0];

  always_comb begin
    frame_write         = 1'b0;
    frame_state         = s3_state;
    frame_mark          = s3_mark;
    frame_count         = s3_count;
    frame_ms_active     = s3_ms_active;
    frame_ms_mode       = s3_ms_mode;
    frame_coded         = s3_coded;
    frame_bits          = s3_bits;
    frame_job           = 1'b0;
    frame_restart       = 1'b0;
    frame_status        = 1'b0;
    frame_status_record = 16'd0;

    if (s3_valid && !s1_enabled) begin
      frame_write     = 1'b1;
      frame_state     = ST_SEARCH;
      frame_ms_active = 1'b0;
    end else if (s3_valid && s2_timeout) begin
      frame_write     = 1'b1;
      frame_ms_active = 1'b0;
      frame_state     = ST_IDLE;
      frame_mark      = s0_index_low;
    end else if (s3_valid && s2_restart) begin
      // restart the hunt as if it had started DC_START samples ago
      frame_write   = 1'b1;
      frame_restart = 1'b1;
      frame_mark    = s0_index_low - 12'(DC_START);
    end else if (s3_valid && s3_bit_use) begin
      if (s3_state == ST_HUNT) begin
        if (frame_word == SFD_UNCODED || frame_word == SFD_CODED) begin
          frame_write = 1'b1;
          frame_state = ST_PHR;
          frame_coded = frame_word == SFD_CODED;
          frame_bits  = 5'd0;
        end else if (frame_word == PREAMBLE_A || frame_word == PREAMBLE_B) begin
          // restart the time-out while the preamble lasts, keeping the bit decisions on
          frame_write = 1'b1;
          frame_mark  = s0_index_low - 12'(BITS_START);
        end
      end else if (s3_state == ST_PHR) begin
        frame_write = 1'b1;
        frame_bits  = s3_bits + 5'd1;
        if (frame_bits == 5'd16) begin
          if (phr_switch) begin
            // mode switch PHR
            frame_state  = ST_IDLE;
            frame_mark   = 12'(frame_start + 24'(TAPS));
            frame_status = 1'b1;
            if (!phr_check_ok) begin
              frame_ms_active     = 1'b0;
              frame_status_record = {STATUS_PHR_ERROR, 8'd0};
            end else begin
              frame_status_record = {STATUS_MODE_SWITCH, phr_argument};
              if (phr_scheme == 2'd0 || phr_scheme == 2'd1) begin
                frame_ms_active = 1'b1;
                frame_ms_mode   = (phr_scheme == 2'd0) ? SEARCH_FSK : SEARCH_OFDM;
                frame_count     = 16'd0;
              end else begin
                frame_ms_active = 1'b0;
              end
            end
          end else begin
            // normal PHR: queue the job and hold the search for the PSDU,
            // which carries tail and pad bits when it is coded
            frame_job   = 1'b1;
            frame_count = frame_length;
            if (frame_length == 16'd0) begin
              frame_ms_active = 1'b0;
              frame_state     = ST_IDLE;
              frame_mark      = 12'(frame_start + 24'(TAPS));
            end else begin
              frame_state = ST_HOLD;
            end
          end
        end
      end else if (s3_state == ST_HOLD) begin
        // search again once the lane window has passed the frame's last sample
        frame_write = 1'b1;
        frame_count = s3_count - 16'd1;
        if (frame_count == 16'd0) begin
          frame_ms_active = 1'b0;
          frame_state     = ST_IDLE;
          frame_mark      = 12'(s0_index + 24'(TAPS));
        end
      end
    end
  end

  // Queue an FSK job one cycle after its decision. The sample's registers
  // still hold the job's fields then, because the next sample is 11 cycles away.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fsk_issue <= 1'b0;
    end else if (rx_hold) begin
      fsk_issue <= 1'b0;
    end else begin
      fsk_issue <= frame_job;
    end
  end

  // Hold an OFDM job's start and channel for the CORDIC, one cycle after the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_issue <= 1'b0;
    end else if (rx_hold) begin
      job_issue <= 1'b0;
    end else begin
      job_issue <= res_job;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_issue_ch    <= 3'd0;
      job_issue_start <= 24'd0;
    end else begin
      job_issue_ch    <= r3_ch;
      job_issue_start <= r3_index - 24'(r3_gap) - 24'(STF_END);
    end
  end

  // Share the CORDIC: an OFDM job takes it at once, and the waiting bit clock
  // request of the lowest channel takes it when it is free. A request cut
  // short by an OFDM job stays pending and is served again. A channel uses
  // its bit clock only eight of its samples after asking, which leaves time
  // for all eight channels and some OFDM jobs.
  always_comb begin
    timing_waiting = timing_pending;
    for (int c = 0; c < 8; c++) begin
      if (cordic_done && cordic_fsk && cordic_ch == 3'(c)) begin
        timing_waiting[c] = 1'b0;
      end
    end
    timing_pick = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (timing_waiting[c]) begin
        timing_pick = 3'(c);
      end
    end
  end

  assign timing_start = |timing_waiting && cordic_idle && !job_issue;
  assign cordic_start = job_issue || timing_start;

  // A job never falls on a result that moved the peak, so the stored peak is the one to measure
  always_comb begin
    if (job_issue) begin
      cordic_re = signed'(peak_re[job_issue_ch]);
      cordic_im = signed'(peak_im[job_issue_ch]);
    end else begin
      cordic_re = 16'(signed'(timing_re[timing_pick]));
      cordic_im = 16'(signed'(timing_im[timing_pick]));
    end
  end

  assign cordic_tag = {timing_start, timing_pick};
  assign cordic_fsk = cordic_done_tag[3];
  assign cordic_ch  = cordic_done_tag[2:0];

  rx_detector_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .rx_hold (rx_hold),
    .start   (cordic_start),
    .in_re   (cordic_re),
    .in_im   (cordic_im),
    .in_tag  (cordic_tag),
    .idle    (cordic_idle),
    .done    (cordic_done),
    .angle   (cordic_angle),
    .cfo     (cordic_cfo),
    .tag     (cordic_done_tag)
  );

  // Turn the angle of the timing sum into the bit boundary's place in thirds
  always_comb begin
    logic [13:0] turn;
    logic [16:0] place;

    turn  = 14'(-cordic_angle) - 14'(TIMING_OFFSET);
    place = (17'(turn) * 17'd5 + 17'd256) >> 9;
    if (place >= 17'd160) begin
      cordic_phase = 7'(place - 17'd160);
    end else if (place >= 17'd80) begin
      cordic_phase = 7'(place - 17'd80);
    end else begin
      cordic_phase = 7'(place);
    end
  end

  // Scale the FSK carrier offset to job_cfo units, 128 D / 480
  assign fsk_cfo_value = 12'((20'(signed'(s3_dc)) * 20'sd273 + 20'sd512) >>> 10);

  // Queue jobs: one waiting OFDM job, one waiting FSK job and the output register. rx_demod takes every
  // job within a few cycles, while OFDM jobs come at least a pass (about 130 cycles) apart and FSK jobs
  // at least 11 cycles apart, so no job finds its waiting register full.
  assign job_free = !job_valid || job_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ofdm_wait_ch    <= 3'd0;
      ofdm_wait_start <= 24'd0;
      ofdm_pending    <= 1'b0;
      ofdm_ch         <= 3'd0;
      ofdm_start      <= 24'd0;
      ofdm_cfo        <= 12'd0;
      fsk_pending     <= 1'b0;
      fsk_ch          <= 3'd0;
      fsk_start       <= 24'd0;
      fsk_coded       <= 1'b0;
      fsk_phr         <= 16'd0;
      fsk_cfo         <= 12'd0;
      job_valid       <= 1'b0;
      job_ch          <= 3'd0;
      job_mode        <= MODE_OFDM;
      job_start       <= 24'd0;
      job_cfo         <= 12'd0;
      job_coded       <= 1'b0;
      job_length      <= 11'd0;
      job_phr         <= 16'd0;
    end else if (rx_hold) begin
      ofdm_wait_ch    <= 3'd0;
      ofdm_wait_start <= 24'd0;
      ofdm_pending    <= 1'b0;
      ofdm_ch         <= 3'd0;
      ofdm_start      <= 24'd0;
      ofdm_cfo        <= 12'd0;
      fsk_pending     <= 1'b0;
      fsk_ch          <= 3'd0;
      fsk_start       <= 24'd0;
      fsk_coded       <= 1'b0;
      fsk_phr         <= 16'd0;
      fsk_cfo         <= 12'd0;
      job_valid       <= 1'b0;
      job_ch          <= 3'd0;
      job_mode        <= MODE_OFDM;
      job_start       <= 24'd0;
      job_cfo         <= 12'd0;
      job_coded       <= 1'b0;
      job_length      <= 11'd0;
      job_phr         <= 16'd0;
    end else begin
      if (job_issue) begin
        ofdm_wait_ch    <= job_issue_ch;
        ofdm_wait_start <= job_issue_start;
      end

      // move the output register on
      if (job_free) begin
        if (ofdm_pending) begin
          job_valid    <= 1'b1;
          job_ch       <= ofdm_ch;
          job_mode     <= MODE_OFDM;
          job_start    <= ofdm_start;
          job_cfo      <= ofdm_cfo;
          job_coded    <= 1'b0;
          job_length   <= 11'd0;
          job_phr      <= 16'd0;
          ofdm_pending <= 1'b0;
        end else if (fsk_pending) begin
          job_valid   <= 1'b1;
          job_ch      <= fsk_ch;
          job_mode    <= MODE_FSK;
          job_start   <= fsk_start;
          job_cfo     <= fsk_cfo;
          job_coded   <= fsk_coded;
          job_length  <= fsk_phr[10:0];
          job_phr     <= fsk_phr;
          fsk_pending <= 1'b0;
        end else begin
          job_valid <= 1'b0;
        end
      end

      // take new jobs into their waiting registers
      if (cordic_done && !cordic_fsk) begin
        ofdm_pending <= 1'b1;
        ofdm_ch      <= ofdm_wait_ch;
        ofdm_start   <= ofdm_wait_start;
        ofdm_cfo     <= cordic_cfo;
      end
      if (fsk_issue) begin
        fsk_pending <= 1'b1;
        fsk_ch      <= s0_ch;
        fsk_start   <= frame_start;
        fsk_coded   <= s3_coded;
        fsk_phr     <= frame_word;
        fsk_cfo     <= fsk_cfo_value;
      end
    end
  end

  // Check that no job overwrites a waiting one
  always_ff @(posedge clk) begin
    if (rst_n && !rx_hold) begin
      assert (!(cordic_done && !cordic_fsk && ofdm_pending && !job_free)
              && !(fsk_issue && fsk_pending && !(job_free && !ofdm_pending)))
        else $error("%m: a job found its waiting register full");
    end
  end

  // Send status records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_valid  <= 1'b0;
      stat_ch     <= 3'd0;
      stat_record <= 16'd0;
    end else if (rx_hold) begin
      stat_valid  <= 1'b0;
      stat_ch     <= 3'd0;
      stat_record <= 16'd0;
    end else if (frame_status) begin
      stat_valid  <= 1'b1;
      stat_ch     <= s0_ch;
      stat_record <= frame_status_record;
    end else begin
      stat_valid  <= 1'b0;
      stat_ch     <= 3'd0;
      stat_record <= 16'd0;
    end
  end

  wire unused_ok = &{1'b0, wr_word[31:8], wr_word[2:0], s3_shift[15]};

endmodule
