// =============================================================================
// cie_xprop_tb.sv    Four-state check of control outputs after reset
// =============================================================================

module cie_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Pins
  // ===========================================================================

  // Every input is driven from time zero; only the design's own state starts
  // unknown. jtag_trst_n starts high and falls at once, to give the TAP's
  // asynchronous reset an edge.
  logic         clk               = 1'b1;
  logic         lite_clk          = 1'b0;
  logic         rst_n             = 1'b0;
  logic         lite_rst_n        = 1'b0;
  logic [127:0] s_axis_pix_tdata  = '0;
  logic         s_axis_pix_tvalid = 1'b0;
  logic         s_axis_pix_tlast  = 1'b0;
  logic         s_axis_pix_tuser  = 1'b0;
  logic         s_axis_pix_tready;
  logic [191:0] s_axis_rec_tdata  = '0;
  logic         s_axis_rec_tvalid = 1'b0;
  logic         s_axis_rec_tlast  = 1'b0;
  logic         s_axis_rec_tready;
  logic [191:0] m_axis_res_tdata;
  logic         m_axis_res_tvalid;
  logic         m_axis_res_tlast;
  logic         m_axis_res_tready = 1'b1;
  logic [11:0]  s_axil_awaddr     = '0;
  logic         s_axil_awvalid    = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata      = '0;
  logic [3:0]   s_axil_wstrb      = '0;
  logic         s_axil_wvalid     = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready     = 1'b1;
  logic [11:0]  s_axil_araddr     = '0;
  logic         s_axil_arvalid    = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready     = 1'b1;
  logic         irq;
  logic         test_clk          = 1'b0;
  logic         test_mode         = 1'b0;
  logic         scan_en           = 1'b0;
  logic [15:0]  scan_in           = '0;
  logic [15:0]  scan_out;
  logic         jtag_tck          = 1'b0;
  logic         jtag_tms          = 1'b1;
  logic         jtag_tdi          = 1'b0;
  logic         jtag_tdo;
  logic         jtag_trst_n       = 1'b1;

  pontoon_cie dut (.*);

  // ===========================================================================
  // Clocks
  // ===========================================================================

  always begin
    #0.5;
    clk = 1'b0;
    #0.5;
    clk      = 1'b1;
    lite_clk = ~lite_clk;
  end

  // ===========================================================================
  // Check
  // ===========================================================================

  int unknown_cycles = 0;
  bit checking       = 1'b0;

  wire [19:0] control = {s_axis_pix_tready, s_axis_rec_tready, m_axis_res_tvalid, m_axis_res_tlast,
                         s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                         s_axil_arready, s_axil_rvalid, s_axil_rresp, irq, jtag_tdo, 5'd0};

  always @(negedge clk) begin
    if (checking && $isunknown(control)) begin
      unknown_cycles++;
      if (unknown_cycles <= 10)
        $display("ERROR t=%0t: unknown control output, pix %b rec %b res %b/%b aw %b w %b b %b/%b ar %b r %b/%b irq %b tdo %b",
                 $time, s_axis_pix_tready, s_axis_rec_tready, m_axis_res_tvalid, m_axis_res_tlast,
                 s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                 s_axil_arready, s_axil_rvalid, s_axil_rresp, irq, jtag_tdo);
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // Resets at their minimum lengths, then the idle block and one register read
  initial begin
    jtag_trst_n = 1'b0;
    #5;
    jtag_trst_n = 1'b1;
    repeat (8)
      @(negedge clk);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    repeat (8)
      @(negedge clk);

    checking = 1'b1;
    repeat (100)
      @(negedge clk);
    s_axil_arvalid = 1'b1;
    repeat (8)
      @(negedge clk);
    s_axil_arvalid = 1'b0;
    repeat (100)
      @(negedge clk);

    if (unknown_cycles == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("%0d clocks with an unknown control output", unknown_cycles);
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
