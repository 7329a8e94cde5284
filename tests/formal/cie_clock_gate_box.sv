// =============================================================================
// cie_clock_gate_box.sv    Clock gate as a black box for proofs
// =============================================================================

(* blackbox *)
module cie_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
