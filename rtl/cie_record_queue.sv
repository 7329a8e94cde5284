// =============================================================================
// cie_record_queue.sv    Record queue of three macro slices
// =============================================================================

module cie_record_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         queue_write,
  input  logic [191:0] queue_data,
  output logic         record_valid,
  output logic [191:0] record_data,
  input  logic         record_ready,
  output logic         record_set_load,
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wdata,
  input  logic         bist_cmp,
  input  logic         bist_exp,
  input  logic         bist_clear,
  output logic [2:0]   bist_fail
);

  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [7:0]   stored;
  logic         ram_read;
  logic         ram_valid;
  logic [191:0] ram_data;
  logic         record_take;
  logic         record_load;
  logic         record_clk;

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------

  cie_queue_ram u_slice0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .wen        (queue_write),
    .waddr      (write_pointer),
    .wdata      (queue_data[63:0]),
    .ren        (ram_read),
    .raddr      (read_pointer),
    .rdata      (ram_data[63:0]),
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

  cie_queue_ram u_slice1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .wen        (queue_write),
    .waddr      (write_pointer),
    .wdata      (queue_data[127:64]),
    .ren        (ram_read),
    .raddr      (read_pointer),
    .rdata      (ram_data[127:64]),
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

  cie_queue_ram u_slice2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .wen        (queue_write),
    .waddr      (write_pointer),
    .wdata      (queue_data[191:128]),
    .ren        (ram_read),
    .raddr      (read_pointer),
    .rdata      (ram_data[191:128]),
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

  // ---------------------------------------------------------------------------
  // Read flow
  // ---------------------------------------------------------------------------

  // The macro outputs hold a read until the read register takes it, so the
  // queue reads ahead by one record.
  assign record_take = record_valid & record_ready;
  assign record_load = ram_valid & (~record_valid | record_take);
  assign ram_read    = (stored != 8'd0) & (~ram_valid | record_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      stored        <= 8'd0;
      ram_valid     <= 1'b0;
      record_valid  <= 1'b0;
    end else begin
      if (queue_write) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (ram_read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      stored       <= stored + {7'd0, queue_write} - {7'd0, ram_read};
      ram_valid    <= ram_read | (ram_valid & ~record_load);
      record_valid <= record_load | (record_valid & ~record_take);
    end
  end

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------

  cie_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_data <= ram_data;
  end

  // A record that starts a new set loads the registration's affine set as it
  // enters the read register, so the multipliers behind it see the set
  // without a select in front of them.
  assign record_set_load = record_load & ram_data[135];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  queue_never_overflows : assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !(queue_write && stored == 8'd128)
  );

endmodule
