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

  localparam int PASSES         = 4 / LANES;
  localparam int LAST_PASS      = PASSES - 1;
  localparam int FIELD_BITS     = 195;
  localparam int PRODUCT_ROWS   = 9;
  localparam int PRODUCT_LEVELS = tree_levels(PRODUCT_ROWS);
  localparam int SUM_ROWS       = 8;
  localparam int SUM_LEVELS     = tree_levels(SUM_ROWS);

  logic [63:0]           pixel_word     [4];
  logic [14:0]           pixel_weight   [4];

  logic                  second_pass;
  logic                  slot_valid;
  logic                  accept;
  logic                  accept_clk;
  logic [15:0]           slot_pixel     [LANES][4];
  logic [26:0]           slot_digits    [LANES][4];

  logic [FIELD_BITS-1:0] nb_fields;
  logic [FIELD_BITS-1:0] cluster_fields;
  logic [FIELD_BITS-1:0] product_fields;
  logic [FIELD_BITS-1:0] sum_fields;
  logic                  sum_new_set;

  logic                  operand_valid;
  logic                  operand_pass;
  logic                  operand_clk;
  logic [24:0]           operand_digits [LANES][4];
  logic [14:0]           operand_weight [LANES][4];

  logic                  product_valid;
  logic                  product_pass;
  logic                  product_clk;
  logic [29:0]           product_tree   [LANES][4][PRODUCT_LEVELS+1][PRODUCT_ROWS];
  logic [29:0]           product_sum    [LANES][4];
  logic [29:5]           product_carry  [LANES][4];

  logic                  sum_valid;
  logic                  sum_pass;
  logic                  sum_clk;
  logic                  sum_fields_clk;
  logic [29:0]           sum_tree       [LANES][SUM_LEVELS+1][SUM_ROWS];
  logic [29:0]           sum_sum        [LANES];
  logic [29:2]           sum_carry      [LANES];

  logic [29:0]           lane_sum       [LANES];
  logic                  raw_load;
  logic                  raw_clk;

  // Neighborhood order: top even, top odd, bottom even, bottom odd
  assign pixel_word[0]   = nb_top_even;
  assign pixel_word[1]   = nb_top_odd;
  assign pixel_word[2]   = nb_bottom_even;
  assign pixel_word[3]   = nb_bottom_odd;
  assign pixel_weight[0] = nb_weight_top_even;
  assign pixel_weight[1] = nb_weight_top_odd;
  assign pixel_weight[2] = nb_weight_bottom_even;
  assign pixel_weight[3] = nb_weight_bottom_odd;

  assign nb_fields = {nb_partial, nb_info, nb_prev_missing, nb_s_missing, nb_last, nb_new_set};

  // Radix-4 digit of the window {b[2i+1], b[2i], b[2i-1]}: negate, double,
  // single
  function automatic logic [2:0] booth_digit(logic [2:0] window);
    booth_digit[2] = window[2];
    booth_digit[1] = (window == 3'b100) | (window == 3'b011);
    booth_digit[0] = window[1] ^ window[0];
  endfunction

  // Nine digits of an unsigned pixel
  function automatic logic [26:0] pixel_digits(logic [15:0] value);
    logic [18:0] extended;
    extended = {2'b00, value, 1'b0};
    for (int d = 0; d < 9; d++) begin
      pixel_digits[3*d +: 3] = booth_digit(extended[2*d +: 3]);
    end
  endfunction

  // Levels of three-to-two reduction that leave two rows
  function automatic int tree_levels(int rows);
    int levels;
    levels = 0;
    while (rows > 2) begin
      rows   = rows - rows / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic logic [29:0] majority(logic [29:0] x, logic [29:0] y, logic [29:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  // ---------------------------------------------------------------------------
  // Lane passes
  // ---------------------------------------------------------------------------

  // A cluster is taken in the clock of its first pass, and nb_valid is
  // ignored in the second. The neighborhood registers may change after the
  // first pass, so the second pass reads a copy.
  if (PASSES == 2) begin : g_two_pass

    logic [15:0] held_pixel  [LANES][4];
    logic        pass_select [LANES][4];

    always_ff @(posedge clk) begin
      if (rst) begin
        second_pass <= 1'b0;
      end else if (!stall) begin
        second_pass <= nb_valid & ~second_pass;
      end
    end

    // Copies of second_pass, one for each 16-bit operand, keep the fanout
    // of the select low.
    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int k = 0; k < 4; k++) begin
          if (rst) begin
            pass_select[lane][k] <= 1'b0;
          end else if (!stall) begin
            pass_select[lane][k] <= nb_valid & ~second_pass;
          end
        end
      end
    end

    always_ff @(posedge accept_clk) begin
      for (int k = 0; k < 4; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          held_pixel[lane][k] <= pixel_word[k][16*(LANES+lane) +: 16];
        end
      end
    end

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          slot_pixel[lane][k] = pass_select[lane][k] ? held_pixel[lane][k] : pixel_word[k][16*lane +: 16];
        end
      end
    end

  end else begin : g_one_pass

    assign second_pass = 1'b0;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          slot_pixel[lane][k] = pixel_word[k][16*lane +: 16];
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
    cluster_fields <= nb_fields;
  end

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_pass  <= 1'b0;
    end else if (!stall) begin
      operand_valid <= slot_valid;
      operand_pass  <= second_pass;
    end
  end

  cie_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (slot_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // The pixels are held as radix-4 Booth digits, so the products start at
  // their partial-product selects. The top digit of an unsigned pixel is 0
  // or 1, so only its single bit is kept.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 4; k++) begin
        slot_digits[lane][k] = pixel_digits(slot_pixel[lane][k]);
      end
    end
  end

  always_ff @(posedge operand_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 4; k++) begin
        operand_digits[lane][k] <= slot_digits[lane][k][24:0];
      end
    end
  end

  // The weights hold for every pass of the cluster, one copy per lane
  always_ff @(posedge accept_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 4; k++) begin
        operand_weight[lane][k] <= pixel_weight[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Weight products
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_pass  <= 1'b0;
    end else if (!stall) begin
      product_valid <= operand_valid;
      product_pass  <= operand_pass;
    end
  end

  cie_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Each product is reduced to a sum and a carry row. A negated row is the
  // complement of its multiple of the weight, and the one that completes
  // the negation takes a free low bit of the next row (the top digit is
  // never negative).
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 4; k++) begin
        for (int d = 0; d < PRODUCT_ROWS; d++) begin
          logic [26:0] digits;
          logic [2:0]  digit;
          logic [15:0] magnitude;
          logic [16:0] row;
          digits    = {2'b00, operand_digits[lane][k]};
          digit     = digits[3*d +: 3];
          magnitude = digit[0] ? 16'(operand_weight[lane][k]) : (digit[1] ? 16'(operand_weight[lane][k]) << 1 : '0);
          row       = digit[2] ? ~{1'b0, magnitude} : {1'b0, magnitude};
          product_tree[lane][k][0][d] = 30'(signed'(row)) << (2*d);
          if (d > 0) begin
            product_tree[lane][k][0][d][2*d-2] = digits[3*d-1];
          end
        end
        for (int level = 0; level < PRODUCT_LEVELS; level++) begin
          for (int row = 0; row < PRODUCT_ROWS; row++) begin
            product_tree[lane][k][level+1][row] = '0;
          end
          for (int group = 0; group < PRODUCT_ROWS / 3; group++) begin
            product_tree[lane][k][level+1][2*group]   = product_tree[lane][k][level][3*group] ^ product_tree[lane][k][level][3*group+1] ^ product_tree[lane][k][level][3*group+2];
            product_tree[lane][k][level+1][2*group+1] = majority(product_tree[lane][k][level][3*group], product_tree[lane][k][level][3*group+1], product_tree[lane][k][level][3*group+2]) << 1;
          end
          for (int row = 0; row < PRODUCT_ROWS % 3; row++) begin
            product_tree[lane][k][level+1][2*(PRODUCT_ROWS/3)+row] = product_tree[lane][k][level][3*(PRODUCT_ROWS/3)+row];
          end
        end
      end
    end
  end

  // The low columns hold few rows, so the carry row is zero in bits 1 to 3
  // and 5. A half adder at bit 4 moves its carry to bit 5, and the carry
  // row is kept from bit 5 up.
  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 4; k++) begin
        product_sum[lane][k]   <= product_tree[lane][k][PRODUCT_LEVELS][0] ^ (30'(product_tree[lane][k][PRODUCT_LEVELS][1][4]) << 4);
        product_carry[lane][k] <= {product_tree[lane][k][PRODUCT_LEVELS][1][29:6], product_tree[lane][k][PRODUCT_LEVELS][0][4] & product_tree[lane][k][PRODUCT_LEVELS][1][4]};
      end
    end
  end

  // One-pass clusters arrive every clock, so their fields need a register
  // at this stage too.
  if (PASSES == 1) begin : g_product_fields

    logic product_fields_clk;

    cie_clock_gate u_product_fields_gate (
      .clk         (clk),
      .enable      (operand_valid & ~stall),
      .test_enable (scan_en),
      .gated_clk   (product_fields_clk)
    );

    always_ff @(posedge product_fields_clk) begin
      product_fields <= cluster_fields;
    end

  end else begin : g_cluster_fields

    assign product_fields = cluster_fields;

  end

  // ---------------------------------------------------------------------------
  // Product sums
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_pass  <= 1'b0;
    end else if (!stall) begin
      sum_valid <= product_valid;
      sum_pass  <= product_pass;
    end
  end

  cie_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // The four products of a lane are reduced to one sum and one carry row
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 4; k++) begin
        sum_tree[lane][0][2*k]   = product_sum[lane][k];
        sum_tree[lane][0][2*k+1] = {product_carry[lane][k], 5'b00000};
      end
      for (int level = 0; level < SUM_LEVELS; level++) begin
        for (int row = 0; row < SUM_ROWS; row++) begin
          sum_tree[lane][level+1][row] = '0;
        end
        for (int group = 0; group < SUM_ROWS / 3; group++) begin
          sum_tree[lane][level+1][2*group]   = sum_tree[lane][level][3*group] ^ sum_tree[lane][level][3*group+1] ^ sum_tree[lane][level][3*group+2];
          sum_tree[lane][level+1][2*group+1] = majority(sum_tree[lane][level][3*group], sum_tree[lane][level][3*group+1], sum_tree[lane][level][3*group+2]) << 1;
        end
        for (int row = 0; row < SUM_ROWS % 3; row++) begin
          sum_tree[lane][level+1][2*(SUM_ROWS/3)+row] = sum_tree[lane][level][3*(SUM_ROWS/3)+row];
        end
      end
    end
  end

  // The carry row is zero in bit 1
  always_ff @(posedge sum_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum_sum[lane]   <= sum_tree[lane][SUM_LEVELS][0];
      sum_carry[lane] <= sum_tree[lane][SUM_LEVELS][1][29:2];
    end
  end

  // The fields move with the first pass
  cie_clock_gate u_sum_fields_gate (
    .clk         (clk),
    .enable      (product_valid & ~product_pass & ~stall),
    .test_enable (scan_en),
    .gated_clk   (sum_fields_clk)
  );

  always_ff @(posedge sum_fields_clk) begin
    sum_fields <= product_fields;
  end

  assign sum_new_set = sum_fields[0];

  // ---------------------------------------------------------------------------
  // Weighted sums
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum[lane] = sum_sum[lane] + {sum_carry[lane], 2'b00};
    end
  end

  assign raw_load     = sum_valid & (sum_pass == 1'(LAST_PASS)) & ~stall;
  assign raw_set_load = raw_load & sum_new_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_valid <= 1'b0;
    end else if (!stall) begin
      raw_valid <= sum_valid & (sum_pass == 1'(LAST_PASS));
    end
  end

  cie_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (raw_load),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    {raw_partial, raw_info, raw_prev_missing, raw_s_missing, raw_last, raw_new_set} <= sum_fields;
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
        .enable      (sum_valid & ~sum_pass & ~stall),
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

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The carry rows are zero in the bits that are not registered
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int k = 0; k < 4; k++) begin
          assert ({product_tree[lane][k][PRODUCT_LEVELS][1][5], product_tree[lane][k][PRODUCT_LEVELS][1][3:0]} == '0);
        end
        assert (sum_tree[lane][SUM_LEVELS][1][1:0] == '0);
      end
    end
  end

endmodule
