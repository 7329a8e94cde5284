// =============================================================================
// cie_registration.sv    Affine registration, tile edges and cluster rows
// =============================================================================

module cie_registration (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [17:0]  shadow_a,
  input  logic [17:0]  shadow_b,
  input  logic [17:0]  shadow_c,
  input  logic [17:0]  shadow_d,
  input  logic [17:0]  shadow_tx,
  input  logic [19:0]  shadow_ty,
  input  logic [11:0]  shadow_height,
  input  logic         record_valid,
  input  logic [191:0] record_data,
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
  output logic         cluster_corrected_missing,
  output logic         cluster_last,
  output logic         cluster_new_set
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

  logic signed [17:0] active_a;
  logic signed [17:0] active_b;
  logic signed [17:0] active_c;
  logic signed [17:0] active_d;
  logic signed [17:0] active_tx;
  logic signed [19:0] active_ty;
  logic [11:0]        active_height;
  logic [15:0]        tile_base;

  logic signed [17:0] coef_a;
  logic signed [17:0] coef_b;
  logic signed [17:0] coef_c;
  logic signed [17:0] coef_d;
  logic signed [17:0] coef_tx;
  logic signed [19:0] coef_ty;
  logic [11:0]        coef_height;
  logic [15:0]        final_row_of_tile;

  logic               first_load;
  logic               first_valid;
  logic               first_clk;
  logic               second_load;
  logic               second_clk;

  // First stage: products and per-cluster limits
  logic signed [26:0] ax_low;
  logic signed [26:0] ax_high;
  logic signed [29:0] by_low;
  logic signed [28:0] by_high;
  logic signed [26:0] cx_low;
  logic signed [26:0] cx_high;
  logic signed [29:0] dy_low;
  logic signed [28:0] dy_high;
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
  logic [15:0]        base_row;
  logic [15:0]        base_row_below;
  logic [15:0]        final_row;
  logic [15:0]        next_base;
  logic [54:0]        first_info;
  logic [63:0]        first_observed;
  logic [63:0]        first_corrected;
  logic               first_observed_missing;
  logic               first_corrected_missing;
  logic               first_last;
  logic               first_new_set;

  // Second stage
  logic signed [41:0] x_sum;
  logic signed [41:0] y_sum;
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

  // The marked cluster already uses the new set, so the set is taken from the
  // shadow for it and copied as it enters the first stage.
  assign coef_a      = record_new_set ? shadow_a : active_a;
  assign coef_b      = record_new_set ? shadow_b : active_b;
  assign coef_c      = record_new_set ? shadow_c : active_c;
  assign coef_d      = record_new_set ? shadow_d : active_d;
  assign coef_tx     = record_new_set ? shadow_tx : active_tx;
  assign coef_ty     = record_new_set ? shadow_ty : active_ty;
  assign coef_height = record_new_set ? shadow_height : active_height;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_a      <= 18'sh10000;
      active_b      <= 18'sd0;
      active_c      <= 18'sd0;
      active_d      <= 18'sh10000;
      active_tx     <= 18'sd0;
      active_ty     <= 20'sd0;
      active_height <= 12'd1024;
    end else if (first_load && record_new_set) begin
      active_a      <= shadow_a;
      active_b      <= shadow_b;
      active_c      <= shadow_c;
      active_d      <= shadow_d;
      active_tx     <= shadow_tx;
      active_ty     <= shadow_ty;
      active_height <= shadow_height;
    end
  end

  assign final_row_of_tile = tile_base + {4'd0, coef_height} - 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_base <= 16'd0;
    end else if (first_load && record_last) begin
      tile_base <= tile_base + {4'd0, coef_height};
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

  // Limits are in units of 1/128 pixel and are compared with the product sums
  // before the translation is added, so the edge tests run beside the sums.
  always_ff @(posedge first_clk) begin
    ax_low                  <= coef_a * $signed({1'b0, record_x[7:0]});
    ax_high                 <= coef_a * $signed({1'b0, record_x[15:8]});
    by_low                  <= coef_b * $signed({1'b0, record_y[9:0]});
    by_high                 <= coef_b * $signed({1'b0, record_y[18:10]});
    cx_low                  <= coef_c * $signed({1'b0, record_x[7:0]});
    cx_high                 <= coef_c * $signed({1'b0, record_x[15:8]});
    dy_low                  <= coef_d * $signed({1'b0, record_y[9:0]});
    dy_high                 <= coef_d * $signed({1'b0, record_y[18:10]});
    first_tx                <= coef_tx;
    x_limit_low             <= -20'sd128 - 20'(coef_tx);
    x_limit_high            <= 20'sd65537 - 20'(coef_tx);
    x_limit_zero            <= -20'(coef_tx);
    x_limit_edge            <= 20'sd65409 - 20'(coef_tx);
    y_limit_low             <= -25'sd128 - 25'(coef_ty);
    y_limit_high            <= $signed({6'd0, coef_height, 7'd0}) + 25'sd1 - 25'(coef_ty);
    y_limit_zero            <= -25'(coef_ty);
    y_limit_clamp           <= $signed({6'd0, coef_height - 12'd1, 7'd0}) + 25'sd1 - 25'(coef_ty);
    y_limit_edge            <= $signed({6'd0, coef_height - 12'd1, 7'd0}) - 25'(coef_ty);
    top_offset              <= $signed({2'd0, tile_base, 7'd0}) + 25'(coef_ty);
    base_row                <= tile_base;
    base_row_below          <= tile_base + 16'd1;
    final_row               <= final_row_of_tile;
    next_base               <= final_row_of_tile + 16'd1;
    first_info              <= record_data[191:137];
    first_observed          <= record_data[127:64];
    first_corrected         <= record_data[63:0];
    first_observed_missing  <= observed_missing;
    first_corrected_missing <= corrected_missing;
    first_last              <= record_last;
    first_new_set           <= record_new_set;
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

  assign x_sum = 42'(ax_low) + (42'(ax_high) <<< 8) + 42'(by_low) + (42'(by_high) <<< 10);
  assign y_sum = 42'(cx_low) + (42'(cx_high) <<< 8) + 42'(dy_low) + (42'(dy_high) <<< 10);

  assign x_outside = (x_sum < (42'(x_limit_low) <<< 16)) | (x_sum >= (42'(x_limit_high) <<< 16));
  assign x_at_zero = x_sum < (42'(x_limit_zero) <<< 16);
  assign x_at_edge = x_sum >= (42'(x_limit_edge) <<< 16);
  assign y_outside = (y_sum < (42'(y_limit_low) <<< 16)) | (y_sum >= (42'(y_limit_high) <<< 16));
  assign y_at_zero = y_sum < (42'(y_limit_zero) <<< 16);
  assign y_clamped = y_sum >= (42'(y_limit_clamp) <<< 16);
  assign y_at_edge = y_sum >= (42'(y_limit_edge) <<< 16);

  // The tile base is folded into the row sums, so they give the absolute row
  // above the seven fraction bits.
  assign x_position   = 16'((x_sum + (42'(first_tx) <<< 16)) >>> 16);
  assign top_position = 23'((y_sum + (42'(top_offset) <<< 16)) >>> 16);
  assign bottom_row   = 16'((y_sum + ((42'(top_offset) + 42'sd128) <<< 16)) >>> 23);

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
    cluster_outside           <= x_outside | y_outside;
    cluster_top               <= top;
    cluster_bottom            <= bottom;
    cluster_next_base         <= next_base;
    cluster_column            <= x_clamped[15:7];
    cluster_x_fraction        <= x_clamped[6:0];
    cluster_y_fraction        <= y_fraction;
    cluster_info              <= first_info;
    cluster_observed          <= first_observed;
    cluster_corrected         <= first_corrected;
    cluster_observed_missing  <= first_observed_missing;
    cluster_corrected_missing <= first_corrected_missing;
    cluster_last              <= first_last;
    cluster_new_set           <= first_new_set;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cluster_valid <= 1'b0;
    end else if (second_ready) begin
      cluster_valid <= first_valid;
    end
  end

endmodule
