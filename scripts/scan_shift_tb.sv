// =============================================================================
// scan_shift_tb.sv    Flush of every scan chain in shift mode
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      Chains      = 16;
  localparam int      Groups      = 4;
  localparam realtime TestPeriod  = 1.25;
  localparam int      ExtraShifts = 128;
  localparam int      MinCompared = 64;

  logic        clk         = 1'b0;
  logic        lite_clk    = 1'b0;
  logic        rst_n       = 1'b0;
  logic        lite_rst_n  = 1'b0;
  logic        jtag_tck    = 1'b0;
  logic        jtag_tms    = 1'b0;
  logic        jtag_tdi    = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic        test_clk    = 1'b0;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [15:0] scan_in     = '0;
  wire  [15:0] scan_out;

  pontoon_cie dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .lite_clk          (lite_clk),
    .lite_rst_n        (lite_rst_n),
    .s_axis_pix_tdata  ('0),
    .s_axis_pix_tvalid (1'b0),
    .s_axis_pix_tready (),
    .s_axis_pix_tlast  (1'b0),
    .s_axis_pix_tuser  (1'b0),
    .s_axis_rec_tdata  ('0),
    .s_axis_rec_tvalid (1'b0),
    .s_axis_rec_tready (),
    .s_axis_rec_tlast  (1'b0),
    .m_axis_res_tdata  (),
    .m_axis_res_tvalid (),
    .m_axis_res_tready (1'b0),
    .m_axis_res_tlast  (),
    .s_axil_awaddr     ('0),
    .s_axil_awvalid    (1'b0),
    .s_axil_awready    (),
    .s_axil_wdata      ('0),
    .s_axil_wstrb      ('0),
    .s_axil_wvalid     (1'b0),
    .s_axil_wready     (),
    .s_axil_bresp      (),
    .s_axil_bvalid     (),
    .s_axil_bready     (1'b0),
    .s_axil_araddr     ('0),
    .s_axil_arvalid    (1'b0),
    .s_axil_arready    (),
    .s_axil_rdata      (),
    .s_axil_rresp      (),
    .s_axil_rvalid     (),
    .s_axil_rready     (1'b0),
    .irq               (),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .jtag_tck          (jtag_tck),
    .jtag_tms          (jtag_tms),
    .jtag_tdi          (jtag_tdi),
    .jtag_tdo          (),
    .jtag_trst_n       (jtag_trst_n)
  );

  // ---------------------------------------------------------------------------
  // Chain table
  // ---------------------------------------------------------------------------

  int listed_length [Chains];
  int polarity      [Chains];
  int longest;
  int shifts;

  task automatic read_table();
    string path;
    int    file;
    int    chain;
    int    group;
    int    length;
    int    inverted;
    int    rows = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d %d", chain, group, length, inverted) == 4) begin
      listed_length[chain] = length;
      polarity[chain]      = inverted;
      rows++;
    end
    $fclose(file);
    if (rows != Chains) begin
      $fatal(1, "%s holds %0d chains, not %0d", path, rows, Chains);
    end
    longest = 0;
    foreach (listed_length[chain]) begin
      longest = (listed_length[chain] > longest) ? listed_length[chain] : longest;
    end
    shifts = longest + ExtraShifts;
  endtask

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  bit   pattern  [Chains][$];
  logic observed [Chains][$];

  // Pulse k of test_clk belongs to group k mod 4. Each chain's output is read,
  // and its next input bit set, between its group's pulse and the next pulse.
  task automatic shift_all();
    int    seed;
    string dump_file;
    bit    dumping = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < Chains; chain++) begin
      for (int j = 0; j <= shifts; j++) begin
        pattern[chain].push_back(1'($urandom));
      end
      scan_in[chain] = pattern[chain][0];
    end

    // The ring is held in state 0 while test_mode is low, and scan_en
    // settles before the first pulse.
    #10 scan_en = 1'b1;
    #10 test_mode = 1'b1;
    #10;

    for (int pulse = 0; pulse < Groups * shifts; pulse++) begin
      int group = pulse % Groups;
      int shift = pulse / Groups;

      // Activity for power is dumped once every chain holds random data.
      if (!dumping && shift == longest && $value$plusargs("vcd=%s", dump_file)) begin
        $dumpfile(dump_file);
        $dumpvars(2, dut);
        dumping = 1'b1;
        $display("activity from %0t", $realtime);
      end

      test_clk = 1'b1;
      #(TestPeriod / 2) test_clk = 1'b0;
      #(TestPeriod * 0.3);
      for (int k = 0; k < Chains / Groups; k++) begin
        int chain = Groups * group + k;
        observed[chain].push_back(scan_out[chain]);
        scan_in[chain] = pattern[chain][shift + 1];
      end
      #(TestPeriod * 0.2);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // After p shifts, scan_out shows the bit shifted in at shift p - length,
  // inverted where the chain inverts. The length is found as the delay at
  // which the whole observed stream matches the pattern.
  function automatic bit stream_matches(int chain, int delay, int inverted);
    for (int p = delay; p <= shifts; p++) begin
      if (observed[chain][p - 1] !== (pattern[chain][p - delay] ^ inverted[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  int failures = 0;

  task automatic check_chain(int chain);
    int found          = -1;
    int found_polarity = -1;
    int unknown        = 0;
    for (int p = (listed_length[chain] > 1) ? listed_length[chain] : 1; p <= shifts; p++) begin
      if ($isunknown(observed[chain][p - 1])) begin
        unknown++;
      end
    end
    for (int delay = 1; delay <= shifts - MinCompared && found < 0; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (stream_matches(chain, delay, inverted)) begin
          found          = delay;
          found_polarity = inverted;
        end
      end
    end
    if (found == listed_length[chain] && found_polarity == polarity[chain] && unknown == 0) begin
      $display("pass  chain %2d  group %0d  length %4d  polarity %0d", chain, chain / Groups,
               found, found_polarity);
    end else begin
      failures++;
      if (found < 0) begin
        $error("FAIL  chain %2d  group %0d  pattern lost (listed length %0d, %0d unknown bits)",
               chain, chain / Groups, listed_length[chain], unknown);
      end else begin
        $error("FAIL  chain %2d  group %0d  length %0d, listed %0d  polarity %0d, netlist %0d",
               chain, chain / Groups, found, listed_length[chain], found_polarity, polarity[chain]);
      end
    end
  endtask

  initial begin
    read_table();
    shift_all();
    for (int chain = 0; chain < Chains; chain++) begin
      check_chain(chain);
    end
    $display("%0d shifts a chain, %0d test clock pulses", shifts, Groups * shifts);
    $display("%0d chains failed", failures);
    $finish;
  end

endmodule
