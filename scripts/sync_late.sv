// Synchronizer with late resolution

module rx_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] late;

  // A first stage whose input has changed keeps its old value for one more edge, one time in two at random
  // for each bit, as a metastable flop that resolves the wrong way does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= RESET_VALUE;
      late <= '0;
      q    <= RESET_VALUE;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] != meta[i] && !late[i] && $urandom_range(1) == 1) begin
          late[i] <= 1'b1;
        end else begin
          meta[i] <= d[i];
          late[i] <= 1'b0;
        end
      end
      q <= meta;
    end
  end

endmodule
