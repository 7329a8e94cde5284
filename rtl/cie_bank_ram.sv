// =============================================================================
// cie_bank_ram.sv    Row buffer bank macro with clock gate and BIST
// =============================================================================

module cie_bank_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_cmp,
  input  logic        bist_exp,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        ram_clk;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  // ---------------------------------------------------------------------------
  // Port select
  // ---------------------------------------------------------------------------

  assign ram_ce    = (bist_en ? bist_ce : ce) & ~test_mode;
  assign ram_we    = bist_en ? bist_we : we;
  assign ram_addr  = bist_en ? bist_addr : addr;
  assign ram_wdata = bist_en ? {64{bist_wdata}} : wdata;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  // The banks are not part of the scan test, so the gate has no test enable
  // and stays closed in test mode.
  cie_clock_gate u_gate (
    .clk         (clk),
    .enable      (ram_ce),
    .test_enable (1'b0),
    .gated_clk   (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

  // ---------------------------------------------------------------------------
  // BIST compare
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_cmp && rdata != {64{bist_exp}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
