// =============================================================================
// cie_tap.sv    IEEE 1149.1 test access port with BIST registers
// =============================================================================

module cie_tap (
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic        jtag_tdo,
  input  logic        core_clk,
  output logic        bist_start,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [10:0] bist_fail_mask
);

  // ---------------------------------------------------------------------------
  // Controller states and instructions
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0]  INSTR_IDCODE      = 4'b0001;
  localparam logic [3:0]  INSTR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0]  INSTR_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE        = 4'b0001;
  localparam logic [31:0] IDCODE            = 32'h20C1_E001;

  tap_state_t  tap_state;
  tap_state_t  tap_state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [31:0] dr_next;
  logic        bist_request;
  logic [12:0] status_tck;

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  always_comb begin
    case (tap_state)
      TEST_LOGIC_RESET: tap_state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    tap_state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        tap_state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       tap_state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         tap_state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         tap_state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         tap_state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         tap_state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        tap_state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        tap_state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       tap_state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         tap_state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         tap_state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         tap_state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         tap_state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        tap_state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      tap_state <= tap_state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (tap_state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (tap_state == SHIFT_IR) begin
      ir_shift <= {jtag_tdi, ir_shift[3:1]};
    end
  end

  // Update on the falling edge of TCK, as the standard requires
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      instruction <= INSTR_IDCODE;
    end else if (tap_state == TEST_LOGIC_RESET) begin
      instruction <= INSTR_IDCODE;
    end else if (tap_state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  // One shift register serves every data register. Its length follows the
  // instruction: 32 (IDCODE), 13 (BIST_STATUS) or 1 (BIST_CTRL, BYPASS).
  always_comb begin
    dr_next = dr_shift;
    if (tap_state == CAPTURE_DR) begin
      case (instruction)
        INSTR_IDCODE:      dr_next = IDCODE;
        INSTR_BIST_CTRL:   dr_next = {31'd0, bist_request};
        INSTR_BIST_STATUS: dr_next = {19'd0, status_tck};
        default:           dr_next = '0;
      endcase
    end else if (tap_state == SHIFT_DR) begin
      case (instruction)
        INSTR_IDCODE:      dr_next = {jtag_tdi, dr_shift[31:1]};
        INSTR_BIST_STATUS: dr_next = {dr_shift[31:13], jtag_tdi, dr_shift[12:1]};
        default:           dr_next = {dr_shift[31:1], jtag_tdi};
      endcase
    end
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      dr_shift <= '0;
    end else begin
      dr_shift <= dr_next;
    end
  end

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      bist_request <= 1'b0;
    end else if (tap_state == TEST_LOGIC_RESET) begin
      bist_request <= 1'b0;
    end else if (tap_state == UPDATE_DR && instruction == INSTR_BIST_CTRL) begin
      bist_request <= dr_shift[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      jtag_tdo <= 1'b0;
    end else if (tap_state == SHIFT_IR) begin
      jtag_tdo <= ir_shift[0];
    end else if (tap_state == SHIFT_DR) begin
      jtag_tdo <= dr_shift[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossings to and from the core clock
  // ---------------------------------------------------------------------------

  logic request_core;
  logic request_last;

  cie_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (core_clk),
    .d   (bist_request),
    .q   (request_core)
  );

  always_ff @(posedge core_clk) begin
    request_last <= request_core;
    bist_start   <= request_core & ~request_last;
  end

  // done changes at least one core clock apart from every fail bit, and the
  // constraints hold each bit's path to half a core period, so a capture
  // that sees done at 1 also sees the final fail bits
  cie_sync #(
    .WIDTH (13)
  ) u_status_sync (
    .clk (jtag_tck),
    .d   ({bist_fail_mask, bist_fail, bist_done}),
    .q   (status_tck)
  );

endmodule
