// =============================================================================
// cie_skid_proof.sv    Skid register reachability on the result output
// =============================================================================

module cie_skid_proof #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         call_valid,
  input  logic [191:0] call_data,
  input  logic         call_last,
  input  logic         m_axis_res_tready
);

  logic [191:0] m_axis_res_tdata;
  logic         m_axis_res_tvalid;
  logic         m_axis_res_tlast;
  logic         stall;
  logic         event_result;
  logic         started;

  cie_result_output #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .scan_en           (scan_en),
    .call_valid        (call_valid),
    .call_data         (call_data),
    .call_last         (call_last),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .m_axis_res_tready (m_axis_res_tready),
    .stall             (stall),
    .event_result      (event_result)
  );

  // Start in reset
  initial begin
    started = 1'b0;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // The valid register's own reset stage leads the synchronized reset by
  // one clock, as the two synchronizers of the top give it
  logic stage_last;

  always_ff @(posedge clk) begin
    stage_last <= dut.u_valid_stage.clear;
  end

  always_comb begin
    if (started) begin
      assume (rst == stage_last);
    end
  end

  // Skid register never loaded at two lanes, and loaded at four
  if (LANES == 2) begin : gen_two_lanes
    skid_never_loads : assert property (
      @(posedge clk) disable iff (rst) !dut.skid_load
    );

    skid_never_valid : assert property (
      @(posedge clk) disable iff (rst) !dut.skid_valid
    );
  end else begin : gen_four_lanes
    skid_loads : cover property (
      @(posedge clk) disable iff (rst) dut.skid_load
    );
  end

  // Traffic that the assumption allows
  result_behind_stall : cover property (
    @(posedge clk) disable iff (rst) dut.stall && dut.m_axis_res_tvalid && call_valid
  );

  full_as_ready_falls : cover property (
    @(posedge clk) disable iff (rst) !dut.stall && dut.m_axis_res_tvalid && !m_axis_res_tready
  );

  taken_as_ready_falls : cover property (
    @(posedge clk) disable iff (rst) dut.take && !m_axis_res_tready
  );

endmodule
