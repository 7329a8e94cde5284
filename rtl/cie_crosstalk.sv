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

  localparam int PASSES = 4 / LANES;

  logic signed [15:0] matrix           [4][4];
  logic               matrix_clk;

  logic               second_pass;
  logic               slot_valid;
  logic               accept;
  logic               accept_clk;
  logic signed [15:0] lane_coefficient [LANES][4];

  logic [135:0]       cluster_partial;
  logic [54:0]        cluster_info;
  logic               cluster_prev_missing;
  logic               cluster_s_missing;
  logic               cluster_last;
  logic               cluster_new_set;

  logic               product_valid;
  logic               product_pass;
  logic               product_clk;
  logic signed [30:0] product_low      [LANES][4];
  logic signed [30:0] product_high     [LANES][4];

  logic signed [47:0] lane_total       [LANES];
  logic               observed_load;
  logic               observed_clk;
  logic               cluster_out_clk;

  function automatic logic [15:0] saturate(logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7FFF;
    end else if (value < -20'sd32767) begin
      return 16'h8001;
    end else begin
      return value[15:0];
    end
  endfunction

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
    always_ff @(posedge clk) begin
      if (rst) begin
        second_pass <= 1'b0;
      end else if (!stall) begin
        second_pass <= raw_valid & ~second_pass;
      end
    end
  end else begin : g_one_pass
    assign second_pass = 1'b0;
  end

  assign slot_valid = raw_valid | second_pass;
  assign accept     = raw_valid & ~second_pass & ~stall;

  cie_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    cluster_partial      <= raw_partial;
    cluster_info         <= raw_info;
    cluster_prev_missing <= raw_prev_missing;
    cluster_s_missing    <= raw_s_missing;
    cluster_last         <= raw_last;
    cluster_new_set      <= raw_new_set;
  end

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

  // Lane l of pass p forms row p*LANES+l
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int j = 0; j < 4; j++) begin
        lane_coefficient[lane][j] = second_pass ? matrix[(LANES+lane) % 4][j] : matrix[lane][j];
      end
    end
  end

  // Products on 15-bit halves of R
  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int j = 0; j < 4; j++) begin
        product_low[lane][j]  <= 31'(lane_coefficient[lane][j]) * 31'(signed'({1'b0, raw_intensity[30*j +: 15]}));
        product_high[lane][j] <= 31'(lane_coefficient[lane][j]) * 31'(signed'({1'b0, raw_intensity[30*j+15 +: 15]}));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row sums
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_total[lane] = '0;
      for (int j = 0; j < 4; j++) begin
        lane_total[lane] = lane_total[lane] + (48'(product_high[lane][j]) <<< 15) + 48'(product_low[lane][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      observed_valid <= 1'b0;
      observed_pass  <= 1'b0;
    end else if (!stall) begin
      observed_valid <= product_valid;
      observed_pass  <= product_pass;
    end
  end

  cie_clock_gate u_observed_gate (
    .clk         (clk),
    .enable      (product_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (observed_clk)
  );

  // Floor and saturation
  always_ff @(posedge observed_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      observed_lane[16*lane +: 16] <= saturate(lane_total[lane][47:28]);
    end
  end

  assign observed_load     = product_valid & ~product_pass & ~stall;
  assign observed_set_load = observed_load & cluster_new_set;

  cie_clock_gate u_cluster_out_gate (
    .clk         (clk),
    .enable      (observed_load),
    .test_enable (scan_en),
    .gated_clk   (cluster_out_clk)
  );

  always_ff @(posedge cluster_out_clk) begin
    observed_partial      <= cluster_partial;
    observed_info         <= cluster_info;
    observed_prev_missing <= cluster_prev_missing;
    observed_s_missing    <= cluster_s_missing;
    observed_last         <= cluster_last;
    observed_new_set      <= cluster_new_set;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst && !stall && second_pass) begin
      assert (!raw_valid);
    end
  end

endmodule
