// JTAG test access port

module rx_tap (
  input  logic             clk_tck,
  input  logic             rst_tck_n,
  input  logic             rst_core_tck_n,
  input  logic             test_mode,
  input  logic             jtag_tms,
  input  logic             jtag_tdi,
  output logic             jtag_tdo,

  // exchange with the BIST controller
  input  logic             core_ready,
  output logic             bist_start_req,
  input  logic             bist_start_ack,
  input  logic [1:0]       bist_code,
  input  logic [19:0]      bist_pass,
  input  logic [19:0][8:0] bist_fail_addr
);

  // name the instructions
  localparam logic [3:0]  IR_CAPTURE  = 4'b0001;
  localparam logic [3:0]  IDCODE      = 4'b0010;
  localparam logic [3:0]  BIST_START  = 4'b1000;
  localparam logic [3:0]  BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C15_4001;
  localparam int          STATUS_BITS  = 203;

  // name the run state codes
  localparam logic [1:0]  CODE_BUSY = 2'b01;
  localparam logic [1:0]  CODE_DONE = 2'b11;

  // number the controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0] state;
  logic [3:0] state_next;

  // follow TMS through the controller states
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      // UPDATE_IR
      default:          state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge clk_tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // load and shift the instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge clk_tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      ir_shift <= IR_CAPTURE;
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR:       ir_shift <= IR_CAPTURE;
        SHIFT_IR:         ir_shift <= {jtag_tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // synchronize the core-domain flags
  logic       core_ready_sync;
  logic       start_ack_sync;
  logic [1:0] code_sync;
  logic       busy_sync;
  logic       done_sync;
  logic       refused;

  rx_sync #(.WIDTH(4)) u_core_sync (
    .clk   (clk_tck),
    .rst_n (rst_core_tck_n),
    .d     ({core_ready, bist_start_ack, bist_code}),
    .q     ({core_ready_sync, start_ack_sync, code_sync})
  );

  assign busy_sync = (code_sync == CODE_BUSY);
  assign done_sync = (code_sync == CODE_DONE);

  // The results cross without a synchronizer. They are held in the core from the end of a run until the next
  // start, and rst_n clears done_sync at the moment it clears them, so the fields load only settled values.
  logic [STATUS_BITS-1:0] status;

  always_comb begin
    status = '0;
    status[0] = busy_sync;
    status[1] = done_sync;
    status[2] = refused;
    for (int r = 0; r < 20; r++) begin
      status[3 + 10 * r] = done_sync && bist_pass[r];
      status[4 + 10 * r +: 9] = done_sync ? bist_fail_addr[r] : 9'd0;
    end
  end

  // shift the shared data register, entering TDI at the top bit of the selected length
  logic [STATUS_BITS-1:0] dr;
  logic [STATUS_BITS-1:0] dr_shifted;
  logic                   one_bit_dr;

  assign one_bit_dr = (instruction != IDCODE) && (instruction != BIST_STATUS);

  always_comb begin
    dr_shifted = {jtag_tdi, dr[STATUS_BITS-1:1]};
    if (instruction == IDCODE) begin
      dr_shifted[31] = jtag_tdi;
    end
    if (one_bit_dr) begin
      dr_shifted[0] = jtag_tdi;
    end
  end

  always_ff @(posedge clk_tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      dr <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:      dr <= {{(STATUS_BITS - 32){1'b0}}, IDCODE_VALUE};
        BIST_STATUS: dr <= status;
        default:     dr <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr <= dr_shifted;
    end
  end

  // request a run over a four-phase handshake, refused while the core is not ready
  logic start_write;
  logic start_accept;

  assign start_write = (state == UPDATE_DR) && (instruction == BIST_START) && dr[0];
  assign start_accept = start_write && core_ready_sync && !bist_start_req && !start_ack_sync;

  always_ff @(posedge clk_tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      bist_start_req <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (start_accept) begin
        bist_start_req <= 1'b1;
        refused <= 1'b0;
      end else if (start_write) begin
        refused <= 1'b1;
      end else if (state == TEST_LOGIC_RESET) begin
        refused <= 1'b0;
      end
      if (start_ack_sync) begin
        bist_start_req <= 1'b0;
      end
    end
  end

  // TDO changes on the falling edge of TCK. In test mode its register takes the rising edge like every other
  // scan flop, because a falling-edge flop at a chain head leaves the tester under 2 ns of its input budget.
  logic clk_tck_inverted;
  logic clk_tdo;

  assign clk_tck_inverted = ~clk_tck;

  rx_clock_mux u_tdo_mux (
    .clk_0   (clk_tck_inverted),
    .clk_1   (clk_tck),
    .select  (test_mode),
    .clk_out (clk_tdo)
  );

  // drive TDO
  always_ff @(posedge clk_tdo or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      jtag_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      jtag_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      jtag_tdo <= dr[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

endmodule
