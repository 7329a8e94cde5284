// =============================================================================
// netlist_bist_tb.sv    TAP and memory BIST on the final netlist
// =============================================================================

`timescale 1ns/1ps

package netlist_bist_pkg;

  class memory_record;
    string   path;
    int      words;
    int      writes;
    int      reads;
    int      unknown;
    longint  first_cycle = -1;
    longint  last_cycle  = -1;
    int      word_writes [];
    int      word_reads  [];

    function new(string path, int words);
      this.path   = path;
      this.words  = words;
      word_writes = new[words];
      word_reads  = new[words];
    endfunction

    function void note(logic enable, logic [7:0] address, bit write, longint cycle);
      if (enable === 1'b0) begin
        return;
      end
      if ($isunknown(enable) || $isunknown(address) || address >= words) begin
        unknown++;
        return;
      end
      if (write) begin
        writes++;
        word_writes[address]++;
      end else begin
        reads++;
        word_reads[address]++;
      end
      if (first_cycle < 0) begin
        first_cycle = cycle;
      end
      last_cycle = cycle;
    endfunction
  endclass

  memory_record memories [$];
  bit           armed = 1'b0;
  longint       cycle = 0;

endpackage

// -----------------------------------------------------------------------------
// Memory access probe
// -----------------------------------------------------------------------------

module netlist_memory_probe #(
  parameter int Words = 256
) (
  input logic       write_clk,
  input logic       read_clk,
  input logic       write,
  input logic       read,
  input logic [7:0] write_address,
  input logic [7:0] read_address
);

  import netlist_bist_pkg::*;

  memory_record memory;

  initial begin
    string path;
    path   = $sformatf("%m");
    memory = new(path.substr(0, path.len() - 9), Words);
    memories.push_back(memory);
  end

  always @(posedge write_clk) begin
    if (armed) begin
      memory.note(write, write_address, 1'b1, cycle);
    end
  end

  always @(posedge read_clk) begin
    if (armed) begin
      memory.note(read, read_address, 1'b0, cycle);
    end
  end

endmodule

bind fakeram_256x64 netlist_memory_probe #(
  .Words (256)
) u_probe (
  .write_clk     (clk),
  .read_clk      (clk),
  .write         (ce_in & we_in),
  .read          (ce_in & ~we_in),
  .write_address (addr_in),
  .read_address  (addr_in)
);

bind fakeregfile_128x64 netlist_memory_probe #(
  .Words (128)
) u_probe (
  .write_clk     (wclk),
  .read_clk      (rclk),
  .write         (wen_in),
  .read          (ren_in),
  .write_address ({1'b0, waddr_in}),
  .read_address  ({1'b0, raddr_in})
);

// -----------------------------------------------------------------------------
// Testbench
// -----------------------------------------------------------------------------

module netlist_bist_tb;

  import netlist_bist_pkg::*;

  localparam realtime     TckPeriod     = 20.0;
  localparam int          ResetClocks   = 4;
  localparam int          Memories      = 11;
  localparam int          MarchWrites   = 5;
  localparam int          MarchReads    = 5;
  localparam int          BistDeadline  = 20000;
  localparam logic [31:0] Idcode        = 32'h20C1_E001;
  localparam logic [3:0]  IrIdcode      = 4'b0001;
  localparam logic [3:0]  IrBistCtrl    = 4'b1000;
  localparam logic [3:0]  IrBistStatus  = 4'b1001;
  localparam logic [3:0]  IrBypass      = 4'b1111;
  localparam logic [3:0]  IrCapture     = 4'b0001;
  localparam int          StatusBits    = 13;
  localparam int          StatusDone    = 0;
  localparam int          StatusFail    = 1;

  // The core clock rises at odd half nanoseconds, so no TCK edge meets it.
  logic         clk               = 1'b0;
  logic         lite_clk          = 1'b0;
  logic         rst_n             = 1'b0;
  logic         lite_rst_n        = 1'b0;
  logic         jtag_tck          = 1'b0;
  logic         jtag_tms          = 1'b1;
  logic         jtag_tdi          = 1'b0;
  logic         jtag_trst_n       = 1'b1;
  wire          jtag_tdo;
  wire          s_axis_pix_tready;
  wire          s_axis_rec_tready;

  pontoon_cie dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .lite_clk          (lite_clk),
    .lite_rst_n        (lite_rst_n),
    .s_axis_pix_tdata  ('0),
    .s_axis_pix_tvalid (1'b0),
    .s_axis_pix_tready (s_axis_pix_tready),
    .s_axis_pix_tlast  (1'b0),
    .s_axis_pix_tuser  (1'b0),
    .s_axis_rec_tdata  ('0),
    .s_axis_rec_tvalid (1'b0),
    .s_axis_rec_tready (s_axis_rec_tready),
    .s_axis_rec_tlast  (1'b0),
    .m_axis_res_tdata  (),
    .m_axis_res_tvalid (),
    .m_axis_res_tready (1'b1),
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
    .test_clk          (1'b0),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (),
    .jtag_tck          (jtag_tck),
    .jtag_tms          (jtag_tms),
    .jtag_tdi          (jtag_tdi),
    .jtag_tdo          (jtag_tdo),
    .jtag_trst_n       (jtag_trst_n)
  );

  // ---------------------------------------------------------------------------
  // Clocks and results
  // ---------------------------------------------------------------------------

  // The core clock period is the speed grade's, given as +period_ns (1.0
  // ns unless given). The high phase is the period's half rounded down to
  // the 1 ps step, so that the period itself is kept to the step.
  real     period_ns = 1.0;
  realtime clk_high;
  realtime clk_low;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high = $floor(period_ns * 500.0) / 1000.0;
    clk_low  = period_ns - clk_high;
    $display("core clock period %0.3f ns", period_ns);
    forever begin
      #(clk_low)  clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    lite_clk <= ~lite_clk;
    cycle++;
  end

  int checks   = 0;
  int failures = 0;

  function automatic void pass(string text);
    checks++;
    $display("pass  %s", text);
  endfunction

  function automatic void fail(string text);
    checks++;
    failures++;
    $error("FAIL  %s", text);
  endfunction

  function automatic void expect_equal(string what, logic [63:0] expected, logic [63:0] got, string shown);
    if (got === expected) begin
      pass(shown);
    end else begin
      fail($sformatf("%s: expected 0x%0h, read 0x%0h", what, expected, got));
    end
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Test access port
  // ---------------------------------------------------------------------------

  typedef enum int {
    TAP_RESET, TAP_IDLE,
    TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR,
    TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET     : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET     : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  tap_state_t tap_state  = TAP_RESET;
  int         tck_cycles = 0;
  int         tdo_faults = 0;

  // TMS and TDI change after the falling edge of TCK, and TDO is sampled
  // just before the rising edge.
  task automatic tap_cycle(input bit tms, input bit tdi, output bit tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TckPeriod / 2);
    tdo = jtag_tdo;
    if ($isunknown(jtag_tdo)) begin
      tdo_faults++;
      fail($sformatf("jtag_tdo unknown in TAP state %s", tap_state.name()));
    end else if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && jtag_tdo !== 1'b0) begin
      tdo_faults++;
      fail($sformatf("jtag_tdo high outside the shift states, in %s", tap_state.name()));
    end
    jtag_tck  = 1'b1;
    tap_state = tap_next(tap_state, tms);
    tck_cycles++;
    #(TckPeriod / 2);
    jtag_tck  = 1'b0;
  endtask

  task automatic tap_trst();
    jtag_trst_n = 1'b0;
    #5;
    tap_state   = TAP_RESET;
    jtag_trst_n = 1'b1;
    #(TckPeriod / 2);
  endtask

  task automatic tap_reset_by_tms();
    bit tdo;
    repeat (5) begin
      tap_cycle(1'b1, 1'b0, tdo);
    end
  endtask

  // Both shifts start from Run-Test/Idle or Test-Logic-Reset and end in
  // Run-Test/Idle.
  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    if (tap_state == TAP_RESET) begin
      tap_cycle(1'b0, 1'b0, tdo);
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    if (tap_state == TAP_RESET) begin
      tap_cycle(1'b0, 1'b0, tdo);
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  task automatic core_reset();
    @(negedge clk) rst_n = 1'b0;
    repeat (ResetClocks) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (ResetClocks) @(posedge clk);
  endtask

  // Every pin is driven from time zero and the netlist starts unknown. Each
  // reset is held for its minimum length, and jtag_trst_n falls at time zero
  // to give the TAP's asynchronous reset an edge.
  task automatic power_up();
    fork
      begin
        jtag_trst_n = 1'b0;
        #5 jtag_trst_n = 1'b1;
      end
      begin
        repeat (ResetClocks) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
      end
      begin
        repeat (ResetClocks) @(posedge lite_clk);
        @(negedge clk) lite_rst_n = 1'b1;
      end
    join
    repeat (ResetClocks) @(posedge clk);
    @(negedge clk);
    if (s_axis_pix_tready === 1'b1 && s_axis_rec_tready === 1'b1) begin
      pass("pixel and record tready 1 after the core and lite resets");
    end else begin
      fail($sformatf("after reset pixel tready %b, record tready %b, expected 1", s_axis_pix_tready,
                     s_axis_rec_tready));
    end
    armed = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // TAP instructions
  // ---------------------------------------------------------------------------

  task automatic check_tap();
    logic [3:0]  captured;
    logic [63:0] out;
    logic [63:0] pattern;
    logic [3:0]  code;
    bit          tdo;

    tap_shift_dr(32, 64'd0, out);
    expect_equal("IDCODE after jtag_trst_n", Idcode, out[31:0],
                 $sformatf("IDCODE 0x%08h read after jtag_trst_n with TCK stopped", out[31:0]));
    tap_shift_ir(IrIdcode, captured);
    expect_equal("IR capture", IrCapture, captured, $sformatf("IR captures %04b", captured));
    tap_shift_dr(32, 64'd0, out);
    expect_equal("IDCODE", Idcode, out[31:0], $sformatf("IDCODE 0x%08h read with IR 0001", out[31:0]));

    // BYPASS and every code that is not listed
    for (int value = 0; value < 16; value++) begin
      code = 4'(value);
      if (code == IrIdcode || code == IrBistCtrl || code == IrBistStatus) begin
        continue;
      end
      pattern = {32'd0, $urandom};
      tap_shift_ir(code, captured);
      tap_shift_dr(24, pattern, out);
      if (captured === IrCapture && out[23:0] === {pattern[22:0], 1'b0}) begin
        pass($sformatf("BYPASS with IR %04b: captures 0, 24 bits delayed by one", code));
      end else begin
        fail($sformatf("BYPASS with IR %04b: IR captured %04b, sent 0x%06h, read 0x%06h", code, captured,
                       pattern[23:0], out[23:0]));
      end
    end

    tap_shift_ir(IrBistStatus, captured);
    tap_shift_dr(StatusBits, 64'd0, out);
    expect_equal("BIST_STATUS after reset", 0, out[StatusBits-1:0],
                 $sformatf("BIST_STATUS 0x%04h after reset", out[StatusBits-1:0]));

    tap_shift_ir(IrBypass, captured);
    tap_reset_by_tms();
    tap_shift_dr(32, 64'd0, out);
    expect_equal("IDCODE after the TMS reset", Idcode, out[31:0],
                 $sformatf("IDCODE 0x%08h read after five TCK with TMS high", out[31:0]));

    tap_shift_ir(IrBypass, captured);
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b1, tdo);
    tap_trst();
    tap_shift_dr(32, 64'd0, out);
    expect_equal("IDCODE after jtag_trst_n in Shift-DR", Idcode, out[31:0],
                 $sformatf("IDCODE 0x%08h read after jtag_trst_n in Shift-DR", out[31:0]));
  endtask

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  string  fault_text;
  bit     expect_pass;
  longint start_cycle;
  longint done_cycle;
  int     status_reads;
  int     ready_high [$];

  function automatic int status_bit(string path);
    for (int slot = 0; slot < 4; slot++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (contains(path, $sformatf("u_bank_s%0d_p%0d", slot, parity))) begin
          return 2 + 2 * slot + parity;
        end
      end
    end
    for (int slice = 0; slice < 3; slice++) begin
      if (contains(path, $sformatf("u_slice%0d", slice))) begin
        return 10 + slice;
      end
    end
    return -1;
  endfunction

  function automatic string short_name(string path);
    string prefix;
    prefix = "netlist_bist_tb.dut.";
    if (path.len() > prefix.len() && path.substr(0, prefix.len() - 1) == prefix) begin
      return path.substr(prefix.len(), path.len() - 1);
    end
    return path;
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  // The streams must stay closed while the memories are under test.
  bit watch_ready = 1'b0;

  always @(posedge clk) begin
    if (watch_ready && (s_axis_pix_tready !== 1'b0 || s_axis_rec_tready !== 1'b0)) begin
      ready_high.push_back(int'(cycle));
    end
  end

  function automatic bit any_access();
    foreach (memories[i]) begin
      if (memories[i].writes + memories[i].reads + memories[i].unknown > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic start_bist();
    logic [3:0]  captured;
    logic [63:0] out;
    if (any_access()) begin
      fail("a memory was accessed before the BIST request");
    end
    watch_ready = 1'b1;
    tap_shift_ir(IrBistCtrl, captured);
    tap_shift_dr(1, 64'd0, out);
    tap_shift_dr(1, 64'd1, out);
    start_cycle = cycle;
    tap_shift_dr(1, 64'd1, out);
    expect_equal("BIST_CTRL after the request", 1, out[0], "BIST_CTRL reads 1 after the request");
  endtask

  // jtag_trst_n in the middle of the run clears the request, and the run
  // must complete.
  task automatic reset_tap_during_run();
    logic [3:0]  captured;
    logic [63:0] out;
    while (!any_access() && cycle < start_cycle + BistDeadline) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    #0.25;
    tap_trst();
    tap_shift_ir(IrBistCtrl, captured);
    tap_shift_dr(1, 64'd0, out);
    expect_equal("BIST_CTRL after jtag_trst_n", 0, out[0],
                 "BIST_CTRL reads 0 after jtag_trst_n during the run");
  endtask

  task automatic wait_done(output logic [StatusBits-1:0] status);
    logic [3:0]  captured;
    logic [63:0] out;
    tap_shift_ir(IrBistStatus, captured);
    status_reads = 0;
    do begin
      tap_shift_dr(StatusBits, 64'd0, out);
      status_reads++;
    end while (out[StatusDone] !== 1'b1 && cycle < start_cycle + BistDeadline);
    done_cycle  = cycle;
    status      = out[StatusBits-1:0];
    watch_ready = 1'b0;
    if (out[StatusDone] !== 1'b1) begin
      fail($sformatf("BIST not done %0d core clocks after the request (BIST_STATUS 0x%04h)", BistDeadline,
                     status));
    end
  endtask

  task automatic check_memories(logic [StatusBits-1:0] status);
    logic [StatusBits-1:0] expected;
    bit                    claimed [StatusBits];
    string                 planted;
    longint                first;
    longint                last;
    int                    held;

    // One status bit a memory
    expected = '0;
    expected[StatusDone] = 1'b1;
    planted  = "";
    first    = -1;
    last     = -1;
    if (memories.size() != Memories) begin
      fail($sformatf("%0d memories in the netlist, expected %0d", memories.size(), Memories));
    end
    foreach (memories[i]) begin
      memory_record memory = memories[i];
      int           bit_index = status_bit(memory.path);
      int           bad_words = 0;
      if (bit_index < 0 || claimed[bit_index]) begin
        fail($sformatf("memory %s has no status bit of its own", short_name(memory.path)));
        continue;
      end
      claimed[bit_index] = 1'b1;
      if (fault_text.len() > 0 && contains(memory.path, fault_text)) begin
        expected[StatusFail] = 1'b1;
        expected[bit_index]  = 1'b1;
        planted = {planted, " ", short_name(memory.path)};
      end
      for (int word = 0; word < memory.words; word++) begin
        if (memory.word_writes[word] != MarchWrites || memory.word_reads[word] != MarchReads) begin
          bad_words++;
        end
      end
      if (bad_words == 0 && memory.unknown == 0) begin
        pass($sformatf("memory %s %4d words  %5d writes  %5d reads  status bit %2d",
                       padded(short_name(memory.path), 28), memory.words, memory.writes, memory.reads, bit_index));
      end else begin
        fail($sformatf("memory %s %4d words  %5d writes  %5d reads  %0d words off %0d and %0d, %0d unknown",
                       padded(short_name(memory.path), 28), memory.words, memory.writes, memory.reads,
                       bad_words, MarchWrites, MarchReads, memory.unknown));
      end
      if (memory.first_cycle >= 0 && (first < 0 || memory.first_cycle < first)) begin
        first = memory.first_cycle;
      end
      if (memory.last_cycle > last) begin
        last = memory.last_cycle;
      end
    end
    if (fault_text.len() > 0 && planted == "") begin
      fail($sformatf("+mem_fault=%s names no memory", fault_text));
    end

    // Streams closed while the memories are under test
    held = 0;
    foreach (ready_high[i]) begin
      if (ready_high[i] >= first && ready_high[i] <= last) begin
        held++;
      end
    end
    if (first < 0) begin
      fail("no memory access after the request");
    end else if (held == 0) begin
      pass($sformatf("pixel and record tready low through the %0d core clocks of memory access", last - first + 1));
    end else begin
      fail($sformatf("tready high in %0d of the core clocks of memory access", held));
    end

    if (expect_pass) begin
      expected = '0;
      expected[StatusDone] = 1'b1;
    end
    if (status === expected) begin
      pass($sformatf("BIST_STATUS 0x%04h, %0d core clocks after the request (%0d status reads): done, %s",
                     status, done_cycle - start_cycle, status_reads,
                     status[StatusFail] ? {"fail of", planted, " as planted"} : "no memory failed"));
    end else begin
      fail($sformatf("BIST_STATUS 0x%04h, expected 0x%04h%s", status, expected,
                     fault_text.len() > 0 ? {" with +mem_fault=", fault_text} : ""));
    end
    $display("FIGURE bist_clocks %0d", last - first + 1);
    $display("FIGURE bist_memories %0d", memories.size());
  endtask

  task automatic check_quiet_after_done();
    int accesses [$];
    foreach (memories[i]) begin
      accesses.push_back(memories[i].writes + memories[i].reads + memories[i].unknown);
    end
    repeat (100) @(posedge clk);
    foreach (memories[i]) begin
      if (memories[i].writes + memories[i].reads + memories[i].unknown != accesses[i]) begin
        fail($sformatf("memory %s accessed after done", short_name(memories[i].path)));
        return;
      end
    end
    pass("no memory access in the 100 core clocks after done");
  endtask

  task automatic check_status_after_core_reset();
    logic [63:0] out;
    core_reset();
    tap_shift_dr(StatusBits, 64'd0, out);
    expect_equal("BIST_STATUS after the core reset", 0, out[StatusBits-1:0],
                 $sformatf("BIST_STATUS 0x%04h after the core reset", out[StatusBits-1:0]));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    logic [StatusBits-1:0] status;
    int                    seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("mem_fault=%s", fault_text)) begin
      fault_text = "";
    end
    expect_pass = $test$plusargs("expect_pass");

    power_up();
    check_tap();
    start_bist();
    reset_tap_during_run();
    wait_done(status);
    check_memories(status);
    check_quiet_after_done();
    check_status_after_core_reset();

    if (tdo_faults == 0) begin
      pass($sformatf("jtag_tdo known in all %0d TCK cycles and 0 outside Shift-IR and Shift-DR", tck_cycles));
    end
    $display("FIGURE tck_cycles %0d", tck_cycles);
    $display("%0d checks, %0d failed", checks, failures);
    $display("NETLIST BIST %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // A hung run ends as a failure.
  initial begin
    #200us;
    $error("FAIL  run did not finish in 200 us");
    $display("NETLIST BIST FAIL");
    $finish;
  end

endmodule
