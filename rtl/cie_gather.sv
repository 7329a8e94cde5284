// =============================================================================
// cie_gather.sv    Bilinear gather lanes
// =============================================================================

module cie_gather #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stall,

  input  logic         nb_valid,
  input  logic [63:0]  nb_top_even,
  input  logic [63:0]  nb_top_odd,
  input  logic [63:0]  nb_bottom_even,
  input  logic [63:0]  nb_bottom_odd,
  input  logic [14:0]  nb_weight_top_even,
  input  logic [14:0]  nb_weight_top_odd,
  input  logic [14:0]  nb_weight_bottom_even,
  input  logic [14:0]  nb_weight_bottom_odd,
  input  logic [135:0] nb_partial,
  input  logic [54:0]  nb_info,
  input  logic         nb_prev_missing,
  input  logic         nb_s_missing,
  input  logic         nb_last,
  input  logic         nb_new_set,

  output logic         raw_valid,
  output logic [119:0] raw_intensity,
  output logic [135:0] raw_partial,
  output logic [54:0]  raw_info,
  output logic         raw_prev_missing,
  output logic         raw_s_missing,
  output logic         raw_last,
  output logic         raw_new_set,
  output logic         raw_set_load
);

  localparam int PASSES    = 4 / LANES;
  localparam int LAST_PASS = PASSES - 1;

  logic [63:0]  pixel_word   [4];
  logic [14:0]  pixel_weight [4];

  logic         second_pass;
  logic         slot_valid;
  logic         accept;
  logic         accept_clk;
  logic [15:0]  lane_pixel   [LANES][4];
  logic [14:0]  lane_weight  [4];

  logic [135:0] cluster_partial;
  logic [54:0]  cluster_info;
  logic         cluster_prev_missing;
  logic         cluster_s_missing;
  logic         cluster_last;
  logic         cluster_new_set;

  logic         product_valid;
  logic         product_pass;
  logic         product_clk;
  logic [21:0]  product_low  [LANES][4];
  logic [21:0]  product_high [LANES][4];

  logic [29:0]  lane_sum     [LANES];
  logic         raw_load;
  logic         raw_clk;

  // Neighborhood order: top even, top odd, bottom even, bottom odd
  assign pixel_word[0]   = nb_top_even;
  assign pixel_word[1]   = nb_top_odd;
  assign pixel_word[2]   = nb_bottom_even;
  assign pixel_word[3]   = nb_bottom_odd;
  assign pixel_weight[0] = nb_weight_top_even;
  assign pixel_weight[1] = nb_weight_top_odd;
  assign pixel_weight[2] = nb_weight_bottom_even;
  assign pixel_weight[3] = nb_weight_bottom_odd;

  // ---------------------------------------------------------------------------
  // Lane passes
  // ---------------------------------------------------------------------------

  // A cluster is taken in the clock of its first pass, and nb_valid is
  // ignored in the second. The neighborhood registers may change after the
  // first pass, so the second pass reads a copy.
  if (PASSES == 2) begin : g_two_pass

    logic [15:0] held_pixel  [LANES][4];
    logic [14:0] held_weight [4];

    always_ff @(posedge clk) begin
      if (rst) begin
        second_pass <= 1'b0;
      end else if (!stall) begin
        second_pass <= nb_valid & ~second_pass;
      end
    end

    always_ff @(posedge accept_clk) begin
      for (int k = 0; k < 4; k++) begin
        held_weight[k] <= pixel_weight[k];
        for (int lane = 0; lane < LANES; lane++) begin
          held_pixel[lane][k] <= pixel_word[k][16*(LANES+lane) +: 16];
        end
      end
    end

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        lane_weight[k] = second_pass ? held_weight[k] : pixel_weight[k];
        for (int lane = 0; lane < LANES; lane++) begin
          lane_pixel[lane][k] = second_pass ? held_pixel[lane][k] : pixel_word[k][16*lane +: 16];
        end
      end
    end

  end else begin : g_one_pass

    assign second_pass = 1'b0;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        lane_weight[k] = pixel_weight[k];
        for (int lane = 0; lane < LANES; lane++) begin
          lane_pixel[lane][k] = pixel_word[k][16*lane +: 16];
        end
      end
    end

  end

  assign accept     = nb_valid & ~second_pass & ~stall;
  assign slot_valid = nb_valid | second_pass;

  cie_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    cluster_partial      <= nb_partial;
    cluster_info         <= nb_info;
    cluster_prev_missing <= nb_prev_missing;
    cluster_s_missing    <= nb_s_missing;
    cluster_last         <= nb_last;
    cluster_new_set      <= nb_new_set;
  end

  // ---------------------------------------------------------------------------
  // Weight products
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_pass  <= 1'b0;
    end else if (!stall) begin
      product_valid <= slot_valid;
      product_pass  <= second_pass;
    end
  end

  cie_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (slot_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Products on pixel bytes
  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 4; k++) begin
        product_low[lane][k]  <= 22'(lane_weight[k]) * 22'(lane_pixel[lane][k][7:0]);
        product_high[lane][k] <= 22'(lane_weight[k]) * 22'(lane_pixel[lane][k][15:8]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Weighted sums
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum[lane] = '0;
      for (int k = 0; k < 4; k++) begin
        lane_sum[lane] = lane_sum[lane] + (30'(product_high[lane][k]) << 8) + 30'(product_low[lane][k]);
      end
    end
  end

  assign raw_load     = product_valid & (product_pass == 1'(LAST_PASS)) & ~stall;
  assign raw_set_load = raw_load & cluster_new_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_valid <= 1'b0;
    end else if (!stall) begin
      raw_valid <= product_valid & (product_pass == 1'(LAST_PASS));
    end
  end

  cie_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (raw_load),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_partial      <= cluster_partial;
    raw_info         <= cluster_info;
    raw_prev_missing <= cluster_prev_missing;
    raw_s_missing    <= cluster_s_missing;
    raw_last         <= cluster_last;
    raw_new_set      <= cluster_new_set;
  end

  // Channels of the first pass wait one clock for the second pass
  for (genvar c = 0; c < 4; c++) begin : g_channel
    if (c / LANES == LAST_PASS) begin : g_last_pass

      always_ff @(posedge raw_clk) begin
        raw_intensity[30*c +: 30] <= lane_sum[c % LANES];
      end

    end else begin : g_first_pass

      logic        early_clk;
      logic [29:0] early_sum;

      cie_clock_gate u_early_gate (
        .clk         (clk),
        .enable      (product_valid & ~product_pass & ~stall),
        .test_enable (scan_en),
        .gated_clk   (early_clk)
      );

      always_ff @(posedge early_clk) begin
        early_sum <= lane_sum[c % LANES];
      end

      always_ff @(posedge raw_clk) begin
        raw_intensity[30*c +: 30] <= early_sum;
      end

    end
  end

endmodule
