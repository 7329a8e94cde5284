// =============================================================================
// fakeregfile_128x64.sv    Simulation model of the 128x64 1R1W register file
// =============================================================================

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];
  logic [63:0] keep_mask;
  string       fault_scope;
  string       instance_path;

  // ---------------------------------------------------------------------------
  // Fault planting
  // ---------------------------------------------------------------------------

  // +mem_fault=TEXT holds bit 5 of every word at 0 in each instance whose
  // hierarchical name contains TEXT
  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    keep_mask     = '1;
    instance_path = $sformatf("%m");
    if ($value$plusargs("mem_fault=%s", fault_scope)) begin
      if (fault_scope.len() > 0 && contains(instance_path, fault_scope)) begin
        keep_mask[5] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  // Enables are active high and a mask bit of 1 writes its data bit
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= ((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)) & keep_mask;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] & keep_mask;
    end
  end

endmodule
