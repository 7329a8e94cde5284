// =============================================================================
// cie_queue_ram.sv    Record queue macro with clock gates and BIST
// =============================================================================

module cie_queue_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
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

  logic        ram_wclk;
  logic        ram_rclk;
  logic        ram_wen;
  logic        ram_ren;
  logic [6:0]  ram_waddr;
  logic [6:0]  ram_raddr;
  logic [63:0] ram_wdata;
  logic        bist_in_range;
  logic        bist_read_skipped;

  // ---------------------------------------------------------------------------
  // Port select
  // ---------------------------------------------------------------------------

  // The queue is 128 deep, so BIST addresses 128 to 255 do nothing.
  assign bist_in_range = ~bist_addr[7];

  // Both ports stay idle in test mode, so the macro keeps still while the
  // scan clocks run through the gates.
  assign ram_wen   = (bist_en ? bist_ce & bist_we & bist_in_range : wen) & ~test_mode;
  assign ram_ren   = (bist_en ? bist_ce & ~bist_we & bist_in_range : ren) & ~test_mode;
  assign ram_waddr = bist_en ? bist_addr[6:0] : waddr;
  assign ram_raddr = bist_en ? bist_addr[6:0] : raddr;
  assign ram_wdata = bist_en ? {64{bist_wdata}} : wdata;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  cie_clock_gate u_wgate (
    .clk         (clk),
    .enable      (ram_wen),
    .test_enable (scan_en),
    .gated_clk   (ram_wclk)
  );

  cie_clock_gate u_rgate (
    .clk         (clk),
    .enable      (ram_ren),
    .test_enable (scan_en),
    .gated_clk   (ram_rclk)
  );

  fakeregfile_128x64 u_ram (
    .wclk      (ram_wclk),
    .rclk      (ram_rclk),
    .wen_in    (ram_wen),
    .ren_in    (ram_ren),
    .waddr_in  (ram_waddr),
    .raddr_in  (ram_raddr),
    .wdata_in  (ram_wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

  // ---------------------------------------------------------------------------
  // BIST compare
  // ---------------------------------------------------------------------------

  // A compare follows its read by one clock, so it is dropped when that read
  // was out of range.
  always_ff @(posedge clk) begin
    bist_read_skipped <= bist_en & bist_ce & ~bist_we & ~bist_in_range;
  end

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_cmp && !bist_read_skipped && rdata != {64{bist_exp}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
