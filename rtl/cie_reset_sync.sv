// =============================================================================
// cie_reset_sync.sv    Reset synchronizer with test-mode hold
// =============================================================================

module cie_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic reset_level;

  cie_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (reset_level)
  );

  // Scan must control every flop, so the reset stays off in test mode
  assign rst = reset_level & ~test_mode;

endmodule
