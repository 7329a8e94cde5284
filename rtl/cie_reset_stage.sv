// =============================================================================
// cie_reset_stage.sv    Reset pin first stage for a port's handshake
// =============================================================================

module cie_reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic clear
);

  logic sync_meta;

  // A first stage beside the reset synchronizer's own, for one ready or valid
  // register alone. That register acts as its second stage, so it is low from
  // the third edge after the pin falls, as the synchronized reset takes the
  // rest of the domain. The pin has a full clock to settle here, as in
  // cie_sync.
  always_ff @(posedge clk) begin
    sync_meta <= ~rst_n;
  end

  // Scan must control every flop, so the clear stays off in test mode
  assign clear = sync_meta & ~test_mode;

endmodule
