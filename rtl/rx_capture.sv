// Sample capture and history writer

module rx_capture
  import rx_pkg::*;
(
  input  logic             clk_sample,
  input  logic             rst_sample_n,
  input  logic [23:0]      smp_data,
  input  logic             smp_frame,
  input  logic             smp_valid,

  input  logic             clk,
  input  logic             rst_n,
  input  logic             rx_hold,
  input  logic             write_hold,
  input  logic [7:0]       channel_hold,

  // history port A
  output logic [7:0]       hist_a_men,
  output logic [7:0]       hist_a_wen,
  output logic [7:0]       hist_a_ren,
  output logic [7:0][8:0]  hist_a_addr,
  output logic [7:0][31:0] hist_a_din,
  input  logic [7:0][31:0] hist_a_dout,

  // demodulation reads
  input  logic             dem_rd_req,
  input  logic [2:0]       dem_rd_ch,
  input  logic [8:0]       dem_rd_addr,
  output logic             dem_rd_gnt,
  output logic             dem_rd_valid,
  output logic [31:0]      dem_rd_data,

  // write stream
  output logic             wr_valid,
  output logic [2:0]       wr_ch,
  output logic [31:0]      wr_word,
  output logic [23:0]      wr_count,
  output logic             fifo_overflow
);

  localparam int SLOT_LAST = 10;

  logic                    fifo_empty;
  logic [2:0]              fifo_ch;
  logic [23:0]             fifo_data;
  logic                    pop;
  logic [3:0]              slot;

  logic [2:0]              sample_ch;
  logic [11:0]             sample_i;
  logic [11:0]             sample_q;
  logic [12:0]             magnitude;
  logic [16:0]             level_work;
  logic [23:0]             count_now;
  logic [23:0]             count_next;
  logic [GAIN_W-1:0]       tag;
  logic [9:0]              angle;
  logic [9:0]              angle_last;
  logic [9:0]              angle_difference;
  logic [9:0]              phase_rounded;

  logic [7:0][9:0]         previous_angle;
  logic [7:0][16:0]        level;
  logic [7:0][23:0]        count;
  logic [7:0]              update_slot;

  logic                    write_last;
  logic [7:0]              write_slot;
  logic [7:0]              history_slot;
  logic [31:0]             history_word;
  logic [7:0]              write_next;
  logic [7:0]              read_next;
  logic [2:0]              read_pending;
  logic [1:0][2:0]         read_ch;
  logic [7:0][3:0]         read_select;

  // cross the sample bus
  rx_capture_fifo u_fifo (
    .clk_sample   (clk_sample),
    .rst_sample_n (rst_sample_n),
    .smp_data     (smp_data),
    .smp_frame    (smp_frame),
    .smp_valid    (smp_valid),
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_hold      (rx_hold),
    .pop          (pop),
    .empty        (fifo_empty),
    .out_ch       (fifo_ch),
    .out_data     (fifo_data),
    .overflow     (fifo_overflow)
  );

  // take one sample every eleven cycles at most
  assign pop = !rx_hold && !fifo_empty && slot == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (rx_hold) begin
      slot <= '0;
    end else if (pop) begin
      slot <= 4'd1;
    end else if (slot == 4'(SLOT_LAST)) begin
      slot <= '0;
    end else if (slot != 4'd0) begin
      slot <= slot + 4'd1;
    end
  end

  // Data registers below skip the rx_hold clear, because slot and wr_valid
  // qualify them and both clear on rx_hold. They follow the FIFO head while
  // the slot counter idles, so they hold the popped sample from slot 1 on and
  // the FIFO's empty flag and the hold stay off their enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_ch <= '0;
      sample_i  <= '0;
      sample_q  <= '0;
    end else if (slot == 4'd0) begin
      sample_ch <= fifo_ch;
      sample_i  <= fifo_data[23:12];
      sample_q  <= fifo_data[11:0];
    end
  end

  // angle of the sample, ready from slot 10
  rx_capture_cordic u_cordic (
    .clk      (clk),
    .rst_n    (rst_n),
    .rx_hold  (rx_hold),
    .load     (slot == 4'd1),
    .sample_i (sample_i),
    .sample_q (sample_q),
    .angle    (angle)
  );

  // update the level estimate in slots 1 to 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude  <= '0;
      level_work <= '0;
      count_now  <= '0;
      count_next <= '0;
      angle_last <= '0;
      tag        <= '0;
    end else begin
      if (slot == 4'd1) begin
        magnitude <= 13'(sample_i[11] ? -$signed({sample_i[11], sample_i}) : {1'b0, sample_i})
                   + 13'(sample_q[11] ? -$signed({sample_q[11], sample_q}) : {1'b0, sample_q});
      end
      if (slot == 4'd2) begin
        level_work <= level[sample_ch];
        count_now  <= count[sample_ch];
        angle_last <= previous_angle[sample_ch];
      end
      if (slot == 4'd3) begin
        level_work <= level_work - (level_work >> 4) + 17'(magnitude);
        count_next <= count_now + 24'd1;
      end
      if (slot == 4'd4) begin
        tag <= gain_code(level_work[16:4]);
      end
    end
  end

  // Decode the channel to update in slot 4 one cycle ahead, to keep the decode off the 328 enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_slot <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        update_slot[c] <= !rx_hold && slot == 4'd3 && sample_ch == 3'(c);
      end
    end
  end

  // keep each channel's level and sample count
  for (genvar c = 0; c < CHANNELS; c++) begin : g_level
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        level[c] <= '0;
        count[c] <= '0;
      end else if (channel_hold[c]) begin
        level[c] <= '0;
        count[c] <= '0;
      end else if (update_slot[c]) begin
        level[c] <= level_work;
        count[c] <= count_next;
      end
    end
  end

  // round the phase step half up to units of pi/16
  assign angle_difference = angle - angle_last;
  assign phase_rounded    = angle_difference + 10'd16;

  // Mark the last slot, and the channel whose word is formed in it, one cycle ahead. The flags take the
  // slot decode off the write registers, which lie along the whole memory column.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last <= 1'b0;
      write_slot <= '0;
    end else begin
      write_last <= !rx_hold && slot == 4'(SLOT_LAST - 1);
      for (int c = 0; c < CHANNELS; c++) begin
        write_slot[c] <= !rx_hold && slot == 4'(SLOT_LAST - 1) && sample_ch == 3'(c);
      end
    end
  end

  // write the history word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_ch    <= '0;
      wr_word  <= '0;
      wr_count <= '0;
    end else if (write_hold) begin
      wr_valid <= 1'b0;
      wr_ch    <= '0;
      wr_word  <= '0;
      wr_count <= '0;
    end else begin
      wr_valid <= write_last;
      if (write_last) begin
        wr_ch    <= sample_ch;
        wr_word  <= {sample_i, sample_q, phase_rounded[9:5], tag};
        wr_count <= count_now;
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_previous_angle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        previous_angle[c] <= '0;
      end else if (channel_hold[c]) begin
        previous_angle[c] <= '0;
      end else if (write_slot[c]) begin
        previous_angle[c] <= angle;
      end
    end
  end

  // Form the history word once beside the capture logic and write it a cycle later from there. The port A
  // registers lie along the whole memory column, and loading them straight from the sample registers
  // put the column's wire inside the level and write-word paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_word <= '0;
    end else if (write_last) begin
      history_word <= {sample_i, sample_q, phase_rounded[9:5], tag};
    end
  end

  // delay the write flags with the word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_slot <= '0;
    end else begin
      history_slot <= rx_hold ? '0 : write_slot;
    end
  end

  // Give port A to the writer, then to the demodulator. Both reach the macro one cycle after they are
  // decided, so a read is refused in the cycle before its channel's write.
  assign dem_rd_gnt = dem_rd_req && !rx_hold && !history_slot[dem_rd_ch];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      write_next[c] = !rx_hold && history_slot[c];
      read_next[c]  = dem_rd_gnt && dem_rd_ch == 3'(c);
    end
  end

  // Drive every port A input of a history macro from its own register, with no logic behind it, so that
  // each register can sit beside its macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_a_men <= '0;
      hist_a_wen <= '0;
      hist_a_ren <= '0;
    end else begin
      hist_a_men <= write_next | read_next;
      hist_a_wen <= write_next;
      hist_a_ren <= read_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_a_addr <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        hist_a_addr[c] <= history_slot[c] ? count_now[8:0] : dem_rd_addr;
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_din
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hist_a_din[c] <= '0;
      end else if (history_slot[c]) begin
        hist_a_din[c] <= history_word;
      end
    end
  end

  // read data returns three cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_ch      <= '0;
    end else if (rx_hold) begin
      read_pending <= '0;
      read_ch      <= '0;
    end else begin
      read_pending <= {read_pending[1:0], dem_rd_gnt};
      read_ch      <= {read_ch[0], dem_rd_ch};
    end
  end

  // Select the returning word with four flops for each channel, one for each byte, instead of a decoded
  // channel number. The eight output registers lie along the whole memory column, and a single select
  // net for each channel still took two nanoseconds of buffers at placement. The copies are kept.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_read_select
    for (genvar b = 0; b < 4; b++) begin : g_byte
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_select[c][b] <= 1'b0;
        end else if (channel_hold[c]) begin
          read_select[c][b] <= 1'b0;
        end else begin
          read_select[c][b] <= read_ch[1] == 3'(c);
        end
      end
    end
  end

  logic [7:0][31:0]        read_masked;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_read_mask
    for (genvar b = 0; b < 4; b++) begin : g_byte
      assign read_masked[c][8 * b +: 8] = hist_a_dout[c][8 * b +: 8] & {8{read_select[c][b]}};
    end
  end

  always_comb begin
    dem_rd_data = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      dem_rd_data = dem_rd_data | read_masked[c];
    end
  end

  assign dem_rd_valid = read_pending[2];

  // octave of the mean level, 0 below 32 and 7 from 2048
  function automatic logic [GAIN_W-1:0] gain_code(input logic [12:0] mean);
    gain_code = '0;
    for (int b = 5; b < 13; b++) begin
      if (mean[b]) begin
        gain_code = GAIN_W'(b - 4 > 7 ? 7 : b - 4);
      end
    end
  endfunction

endmodule
