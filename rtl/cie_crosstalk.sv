// =============================================================================
// cie_crosstalk.sv    Crosstalk correction lanes
// =============================================================================

module cie_crosstalk #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 stall,

  input  logic                 raw_valid,
  input  logic [119:0]         raw_intensity,
  input  logic [135:0]         raw_partial,
  input  logic [54:0]          raw_info,
  input  logic                 raw_prev_missing,
  input  logic                 raw_s_missing,
  input  logic                 raw_last,
  input  logic                 raw_new_set,
  input  logic                 raw_set_load,

  input  logic [255:0]         shadow_m,

  output logic                 observed_valid,
  output logic                 observed_pass,
  output logic [16*LANES-1:0]  observed_lane,
  output logic [135:0]         observed_partial,
  output logic [54:0]          observed_info,
  output logic                 observed_prev_missing,
  output logic                 observed_s_missing,
  output logic                 observed_last,
  output logic                 observed_new_set,
  output logic                 observed_set_load
);

  localparam int PASSES         = 4 / LANES;
  localparam int FIELD_BITS     = 195;
  localparam int PRODUCT_ROWS   = 9;
  localparam int PRODUCT_LEVELS = tree_levels(PRODUCT_ROWS);
  localparam int SUM_ROWS       = 8;
  localparam int SUM_LEVELS     = tree_levels(SUM_ROWS);

  logic signed [15:0]    matrix           [4][4];
  logic                  matrix_clk;

  logic                  second_pass;
  logic                  slot_valid;
  logic [23:0]           lane_digits      [LANES][4];

  logic [FIELD_BITS-1:0] raw_fields;
  logic [FIELD_BITS-1:0] product_fields;
  logic [FIELD_BITS-1:0] sum_fields;
  logic                  sum_new_set;

  logic                  product_valid;
  logic                  product_pass;
  logic                  product_clk;
  logic [47:0]           product_tree     [LANES][4][PRODUCT_LEVELS+1][PRODUCT_ROWS];
  logic [47:0]           product_sum      [LANES][4];
  logic [47:5]           product_carry    [LANES][4];

  logic                  sum_valid;
  logic                  sum_pass;
  logic                  sum_clk;
  logic                  sum_fields_clk;
  logic [47:0]           sum_tree         [LANES][SUM_LEVELS+1][SUM_ROWS];
  logic [47:0]           sum_sum          [LANES];
  logic [47:2]           sum_carry        [LANES];

  logic [12:0]           low_total        [LANES];
  logic [12:0]           middle_total     [LANES];
  logic [12:0]           middle_next      [LANES];
  logic [4:0]            top_total        [LANES];
  logic [4:0]            top_next         [LANES];
  logic                  low_carry        [LANES];
  logic [12:0]           high_total       [LANES];
  logic [12:0]           high_next        [LANES];
  logic [7:0]            upper_total      [LANES];
  logic [7:0]            upper_next       [LANES];
  logic signed [19:0]    floor_total      [LANES];
  logic signed [19:0]    floor_next       [LANES];
  logic                  observed_load;
  logic                  observed_clk;
  logic                  cluster_out_clk;

  // Radix-4 digit of the window {b[2i+1], b[2i], b[2i-1]}: negate, double,
  // single
  function automatic logic [2:0] booth_digit(logic [2:0] window);
    booth_digit[2] = window[2];
    booth_digit[1] = (window == 3'b100) | (window == 3'b011);
    booth_digit[0] = window[1] ^ window[0];
  endfunction

  // Eight digits of a signed coefficient
  function automatic logic [23:0] coefficient_digits(logic [15:0] value);
    logic [16:0] extended;
    extended = {value, 1'b0};
    for (int d = 0; d < 8; d++) begin
      coefficient_digits[3*d +: 3] = booth_digit(extended[2*d +: 3]);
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

  function automatic logic [47:0] majority(logic [47:0] x, logic [47:0] y, logic [47:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  function automatic logic [15:0] saturate(logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7FFF;
    end else if (value < -20'sd32767) begin
      return 16'h8001;
    end else begin
      return value[15:0];
    end
  endfunction

  assign raw_fields = {raw_partial, raw_info, raw_prev_missing, raw_s_missing, raw_last, raw_new_set};

  // ---------------------------------------------------------------------------
  // Crosstalk matrix
  // ---------------------------------------------------------------------------

  cie_clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (rst | raw_set_load),
    .test_enable (scan_en),
    .gated_clk   (matrix_clk)
  );

  // Identity at reset
  always_ff @(posedge matrix_clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (rst) begin
          matrix[i][j] <= (i == j) ? 16'sh2000 : 16'sh0000;
        end else begin
          matrix[i][j] <= shadow_m[16*(4*i+j) +: 16];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane passes
  // ---------------------------------------------------------------------------

  // The raw intensities hold for every pass of their cluster
  if (PASSES == 2) begin : g_two_pass

    logic next_second;
    logic coefficient_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        second_pass <= 1'b0;
      end else if (!stall) begin
        second_pass <= raw_valid & ~second_pass;
      end
    end

    // The rows of each pass are chosen a clock ahead and held as Booth
    // digits. A new-set cluster takes its first rows from the shadow set, in
    // the clock in which the matrix loads from it.
    assign next_second = raw_valid & ~second_pass;

    cie_clock_gate u_coefficient_gate (
      .clk         (clk),
      .enable      (rst | raw_set_load | (slot_valid & ~stall)),
      .test_enable (scan_en),
      .gated_clk   (coefficient_clk)
    );

    // Lane l of pass p forms row p*LANES+l
    always_ff @(posedge coefficient_clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int j = 0; j < 4; j++) begin
          if (rst) begin
            lane_digits[lane][j] <= coefficient_digits((lane == j) ? 16'h2000 : 16'h0000);
          end else if (raw_set_load) begin
            lane_digits[lane][j] <= coefficient_digits(shadow_m[16*(4*lane+j) +: 16]);
          end else if (next_second) begin
            lane_digits[lane][j] <= coefficient_digits(matrix[LANES+lane][j]);
          end else begin
            lane_digits[lane][j] <= coefficient_digits(matrix[lane][j]);
          end
        end
      end
    end

  end else begin : g_one_pass

    assign second_pass = 1'b0;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int j = 0; j < 4; j++) begin
          lane_digits[lane][j] = coefficient_digits(matrix[lane][j]);
        end
      end
    end

  end

  assign slot_valid = raw_valid | second_pass;

  // ---------------------------------------------------------------------------
  // Coefficient products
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

  // Each product of a coefficient and R is reduced to a sum and a carry row.
  // A negated row is the complement of its multiple of R, and the one that
  // completes the negation takes a free low bit of the next row, or a row of
  // its own for the top digit.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int j = 0; j < 4; j++) begin
        for (int d = 0; d < 8; d++) begin
          logic [2:0]  digit;
          logic [30:0] magnitude;
          logic [31:0] row;
          digit     = lane_digits[lane][j][3*d +: 3];
          magnitude = digit[0] ? 31'(raw_intensity[30*j +: 30]) : (digit[1] ? 31'(raw_intensity[30*j +: 30]) << 1 : '0);
          row       = digit[2] ? ~{1'b0, magnitude} : {1'b0, magnitude};
          product_tree[lane][j][0][d] = 48'(signed'(row)) << (2*d);
          if (d > 0) begin
            product_tree[lane][j][0][d][2*d-2] = lane_digits[lane][j][3*d-1];
          end
        end
        product_tree[lane][j][0][8] = 48'(lane_digits[lane][j][23]) << 14;
        for (int level = 0; level < PRODUCT_LEVELS; level++) begin
          for (int row = 0; row < PRODUCT_ROWS; row++) begin
            product_tree[lane][j][level+1][row] = '0;
          end
          for (int group = 0; group < PRODUCT_ROWS / 3; group++) begin
            product_tree[lane][j][level+1][2*group]   = product_tree[lane][j][level][3*group] ^ product_tree[lane][j][level][3*group+1] ^ product_tree[lane][j][level][3*group+2];
            product_tree[lane][j][level+1][2*group+1] = majority(product_tree[lane][j][level][3*group], product_tree[lane][j][level][3*group+1], product_tree[lane][j][level][3*group+2]) << 1;
          end
          for (int row = 0; row < PRODUCT_ROWS % 3; row++) begin
            product_tree[lane][j][level+1][2*(PRODUCT_ROWS/3)+row] = product_tree[lane][j][level][3*(PRODUCT_ROWS/3)+row];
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
      for (int j = 0; j < 4; j++) begin
        product_sum[lane][j]   <= product_tree[lane][j][PRODUCT_LEVELS][0] ^ (48'(product_tree[lane][j][PRODUCT_LEVELS][1][4]) << 4);
        product_carry[lane][j] <= {product_tree[lane][j][PRODUCT_LEVELS][1][47:6], product_tree[lane][j][PRODUCT_LEVELS][0][4] & product_tree[lane][j][PRODUCT_LEVELS][1][4]};
      end
    end
  end

  // Two-pass clusters arrive every other clock, so the raw fields still
  // hold when the first pass moves on to the sum stage.
  if (PASSES == 1) begin : g_product_fields

    logic accept_clk;

    cie_clock_gate u_accept_gate (
      .clk         (clk),
      .enable      (raw_valid & ~stall),
      .test_enable (scan_en),
      .gated_clk   (accept_clk)
    );

    always_ff @(posedge accept_clk) begin
      product_fields <= raw_fields;
    end

  end else begin : g_raw_fields

    assign product_fields = raw_fields;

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

  // The four products of a row of M are reduced to one sum and one carry row
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int j = 0; j < 4; j++) begin
        sum_tree[lane][0][2*j]   = product_sum[lane][j];
        sum_tree[lane][0][2*j+1] = {product_carry[lane][j], 5'b00000};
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
      sum_carry[lane] <= sum_tree[lane][SUM_LEVELS][1][47:2];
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
  // Row sums
  // ---------------------------------------------------------------------------

  // Only bits 47:28 of the total are kept. They are summed and saturated for
  // both values of the carry out of bits 27:0, and every segment of up to 12
  // bits is added for both carries in, so no carry runs further.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      low_total[lane]    = 13'(sum_sum[lane][11:0]) + 13'({sum_carry[lane][11:2], 2'b00});
      middle_total[lane] = 13'(sum_sum[lane][23:12]) + 13'(sum_carry[lane][23:12]);
      middle_next[lane]  = 13'(sum_sum[lane][23:12]) + 13'(sum_carry[lane][23:12]) + 13'd1;
      top_total[lane]    = 5'(sum_sum[lane][27:24]) + 5'(sum_carry[lane][27:24]);
      top_next[lane]     = 5'(sum_sum[lane][27:24]) + 5'(sum_carry[lane][27:24]) + 5'd1;
      if (low_total[lane][12] ? middle_next[lane][12] : middle_total[lane][12]) begin
        low_carry[lane] = top_next[lane][4];
      end else begin
        low_carry[lane] = top_total[lane][4];
      end
      high_total[lane]  = 13'(sum_sum[lane][39:28]) + 13'(sum_carry[lane][39:28]);
      high_next[lane]   = 13'(sum_sum[lane][39:28]) + 13'(sum_carry[lane][39:28]) + 13'd1;
      upper_total[lane] = sum_sum[lane][47:40] + sum_carry[lane][47:40];
      upper_next[lane]  = sum_sum[lane][47:40] + sum_carry[lane][47:40] + 8'd1;
      floor_total[lane] = {high_total[lane][12] ? upper_next[lane] : upper_total[lane], high_total[lane][11:0]};
      floor_next[lane]  = {high_next[lane][12] ? upper_next[lane] : upper_total[lane], high_next[lane][11:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      observed_valid <= 1'b0;
      observed_pass  <= 1'b0;
    end else if (!stall) begin
      observed_valid <= sum_valid;
      observed_pass  <= sum_pass;
    end
  end

  cie_clock_gate u_observed_gate (
    .clk         (clk),
    .enable      (sum_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (observed_clk)
  );

  // Floor and saturation
  always_ff @(posedge observed_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      observed_lane[16*lane +: 16] <= low_carry[lane] ? saturate(floor_next[lane]) : saturate(floor_total[lane]);
    end
  end

  assign observed_load     = sum_valid & ~sum_pass & ~stall;
  assign observed_set_load = observed_load & sum_new_set;

  cie_clock_gate u_cluster_out_gate (
    .clk         (clk),
    .enable      (observed_load),
    .test_enable (scan_en),
    .gated_clk   (cluster_out_clk)
  );

  always_ff @(posedge cluster_out_clk) begin
    {observed_partial, observed_info, observed_prev_missing, observed_s_missing, observed_last, observed_new_set} <= sum_fields;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst && !stall && second_pass) begin
      assert (!raw_valid);
    end
  end

  // The carry rows are zero in the bits that are not registered
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int j = 0; j < 4; j++) begin
          assert ({product_tree[lane][j][PRODUCT_LEVELS][1][5], product_tree[lane][j][PRODUCT_LEVELS][1][3:0]} == '0);
        end
        assert (sum_tree[lane][SUM_LEVELS][1][1:0] == '0);
      end
    end
  end

endmodule
