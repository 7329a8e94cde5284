// =============================================================================
// fakeram_256x64.sv    Simulation model of the 256x64 single-port SRAM
// =============================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];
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
  // Array
  // ---------------------------------------------------------------------------

  // Read data comes from the word before a write to the same address
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in & keep_mask;
      end
      rd_out <= mem[addr_in] & keep_mask;
    end
  end

endmodule
