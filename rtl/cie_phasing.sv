// =============================================================================
// cie_phasing.sv    Phasing and prephasing correction lanes
// =============================================================================

module cie_phasing #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 stall,

  input  logic                 observed_valid,
  input  logic                 observed_pass,
  input  logic [16*LANES-1:0]  observed_lane,
  input  logic [135:0]         observed_partial,
  input  logic [54:0]          observed_info,
  input  logic                 observed_prev_missing,
  input  logic                 observed_s_missing,
  input  logic                 observed_last,
  input  logic                 observed_new_set,
  input  logic                 observed_set_load,

  input  logic [63:0]          shadow_k3,

  output logic                 phased_valid,
  output logic [63:0]          phased_observed,
  output logic [63:0]          phased_corrected,
  output logic [54:0]          phased_info,
  output logic                 phased_last,
  output logic                 phased_new_set
);

  localparam int PASSES      = 4 / LANES;
  localparam int LAST_PASS   = PASSES - 1;
  localparam int TERM_ROWS   = 9;
  localparam int TERM_LEVELS = tree_levels(TERM_ROWS);

  logic signed [15:0] k3             [4];
  logic               k3_clk;

  logic               accept;
  logic               accept_clk;
  logic [54:0]        cluster_info;
  logic               cluster_prev_missing;
  logic               cluster_s_missing;
  logic               cluster_last;
  logic               cluster_new_set;

  logic [23:0]        lane_digits    [LANES];
  logic [15:0]        slot_intensity [LANES];
  logic [34:0]        term_tree      [LANES][TERM_LEVELS+1][TERM_ROWS];
  logic               term_valid;
  logic               term_pass;
  logic               term_clk;
  logic signed [15:0] term_intensity [LANES];
  logic [34:0]        term_sum       [LANES];
  logic [34:5]        term_carry     [LANES];
  logic signed [33:0] term_partial   [LANES];

  logic [34:0]        value_sum      [LANES];
  logic [34:0]        value_carry    [LANES];
  logic [12:0]        low_value      [LANES];
  logic [2:0]         top_value      [LANES];
  logic [2:0]         top_next       [LANES];
  logic               low_carry      [LANES];
  logic [12:0]        high_value     [LANES];
  logic [12:0]        high_next      [LANES];
  logic [8:0]         upper_value    [LANES];
  logic [8:0]         upper_next     [LANES];
  logic signed [20:0] floor_value    [LANES];
  logic signed [20:0] floor_next     [LANES];
  logic [15:0]        lane_corrected [LANES];
  logic [15:0]        lane_observed  [LANES];
  logic               phased_load;
  logic               phased_clk;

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

  function automatic logic [34:0] majority(logic [34:0] x, logic [34:0] y, logic [34:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  function automatic logic [15:0] saturate(logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7FFF;
    end else if (value < -21'sd32767) begin
      return 16'h8001;
    end else begin
      return value[15:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Phasing coefficients
  // ---------------------------------------------------------------------------

  cie_clock_gate u_k3_gate (
    .clk         (clk),
    .enable      (rst | observed_set_load),
    .test_enable (scan_en),
    .gated_clk   (k3_clk)
  );

  always_ff @(posedge k3_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        k3[c] <= '0;
      end else begin
        k3[c] <= shadow_k3[16*c +: 16];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cluster fields
  // ---------------------------------------------------------------------------

  assign accept = observed_valid & ~observed_pass & ~stall;

  cie_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    cluster_info         <= observed_info;
    cluster_prev_missing <= observed_prev_missing;
    cluster_s_missing    <= observed_s_missing;
    cluster_last         <= observed_last;
    cluster_new_set      <= observed_new_set;
  end

  // ---------------------------------------------------------------------------
  // k3 products
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
      term_pass  <= 1'b0;
    end else if (!stall) begin
      term_valid <= observed_valid;
      term_pass  <= observed_pass;
    end
  end

  cie_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (observed_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  // The k3 of each pass is chosen a clock ahead and held as Booth digits. A
  // new-set cluster takes its first values from the shadow set, in the clock
  // in which k3 loads.
  if (PASSES == 2) begin : g_two_pass

    logic next_second;
    logic lane_k3_clk;

    assign next_second = observed_valid & ~observed_pass;

    cie_clock_gate u_lane_k3_gate (
      .clk         (clk),
      .enable      (rst | observed_set_load | (observed_valid & ~stall)),
      .test_enable (scan_en),
      .gated_clk   (lane_k3_clk)
    );

    always_ff @(posedge lane_k3_clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (rst) begin
          lane_digits[lane] <= '0;
        end else if (observed_set_load) begin
          lane_digits[lane] <= coefficient_digits(shadow_k3[16*lane +: 16]);
        end else if (next_second) begin
          lane_digits[lane] <= coefficient_digits(k3[LANES+lane]);
        end else begin
          lane_digits[lane] <= coefficient_digits(k3[lane]);
        end
      end
    end

  end else begin : g_one_pass

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_digits[lane] = coefficient_digits(k3[lane]);
      end
    end

  end

  // -k3 S(t) is reduced to a sum and a carry row. A digit row holds the
  // complement of its multiple of S(t) when the digit is not negative, and
  // the one that completes that negation takes a free low bit of the next
  // row, or a row of its own for the top digit. A missing S(t) enters as
  // zero, which makes the term zero with no other select.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      slot_intensity[lane] = observed_s_missing ? '0 : observed_lane[16*lane +: 16];
      for (int d = 0; d < 8; d++) begin
        logic [2:0]  digit;
        logic [16:0] magnitude;
        logic [16:0] row;
        digit     = lane_digits[lane][3*d +: 3];
        magnitude = digit[0] ? {slot_intensity[lane][15], slot_intensity[lane]} : (digit[1] ? {slot_intensity[lane], 1'b0} : '0);
        row       = digit[2] ? magnitude : ~magnitude;
        term_tree[lane][0][d] = 35'(signed'(row)) << (2*d);
        if (d > 0) begin
          term_tree[lane][0][d][2*d-2] = ~lane_digits[lane][3*d-1];
        end
      end
      term_tree[lane][0][8] = 35'({~lane_digits[lane][23]}) << 14;
      for (int level = 0; level < TERM_LEVELS; level++) begin
        for (int row = 0; row < TERM_ROWS; row++) begin
          term_tree[lane][level+1][row] = '0;
        end
        for (int group = 0; group < TERM_ROWS / 3; group++) begin
          term_tree[lane][level+1][2*group]   = term_tree[lane][level][3*group] ^ term_tree[lane][level][3*group+1] ^ term_tree[lane][level][3*group+2];
          term_tree[lane][level+1][2*group+1] = majority(term_tree[lane][level][3*group], term_tree[lane][level][3*group+1], term_tree[lane][level][3*group+2]) << 1;
        end
        for (int row = 0; row < TERM_ROWS % 3; row++) begin
          term_tree[lane][level+1][2*(TERM_ROWS/3)+row] = term_tree[lane][level][3*(TERM_ROWS/3)+row];
        end
      end
    end
  end

  // The partial sums of the pass come from the observed register, which
  // holds for both passes. The carry row is zero in bits 1 to 3 and 5, and a
  // half adder at bit 4 moves its carry to bit 5.
  always_ff @(posedge term_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      term_intensity[lane] <= observed_lane[16*lane +: 16];
      term_partial[lane]   <= observed_pass ? observed_partial[34*((LANES+lane) % 4) +: 34] : observed_partial[34*lane +: 34];
      term_sum[lane]       <= term_tree[lane][TERM_LEVELS][0] ^ (35'(term_tree[lane][TERM_LEVELS][1][4]) << 4);
      term_carry[lane]     <= {term_tree[lane][TERM_LEVELS][1][34:6], term_tree[lane][TERM_LEVELS][0][4] & term_tree[lane][TERM_LEVELS][1][4]};
    end
  end

  // ---------------------------------------------------------------------------
  // Corrected intensities
  // ---------------------------------------------------------------------------

  // P joins the two rows of the product in one three-to-two level. Bits 34:14
  // of the value are summed and saturated for both values of the carry out
  // of bits 13:0, and every segment of up to 12 bits is added for both
  // carries in, so no carry runs further.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      value_sum[lane]   = 35'(term_partial[lane]) ^ term_sum[lane] ^ {term_carry[lane], 5'b00000};
      value_carry[lane] = majority(35'(term_partial[lane]), term_sum[lane], {term_carry[lane], 5'b00000}) << 1;
      low_value[lane]   = 13'(value_sum[lane][11:0]) + 13'(value_carry[lane][11:0]);
      top_value[lane]   = 3'(value_sum[lane][13:12]) + 3'(value_carry[lane][13:12]);
      top_next[lane]    = 3'(value_sum[lane][13:12]) + 3'(value_carry[lane][13:12]) + 3'd1;
      low_carry[lane]   = low_value[lane][12] ? top_next[lane][2] : top_value[lane][2];
      high_value[lane]  = 13'(value_sum[lane][25:14]) + 13'(value_carry[lane][25:14]);
      high_next[lane]   = 13'(value_sum[lane][25:14]) + 13'(value_carry[lane][25:14]) + 13'd1;
      upper_value[lane] = value_sum[lane][34:26] + value_carry[lane][34:26];
      upper_next[lane]  = value_sum[lane][34:26] + value_carry[lane][34:26] + 9'd1;
      floor_value[lane] = {high_value[lane][12] ? upper_next[lane] : upper_value[lane], high_value[lane][11:0]};
      floor_next[lane]  = {high_next[lane][12] ? upper_next[lane] : upper_value[lane], high_next[lane][11:0]};
      if (cluster_prev_missing) begin
        lane_corrected[lane] = 16'h8000;
      end else if (low_carry[lane]) begin
        lane_corrected[lane] = saturate(floor_next[lane]);
      end else begin
        lane_corrected[lane] = saturate(floor_value[lane]);
      end
      if (cluster_s_missing) begin
        lane_observed[lane] = 16'h8000;
      end else begin
        lane_observed[lane] = term_intensity[lane];
      end
    end
  end

  // Each pass fills its own channels, and the base call takes all four
  // in the clock after the last pass
  for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass

    logic                pass_clk;
    logic [16*LANES-1:0] pass_corrected;
    logic [16*LANES-1:0] pass_observed;

    cie_clock_gate u_pass_gate (
      .clk         (clk),
      .enable      (term_valid & (term_pass == 1'(pass)) & ~stall),
      .test_enable (scan_en),
      .gated_clk   (pass_clk)
    );

    always_ff @(posedge pass_clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        pass_corrected[16*lane +: 16] <= lane_corrected[lane];
        pass_observed[16*lane +: 16]  <= lane_observed[lane];
      end
    end

    assign phased_corrected[16*LANES*pass +: 16*LANES] = pass_corrected;
    assign phased_observed[16*LANES*pass +: 16*LANES]  = pass_observed;

  end

  assign phased_load = term_valid & (term_pass == 1'(LAST_PASS)) & ~stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      phased_valid <= 1'b0;
    end else if (!stall) begin
      phased_valid <= term_valid & (term_pass == 1'(LAST_PASS));
    end
  end

  cie_clock_gate u_phased_gate (
    .clk         (clk),
    .enable      (phased_load),
    .test_enable (scan_en),
    .gated_clk   (phased_clk)
  );

  always_ff @(posedge phased_clk) begin
    phased_info    <= cluster_info;
    phased_last    <= cluster_last;
    phased_new_set <= cluster_new_set;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The carry rows are zero in the bits that are not registered
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert ({term_tree[lane][TERM_LEVELS][1][5], term_tree[lane][TERM_LEVELS][1][3:0]} == '0);
      end
    end
  end

endmodule
