// =============================================================================
// cie_record_input.sv    Record input register, row at entry and throttle
// =============================================================================

module cie_record_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         bist_running,
  input  logic [191:0] s_axis_rec_tdata,
  input  logic         s_axis_rec_tvalid,
  input  logic         s_axis_rec_tlast,
  output logic         s_axis_rec_tready,
  input  logic [17:0]  shadow_c,
  input  logic [17:0]  shadow_d,
  input  logic [19:0]  shadow_ty,
  input  logic [11:0]  shadow_height,
  input  logic         commit_pending,
  output logic         commit_take,
  input  logic [15:0]  rows_complete,
  input  logic         issued,
  output logic [15:0]  pace_limit,
  output logic         queue_write,
  output logic [191:0] queue_data
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic         handshake;
  logic         take_now;
  logic         ready_next;

  logic [54:0]  record_info;
  logic [127:0] record_intensity;
  logic         record_last;
  logic         record_seen;
  logic         accepted;
  logic         accepted_1;
  logic         accepted_2;
  logic         new_set;
  logic         first_record;

  logic signed [17:0] entry_c;
  logic signed [17:0] entry_d;
  logic signed [19:0] entry_ty;
  logic [11:0]        entry_height;
  logic [15:0]        tile_base;

  logic               use_shadow;
  logic signed [17:0] coef_c;
  logic signed [17:0] coef_d;
  logic signed [19:0] coef_ty;
  logic [11:0]        coef_height;
  logic [15:0]        record_x;
  logic [18:0]        record_y;
  logic signed [16:0] ahead;

  // Products and limits of the record sampled one clock before
  logic               sample_valid;
  logic               sample_last;
  logic               sample_parity;
  logic signed [26:0] sample_cx_low;
  logic signed [26:0] sample_cx_high;
  logic signed [29:0] sample_dy_low;
  logic signed [28:0] sample_dy_high;
  logic signed [24:0] sample_limit_low;
  logic signed [24:0] sample_limit_high;
  logic signed [24:0] sample_limit_zero;
  logic signed [24:0] sample_limit_edge;
  logic signed [25:0] sample_limit_class;
  logic [2:0]         sample_zero_class;
  logic [2:0]         sample_edge_class;
  logic signed [19:0] sample_ty;
  logic [11:0]        sample_height;
  logic [15:0]        sample_base;

  logic signed [41:0] sum;
  logic               below_low;
  logic               below_high;
  logic               below_zero;
  logic               below_edge;
  logic [2:0]         below_class;
  logic               in_tile;
  logic [2:0]         row_class;
  logic [2:0]         live_class;
  logic [11:0]        row_in_tile;

  logic [2:0]         stored_class;
  logic               stored_parity;
  logic               live_shift;
  logic               stored_shift;
  logic               live_ready;
  logic               live_within;
  logic               stored_ready;
  logic               stored_within;
  logic               last_ready;
  logic               last_within;
  logic               view_ready;
  logic               view_within;
  logic [7:0]         waiting;
  logic [7:0]         waiting_next;
  logic               queue_full;
  logic               all_ready;
  logic               next_row_missing;
  logic               row_unknown;

  logic               found_valid;
  logic               found_inside;
  logic               found_last;
  logic [11:0]        found_row;
  logic [11:0]        found_height;
  logic [15:0]        found_base;
  logic [15:0]        candidate;
  logic [15:0]        last_row;

  // Rows compare modulo 2^16 through the sign of their difference.
  function automatic logic precedes(input logic [15:0] row, input logic [15:0] other);
    return $signed(row - other) < 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Input register and handshake
  // ---------------------------------------------------------------------------

  // The stream holds a record steady from tvalid to its handshake, so the
  // register samples it every clock and the row arithmetic starts before the
  // record is accepted.
  assign handshake = s_axis_rec_tvalid & s_axis_rec_tready;
  assign take_now  = handshake & first_record & commit_pending;

  always_ff @(posedge clk) begin
    if (s_axis_rec_tvalid) begin
      record_info      <= s_axis_rec_tdata[191:137];
      record_intensity <= s_axis_rec_tdata[127:0];
      record_last      <= s_axis_rec_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_seen  <= 1'b0;
      accepted     <= 1'b0;
      accepted_1   <= 1'b0;
      accepted_2   <= 1'b0;
      new_set      <= 1'b0;
      commit_take  <= 1'b0;
      first_record <= 1'b1;
    end else begin
      record_seen <= s_axis_rec_tvalid;
      accepted    <= handshake;
      accepted_1  <= accepted;
      accepted_2  <= accepted_1;
      commit_take <= take_now;
      if (handshake) begin
        new_set      <= take_now;
        first_record <= s_axis_rec_tlast;
      end
    end
  end

  assign queue_write = accepted;
  assign queue_data  = {record_info, record_last, new_set, 7'd0, record_intensity};

  // ---------------------------------------------------------------------------
  // Entry affine copy and tile base
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_c      <= 18'sd0;
      entry_d      <= 18'sh10000;
      entry_ty     <= 20'sd0;
      entry_height <= 12'd1024;
    end else if (take_now) begin
      entry_c      <= shadow_c;
      entry_d      <= shadow_d;
      entry_ty     <= shadow_ty;
      entry_height <= shadow_height;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_base <= 16'd0;
    end else if (accepted && record_last) begin
      tile_base <= tile_base + {4'd0, entry_height};
    end
  end

  // ---------------------------------------------------------------------------
  // Row at entry, products and limits
  // ---------------------------------------------------------------------------

  // A sampled record that is not yet accepted and starts a tile will use the
  // shadow set if the commit is still pending at its handshake.
  assign use_shadow  = ~accepted & first_record & commit_pending;
  assign coef_c      = use_shadow ? shadow_c : entry_c;
  assign coef_d      = use_shadow ? shadow_d : entry_d;
  assign coef_ty     = use_shadow ? shadow_ty : entry_ty;
  assign coef_height = use_shadow ? shadow_height : entry_height;
  assign record_x    = record_info[34:19];
  assign record_y    = record_info[18:0];

  // Rows ahead of the base still to be completed, as a signed distance
  assign ahead = 17'($signed(rows_complete - 16'd1 - tile_base));

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= record_seen;
    end
  end

  always_ff @(posedge clk) begin
    sample_last        <= record_last;
    sample_parity      <= rows_complete[0];
    sample_cx_low      <= coef_c * $signed({1'b0, record_x[7:0]});
    sample_cx_high     <= coef_c * $signed({1'b0, record_x[15:8]});
    sample_dy_low      <= coef_d * $signed({1'b0, record_y[9:0]});
    sample_dy_high     <= coef_d * $signed({1'b0, record_y[18:10]});
    sample_limit_low   <= -25'sd128 - 25'(coef_ty);
    sample_limit_high  <= $signed({6'd0, coef_height, 7'd0}) + 25'sd1 - 25'(coef_ty);
    sample_limit_zero  <= -25'(coef_ty);
    sample_limit_edge  <= $signed({6'd0, coef_height - 12'd1, 7'd0}) + 25'sd1 - 25'(coef_ty);
    sample_limit_class <= 26'($signed({ahead, 7'd0})) - 26'(coef_ty);
    sample_zero_class  <= {ahead >= -17'sd1, ahead >= 17'sd0, ahead >= 17'sd1};
    sample_edge_class  <= {$signed({5'd0, coef_height}) - 17'sd2 <= ahead, $signed({5'd0, coef_height}) - 17'sd1 <= ahead, $signed({5'd0, coef_height}) <= ahead};
    sample_ty          <= coef_ty;
    sample_height      <= coef_height;
    sample_base        <= tile_base;
  end

  // ---------------------------------------------------------------------------
  // Row class against the completed rows
  // ---------------------------------------------------------------------------

  // Each limit is compared with the product sum directly, which keeps the
  // carry chains in parallel. Class bit j is set when the row is at most
  // rows_complete - 2 + j, so bit 0 means ready and bit 1 within the
  // completed rows.
  assign sum = 42'(sample_cx_low) + (42'(sample_cx_high) <<< 8) + 42'(sample_dy_low) + (42'(sample_dy_high) <<< 10);

  assign below_low   = sum < (42'(sample_limit_low) <<< 16);
  assign below_high  = sum < (42'(sample_limit_high) <<< 16);
  assign below_zero  = sum < (42'(sample_limit_zero) <<< 16);
  assign below_edge  = sum < (42'(sample_limit_edge) <<< 16);
  assign below_class = {sum < ((42'(sample_limit_class) + 42'sd256) <<< 16), sum < ((42'(sample_limit_class) + 42'sd128) <<< 16), sum < (42'(sample_limit_class) <<< 16)};

  assign in_tile = ~below_low & below_high;

  always_comb begin
    if (!in_tile) begin
      row_class = 3'b111;
    end else if (below_zero) begin
      row_class = sample_zero_class;
    end else if (!below_edge) begin
      row_class = sample_edge_class;
    end else begin
      row_class = below_class;
    end
  end

  // The last record of a tile also raises L to the tile's last row.
  assign live_class = sample_last ? (row_class & sample_edge_class) : row_class;

  // ---------------------------------------------------------------------------
  // Throttle
  // ---------------------------------------------------------------------------

  // L covers records accepted three clocks ago and earlier. The records of the
  // last two clocks are counted from their classes, shifted by one row when
  // rows_complete has moved since their limits were formed.
  always_ff @(posedge clk) begin
    stored_class  <= live_class;
    stored_parity <= sample_parity;
  end

  assign live_shift    = rows_complete[0] ^ sample_parity;
  assign stored_shift  = rows_complete[0] ^ stored_parity;
  assign live_ready    = live_shift ? live_class[1] : live_class[0];
  assign live_within   = live_shift ? live_class[2] : live_class[1];
  assign stored_ready  = stored_shift ? stored_class[1] : stored_class[0];
  assign stored_within = stored_shift ? stored_class[2] : stored_class[1];

  assign last_ready  = precedes(last_row, rows_complete - 16'd1);
  assign last_within = precedes(last_row, rows_complete);

  assign view_ready  = last_ready & (~(accepted | accepted_1) | live_ready) & (~accepted_2 | stored_ready);
  assign view_within = last_within & (~(accepted | accepted_1) | live_within) & (~accepted_2 | stored_within);

  assign waiting_next     = waiting - {7'd0, issued};
  assign queue_full       = waiting_next[7];
  assign all_ready        = (waiting_next >= 8'd4) & view_ready;
  assign next_row_missing = (waiting_next != 8'd0) & view_within & ~view_ready;

  // A record taken without an early sample has no class yet, so the next
  // handshake waits one more clock.
  assign row_unknown = accepted & ~sample_valid;

  assign ready_next = ~bist_running & ~handshake & ~row_unknown & ~queue_full & ~all_ready & ~next_row_missing;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_rec_tready <= 1'b0;
      waiting           <= 8'd0;
    end else begin
      s_axis_rec_tready <= ready_next;
      waiting           <= waiting_next + {7'd0, handshake};
    end
  end

  // ---------------------------------------------------------------------------
  // Largest row L and pace limit
  // ---------------------------------------------------------------------------

  always_comb begin
    if (below_zero) begin
      row_in_tile = 12'd0;
    end else if (!below_edge) begin
      row_in_tile = sample_height - 12'd1;
    end else begin
      row_in_tile = 12'((sum + (42'(sample_ty) <<< 16)) >>> 23);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= accepted_1;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted_1) begin
      found_inside <= in_tile;
      found_last   <= sample_last;
      found_row    <= row_in_tile;
      found_height <= sample_height;
      found_base   <= sample_base;
    end
  end

  assign candidate = found_last ? found_base + {4'd0, found_height} - 16'd1 : found_base + {4'd0, found_row};

  always_ff @(posedge clk) begin
    if (rst) begin
      last_row   <= 16'hFFFF;
      pace_limit <= 16'd1;
    end else begin
      if (found_valid && (found_inside || found_last) && precedes(last_row, candidate)) begin
        last_row <= candidate;
      end
      pace_limit <= last_row + 16'd2;
    end
  end

endmodule
