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

  localparam int PASSES    = 4 / LANES;
  localparam int LAST_PASS = PASSES - 1;

  logic signed [15:0] k3             [4];
  logic               k3_clk;

  logic               accept;
  logic               accept_clk;
  logic [135:0]       cluster_partial;
  logic [54:0]        cluster_info;
  logic               cluster_prev_missing;
  logic               cluster_s_missing;
  logic               cluster_last;
  logic               cluster_new_set;

  logic signed [15:0] lane_k3        [LANES];
  logic               term_valid;
  logic               term_pass;
  logic               term_clk;
  logic signed [15:0] term_intensity [LANES];
  logic signed [23:0] term_low       [LANES];
  logic signed [23:0] term_high      [LANES];

  logic signed [33:0] lane_partial   [LANES];
  logic signed [34:0] lane_value     [LANES];
  logic [15:0]        lane_corrected [LANES];
  logic [15:0]        lane_observed  [LANES];
  logic               phased_load;
  logic               phased_clk;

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
    cluster_partial      <= observed_partial;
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

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_k3[lane] = observed_pass ? k3[(LANES+lane) % 4] : k3[lane];
    end
  end

  // A missing S(t) enters the product as zero. S is split into a signed
  // high byte and an unsigned low byte.
  always_ff @(posedge term_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      term_intensity[lane] <= observed_lane[16*lane +: 16];
      if (observed_s_missing) begin
        term_low[lane]  <= '0;
        term_high[lane] <= '0;
      end else begin
        term_low[lane]  <= 24'(lane_k3[lane]) * 24'(signed'({1'b0, observed_lane[16*lane +: 8]}));
        term_high[lane] <= 24'(lane_k3[lane]) * 24'(signed'(observed_lane[16*lane+8 +: 8]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Corrected intensities
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_partial[lane] = term_pass ? cluster_partial[34*((LANES+lane) % 4) +: 34] : cluster_partial[34*lane +: 34];
      lane_value[lane]   = 35'(lane_partial[lane]) - (35'(term_high[lane]) <<< 8) - 35'(term_low[lane]);
      if (cluster_prev_missing) begin
        lane_corrected[lane] = 16'h8000;
      end else begin
        lane_corrected[lane] = saturate(lane_value[lane][34:14]);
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

endmodule
