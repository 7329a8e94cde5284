// =============================================================================
// cie_mbist.sv    March C- memory BIST controller
// =============================================================================

module cie_mbist (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  output logic        running,
  output logic        done,
  output logic        fail,
  output logic [10:0] fail_mask,
  output logic        bist_en,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_wdata,
  output logic        bist_cmp,
  output logic        bist_exp,
  output logic        bist_clear,
  input  logic [10:0] bist_fail
);

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_DRAIN,
    STATE_CAPTURE,
    STATE_FINISH
  } state_t;

  // March C- elements, in order
  localparam logic [2:0] ELEMENT_W0_UP     = 3'd0;
  localparam logic [2:0] ELEMENT_R0W1_UP   = 3'd1;
  localparam logic [2:0] ELEMENT_R1W0_UP   = 3'd2;
  localparam logic [2:0] ELEMENT_R0W1_DOWN = 3'd3;
  localparam logic [2:0] ELEMENT_R1W0_DOWN = 3'd4;
  localparam logic [2:0] ELEMENT_R0_UP     = 3'd5;

  state_t     state;
  logic [2:0] element;
  logic [7:0] address_count;
  logic       phase;

  logic       op_ce;
  logic       op_we;
  logic       op_wdata;
  logic       op_expect;
  logic [7:0] op_addr;
  logic       op_last_phase;
  logic       op_last;

  // ---------------------------------------------------------------------------
  // Operation decode
  // ---------------------------------------------------------------------------

  // Every element but the first takes two clocks an address: the read, then
  // the write (or an idle clock in the last element). The compare of a read
  // therefore always falls in a clock that still shows the read's address.
  assign op_last_phase = (element == ELEMENT_W0_UP) | phase;
  assign op_last       = op_last_phase & (address_count == 8'hFF) & (element == ELEMENT_R0_UP);

  assign op_ce     = ~((element == ELEMENT_R0_UP) & phase);
  assign op_we     = (element == ELEMENT_W0_UP) | (phase & (element != ELEMENT_R0_UP));
  assign op_wdata  = (element == ELEMENT_R0W1_UP) | (element == ELEMENT_R0W1_DOWN);
  assign op_expect = (element == ELEMENT_R1W0_UP) | (element == ELEMENT_R1W0_DOWN);
  assign op_addr   = ((element == ELEMENT_R0W1_DOWN) | (element == ELEMENT_R1W0_DOWN)) ? ~address_count : address_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= STATE_IDLE;
      element       <= ELEMENT_W0_UP;
      address_count <= '0;
      phase         <= 1'b0;
    end else if (start) begin
      state         <= STATE_RUN;
      element       <= ELEMENT_W0_UP;
      address_count <= '0;
      phase         <= 1'b0;
    end else begin
      case (state)
        STATE_RUN: begin
          if (op_last) begin
            state <= STATE_DRAIN;
          end
          if (op_last_phase) begin
            phase         <= 1'b0;
            address_count <= address_count + 8'd1;
            if (address_count == 8'hFF && element != ELEMENT_R0_UP) begin
              element <= element + 3'd1;
            end
          end else begin
            phase <= 1'b1;
          end
        end
        STATE_DRAIN:   state <= STATE_CAPTURE;
        STATE_CAPTURE: state <= STATE_FINISH;
        STATE_FINISH:  state <= STATE_IDLE;
        default:       state <= STATE_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Memory operations
  // ---------------------------------------------------------------------------

  // The wrappers see an operation one clock after it is decoded and compare
  // its read data one clock after that. The compare is launched while the
  // sequencer shows the second clock of the same address, so op_expect still
  // belongs to the read.
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce     <= 1'b0;
      bist_we     <= 1'b0;
      bist_addr   <= '0;
      bist_wdata  <= 1'b0;
      bist_cmp    <= 1'b0;
      bist_exp    <= 1'b0;
      bist_clear  <= 1'b0;
    end else begin
      bist_ce     <= (state == STATE_RUN) & ~start & op_ce;
      bist_we     <= op_we;
      bist_addr   <= op_addr;
      bist_wdata  <= op_wdata;
      bist_cmp    <= bist_ce & ~bist_we & ~start;
      bist_exp    <= op_expect;
      bist_clear  <= start;
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  // The status crosses to TCK bit by bit, so done never changes on the edge
  // of a fail bit. A reset or a start clears done at once and the fail bits
  // one clock later, and done rises one clock after the fail bits are taken.
  logic status_clear;

  always_ff @(posedge clk) begin
    status_clear <= rst | start;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      done    <= 1'b0;
    end else if (state == STATE_FINISH) begin
      running <= 1'b0;
      done    <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (status_clear) begin
      fail      <= 1'b0;
      fail_mask <= '0;
    end else if (state == STATE_CAPTURE) begin
      fail      <= |bist_fail;
      fail_mask <= bist_fail;
    end
  end

  assign bist_en = running;

endmodule
