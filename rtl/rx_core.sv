// Receiver core

module rx_core
  import rx_pkg::*;
#(
  parameter int LANE_COUNT = 8
) (
  // clocks, resets and test
  input  logic        clk_core,
  input  logic        smp_clk,
  input  logic        jtag_tck,
  input  logic        rst_n,
  input  logic        jtag_trst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // sample bus
  input  logic [23:0] smp_data,
  input  logic        smp_frame,
  input  logic        smp_valid,

  // host bus
  output logic [7:0]  host_data,
  output logic [4:0]  host_tag,
  output logic        host_valid,
  output logic        clk_host_out,

  // SPI and interrupt
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,

  // JTAG
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo
);

  localparam int STATUS_INPUTS = 2;

  // clocks and resets
  logic                    clk;
  logic                    clk_sample;
  logic                    clk_tck;
  logic                    clk_host;
  logic [1:0]              host_phase;
  logic                    rst_core_n;
  logic                    rst_host_n;
  logic                    rst_sample_n;
  logic                    rst_tck_n;
  logic                    rst_core_tck_n;
  logic                    rx_hold;
  logic                    core_ready;
  logic                    test_en;
  logic                    soft_hold;
  logic [CHANNELS+1:0]     hold_capture;
  logic                    hold_correlator;
  logic                    hold_detector;
  logic                    hold_demod;
  logic                    hold_fft;
  logic                    hold_demapper;
  logic [4:0]              hold_viterbi;
  logic                    hold_host;

  // configuration
  logic [7:0]              ch_enable;
  logic [15:0]             ch_mode;
  logic [15:0]             stf_threshold;
  logic [15:0]             fsk_threshold;
  logic [15:0]             ms_timeout;
  logic                    ref_wr;
  logic                    ref_sel;
  logic [7:0]              ref_index;
  logic [1:0]              ref_data;

  // history memories
  logic [7:0]              hist_a_men;
  logic [7:0]              hist_a_wen;
  logic [7:0]              hist_a_ren;
  logic [7:0][8:0]         hist_a_addr;
  logic [7:0][31:0]        hist_a_din;
  logic [7:0][31:0]        hist_a_dout;
  logic [7:0]              hist_b_men;
  logic [7:0][8:0]         hist_b_addr;
  logic [7:0][31:0]        hist_b_dout;

  // write stream
  logic                    wr_valid;
  logic [2:0]              wr_ch;
  logic [31:0]             wr_word;
  logic [23:0]             wr_count;
  logic                    fifo_overflow;

  // demodulation reads
  logic                    dem_rd_req;
  logic [2:0]              dem_rd_ch;
  logic [8:0]              dem_rd_addr;
  logic                    dem_rd_gnt;
  logic                    dem_rd_valid;
  logic [31:0]             dem_rd_data;

  // correlator results
  logic                    res_valid;
  logic [2:0]              res_ch;
  logic [23:0]             res_index;
  logic signed [15:0]      res_stf_re;
  logic signed [15:0]      res_stf_im;
  logic signed [15:0]      res_fsk_re;
  logic signed [15:0]      res_fsk_im;
  logic                    res_jump;

  // detect events, jobs and status
  logic                    det_valid;
  logic [2:0]              det_ch;
  logic [31:0]             det_record;
  logic                    job_valid;
  logic                    job_ready;
  logic [2:0]              job_ch;
  logic                    job_mode;
  logic [23:0]             job_start;
  logic [11:0]             job_cfo;
  logic                    job_coded;
  logic [10:0]             job_length;
  logic [15:0]             job_phr;
  logic [STATUS_INPUTS-1:0]       stat_valid;
  logic [STATUS_INPUTS-1:0][2:0]  stat_ch;
  logic [STATUS_INPUTS-1:0][15:0] stat_record;
  logic                    det_pulse;

  // FFT
  logic                    fft_start;
  logic [2:0]              fft_ch;
  logic                    fft_ltf;
  logic                    fft_in_valid;
  logic signed [11:0]      fft_in_re;
  logic signed [11:0]      fft_in_im;
  logic [6:0]              fft_in_phase;
  logic signed [5:0]       fft_slope;
  logic                    fft_done;
  logic                    fft_out_valid;
  logic                    fft_out_ready;
  logic signed [11:0]      fft_out_y_re;
  logic signed [11:0]      fft_out_y_im;
  logic signed [7:0]       fft_out_h_re;
  logic signed [7:0]       fft_out_h_im;
  logic                    fft_out_last;
  logic [1:0]              buf_men;
  logic [1:0]              buf_wen;
  logic [1:0]              buf_ren;
  logic [1:0][7:0]         buf_addr;
  logic [1:0][63:0]        buf_din;
  logic [1:0][63:0]        buf_dout;

  // soft items
  logic                    dm_valid;
  logic                    dm_ready;
  logic [2:0]              dm_ch;
  logic                    dm_mode;
  logic                    dm_phr;
  logic                    dm_first;
  logic                    dm_sym_last;
  logic                    dm_frame_last;
  logic                    dm_qpsk;
  logic                    dm_coded;
  logic signed [11:0]      dm_y_re;
  logic signed [11:0]      dm_y_im;
  logic signed [7:0]       dm_h_re;
  logic signed [7:0]       dm_h_im;
  logic [15:0]             dm_fsk_phr;
  logic [10:0]             dm_fsk_length;

  // PHR feedback
  logic                    phr_valid;
  logic [2:0]              phr_ch;
  logic                    phr_ok;
  logic [10:0]             phr_length;
  logic                    phr_qpsk;

  // decoder jobs and context memory
  logic                    ctx_men;
  logic                    ctx_wen;
  logic                    ctx_ren;
  logic [7:0]              ctx_addr;
  logic [31:0]             ctx_din;
  logic [31:0]             ctx_dout;
  logic                    dec_valid;
  logic                    dec_ready;
  logic [2:0]              dec_ch;
  logic                    dec_bank;
  logic                    dec_mode;
  logic                    dec_coded;
  logic                    dec_qpsk;
  logic                    dec_phr;
  logic                    dec_first;
  logic                    dec_last;
  logic [7:0]              dec_count;
  logic [15:0]             dec_fsk_phr;
  logic [10:0]             dec_fsk_length;
  logic                    dec_release;
  logic                    vit_men;
  logic                    vit_wen;
  logic [7:0]              vit_addr;
  logic [31:0]             vit_din;
  logic [31:0]             vit_dout;
  logic                    surv_men;
  logic                    surv_wen;
  logic                    surv_ren;
  logic [7:0]              surv_addr;
  logic [63:0]             surv_din;
  logic [63:0]             surv_dout;

  // byte records
  logic                    rec_valid;
  logic                    rec_ready;
  logic [2:0]              rec_ch;
  logic [1:0]              rec_type;
  logic [7:0]              rec_byte;
  logic                    rec_last;
  logic                    frame_pulse;

  // host events
  logic                    det_sent;
  logic                    det_lost;
  logic                    status_sent;
  logic                    status_lost;
  logic                    frame_lost;

  // BIST
  logic                    bist_start_req;
  logic                    bist_start_ack;
  logic                    bist_hold;
  logic                    bist_busy;
  logic [1:0]              bist_code;
  logic [19:0]             bist_pass;
  logic [19:0][8:0]        bist_fail_addr;
  logic                    bist_en;
  logic                    bist_a_men;
  logic                    bist_b_men;
  logic                    bist_small_men;
  logic                    bist_wen;
  logic                    bist_ren;
  logic [8:0]              bist_addr;
  logic                    bist_data;
  logic                    bist_check_a;
  logic                    bist_check_b;
  logic                    bist_check_small;
  logic                    bist_expect;
  logic [7:0]              bist_fail_a;
  logic [7:0]              bist_fail_b;
  logic [3:0]              bist_fail_small;

  // tie scan outputs until the flow stitches the chains
  assign scan_out = '0;

  rx_clocks u_clocks (
    .clk_core       (clk_core),
    .smp_clk        (smp_clk),
    .jtag_tck       (jtag_tck),
    .rst_n          (rst_n),
    .jtag_trst_n    (jtag_trst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .soft_hold      (soft_hold),
    .bist_hold      (bist_hold),
    .clk_sample     (clk_sample),
    .clk_tck        (clk_tck),
    .clk_host       (clk_host),
    .clk_host_out   (clk_host_out),
    .host_phase     (host_phase),
    .rst_core_n     (rst_core_n),
    .rst_host_n     (rst_host_n),
    .rst_sample_n   (rst_sample_n),
    .rst_tck_n      (rst_tck_n),
    .rst_core_tck_n (rst_core_tck_n),
    .rx_hold        (rx_hold),
    .core_ready     (core_ready),
    .test_en        (test_en)
  );

  assign clk = clk_core;

  // Give every receiver unit its own registered copy of rx_hold, so that no path runs from the SPI and BIST
  // hold registers through the whole receiver. The units therefore see rx_hold one cycle late, and their
  // memory enables are gated with rx_hold itself at the wrappers. Each copy has its own kept process, so
  // that synthesis does not merge the copies back into one register.
  // The capture unit gets ten copies, one for its control, one for its write stream and one for each
  // channel's level, count and phase registers. Those registers spread over the height of the history
  // column, and one copy for all of them needed a buffer tree of 19 stages on the worst setup path.
  // The Viterbi decoder gets five, for its job sequence, step pipeline, traceback, byte registers and
  // memory enables, since one copy for all of them led a setup path through 16 buffers over 1.2 mm.
  localparam int HOLD_UNITS = 6 + 5 + CHANNELS + 2;

  logic [HOLD_UNITS-1:0]   unit_hold;

  for (genvar u = 0; u < HOLD_UNITS; u++) begin : g_unit_hold
    (* keep *)
    always_ff @(posedge clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        unit_hold[u] <= 1'b0;
      end else begin
        unit_hold[u] <= rx_hold;
      end
    end
  end

  assign {hold_host, hold_viterbi, hold_demapper, hold_fft,
          hold_demod, hold_detector, hold_correlator, hold_capture} = unit_hold;

  rx_capture u_capture (
    .clk_sample    (clk_sample),
    .rst_sample_n  (rst_sample_n),
    .smp_data      (smp_data),
    .smp_frame     (smp_frame),
    .smp_valid     (smp_valid),
    .clk           (clk),
    .rst_n         (rst_core_n),
    .rx_hold       (hold_capture[0]),
    .write_hold    (hold_capture[1]),
    .channel_hold  (hold_capture[CHANNELS+1:2]),
    .hist_a_men    (hist_a_men),
    .hist_a_wen    (hist_a_wen),
    .hist_a_ren    (hist_a_ren),
    .hist_a_addr   (hist_a_addr),
    .hist_a_din    (hist_a_din),
    .hist_a_dout   (hist_a_dout),
    .dem_rd_req    (dem_rd_req),
    .dem_rd_ch     (dem_rd_ch),
    .dem_rd_addr   (dem_rd_addr),
    .dem_rd_gnt    (dem_rd_gnt),
    .dem_rd_valid  (dem_rd_valid),
    .dem_rd_data   (dem_rd_data),
    .wr_valid      (wr_valid),
    .wr_ch         (wr_ch),
    .wr_word       (wr_word),
    .wr_count      (wr_count),
    .fifo_overflow (fifo_overflow)
  );

  rx_correlator #(
    .LANE_COUNT (LANE_COUNT)
  ) u_correlator (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .rx_hold     (hold_correlator),
    .test_en     (test_en),
    .wr_valid    (wr_valid),
    .wr_ch       (wr_ch),
    .wr_count    (wr_count),
    .wr_word     (wr_word),
    .hist_b_men  (hist_b_men),
    .hist_b_addr (hist_b_addr),
    .hist_b_dout (hist_b_dout),
    .ref_wr      (ref_wr),
    .ref_sel     (ref_sel),
    .ref_index   (ref_index),
    .ref_data    (ref_data),
    .res_valid   (res_valid),
    .res_ch      (res_ch),
    .res_index   (res_index),
    .res_stf_re  (res_stf_re),
    .res_stf_im  (res_stf_im),
    .res_fsk_re  (res_fsk_re),
    .res_fsk_im  (res_fsk_im),
    .res_jump    (res_jump)
  );

  rx_detector #(
    .LANE_COUNT (LANE_COUNT)
  ) u_detector (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .rx_hold       (hold_detector),
    .test_en       (test_en),
    .res_valid     (res_valid),
    .res_ch        (res_ch),
    .res_index     (res_index),
    .res_stf_re    (res_stf_re),
    .res_stf_im    (res_stf_im),
    .res_fsk_re    (res_fsk_re),
    .res_fsk_im    (res_fsk_im),
    .res_jump      (res_jump),
    .wr_valid      (wr_valid),
    .wr_ch         (wr_ch),
    .wr_count      (wr_count),
    .wr_word       (wr_word),
    .ch_enable     (ch_enable),
    .ch_mode       (ch_mode),
    .stf_threshold (stf_threshold),
    .fsk_threshold (fsk_threshold),
    .ms_timeout    (ms_timeout),
    .det_valid     (det_valid),
    .det_ch        (det_ch),
    .det_record    (det_record),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_ch        (job_ch),
    .job_mode      (job_mode),
    .job_start     (job_start),
    .job_cfo       (job_cfo),
    .job_coded     (job_coded),
    .job_length    (job_length),
    .job_phr       (job_phr),
    .stat_valid    (stat_valid[0]),
    .stat_ch       (stat_ch[0]),
    .stat_record   (stat_record[0]),
    .det_pulse     (det_pulse)
  );

  rx_demod u_demod (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .rx_hold       (hold_demod),
    .test_en       (test_en),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_ch        (job_ch),
    .job_mode      (job_mode),
    .job_start     (job_start),
    .job_cfo       (job_cfo),
    .job_coded     (job_coded),
    .job_length    (job_length),
    .job_phr       (job_phr),
    .wr_valid      (wr_valid),
    .wr_ch         (wr_ch),
    .wr_count      (wr_count),
    .dem_rd_req    (dem_rd_req),
    .dem_rd_ch     (dem_rd_ch),
    .dem_rd_addr   (dem_rd_addr),
    .dem_rd_gnt    (dem_rd_gnt),
    .dem_rd_valid  (dem_rd_valid),
    .dem_rd_data   (dem_rd_data),
    .fft_start     (fft_start),
    .fft_ch        (fft_ch),
    .fft_ltf       (fft_ltf),
    .fft_in_valid  (fft_in_valid),
    .fft_in_re     (fft_in_re),
    .fft_in_im     (fft_in_im),
    .fft_in_phase  (fft_in_phase),
    .fft_slope     (fft_slope),
    .fft_done      (fft_done),
    .fft_out_valid (fft_out_valid),
    .fft_out_ready (fft_out_ready),
    .fft_out_y_re  (fft_out_y_re),
    .fft_out_y_im  (fft_out_y_im),
    .fft_out_h_re  (fft_out_h_re),
    .fft_out_h_im  (fft_out_h_im),
    .fft_out_last  (fft_out_last),
    .dm_valid      (dm_valid),
    .dm_ready      (dm_ready),
    .dm_ch         (dm_ch),
    .dm_mode       (dm_mode),
    .dm_phr        (dm_phr),
    .dm_first      (dm_first),
    .dm_sym_last   (dm_sym_last),
    .dm_frame_last (dm_frame_last),
    .dm_qpsk       (dm_qpsk),
    .dm_coded      (dm_coded),
    .dm_y_re       (dm_y_re),
    .dm_y_im       (dm_y_im),
    .dm_h_re       (dm_h_re),
    .dm_h_im       (dm_h_im),
    .dm_fsk_phr    (dm_fsk_phr),
    .dm_fsk_length (dm_fsk_length),
    .phr_valid     (phr_valid),
    .phr_ch        (phr_ch),
    .phr_ok        (phr_ok),
    .phr_length    (phr_length),
    .phr_qpsk      (phr_qpsk),
    .stat_valid    (stat_valid[1]),
    .stat_ch       (stat_ch[1]),
    .stat_record   (stat_record[1])
  );

  rx_fft u_fft (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .rx_hold       (hold_fft),
    .fft_start     (fft_start),
    .fft_ch        (fft_ch),
    .fft_ltf       (fft_ltf),
    .fft_in_valid  (fft_in_valid),
    .fft_in_re     (fft_in_re),
    .fft_in_im     (fft_in_im),
    .fft_in_phase  (fft_in_phase),
    .fft_slope     (fft_slope),
    .fft_done      (fft_done),
    .fft_out_valid (fft_out_valid),
    .fft_out_ready (fft_out_ready),
    .fft_out_y_re  (fft_out_y_re),
    .fft_out_y_im  (fft_out_y_im),
    .fft_out_h_re  (fft_out_h_re),
    .fft_out_h_im  (fft_out_h_im),
    .fft_out_last  (fft_out_last),
    .buf_men       (buf_men),
    .buf_wen       (buf_wen),
    .buf_ren       (buf_ren),
    .buf_addr      (buf_addr),
    .buf_din       (buf_din),
    .buf_dout      (buf_dout)
  );

  rx_demapper u_demapper (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .rx_hold        (hold_demapper),
    .dm_valid       (dm_valid),
    .dm_ready       (dm_ready),
    .dm_ch          (dm_ch),
    .dm_mode        (dm_mode),
    .dm_phr         (dm_phr),
    .dm_first       (dm_first),
    .dm_sym_last    (dm_sym_last),
    .dm_frame_last  (dm_frame_last),
    .dm_qpsk        (dm_qpsk),
    .dm_coded       (dm_coded),
    .dm_y_re        (dm_y_re),
    .dm_y_im        (dm_y_im),
    .dm_h_re        (dm_h_re),
    .dm_h_im        (dm_h_im),
    .dm_fsk_phr     (dm_fsk_phr),
    .dm_fsk_length  (dm_fsk_length),
    .ctx_men        (ctx_men),
    .ctx_wen        (ctx_wen),
    .ctx_ren        (ctx_ren),
    .ctx_addr       (ctx_addr),
    .ctx_din        (ctx_din),
    .ctx_dout       (ctx_dout),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_ch         (dec_ch),
    .dec_bank       (dec_bank),
    .dec_mode       (dec_mode),
    .dec_coded      (dec_coded),
    .dec_qpsk       (dec_qpsk),
    .dec_phr        (dec_phr),
    .dec_first      (dec_first),
    .dec_last       (dec_last),
    .dec_count      (dec_count),
    .dec_fsk_phr    (dec_fsk_phr),
    .dec_fsk_length (dec_fsk_length),
    .dec_release    (dec_release),
    .vit_men        (vit_men),
    .vit_wen        (vit_wen),
    .vit_addr       (vit_addr),
    .vit_din        (vit_din),
    .vit_dout       (vit_dout)
  );

  rx_viterbi u_viterbi (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .rx_hold        (hold_viterbi[0]),
    .step_hold      (hold_viterbi[1]),
    .trace_hold     (hold_viterbi[2]),
    .byte_hold      (hold_viterbi[3]),
    .port_hold      (hold_viterbi[4]),
    .test_en        (test_en),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_ch         (dec_ch),
    .dec_bank       (dec_bank),
    .dec_mode       (dec_mode),
    .dec_coded      (dec_coded),
    .dec_qpsk       (dec_qpsk),
    .dec_phr        (dec_phr),
    .dec_first      (dec_first),
    .dec_last       (dec_last),
    .dec_count      (dec_count),
    .dec_fsk_phr    (dec_fsk_phr),
    .dec_fsk_length (dec_fsk_length),
    .dec_release    (dec_release),
    .vit_men        (vit_men),
    .vit_wen        (vit_wen),
    .vit_addr       (vit_addr),
    .vit_din        (vit_din),
    .vit_dout       (vit_dout),
    .surv_men       (surv_men),
    .surv_wen       (surv_wen),
    .surv_ren       (surv_ren),
    .surv_addr      (surv_addr),
    .surv_din       (surv_din),
    .surv_dout      (surv_dout),
    .phr_valid      (phr_valid),
    .phr_ch         (phr_ch),
    .phr_ok         (phr_ok),
    .phr_length     (phr_length),
    .phr_qpsk       (phr_qpsk),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_ch         (rec_ch),
    .rec_type       (rec_type),
    .rec_byte       (rec_byte),
    .rec_last       (rec_last),
    .frame_pulse    (frame_pulse)
  );

  rx_host #(
    .STATUS_INPUTS (STATUS_INPUTS)
  ) u_host (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .rx_hold     (hold_host),
    .clk_host    (clk_host),
    .rst_host_n  (rst_host_n),
    .host_phase  (host_phase),
    .det_valid   (det_valid),
    .det_ch      (det_ch),
    .det_record  (det_record),
    .stat_valid  (stat_valid),
    .stat_ch     (stat_ch),
    .stat_record (stat_record),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_ch      (rec_ch),
    .rec_type    (rec_type),
    .rec_byte    (rec_byte),
    .rec_last    (rec_last),
    .host_data   (host_data),
    .host_tag    (host_tag),
    .host_valid  (host_valid),
    .det_sent    (det_sent),
    .det_lost    (det_lost),
    .status_sent (status_sent),
    .status_lost (status_lost),
    .frame_lost  (frame_lost)
  );

  rx_spi_regs u_spi (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .soft_hold     (soft_hold),
    .ch_enable     (ch_enable),
    .ch_mode       (ch_mode),
    .stf_threshold (stf_threshold),
    .fsk_threshold (fsk_threshold),
    .ms_timeout    (ms_timeout),
    .ref_wr        (ref_wr),
    .ref_sel       (ref_sel),
    .ref_index     (ref_index),
    .ref_data      (ref_data),
    .rx_hold       (rx_hold),
    .bist_busy     (bist_busy),
    .det_sent      (det_sent),
    .frame_done    (frame_pulse),
    .status_sent   (status_sent),
    .sample_lost   (fifo_overflow),
    .det_lost      (det_lost),
    .frame_lost    (frame_lost),
    .status_lost   (status_lost),
    .irq           (irq)
  );

  rx_tap u_tap (
    .clk_tck        (clk_tck),
    .rst_tck_n      (rst_tck_n),
    .rst_core_tck_n (rst_core_tck_n),
    .test_mode      (test_mode),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .core_ready     (core_ready),
    .bist_start_req (bist_start_req),
    .bist_start_ack (bist_start_ack),
    .bist_code      (bist_code),
    .bist_pass      (bist_pass),
    .bist_fail_addr (bist_fail_addr)
  );

  rx_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .rx_hold          (rx_hold),
    .bist_start_req   (bist_start_req),
    .bist_start_ack   (bist_start_ack),
    .bist_hold        (bist_hold),
    .bist_busy        (bist_busy),
    .bist_code        (bist_code),
    .bist_pass        (bist_pass),
    .bist_fail_addr   (bist_fail_addr),
    .bist_en          (bist_en),
    .bist_a_men       (bist_a_men),
    .bist_b_men       (bist_b_men),
    .bist_small_men   (bist_small_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check_a     (bist_check_a),
    .bist_check_b     (bist_check_b),
    .bist_check_small (bist_check_small),
    .bist_expect      (bist_expect),
    .bist_fail_a      (bist_fail_a),
    .bist_fail_b      (bist_fail_b),
    .bist_fail_small  (bist_fail_small)
  );

  // history memories, functional enables held low in rx_hold
  for (genvar c = 0; c < CHANNELS; c++) begin : g_hist
    rx_sram_2p512x32 u_hist (
      .clk          (clk),
      .rst_n        (rst_core_n),
      .a_men        (hist_a_men[c] & ~rx_hold),
      .a_wen        (hist_a_wen[c] & ~rx_hold),
      .a_ren        (hist_a_ren[c] & ~rx_hold),
      .a_addr       (hist_a_addr[c]),
      .a_din        (hist_a_din[c]),
      .a_dout       (hist_a_dout[c]),
      .b_men        (hist_b_men[c] & ~rx_hold),
      .b_ren        (hist_b_men[c] & ~rx_hold),
      .b_addr       (hist_b_addr[c]),
      .b_dout       (hist_b_dout[c]),
      .bist_en      (bist_en),
      .bist_a_men   (bist_a_men),
      .bist_b_men   (bist_b_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_check_a (bist_check_a),
      .bist_check_b (bist_check_b),
      .bist_expect  (bist_expect),
      .bist_fail_a  (bist_fail_a[c]),
      .bist_fail_b  (bist_fail_b[c])
    );
  end

  // FFT buffers
  rx_sram_1p256x64 u_fft_buf0 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .men         (buf_men[0] & ~rx_hold),
    .wen         (buf_wen[0] & ~rx_hold),
    .ren         (buf_ren[0] & ~rx_hold),
    .addr        (buf_addr[0]),
    .din         (buf_din[0]),
    .dout        (buf_dout[0]),
    .bist_en     (bist_en),
    .bist_men    (bist_small_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[7:0]),
    .bist_data   (bist_data),
    .bist_check  (bist_check_small),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail_small[0])
  );

  rx_sram_1p256x64 u_fft_buf1 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .men         (buf_men[1] & ~rx_hold),
    .wen         (buf_wen[1] & ~rx_hold),
    .ren         (buf_ren[1] & ~rx_hold),
    .addr        (buf_addr[1]),
    .din         (buf_din[1]),
    .dout        (buf_dout[1]),
    .bist_en     (bist_en),
    .bist_men    (bist_small_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[7:0]),
    .bist_data   (bist_data),
    .bist_check  (bist_check_small),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail_small[1])
  );

  // Viterbi survivors
  rx_sram_1p256x64 u_surv_mem (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .men         (surv_men & ~rx_hold),
    .wen         (surv_wen & ~rx_hold),
    .ren         (surv_ren & ~rx_hold),
    .addr        (surv_addr),
    .din         (surv_din),
    .dout        (surv_dout),
    .bist_en     (bist_en),
    .bist_men    (bist_small_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[7:0]),
    .bist_data   (bist_data),
    .bist_check  (bist_check_small),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail_small[2])
  );

  // deinterleaver and decoder context
  rx_sram_1p256x32 u_ctx_mem (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .men         (ctx_men & ~rx_hold),
    .wen         (ctx_wen & ~rx_hold),
    .ren         (ctx_ren & ~rx_hold),
    .addr        (ctx_addr),
    .din         (ctx_din),
    .dout        (ctx_dout),
    .bist_en     (bist_en),
    .bist_men    (bist_small_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[7:0]),
    .bist_data   (bist_data),
    .bist_check  (bist_check_small),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail_small[3])
  );

endmodule
