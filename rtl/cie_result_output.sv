// =============================================================================
// cie_result_output.sv    Result register, skid buffer and registered stall
// =============================================================================

module cie_result_output #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         call_valid,
  input  logic [191:0] call_data,
  input  logic         call_last,

  output logic [191:0] m_axis_res_tdata,
  output logic         m_axis_res_tvalid,
  output logic         m_axis_res_tlast,
  input  logic         m_axis_res_tready,

  output logic         stall,
  output logic         event_result
);

  logic         take;
  logic         send;
  logic         valid_clear;
  logic         output_load;
  logic         output_clk;

  logic         skid_valid;
  logic [191:0] skid_data;
  logic         skid_last;
  logic         skid_load;
  logic         skid_clk;

  // ---------------------------------------------------------------------------
  // Registered stall
  // ---------------------------------------------------------------------------

  // The stall follows tready one clock late, so one result can still arrive
  // after the result register has stopped. The skid register takes it. The
  // stall is high in every clock in which the skid register is full, so a
  // second result never follows.
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= ~m_axis_res_tready;
    end
  end

  assign take = call_valid & ~stall;
  assign send = m_axis_res_tvalid & m_axis_res_tready;

  // ---------------------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------------------

  assign output_load = (~m_axis_res_tvalid | send) & (skid_valid | take);

  cie_reset_stage u_valid_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .clear       (valid_clear)
  );

  always_ff @(posedge clk) begin
    if (rst || valid_clear) begin
      m_axis_res_tvalid <= 1'b0;
    end else if (~m_axis_res_tvalid | send) begin
      m_axis_res_tvalid <= skid_valid | take;
    end
  end

  cie_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      m_axis_res_tdata <= skid_data;
    end else begin
      m_axis_res_tdata <= call_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_res_tlast <= 1'b0;
    end else if (output_load) begin
      m_axis_res_tlast <= skid_valid ? skid_last : call_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid register
  // ---------------------------------------------------------------------------

  assign skid_load = take & m_axis_res_tvalid & ~send;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= ~send & (skid_valid | skid_load);
    end
  end

  cie_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= call_data;
    skid_last <= call_last;
  end

  // ---------------------------------------------------------------------------
  // Result event
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      event_result <= 1'b0;
    end else begin
      event_result <= send;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst && skid_valid) begin
      assert (!take);
    end
  end

  // At two lanes a cluster issues at most once every two clocks in which the
  // lanes move, and call_valid holds while the stall is high, so a result
  // taken is never followed by another in the next clock. The skid register
  // then never loads. Four lanes can deliver a result in every clock, so the
  // check is left out there.
  if (LANES == 2) begin : gen_two_lanes
    results_two_clocks_apart : assert property (
      @(posedge clk) disable iff (rst !== 1'b0) !($past(take) && call_valid)
    );
  end

endmodule
