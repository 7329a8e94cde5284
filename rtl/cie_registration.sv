// =============================================================================
// cie_registration.sv    Affine registration, tile edges and cluster rows
// =============================================================================

module cie_registration (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [17:0]  shadow_a,
  input  logic [17:0]  shadow_b,
  input  logic [17:0]  shadow_tx,
  input  logic [17:0]  entry_c,
  input  logic [17:0]  entry_d,
  input  logic [19:0]  entry_ty,
  input  logic [11:0]  entry_height,
  input  logic         record_valid,
  input  logic [191:0] record_data,
  input  logic         record_set_load,
  output logic         record_ready,
  output logic         cluster_valid,
  input  logic         cluster_take,
  output logic         cluster_outside,
  output logic [15:0]  cluster_top,
  output logic [15:0]  cluster_bottom,
  output logic [15:0]  cluster_next_base,
  output logic [8:0]   cluster_column,
  output logic [6:0]   cluster_x_fraction,
  output logic [6:0]   cluster_y_fraction,
  output logic [54:0]  cluster_info,
  output logic [63:0]  cluster_observed,
  output logic [63:0]  cluster_corrected,
  output logic         cluster_observed_missing,
  output logic         cluster_last,
  output logic         cluster_new_set,
  output logic         cluster_set_load
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic               record_last;
  logic               record_new_set;
  logic [15:0]        record_x;
  logic [18:0]        record_y;
  logic               observed_missing;
  logic               corrected_missing;

  logic               set_clk;
  logic signed [17:0] active_a;
  logic signed [17:0] active_b;
  logic signed [17:0] active_c;
  logic signed [17:0] active_d;
  logic signed [17:0] active_tx;
  logic signed [19:0] active_ty;
  logic [11:0]        active_height;
  logic [15:0]        tile_base;
  logic [15:0]        final_row_of_tile;

  logic signed [34:0] product_ax;
  logic signed [37:0] product_by;
  logic signed [34:0] product_cx;
  logic signed [37:0] product_dy;

  logic               first_load;
  logic               first_valid;
  logic               first_clk;
  logic               second_load;
  logic               second_clk;

  // First stage: upper product halves, carries and limits
  logic signed [18:0] ax_upper;
  logic signed [21:0] by_upper;
  logic               x_carry;
  logic signed [18:0] cx_upper;
  logic signed [21:0] dy_upper;
  logic               y_carry;
  logic signed [17:0] first_tx;
  logic signed [19:0] x_limit_low;
  logic signed [19:0] x_limit_high;
  logic signed [19:0] x_limit_zero;
  logic signed [19:0] x_limit_edge;
  logic signed [24:0] y_limit_low;
  logic signed [24:0] y_limit_high;
  logic signed [24:0] y_limit_zero;
  logic signed [24:0] y_limit_clamp;
  logic signed [24:0] y_limit_edge;
  logic signed [24:0] top_offset;
  logic signed [24:0] bottom_offset;
  logic [15:0]        base_row;
  logic [15:0]        base_row_below;
  logic [15:0]        final_row;
  logic [15:0]        next_base;
  logic [54:0]        first_info;
  logic [63:0]        first_observed;
  logic [63:0]        first_corrected;
  logic               first_observed_missing;
  logic               first_last;
  logic               first_new_set;

  // Second stage: edges, clamps and rows
  logic [15:0]        x_position;
  logic [22:0]        top_position;
  logic [15:0]        bottom_row;
  logic               x_outside;
  logic               y_outside;
  logic               x_at_zero;
  logic               x_at_edge;
  logic               y_at_zero;
  logic               y_clamped;
  logic               y_at_edge;
  logic [15:0]        x_clamped;
  logic [15:0]        top;
  logic [15:0]        bottom;
  logic [6:0]         y_fraction;
  logic               second_ready;

  // ---------------------------------------------------------------------------
  // Record fields
  // ---------------------------------------------------------------------------

  assign record_x       = record_data[171:156];
  assign record_y       = record_data[155:137];
  assign record_last    = record_data[136];
  assign record_new_set = record_data[135];

  assign observed_missing  = (record_data[79:64] == 16'h8000) | (record_data[95:80] == 16'h8000) | (record_data[111:96] == 16'h8000) | (record_data[127:112] == 16'h8000);
  assign corrected_missing = (record_data[15:0] == 16'h8000) | (record_data[31:16] == 16'h8000) | (record_data[47:32] == 16'h8000) | (record_data[63:48] == 16'h8000);

  // ---------------------------------------------------------------------------
  // Affine set and tile base
  // ---------------------------------------------------------------------------

  assign first_load   = record_valid & record_ready;
  assign record_ready = ~first_valid | second_ready;

  // The set loads as the marked record enters the queue's read register, one
  // edge before it reaches the first stage and on the edge where the record
  // before it leaves. The shadow set is locked from the commit take on. The
  // terms of the rows (c, d, ty and H) come from the record input's entry
  // copy, which loaded one clock after the take, so that a lite reset in
  // between gives the record input and this stage the same rows and bases.
  cie_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (rst | record_set_load),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    if (rst) begin
      active_a      <= 18'sh10000;
      active_b      <= 18'sd0;
      active_c      <= 18'sd0;
      active_d      <= 18'sh10000;
      active_tx     <= 18'sd0;
      active_ty     <= 20'sd0;
      active_height <= 12'd1024;
    end else begin
      active_a      <= shadow_a;
      active_b      <= shadow_b;
      active_c      <= entry_c;
      active_d      <= entry_d;
      active_tx     <= shadow_tx;
      active_ty     <= entry_ty;
      active_height <= entry_height;
    end
  end

  assign final_row_of_tile = tile_base + {4'd0, active_height} - 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_base <= 16'd0;
    end else if (first_load && record_last) begin
      tile_base <= tile_base + {4'd0, active_height};
    end
  end

  // ---------------------------------------------------------------------------
  // First stage
  // ---------------------------------------------------------------------------

  cie_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  assign product_ax = active_a * $signed({1'b0, record_x});
  assign product_by = active_b * $signed({1'b0, record_y});
  assign product_cx = active_c * $signed({1'b0, record_x});
  assign product_dy = active_d * $signed({1'b0, record_y});

  // The limits, in units of 1/128 pixel, have no bits below 2^16 of the
  // products, so each sum keeps the upper product halves and the carry out
  // of the low halves. The limits are offset by the translation, so the edge
  // tests run beside the position sums. Missing fields are cleared here for
  // the multipliers of the issue stage.
  always_ff @(posedge first_clk) begin
    ax_upper               <= 19'(product_ax >>> 16);
    by_upper               <= 22'(product_by >>> 16);
    x_carry                <= 1'((17'(product_ax[15:0]) + 17'(product_by[15:0])) >> 16);
    cx_upper               <= 19'(product_cx >>> 16);
    dy_upper               <= 22'(product_dy >>> 16);
    y_carry                <= 1'((17'(product_cx[15:0]) + 17'(product_dy[15:0])) >> 16);
    first_tx               <= active_tx;
    x_limit_low            <= -20'sd128 - 20'(active_tx);
    x_limit_high           <= 20'sd65537 - 20'(active_tx);
    x_limit_zero           <= -20'(active_tx);
    x_limit_edge           <= 20'sd65409 - 20'(active_tx);
    y_limit_low            <= -25'sd128 - 25'(active_ty);
    y_limit_high           <= $signed({6'd0, active_height, 7'd0}) + 25'sd1 - 25'(active_ty);
    y_limit_zero           <= -25'(active_ty);
    y_limit_clamp          <= $signed({6'd0, active_height - 12'd1, 7'd0}) + 25'sd1 - 25'(active_ty);
    y_limit_edge           <= $signed({6'd0, active_height - 12'd1, 7'd0}) - 25'(active_ty);
    top_offset             <= $signed({2'd0, tile_base, 7'd0}) + 25'(active_ty);
    bottom_offset          <= $signed({2'd0, tile_base, 7'd0}) + 25'sd128 + 25'(active_ty);
    base_row               <= tile_base;
    base_row_below         <= tile_base + 16'd1;
    final_row              <= final_row_of_tile;
    next_base              <= final_row_of_tile + 16'd1;
    first_info             <= record_data[191:137];
    first_observed         <= observed_missing ? 64'd0 : record_data[127:64];
    first_corrected        <= corrected_missing ? 64'd0 : record_data[63:0];
    first_observed_missing <= observed_missing;
    first_last             <= record_last;
    first_new_set          <= record_new_set;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else if (record_ready) begin
      first_valid <= record_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Second stage
  // ---------------------------------------------------------------------------

  // Sign of the upper halves and carry less a limit
  function automatic logic below(input logic signed [18:0] upper_x, input logic signed [21:0] upper_y, input logic carry, input logic signed [24:0] limit);
    return $signed(27'(upper_x) + 27'(upper_y) + 27'(carry) - 27'(limit)) < 0;
  endfunction

  assign x_outside = below(ax_upper, by_upper, x_carry, 25'(x_limit_low)) | ~below(ax_upper, by_upper, x_carry, 25'(x_limit_high));
  assign x_at_zero = below(ax_upper, by_upper, x_carry, 25'(x_limit_zero));
  assign x_at_edge = ~below(ax_upper, by_upper, x_carry, 25'(x_limit_edge));
  assign y_outside = below(cx_upper, dy_upper, y_carry, y_limit_low) | ~below(cx_upper, dy_upper, y_carry, y_limit_high);
  assign y_at_zero = below(cx_upper, dy_upper, y_carry, y_limit_zero);
  assign y_clamped = ~below(cx_upper, dy_upper, y_carry, y_limit_clamp);
  assign y_at_edge = ~below(cx_upper, dy_upper, y_carry, y_limit_edge);

  // The tile base is folded into the row sums, so they give the absolute row
  // above the seven fraction bits.
  assign x_position   = 16'(27'(ax_upper) + 27'(by_upper) + 27'(x_carry) + 27'(first_tx));
  assign top_position = 23'(27'(cx_upper) + 27'(dy_upper) + 27'(y_carry) + 27'(top_offset));
  assign bottom_row   = 16'((27'(cx_upper) + 27'(dy_upper) + 27'(y_carry) + 27'(bottom_offset)) >> 7);

  always_comb begin
    if (x_at_zero) begin
      x_clamped = 16'd0;
    end else if (x_at_edge) begin
      x_clamped = 16'd65408;
    end else begin
      x_clamped = x_position;
    end
  end

  always_comb begin
    if (y_at_zero) begin
      top        = base_row;
      y_fraction = 7'd0;
    end else if (y_clamped) begin
      top        = final_row;
      y_fraction = 7'd0;
    end else begin
      top        = top_position[22:7];
      y_fraction = top_position[6:0];
    end
  end

  always_comb begin
    if (y_at_zero) begin
      bottom = base_row_below;
    end else if (y_at_edge) begin
      bottom = final_row;
    end else begin
      bottom = bottom_row;
    end
  end

  assign second_ready = ~cluster_valid | cluster_take;
  assign second_load  = first_valid & second_ready;

  cie_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    cluster_outside          <= x_outside | y_outside;
    cluster_top              <= top;
    cluster_bottom           <= bottom;
    cluster_next_base        <= next_base;
    cluster_column           <= x_clamped[15:7];
    cluster_x_fraction       <= x_clamped[6:0];
    cluster_y_fraction       <= y_fraction;
    cluster_info             <= first_info;
    cluster_observed         <= first_observed;
    cluster_corrected        <= first_corrected;
    cluster_observed_missing <= first_observed_missing;
    cluster_last             <= first_last;
    cluster_new_set          <= first_new_set;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cluster_valid <= 1'b0;
    end else if (second_ready) begin
      cluster_valid <= first_valid;
    end
  end

  // The issue stage loads its partial sum set as the marked cluster enters it
  assign cluster_set_load = second_load & first_new_set;

endmodule
