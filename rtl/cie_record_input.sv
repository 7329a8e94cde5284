// =============================================================================
// cie_record_input.sv    Record input register, row at entry and throttle
// =============================================================================

module cie_record_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         test_mode,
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
  output logic signed [17:0] entry_c,
  output logic signed [17:0] entry_d,
  output logic signed [19:0] entry_ty,
  output logic [11:0]  entry_height,
  input  logic [15:0]  rows_ended,
  input  logic         row_ending,
  input  logic         issued,
  output logic [15:0]  pace_limit,
  output logic         queue_write,
  output logic [191:0] queue_data
);

  // A record takes six clocks from its handshake until it issues, so three
  // records are in that pipe at one every two clocks. A fifth record
  // accepted with four ahead and every row ready would wait behind them.
  localparam logic [7:0] BACKLOG_LIMIT = 8'd5;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic         handshake;
  logic         take_now;
  logic         ready_next;
  logic         ready_clear;

  logic [54:0]  record_info;
  logic [127:0] record_intensity;
  logic         record_last;
  logic         record_seen;
  logic         accepted;
  logic         accepted_1;
  logic         accepted_2;
  logic         resample;
  logic         resampled;
  logic         new_set;
  logic         first_record;

  logic [11:0]        base_height;
  logic [15:0]        tile_base;

  logic [3:0]         use_shadow;
  logic signed [17:0] near_c;
  logic signed [17:0] near_d;
  logic signed [19:0] near_ty;
  logic [11:0]        near_height;
  logic signed [17:0] coef_c;
  logic signed [17:0] coef_d;
  logic signed [19:0] coef_ty;
  logic [11:0]        coef_height;
  logic [15:0]        record_x;
  logic [18:0]        record_y;
  logic               record_end;
  logic [15:0]        taken_x;
  logic [18:0]        taken_y;
  logic               taken_last;
  logic signed [16:0] ahead;

  // Products and limits of the record sampled one clock before
  logic               sample_valid;
  logic               sample_last;
  logic               sample_parity;
  logic signed [16:0] sample_row;
  logic               sample_exact;
  logic signed [17:0] sample_ahead [3];
  logic [11:0]        sample_edge;
  logic [2:0]         sample_zero_class;
  logic [2:0]         sample_edge_class;
  logic signed [17:0] sample_c;
  logic signed [17:0] sample_d;
  logic signed [19:0] sample_ty;
  logic [11:0]        sample_height;
  logic [15:0]        sample_base;
  logic [15:0]        sample_final;
  logic [67:0]        tile_set;
  logic               sample_stale;

  logic signed [34:0] product_cx;
  logic signed [37:0] product_dy;
  logic signed [39:0] position;
  logic               below_low;
  logic               below_high;
  logic               below_zero;
  logic               below_edge;
  logic [2:0]         below_class;
  logic               in_tile;
  logic [2:0]         row_class;
  logic [2:0]         live_class;
  logic [15:0]        row_found;

  logic [2:0]         stored_class;
  logic               stored_parity;
  logic [15:0]        rows_after;
  logic               live_shift;
  logic               stored_shift;
  logic               live_counts;
  logic [7:0]         waiting;
  logic [7:0]         waiting_next;
  logic               queue_full;
  logic               some_waiting;
  logic               backlog_full;
  logic               hold_stay;
  logic               hold_move;
  logic               hold;
  logic               row_unknown;

  logic               found_valid;
  logic               found_inside;
  logic               found_last;
  logic [15:0]        found_row;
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
      resampled    <= 1'b0;
      new_set      <= 1'b0;
      commit_take  <= 1'b0;
      first_record <= 1'b1;
    end else begin
      record_seen <= s_axis_rec_tvalid;
      accepted    <= handshake;
      accepted_1  <= (accepted & ~resample) | resampled;
      accepted_2  <= accepted_1;
      resampled   <= resample;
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

  // The copy loads one clock after the take. A shadow write can still land on
  // the take edge itself, and the lock holds the set from then on. The
  // registration stage takes c, d, ty and H from this copy rather than from
  // the shadow set, so that a lite reset before it loads cannot give the
  // tile's rows two sets.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_c      <= 18'sd0;
      entry_d      <= 18'sh10000;
      entry_ty     <= 20'sd0;
      entry_height <= 12'd1024;
    end else if (commit_take) begin
      entry_c      <= shadow_c;
      entry_d      <= shadow_d;
      entry_ty     <= shadow_ty;
      entry_height <= shadow_height;
    end
  end

  assign base_height = commit_take ? shadow_height : entry_height;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_base <= 16'd0;
    end else if ((accepted && !resample && record_last) || (resampled && taken_last)) begin
      tile_base <= tile_base + {4'd0, base_height};
    end
  end

  // ---------------------------------------------------------------------------
  // Row at entry, products and limits
  // ---------------------------------------------------------------------------

  // A tile's first record is sampled with the shadow set while a commit is
  // pending, and so is the clock after the take, before the entry copy
  // loads. The select is registered, one copy for each coefficient, so that
  // no late signal reaches the multipliers. A sample that its lag leaves on
  // the wrong set is caught by the stale test of the throttle.
  always_ff @(posedge clk) begin
    if (rst) begin
      use_shadow <= 4'd0;
    end else begin
      use_shadow <= {4{first_record & commit_pending}};
    end
  end

  // Local copy of the shadow set. The register interface sits across the
  // die, so the copy takes the wire and the multipliers start here.
  always_ff @(posedge clk) begin
    near_c      <= shadow_c;
    near_d      <= shadow_d;
    near_ty     <= shadow_ty;
    near_height <= shadow_height;
  end

  // A record counts into L and the throttle from its sample of the clock
  // after the handshake. For a tile's first record that sample uses this
  // copy as it stood before the take edge, while the entry copy also takes a
  // shadow write or lite reset clear on that edge. The record is then
  // sampled again from a copy of its position, with the entry copy's values,
  // and counts one clock later. The next handshake waits for it. A copy is
  // kept because holding the input register would put the hold on the
  // enable that the record stream's tvalid drives.
  assign resample = commit_take & ({near_c, near_d, near_ty, near_height} != {shadow_c, shadow_d, shadow_ty, shadow_height});

  always_ff @(posedge clk) begin
    taken_x    <= record_info[34:19];
    taken_y    <= record_info[18:0];
    taken_last <= record_last;
  end

  assign coef_c      = use_shadow[0] ? near_c : entry_c;
  assign coef_d      = use_shadow[1] ? near_d : entry_d;
  assign coef_ty     = use_shadow[2] ? near_ty : entry_ty;
  assign coef_height = use_shadow[3] ? near_height : entry_height;
  assign record_x    = resampled ? taken_x : record_info[34:19];
  assign record_y    = resampled ? taken_y : record_info[18:0];
  assign record_end  = resampled ? taken_last : record_last;

  // The row tests compare T = floor((c x + d y) / 2^16) + ty with multiples
  // of 128, so the sample keeps the row offset floor(T / 128) and whether T
  // is an exact multiple of 128. The offset ty joins the sum of the products
  // at 2^16, so one sum of products forms both, and the tests that follow are
  // short compares of registered values.
  assign product_cx = coef_c * $signed({1'b0, record_x});
  assign product_dy = coef_d * $signed({1'b0, record_y});
  assign position   = 40'(product_cx) + 40'(product_dy) + 40'($signed({coef_ty, 16'd0}));

  // Rows ahead of the base still to be completed, as a signed distance
  assign ahead = 17'($signed(rows_ended - 16'd1 - tile_base));

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= record_seen;
    end
  end

  always_ff @(posedge clk) begin
    sample_last         <= record_end;
    sample_parity       <= rows_ended[0];
    sample_row          <= 17'(position >>> 23);
    sample_exact        <= position[22:16] == 7'd0;
    sample_ahead[0]     <= 18'(ahead);
    sample_ahead[1]     <= 18'(ahead) + 18'sd1;
    sample_ahead[2]     <= 18'(ahead) + 18'sd2;
    sample_edge         <= coef_height - 12'd1;
    sample_zero_class   <= {ahead >= -17'sd1, ahead >= 17'sd0, ahead >= 17'sd1};
    sample_edge_class   <= {$signed({5'd0, coef_height}) - 17'sd2 <= ahead, $signed({5'd0, coef_height}) - 17'sd1 <= ahead, $signed({5'd0, coef_height}) <= ahead};
    sample_c            <= coef_c;
    sample_d            <= coef_d;
    sample_ty           <= coef_ty;
    sample_height       <= coef_height;
    sample_base         <= tile_base;
    sample_final        <= tile_base + {4'd0, coef_height} - 16'd1;
  end

  // ---------------------------------------------------------------------------
  // Row class against the completed rows
  // ---------------------------------------------------------------------------

  // Each test is T against a limit, rewritten as the row offset R = T >>> 7
  // against a row. Class bit j is set when the row is at most C - 2 + j, so
  // bit 0 means ready and bit 1 within the completed rows.
  //   T < -128             R < -1
  //   T < 0                R < 0
  //   T < 128 h + 1        R < h, or R = h and T is a multiple of 128
  //   T < 128 A + 128 j    R < A + j
  function automatic logic at_most(input logic signed [16:0] row, input logic exact, input logic [11:0] limit);
    return (row < $signed({5'd0, limit})) | ((row == $signed({5'd0, limit})) & exact);
  endfunction

  assign below_low   = sample_row < -17'sd1;
  assign below_zero  = sample_row[16];
  assign below_high  = at_most(sample_row, sample_exact, sample_height);
  assign below_edge  = at_most(sample_row, sample_exact, sample_edge);
  assign below_class = {18'(sample_row) < sample_ahead[2], 18'(sample_row) < sample_ahead[1], 18'(sample_row) < sample_ahead[0]};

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
  // last two clocks are counted from their classes, shifted by one row when C
  // has moved since their limits were formed.
  always_ff @(posedge clk) begin
    stored_class  <= live_class;
    stored_parity <= sample_parity;
  end

  assign waiting_next = waiting - {7'd0, issued};
  assign queue_full   = waiting_next[7];
  assign some_waiting = waiting_next != 8'd0;
  assign backlog_full = waiting_next >= BACKLOG_LIMIT;
  assign live_counts  = accepted | accepted_1;

  // The record stream is held while Q >= 5 and L <= C-2, or while Q >= 1 and
  // L = C-1. The live classes come last, so the hold is formed for each of
  // them and chosen at the end. A live record that is ready is also within
  // the completed rows, so three cases cover them.
  function automatic logic throttle(input logic [2:0] live, input logic [2:0] stored, input logic live_moved,
                                    input logic stored_moved, input logic last_ready, input logic last_within,
                                    input logic live_taken, input logic stored_taken, input logic backlog,
                                    input logic some);
    logic live_ready;
    logic live_within;
    logic settled_ready;
    logic settled_within;
    live_ready     = live_moved ? live[1] : live[0];
    live_within    = live_moved ? live[2] : live[1];
    settled_ready  = last_ready & (~stored_taken | (stored_moved ? stored[1] : stored[0]));
    settled_within = last_within & (~stored_taken | (stored_moved ? stored[2] : stored[1]));
    if (!live_taken || live_ready) begin
      return (backlog & settled_ready) | (some & settled_within & ~settled_ready);
    end else if (live_within) begin
      return some & settled_within;
    end
    return 1'b0;
  endfunction

  // The registered ready must hold the stream from the clock after a row's
  // last beat, so the hold is formed for C as it stands and for C one higher,
  // and the writer's row end, which comes late in the clock, picks one.
  assign rows_after   = rows_ended + 16'd1;
  assign live_shift   = rows_ended[0] ^ sample_parity;
  assign stored_shift = rows_ended[0] ^ stored_parity;
  assign hold_stay    = throttle(live_class, stored_class, live_shift, stored_shift, precedes(last_row, rows_ended - 16'd1),
                                 precedes(last_row, rows_ended), live_counts, accepted_2, backlog_full, some_waiting);
  assign hold_move    = throttle(live_class, stored_class, 1'b1, 1'b1, precedes(last_row, rows_ended),
                                 precedes(last_row, rows_after), live_counts, accepted_2, backlog_full, some_waiting);
  assign hold         = row_ending ? hold_move : hold_stay;

  // A record taken without an early sample has no class yet, so the next
  // handshake waits one more clock. So does a record whose early sample used
  // other values than its tile's set, which happens when a shadow write lands
  // on the take edge or the commit state changed in the clock before.
  assign tile_set     = commit_take ? {shadow_c, shadow_d, shadow_ty, shadow_height} : {entry_c, entry_d, entry_ty, entry_height};
  assign sample_stale = {sample_c, sample_d, sample_ty, sample_height} != tile_set;
  assign row_unknown  = (accepted & (~sample_valid | sample_stale | resample)) | resampled;

  assign ready_next = ~bist_running & ~handshake & ~row_unknown & ~queue_full & ~hold;

  cie_reset_stage u_ready_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .clear       (ready_clear)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_rec_tready <= 1'b0;
      waiting           <= 8'd0;
    end else begin
      s_axis_rec_tready <= ready_next & ~ready_clear;
      waiting           <= waiting_next + {7'd0, handshake};
    end
  end

  // ---------------------------------------------------------------------------
  // Largest row L and pace limit
  // ---------------------------------------------------------------------------

  // The absolute row is formed before it is held, as the tile base plus the
  // row offset, so that L takes it through a single compare.
  always_comb begin
    if (sample_last) begin
      row_found = sample_final;
    end else if (below_zero) begin
      row_found = sample_base;
    end else if (!below_edge) begin
      row_found = sample_final;
    end else begin
      row_found = sample_base + 16'(sample_row);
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
      found_row    <= row_found;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_row   <= 16'hFFFF;
      pace_limit <= 16'd1;
    end else begin
      if (found_valid && (found_inside || found_last) && precedes(last_row, found_row)) begin
        last_row <= found_row;
      end
      pace_limit <= last_row + 16'd2;
    end
  end

endmodule
