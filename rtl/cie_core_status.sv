// =============================================================================
// cie_core_status.sv    Commit lock, event counters and sticky event flags
// =============================================================================

module cie_core_status (
  input  logic        clk,
  input  logic        rst,
  input  logic        commit_request,
  input  logic        commit_take,
  input  logic        quality_loaded,
  output logic        commit_pending,
  output logic        core_lock,
  output logic        core_in_reset,
  input  logic        event_overwritten,
  input  logic        event_outside,
  input  logic        event_framing,
  input  logic        event_result,
  input  logic        event_ack,
  input  logic        clear_overwritten,
  input  logic        clear_outside,
  input  logic        clear_result,
  output logic [15:0] overwritten_count,
  output logic [15:0] outside_count,
  output logic [31:0] result_count,
  output logic        overwritten_flag,
  output logic        framing_flag
);

  logic lock_held;
  logic overwritten_flag_last;
  logic framing_flag_last;
  logic result_low_full;

  // ---------------------------------------------------------------------------
  // Commit lock
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_held <= 1'b0;
    end else if (commit_take) begin
      lock_held <= 1'b1;
    end else if (quality_loaded) begin
      lock_held <= 1'b0;
    end
  end

  // commit_take is a registered pulse. Taking it into the lock at once closes
  // the shadow set to writes from the clock after the record's acceptance.
  assign core_lock      = lock_held | commit_take;
  assign commit_pending = commit_request & ~core_lock;

  // Registered so that it changes on the same edge as the lock and counters
  always_ff @(posedge clk) begin
    core_in_reset <= rst;
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || clear_overwritten) begin
      overwritten_count <= '0;
    end else if (event_overwritten && overwritten_count != 16'hFFFF) begin
      overwritten_count <= overwritten_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_outside) begin
      outside_count <= '0;
    end else if (event_outside && outside_count != 16'hFFFF) begin
      outside_count <= outside_count + 16'd1;
    end
  end

  // The result counter wraps at 32 bits. Its upper half takes the carry from
  // a registered all-ones flag of the lower half, so neither half needs a
  // 32-bit carry chain in one clock.

  always_ff @(posedge clk) begin
    if (rst || clear_result) begin
      result_count    <= '0;
      result_low_full <= 1'b0;
    end else if (event_result) begin
      result_count[15:0] <= result_count[15:0] + 16'd1;
      result_low_full    <= result_count[15:0] == 16'hFFFE;
      if (result_low_full) begin
        result_count[31:16] <= result_count[31:16] + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sticky flags for the lite domain
  // ---------------------------------------------------------------------------

  // The lite domain samples on every other edge, so a flag that has been set
  // on two consecutive edges has been seen there. An acknowledge clears only
  // such a flag, and a new event on the same edge keeps it set.
  always_ff @(posedge clk) begin
    if (rst) begin
      overwritten_flag      <= 1'b0;
      overwritten_flag_last <= 1'b0;
    end else begin
      overwritten_flag      <= event_overwritten | (overwritten_flag & ~(event_ack & overwritten_flag_last));
      overwritten_flag_last <= overwritten_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      framing_flag      <= 1'b0;
      framing_flag_last <= 1'b0;
    end else begin
      framing_flag      <= event_framing | (framing_flag & ~(event_ack & framing_flag_last));
      framing_flag_last <= framing_flag;
    end
  end

endmodule
