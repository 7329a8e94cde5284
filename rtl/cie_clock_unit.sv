// =============================================================================
// cie_clock_unit.sv    Shift ring, test clock gates and group clock muxes
// =============================================================================

module cie_clock_unit (
  input  logic       clk,
  input  logic       lite_clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] core_clk_group,
  output logic       lite_clk_group
);

  logic [3:0] ring_state;
  logic [3:0] test_enable;
  logic [3:0] test_clk_group;

  // ---------------------------------------------------------------------------
  // Shift ring
  // ---------------------------------------------------------------------------

  // Held in state 0 by an asynchronous reset while test_mode is 0, so the first
  // test_clk pulse of test mode belongs to group 0. These flops are not scanned.
  always_ff @(posedge test_clk or negedge test_mode) begin
    if (!test_mode) begin
      ring_state <= 4'b0001;
    end else begin
      ring_state <= {ring_state[2:0], ring_state[3]};
    end
  end

  // Shift passes pulse g to group g, capture passes pulse 0 to every group
  assign test_enable[0] = ring_state[0];
  assign test_enable[1] = scan_en ? ring_state[1] : ring_state[0];
  assign test_enable[2] = scan_en ? ring_state[2] : ring_state[0];
  assign test_enable[3] = scan_en ? ring_state[3] : ring_state[0];

  // ---------------------------------------------------------------------------
  // Test clock gates
  // ---------------------------------------------------------------------------

  // The gates latch the ring while test_clk is low, so each ring state is
  // stable for the low phase ahead of the pulse that it selects.
  cie_clock_gate u_test_gate0 (
    .clk         (test_clk),
    .enable      (test_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (test_clk_group[0])
  );

  cie_clock_gate u_test_gate1 (
    .clk         (test_clk),
    .enable      (test_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (test_clk_group[1])
  );

  cie_clock_gate u_test_gate2 (
    .clk         (test_clk),
    .enable      (test_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (test_clk_group[2])
  );

  cie_clock_gate u_test_gate3 (
    .clk         (test_clk),
    .enable      (test_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (test_clk_group[3])
  );

  // ---------------------------------------------------------------------------
  // Group clock muxes
  // ---------------------------------------------------------------------------

  cie_clock_mux u_core_mux0 (
    .clk0    (clk),
    .clk1    (test_clk_group[0]),
    .select  (test_mode),
    .clk_out (core_clk_group[0])
  );

  cie_clock_mux u_core_mux1 (
    .clk0    (clk),
    .clk1    (test_clk_group[1]),
    .select  (test_mode),
    .clk_out (core_clk_group[1])
  );

  cie_clock_mux u_core_mux2 (
    .clk0    (clk),
    .clk1    (test_clk_group[2]),
    .select  (test_mode),
    .clk_out (core_clk_group[2])
  );

  cie_clock_mux u_core_mux3 (
    .clk0    (clk),
    .clk1    (test_clk_group[3]),
    .select  (test_mode),
    .clk_out (core_clk_group[3])
  );

  cie_clock_mux u_lite_mux (
    .clk0    (lite_clk),
    .clk1    (test_clk_group[3]),
    .select  (test_mode),
    .clk_out (lite_clk_group)
  );

endmodule
