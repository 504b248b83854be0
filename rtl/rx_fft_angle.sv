// Vectoring angle

module rx_fft_angle #(
  parameter int WIDTH = 22
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rx_hold,
  input  logic                    start,
  input  logic signed [WIDTH-1:0] start_x,
  input  logic signed [WIDTH-1:0] start_y,
  output logic                    done,
  output logic [11:0]             angle
);

  logic               busy;
  logic               half;
  logic [3:0]         step;
  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic [11:0]             z;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic [11:0]             step_angle;

  // atan(2^-i) in units of 2 pi / 4096
  always_comb begin
    case (step)
      4'd0: step_angle = 12'd512;
      4'd1: step_angle = 12'd302;
      4'd2: step_angle = 12'd160;
      4'd3: step_angle = 12'd81;
      4'd4: step_angle = 12'd41;
      4'd5: step_angle = 12'd20;
      4'd6: step_angle = 12'd10;
      4'd7: step_angle = 12'd5;
      default: step_angle = 12'd3;
    endcase
  end

  // Fold into the right half plane, then nine vectoring steps of two cycles each: the first cycle
  // registers the shifted operands, the second adds them. A step in one cycle put the shifter and the
  // 22-bit adder on one path, which missed the period at the slow corner.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      half <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else if (rx_hold) begin
      busy <= 1'b0;
      half <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && half && step == 4'd8;
      if (start) begin
        busy <= 1'b1;
        half <= 1'b0;
        step <= '0;
      end else if (busy) begin
        half <= !half;
        if (half) begin
          step <= step + 4'd1;
          busy <= step != 4'd8;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_shifted <= '0;
      y_shifted <= '0;
    end else if (busy && !half) begin
      x_shifted <= x >>> step;
      y_shifted <= y >>> step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
    end else if (start) begin
      if (start_x < 0) begin
        x <= -start_x;
        y <= -start_y;
        z <= 12'd2048;
      end else begin
        x <= start_x;
        y <= start_y;
        z <= 12'd0;
      end
    end else if (busy && half) begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step_angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step_angle;
      end
    end
  end

  assign angle = z;

endmodule
