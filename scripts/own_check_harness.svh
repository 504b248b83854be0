// Own-check testbench harness

  // Chip mode and clocks. A testbench defines OWN_CHECK_SHIFT before the include to run the chip in scan
  // shift, and OWN_CHECK_TCK_DELAY to move the first TCK edge.
`ifdef OWN_CHECK_SHIFT
  localparam logic TEST_MODE = 1'b1;
  localparam logic SCAN_EN = 1'b1;
  localparam realtime CORE_PERIOD = 40.0;
  localparam realtime CORE_DELAY = 0.0;
`else
  localparam logic TEST_MODE = 1'b0;
  localparam logic SCAN_EN = 1'b0;
  localparam realtime CORE_PERIOD = 8.474;
  localparam realtime CORE_DELAY = 1.37;
`endif
`ifndef OWN_CHECK_TCK_DELAY
  `define OWN_CHECK_TCK_DELAY 37.93
`endif
  localparam realtime SAMPLE_PERIOD = 93.75;
  localparam realtime SAMPLE_DELAY = 11.31;
  localparam realtime TCK_PERIOD = 100.0;
  localparam realtime TCK_DELAY = `OWN_CHECK_TCK_DELAY;
  localparam realtime SCLK_PERIOD = 100.0;

  // Chip inputs at their idle levels
  logic        clk_core;
  logic        rst_n = 1'b0;
  logic [23:0] smp_data = '0;
  logic        smp_frame = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_clk = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_trst_n = 1'b1;

  // Chip outputs
  wire  [7:0]  host_data;
  wire  [4:0]  host_tag;
  wire         host_valid;
  wire         host_clk;
  wire         spi_miso;
  wire         irq;
  wire         jtag_tdo;

  cashew_rx dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .smp_data    (smp_data),
    .smp_frame   (smp_frame),
    .smp_valid   (smp_valid),
    .smp_clk     (smp_clk),
    .host_data   (host_data),
    .host_tag    (host_tag),
    .host_valid  (host_valid),
    .host_clk    (host_clk),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n),
    .test_mode   (TEST_MODE),
    .scan_en     (SCAN_EN)
  );

  // Run the clocks at unrelated phases. A zero phase is skipped rather than waited as #0, because with a
  // #0 the Verilator build of a netlist evaluates every flop in its active region and takes far longer.
  initial begin
    clk_core = 1'b0;
    if (CORE_DELAY > 0.0) begin
      #(CORE_DELAY);
    end
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  // Leave the pad clocks and the port drivers out of shift, where the clock muxes feed every domain from
  // clk_core
`ifndef OWN_CHECK_SHIFT
  initial begin
    smp_clk = 1'b0;
    #(SAMPLE_DELAY);
    forever #(SAMPLE_PERIOD / 2.0) smp_clk = ~smp_clk;
  end

  initial begin
    jtag_tck = 1'b0;
    if (TCK_DELAY > 0.0) begin
      #(TCK_DELAY);
    end
    forever #(TCK_PERIOD / 2.0) jtag_tck = ~jtag_tck;
  end

  // Hold the core and TAP resets for 400 ns
  task automatic pulse_resets();
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #400;
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
  endtask

  // Present one sample word after the falling edge of smp_clk
  task automatic send_sample(input logic [25:0] word);
    @(negedge smp_clk);
    smp_valid = word[25];
    smp_frame = word[24];
    smp_data = word[23:0];
  endtask

  // Transfer one 24-bit SPI word, mode 0, and return what came back
  task automatic spi_transfer(input logic [23:0] word, output logic [23:0] reply);
    spi_cs_n = 1'b0;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      spi_mosi = word[bit_index];
      #(SCLK_PERIOD / 2.0);
      spi_sclk = 1'b1;
      reply[bit_index] = spi_miso;
      #(SCLK_PERIOD / 2.0);
      spi_sclk = 1'b0;
    end
    #(SCLK_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #300;
  endtask

  // Move the TAP one TCK cycle, returning TDO at the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  // Load an instruction from Run-Test/Idle and return there
  task automatic load_instruction(input logic [3:0] instruction);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, instruction[index], tdo);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask
`endif
