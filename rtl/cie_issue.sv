// =============================================================================
// cie_issue.sv    Issue stage, bank addresses, weights and partial sums
// =============================================================================

module cie_issue #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stall,
  input  logic [63:0]  shadow_k1,
  input  logic [63:0]  shadow_k2,
  input  logic [15:0]  rows_complete,
  input  logic         row_started,
  input  logic [15:0]  rows_ended,
  input  logic         row_idle,
  input  logic         row_closing,
  input  logic         writer_ready,
  input  logic         cluster_valid,
  output logic         cluster_take,
  input  logic         cluster_outside,
  input  logic [15:0]  cluster_top,
  input  logic [15:0]  cluster_bottom,
  input  logic [15:0]  cluster_next_base,
  input  logic [8:0]   cluster_column,
  input  logic [6:0]   cluster_x_fraction,
  input  logic [6:0]   cluster_y_fraction,
  input  logic [54:0]  cluster_info,
  input  logic [63:0]  cluster_observed,
  input  logic [63:0]  cluster_corrected,
  input  logic         cluster_observed_missing,
  input  logic         cluster_last,
  input  logic         cluster_new_set,
  input  logic         cluster_set_load,
  output logic         issued,
  output logic [15:0]  guard_limit,
  output logic         event_overwritten,
  output logic         event_outside,
  output logic         read_valid,
  output logic [1:0]   read_top_slot,
  output logic [1:0]   read_bottom_slot,
  output logic [7:0]   read_even_addr,
  output logic [7:0]   read_odd_addr,
  output logic [14:0]  nb_weight_top_even,
  output logic [14:0]  nb_weight_top_odd,
  output logic [14:0]  nb_weight_bottom_even,
  output logic [14:0]  nb_weight_bottom_odd,
  output logic [135:0] nb_partial,
  output logic [54:0]  nb_info,
  output logic         nb_prev_missing,
  output logic         nb_s_missing,
  output logic         nb_last,
  output logic         nb_new_set
);

  localparam int Spacing = 4 / LANES;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic               overwritten;
  logic [15:0]        replacing_row;
  logic               start_near;
  logic               start_close;
  logic               guard_open;
  logic               replace_wait;
  logic               rows_ready;
  logic [1:0]         slot_wait;
  logic               issue;
  logic               reads;
  logic [15:0]        largest_top;
  logic [15:0]        largest_next;

  logic               set_clk;
  logic [63:0]        active_k1 [2];
  logic [63:0]        active_k2 [2];
  logic [7:0]         left_share;
  logic [7:0]         top_share;
  logic [7:0]         right_share;
  logic [7:0]         bottom_share;

  // Address stage
  logic               address_clk;
  logic               address_reads;
  logic [15:0]        address_top;
  logic [54:0]        address_info;
  logic               address_prev_missing;
  logic               address_s_missing;
  logic               address_last;
  logic               address_new_set;
  logic               address_parity;
  logic signed [24:0] k1_low [4];
  logic signed [23:0] k1_high [4];
  logic signed [24:0] k2_low [4];
  logic signed [23:0] k2_high [4];
  logic [11:0]        weight_part [8];

  // Read stage
  logic               read_stage_clk;
  logic               read_stage_valid;
  logic               read_stage_reads;
  logic [15:0]        read_stage_top;
  logic [54:0]        read_stage_info;
  logic               read_stage_prev_missing;
  logic               read_stage_s_missing;
  logic               read_stage_last;
  logic               read_stage_new_set;
  logic               read_stage_parity;
  logic signed [32:0] observed_term [4];
  logic signed [32:0] corrected_term [4];
  logic [14:0]        weight [4];

  // Neighborhood stage
  logic               nb_clk;

  // Guard
  logic [15:0]        limit_largest;
  logic [15:0]        limit_cluster;
  logic [15:0]        limit_address;
  logic [15:0]        limit_read;
  logic [15:0]        limit_first;
  logic [15:0]        limit_second;
  logic [15:0]        limit_first_held;
  logic [15:0]        limit_second_held;
  logic [15:0]        limit_next;

  // Rows compare modulo 2^16 through the sign of their difference.
  function automatic logic precedes(input logic [15:0] row, input logic [15:0] other);
    return $signed(row - other) < 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Issue rule
  // ---------------------------------------------------------------------------

  assign overwritten = ~cluster_outside & (precedes(cluster_top + 16'd4, rows_complete) | ((cluster_top + 16'd4 == rows_complete) & row_started));
  assign rows_ready  = precedes(cluster_bottom, rows_complete);

  // A cluster whose top slot the writer fills next must be read, and its data
  // taken from the bank outputs under any stall, before the writer starts that
  // row. The guard holds the row three clocks after it sees the cluster, and T
  // at once for a cluster in record order, so a cluster outside the order
  // waits while the writer may still start the row before then. It then
  // reads, or finds the row started and is handled as overwritten. The limit
  // held for the next clock is compared term by term, to keep the minimum
  // off the issue path.
  assign replacing_row = cluster_top + 16'd4;
  assign start_near    = row_idle & (replacing_row == rows_ended);
  assign start_close   = row_closing & (replacing_row == rows_ended + 16'd1);
  assign guard_open    = ~precedes(guard_limit, replacing_row)
                         | (~precedes(limit_first_held, replacing_row) & ~precedes(limit_second_held, replacing_row));
  assign replace_wait  = ~cluster_outside & ~overwritten & ((start_near & (writer_ready | guard_open)) | (start_close & guard_open));

  assign issue        = cluster_valid & ~stall & (slot_wait == 2'd0) & (cluster_outside | rows_ready) & ~replace_wait;
  assign reads        = ~cluster_outside & ~overwritten;
  assign cluster_take = issue;

  // The slot count runs only on clocks that move the lanes.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_wait <= 2'd0;
    end else if (issue) begin
      slot_wait <= 2'(Spacing - 1);
    end else if (!stall && slot_wait != 2'd0) begin
      slot_wait <= slot_wait - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issued            <= 1'b0;
      event_outside     <= 1'b0;
      event_overwritten <= 1'b0;
    end else begin
      issued            <= issue;
      event_outside     <= issue & cluster_outside;
      event_overwritten <= issue & overwritten;
    end
  end

  // ---------------------------------------------------------------------------
  // Largest top row T
  // ---------------------------------------------------------------------------

  always_comb begin
    largest_next = largest_top;
    if (cluster_valid && !cluster_outside && !precedes(cluster_top, largest_top)) begin
      largest_next = cluster_top;
    end
    if (issue && cluster_last) begin
      largest_next = cluster_next_base;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      largest_top <= 16'hFFFF;
    end else begin
      largest_top <= largest_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Guard limit N + 3
  // ---------------------------------------------------------------------------

  // N is T - 1 or the top row of any cluster from the issue stage down to the
  // bank outputs that still needs its banks, whichever is smallest. Read data
  // held at the bank outputs under a stall counts as not yet read, because a
  // write to that bank would replace it.
  assign limit_largest = largest_top + 16'd2;
  assign limit_cluster = (cluster_valid & reads) ? cluster_top + 16'd3 : limit_largest;
  assign limit_address = (read_valid & address_reads) ? address_top + 16'd3 : limit_largest;
  assign limit_read    = (read_stage_valid & read_stage_reads) ? read_stage_top + 16'd3 : limit_largest;

  assign limit_first  = precedes(limit_cluster, limit_largest) ? limit_cluster : limit_largest;
  assign limit_second = precedes(limit_read, limit_address) ? limit_read : limit_address;

  // The minimum is taken over two clocks. The lag keeps the limit safe,
  // because a cluster still counts in the stage where it was seen, and any
  // later cluster lies above T - 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      limit_first_held  <= 16'd1;
      limit_second_held <= 16'd1;
    end else begin
      limit_first_held  <= limit_first;
      limit_second_held <= limit_second;
    end
  end

  assign limit_next = precedes(limit_second_held, limit_first_held) ? limit_second_held : limit_first_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      guard_limit <= 16'd1;
    end else begin
      guard_limit <= limit_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Partial sum set
  // ---------------------------------------------------------------------------

  // The set loads as the marked cluster enters the issue stage, on the edge
  // where the cluster before it issues with the old set. Each byte's
  // multipliers get their own copy to halve the load on a coefficient bit.
  // Missing fields arrive cleared from the registration stage.
  cie_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (rst | cluster_set_load),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    for (int half = 0; half < 2; half++) begin
      if (rst) begin
        active_k1[half] <= {4{16'h4000}};
        active_k2[half] <= 64'd0;
      end else begin
        active_k1[half] <= shadow_k1;
        active_k2[half] <= shadow_k2;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Address stage
  // ---------------------------------------------------------------------------

  assign right_share  = {1'b0, cluster_x_fraction};
  assign left_share   = 8'd128 - right_share;
  assign bottom_share = {1'b0, cluster_y_fraction};
  assign top_share    = 8'd128 - bottom_share;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else if (!stall) begin
      read_valid <= issue;
    end
  end

  cie_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  // Clusters that need no pixels carry a bottom slot one below the top slot,
  // which the row buffer takes as no read.
  always_ff @(posedge address_clk) begin
    read_top_slot        <= reads ? cluster_top[1:0] : 2'd1;
    read_bottom_slot     <= reads ? cluster_bottom[1:0] : 2'd0;
    read_even_addr       <= 8'((cluster_column + 9'd1) >> 1);
    read_odd_addr        <= cluster_column[8:1];
    address_reads        <= reads;
    address_top          <= cluster_top;
    address_info         <= cluster_info;
    address_prev_missing <= cluster_observed_missing;
    address_s_missing    <= ~reads;
    address_last         <= cluster_last;
    address_new_set      <= cluster_new_set;
    address_parity       <= cluster_column[0];
  end

  // First half of each product
  always_ff @(posedge address_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      k1_low[channel]  <= $signed(active_k1[0][16*channel +: 16]) * $signed({1'b0, cluster_observed[16*channel +: 8]});
      k1_high[channel] <= $signed(active_k1[1][16*channel +: 16]) * $signed(cluster_observed[16*channel+8 +: 8]);
      k2_low[channel]  <= $signed(active_k2[0][16*channel +: 16]) * $signed({1'b0, cluster_corrected[16*channel +: 8]});
      k2_high[channel] <= $signed(active_k2[1][16*channel +: 16]) * $signed(cluster_corrected[16*channel+8 +: 8]);
    end
    weight_part[0] <= left_share * top_share[3:0];
    weight_part[1] <= left_share * top_share[7:4];
    weight_part[2] <= right_share * top_share[3:0];
    weight_part[3] <= right_share * top_share[7:4];
    weight_part[4] <= left_share * bottom_share[3:0];
    weight_part[5] <= left_share * bottom_share[7:4];
    weight_part[6] <= right_share * bottom_share[3:0];
    weight_part[7] <= right_share * bottom_share[7:4];
  end

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage_valid <= 1'b0;
    end else if (!stall) begin
      read_stage_valid <= read_valid;
    end
  end

  cie_clock_gate u_read_stage_gate (
    .clk         (clk),
    .enable      (read_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (read_stage_clk)
  );

  // Each product is summed here and the difference is taken in the
  // neighborhood stage. Weights in the order top left, top right, bottom
  // left, bottom right
  always_ff @(posedge read_stage_clk) begin
    read_stage_reads        <= address_reads;
    read_stage_top          <= address_top;
    read_stage_info         <= address_info;
    read_stage_prev_missing <= address_prev_missing;
    read_stage_s_missing    <= address_s_missing;
    read_stage_last         <= address_last;
    read_stage_new_set      <= address_new_set;
    read_stage_parity       <= address_parity;
    for (int channel = 0; channel < 4; channel++) begin
      observed_term[channel]  <= 33'(k1_low[channel]) + (33'(k1_high[channel]) <<< 8);
      corrected_term[channel] <= 33'(k2_low[channel]) + (33'(k2_high[channel]) <<< 8);
    end
    for (int corner = 0; corner < 4; corner++) begin
      weight[corner] <= 15'(weight_part[2*corner]) + (15'(weight_part[2*corner+1]) << 4);
    end
  end

  // ---------------------------------------------------------------------------
  // Neighborhood stage
  // ---------------------------------------------------------------------------

  cie_clock_gate u_nb_gate (
    .clk         (clk),
    .enable      (read_stage_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (nb_clk)
  );

  // The left column of the pair is the even one when the column is even.
  always_ff @(posedge nb_clk) begin
    nb_weight_top_even    <= read_stage_parity ? weight[1] : weight[0];
    nb_weight_top_odd     <= read_stage_parity ? weight[0] : weight[1];
    nb_weight_bottom_even <= read_stage_parity ? weight[3] : weight[2];
    nb_weight_bottom_odd  <= read_stage_parity ? weight[2] : weight[3];
    for (int channel = 0; channel < 4; channel++) begin
      nb_partial[34*channel +: 34] <= 34'(observed_term[channel]) - 34'(corrected_term[channel]);
    end
    nb_info         <= read_stage_info;
    nb_prev_missing <= read_stage_prev_missing;
    nb_s_missing    <= read_stage_s_missing;
    nb_last         <= read_stage_last;
    nb_new_set      <= read_stage_new_set;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A cluster whose top row is at least T - 1 keeps the record order, and the
  // guard must then have kept its rows.
  overwritten_only_out_of_order : assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !(issue && overwritten) || precedes(cluster_top + 16'd1, largest_top)
  );

  // Such a cluster is also the only one that waits for the writer.
  replace_wait_only_out_of_order : assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !(cluster_valid && replace_wait) || precedes(cluster_top + 16'd1, largest_top)
  );

endmodule
