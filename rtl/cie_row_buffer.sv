// =============================================================================
// cie_row_buffer.sv    Row buffer banks, read steering and neighborhood registers
// =============================================================================

module cie_row_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        stall,
  input  logic        write_enable,
  input  logic [1:0]  write_slot,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_even,
  input  logic [63:0] write_odd,
  input  logic        read_valid,
  input  logic [1:0]  read_top_slot,
  input  logic [1:0]  read_bottom_slot,
  input  logic [7:0]  read_even_addr,
  input  logic [7:0]  read_odd_addr,
  output logic        nb_valid,
  output logic [63:0] nb_top_even,
  output logic [63:0] nb_top_odd,
  output logic [63:0] nb_bottom_even,
  output logic [63:0] nb_bottom_odd,
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_cmp,
  input  logic        bist_exp,
  input  logic        bist_clear,
  output logic [7:0]  bist_fail
);

  logic        read_skip;
  logic [3:0]  read_hit;
  logic [3:0]  write_hit;
  logic [3:0]  bank_ce;
  logic [63:0] read_even_data [4];
  logic [63:0] read_odd_data [4];
  logic        held_valid;
  logic [1:0]  held_top_slot;
  logic [1:0]  held_bottom_slot;

  // ---------------------------------------------------------------------------
  // Bank select
  // ---------------------------------------------------------------------------

  // A bottom slot one below the top slot never occurs for a real cluster, so
  // the issue stage sends it for clusters that need no pixels (outside or
  // overwritten). They pass down the pipeline without touching a bank.
  assign read_skip = (read_bottom_slot == read_top_slot - 2'd1);

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      read_hit[slot]  = read_valid & ~read_skip & ~stall & ((read_top_slot == 2'(slot)) | (read_bottom_slot == 2'(slot)));
      write_hit[slot] = write_enable & (write_slot == 2'(slot));
      bank_ce[slot]   = read_hit[slot] | write_hit[slot];
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  cie_bank_ram u_bank_s0_p0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (bank_ce[0]),
    .we         (write_hit[0]),
    .addr       (write_hit[0] ? write_addr : read_even_addr),
    .wdata      (write_even),
    .rdata      (read_even_data[0]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  cie_bank_ram u_bank_s0_p1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (bank_ce[0]),
    .we         (write_hit[0]),
    .addr       (write_hit[0] ? write_addr : read_odd_addr),
    .wdata      (write_odd),
    .rdata      (read_odd_data[0]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

  cie_bank_ram u_bank_s1_p0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (bank_ce[1]),
    .we         (write_hit[1]),
    .addr       (write_hit[1] ? write_addr : read_even_addr),
    .wdata      (write_even),
    .rdata      (read_even_data[1]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[2])
  );

  cie_bank_ram u_bank_s1_p1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (bank_ce[1]),
    .we         (write_hit[1]),
    .addr       (write_hit[1] ? write_addr : read_odd_addr),
    .wdata      (write_odd),
    .rdata      (read_odd_data[1]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[3])
  );

  cie_bank_ram u_bank_s2_p0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (bank_ce[2]),
    .we         (write_hit[2]),
    .addr       (write_hit[2] ? write_addr : read_even_addr),
    .wdata      (write_even),
    .rdata      (read_even_data[2]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[4])
  );

  cie_bank_ram u_bank_s2_p1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (bank_ce[2]),
    .we         (write_hit[2]),
    .addr       (write_hit[2] ? write_addr : read_odd_addr),
    .wdata      (write_odd),
    .rdata      (read_odd_data[2]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[5])
  );

  cie_bank_ram u_bank_s3_p0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (bank_ce[3]),
    .we         (write_hit[3]),
    .addr       (write_hit[3] ? write_addr : read_even_addr),
    .wdata      (write_even),
    .rdata      (read_even_data[3]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[6])
  );

  cie_bank_ram u_bank_s3_p1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (bank_ce[3]),
    .we         (write_hit[3]),
    .addr       (write_hit[3] ? write_addr : read_odd_addr),
    .wdata      (write_odd),
    .rdata      (read_odd_data[3]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[7])
  );

  // ---------------------------------------------------------------------------
  // Steering and neighborhood registers
  // ---------------------------------------------------------------------------

  // The read data of a cluster waits at the bank outputs while the output
  // stall holds, and the banks are not read again until it is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      nb_valid   <= 1'b0;
    end else if (!stall) begin
      held_valid <= read_valid;
      nb_valid   <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && read_valid) begin
      held_top_slot    <= read_top_slot;
      held_bottom_slot <= read_bottom_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && held_valid) begin
      nb_top_even    <= read_even_data[held_top_slot];
      nb_top_odd     <= read_odd_data[held_top_slot];
      nb_bottom_even <= read_even_data[held_bottom_slot];
      nb_bottom_odd  <= read_odd_data[held_bottom_slot];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  no_read_during_write : assert property (
    @(posedge clk) disable iff (rst !== 1'b0) (read_hit & write_hit) == 4'd0
  );

  // A bank pair is enabled only for a write to its slot, or for a read of a
  // cluster that needs pixels in a clock in which the lanes move.
  bank_enabled_on_request_only : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (bank_ce & ~((write_enable ? 4'd1 << write_slot : 4'd0) |
                 ((read_valid && !stall && read_bottom_slot != read_top_slot - 2'd1) ? (4'd1 << read_top_slot) | (4'd1 << read_bottom_slot) : 4'd0))) == 4'd0
  );

endmodule
