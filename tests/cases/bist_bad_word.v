// Context memory model with one bad word

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  int fault_address;

  // Take the bad word from +fault_address, so that the expected first failing address is given once
  initial begin
    if (!$value$plusargs("fault_address=%d", fault_address) || fault_address < 0 || fault_address > 255) begin
      $display("BIST SIM FAIL: give +fault_address from 0 to 255 for the bad word model");
      $fatal(1);
    end
  end

  // Store bit 0 of the bad word as 1 on every write, functional or BIST
  wire [31:0] din = (A_ADDR == 8'(fault_address)) ? A_DIN | 32'h1 : A_DIN;
  wire [31:0] bist_din = (A_BIST_ADDR == 8'(fault_address)) ? A_BIST_DIN | 32'h1 : A_BIST_DIN;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (A_ADDR),
    .A_DLY      (A_DLY),
    .A_DIN      (din),
    .A_DOUT     (A_DOUT),
    .A_BM       (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN (bist_din),
    .A_BIST_BM  (A_BIST_BM)
  );

endmodule
