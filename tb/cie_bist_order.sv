// =============================================================================
// cie_bist_order.sv    Order of the memory BIST result bits
// =============================================================================

// The TAP reads done, fail and fail_mask through synchronizers of their own,
// so a capture that sees done at 1 must find the fail bits settled. The
// bits are therefore held to an order: fail and fail_mask change only on a
// core edge with done at 0 before and after it, and done rises at least one
// core clock after their last change. The testbench fails the run when
// bist_order_errors is not 0 at its end.

module cie_bist_order (
  input logic        clk,
  input logic        done,
  input logic        fail,
  input logic [10:0] fail_mask
);

  import cie_tb_pkg::*;

  logic        done_before   = 1'b0;
  logic [11:0] result_before = '0;
  bit          known         = 1'b0;
  longint      edges         = 0;
  longint      result_edge   = -100;

  // Sampled between rising edges, so that each comparison spans one edge
  always @(negedge clk) begin
    edges++;
    if (known && !$isunknown({done, fail, fail_mask})) begin
      if ({fail, fail_mask} != result_before) begin
        if (done_before || done)
          bist_order_fail($sformatf("BIST fail bits changed from 0x%03h to 0x%03h with done %0d before the edge and %0d after it",
                                    result_before, {fail, fail_mask}, done_before, done));
        result_edge = edges;
      end
      if (done && !done_before && result_edge == edges)
        bist_order_fail("BIST done rose on the edge on which its fail bits changed");
    end
    known         = !$isunknown({done, fail, fail_mask});
    done_before   = done;
    result_before = {fail, fail_mask};
  end

endmodule

bind cie_mbist cie_bist_order u_bist_order (
  .clk       (clk),
  .done      (done),
  .fail      (fail),
  .fail_mask (fail_mask)
);
