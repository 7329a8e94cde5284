// =============================================================================
// cie_base_call.sv    Base call, quality table and result word
// =============================================================================

module cie_base_call (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stall,

  input  logic         phased_valid,
  input  logic [63:0]  phased_observed,
  input  logic [63:0]  phased_corrected,
  input  logic [54:0]  phased_info,
  input  logic         phased_last,
  input  logic         phased_new_set,

  input  logic [351:0] shadow_quality,
  output logic         quality_loaded,

  output logic         call_valid,
  output logic [191:0] call_data,
  output logic         call_last
);

  localparam int SCALED_ROWS   = 9;
  localparam int SCALED_LEVELS = tree_levels(SCALED_ROWS);

  logic signed [15:0] corrected            [4];
  logic               beats                [4][4];
  logic [3:0]         first;
  logic [3:0]         second;
  logic [1:0]         base;
  logic signed [15:0] largest;
  logic signed [15:0] runner_up;
  logic [15:0]        largest_window;
  logic [22:0]        largest_digits;

  logic               quality_load;
  logic               table_clk;
  logic [15:0]        threshold            [16];
  logic [5:0]         quality_entry        [16];

  logic               rank_valid;
  logic               rank_clk;
  logic [1:0]         rank_base;
  logic signed [15:0] rank_largest;
  logic [22:0]        rank_digits          [8];
  logic signed [15:0] rank_second;
  logic [63:0]        rank_observed;
  logic [63:0]        rank_corrected;
  logic [54:0]        rank_info;
  logic               rank_last;

  logic               scaled_valid;
  logic               scaled_clk;
  logic [33:0]        scaled_tree          [16][SCALED_LEVELS+1][SCALED_ROWS];
  logic [33:0]        scaled_sum           [16];
  logic [33:5]        scaled_carry         [16];
  logic [5:0]         scaled_quality_entry [16];
  logic               scaled_no_call;
  logic [1:0]         scaled_base;
  logic [63:0]        scaled_observed;
  logic [63:0]        scaled_corrected;
  logic [54:0]        scaled_info;
  logic               scaled_last;

  logic [9:0]         low_difference       [16];
  logic [9:0]         lower_difference     [16];
  logic [9:0]         lower_next           [16];
  logic [9:0]         upper_difference     [16];
  logic [9:0]         upper_next           [16];
  logic [6:0]         high_difference      [16];
  logic [6:0]         high_next            [16];
  logic               lower_carry          [16];
  logic               upper_carry          [16];
  logic               found                [5][16];
  logic [5:0]         found_entry          [5][16];
  logic [5:0]         quality;
  logic               call_clk;

  // Radix-4 digit of the window {b[2i+1], b[2i], b[2i-1]}: negate, double,
  // single
  function automatic logic [2:0] booth_digit(logic [2:0] window);
    booth_digit[2] = window[2];
    booth_digit[1] = (window == 3'b100) | (window == 3'b011);
    booth_digit[0] = window[1] ^ window[0];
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

  function automatic logic [33:0] majority(logic [33:0] x, logic [33:0] y, logic [33:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  // ---------------------------------------------------------------------------
  // Largest and second largest
  // ---------------------------------------------------------------------------

  // beats[a][b]: channel a ranks above channel b, the lower index winning a tie.
  // A missing X(t-1) holds -32768 in every channel. It ranks as base 0 with
  // v1 <= 0 and needs no case of its own. A tie of v1 and v2 is a no-call.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      corrected[c] = phased_corrected[16*c +: 16];
    end
    for (int a = 0; a < 4; a++) begin
      beats[a][a] = 1'b0;
      for (int b = a + 1; b < 4; b++) begin
        beats[a][b] = corrected[a] >= corrected[b];
        beats[b][a] = ~beats[a][b];
      end
    end
    for (int c = 0; c < 4; c++) begin
      first[c] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (other != c) begin
          first[c] = first[c] & beats[c][other];
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      second[c] = ~first[c];
      for (int other = 0; other < 4; other++) begin
        if (other != c) begin
          second[c] = second[c] & (beats[c][other] | first[other]);
        end
      end
    end
    base      = '0;
    largest   = '0;
    runner_up = '0;
    for (int c = 0; c < 4; c++) begin
      base      = base | ({2{first[c]}} & 2'(c));
      largest   = largest | ({16{first[c]}} & corrected[c]);
      runner_up = runner_up | ({16{second[c]}} & corrected[c]);
    end
  end

  // v1 matters only when positive, so its sign bit is left out. Its Booth
  // digits are held in eight copies of two entries each, so the threshold
  // products start at their partial-product selects.
  assign largest_window = {largest[14:0], 1'b0};

  // The window of the top digit is {0, v1[14], v1[13]}, so its sign is not
  // kept.
  always_comb begin
    for (int d = 0; d < 7; d++) begin
      largest_digits[3*d +: 3] = booth_digit(largest_window[2*d +: 3]);
    end
    largest_digits[22] = largest[14] & largest[13];
    largest_digits[21] = largest[14] ^ largest[13];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rank_valid <= 1'b0;
    end else if (!stall) begin
      rank_valid <= phased_valid;
    end
  end

  cie_clock_gate u_rank_gate (
    .clk         (clk),
    .enable      (phased_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    rank_base      <= base;
    rank_largest   <= largest;
    rank_second    <= runner_up;
    for (int copy = 0; copy < 8; copy++) begin
      rank_digits[copy] <= largest_digits;
    end
    rank_observed  <= phased_observed;
    rank_corrected <= phased_corrected;
    rank_info      <= phased_info;
    rank_last      <= phased_last;
  end

  // ---------------------------------------------------------------------------
  // Quality table
  // ---------------------------------------------------------------------------

  // The table loads as the new-set cluster enters the rank register, whose
  // outputs are the first to meet the thresholds. The qualities follow the
  // cluster one stage later, so the whole group comes from one shadow sample.
  assign quality_load = phased_valid & phased_new_set & ~stall;

  cie_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (rst | quality_load),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (rst) begin
        threshold[i]     <= '0;
        quality_entry[i] <= '0;
      end else begin
        threshold[i]     <= shadow_quality[22*i +: 16];
        quality_entry[i] <= shadow_quality[22*i+16 +: 6];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quality_loaded <= 1'b0;
    end else begin
      quality_loaded <= quality_load;
    end
  end

  // ---------------------------------------------------------------------------
  // Threshold products
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid <= 1'b0;
    end else if (!stall) begin
      scaled_valid <= rank_valid;
    end
  end

  cie_clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (rank_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  // Entry i matches when v2 * 2^16 - T[i] * v1 is negative, and the
  // difference is reduced to a sum and a carry row. A digit row holds the
  // complement of its multiple of T[i] when the digit is not negative, and
  // the one that completes that negation takes a free low bit of the next
  // row, or of the row of v2 for the top digit.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int d = 0; d < 8; d++) begin
        logic [23:0] digits;
        logic [2:0]  digit;
        logic [16:0] magnitude;
        logic [17:0] row;
        digits    = {1'b0, rank_digits[i/2]};
        digit     = digits[3*d +: 3];
        magnitude = digit[0] ? 17'(threshold[i]) : (digit[1] ? 17'(threshold[i]) << 1 : '0);
        row       = digit[2] ? {1'b0, magnitude} : ~{1'b0, magnitude};
        scaled_tree[i][0][d] = 34'(signed'(row)) << (2*d);
        if (d > 0) begin
          scaled_tree[i][0][d][2*d-2] = ~digits[3*d-1];
        end
      end
      scaled_tree[i][0][8]     = 34'(rank_second) << 16;
      scaled_tree[i][0][8][14] = 1'b1;
      for (int level = 0; level < SCALED_LEVELS; level++) begin
        for (int row = 0; row < SCALED_ROWS; row++) begin
          scaled_tree[i][level+1][row] = '0;
        end
        for (int group = 0; group < SCALED_ROWS / 3; group++) begin
          scaled_tree[i][level+1][2*group]   = scaled_tree[i][level][3*group] ^ scaled_tree[i][level][3*group+1] ^ scaled_tree[i][level][3*group+2];
          scaled_tree[i][level+1][2*group+1] = majority(scaled_tree[i][level][3*group], scaled_tree[i][level][3*group+1], scaled_tree[i][level][3*group+2]) << 1;
        end
        for (int row = 0; row < SCALED_ROWS % 3; row++) begin
          scaled_tree[i][level+1][2*(SCALED_ROWS/3)+row] = scaled_tree[i][level][3*(SCALED_ROWS/3)+row];
        end
      end
    end
  end

  // The low columns hold few rows, so the carry row is zero in bits 1 to 3
  // and 5. A half adder at bit 4 moves its carry to bit 5, and the carry
  // row is kept from bit 5 up.
  always_ff @(posedge scaled_clk) begin
    for (int i = 0; i < 16; i++) begin
      scaled_sum[i]           <= scaled_tree[i][SCALED_LEVELS][0] ^ (34'(scaled_tree[i][SCALED_LEVELS][1][4]) << 4);
      scaled_carry[i]         <= {scaled_tree[i][SCALED_LEVELS][1][33:6], scaled_tree[i][SCALED_LEVELS][0][4] & scaled_tree[i][SCALED_LEVELS][1][4]};
      scaled_quality_entry[i] <= quality_entry[i];
    end
    scaled_no_call   <= rank_largest[15] | (rank_largest == '0) | (rank_second == rank_largest);
    scaled_base      <= rank_base;
    scaled_observed  <= rank_observed;
    scaled_corrected <= rank_corrected;
    scaled_info      <= rank_info;
    scaled_last      <= rank_last;
  end

  // ---------------------------------------------------------------------------
  // Quality
  // ---------------------------------------------------------------------------

  // The sign of the difference comes from segments of bits 8:0, 17:9, 26:18
  // and 33:27, the upper three added for both carries in, so no carry runs
  // through more than 9 bits. The lowest match wins, and neighbouring
  // entries are merged in four levels.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      low_difference[i]   = 10'(scaled_sum[i][8:0]) + 10'({scaled_carry[i][8:5], 5'b00000});
      lower_difference[i] = 10'(scaled_sum[i][17:9]) + 10'(scaled_carry[i][17:9]);
      lower_next[i]       = 10'(scaled_sum[i][17:9]) + 10'(scaled_carry[i][17:9]) + 10'd1;
      upper_difference[i] = 10'(scaled_sum[i][26:18]) + 10'(scaled_carry[i][26:18]);
      upper_next[i]       = 10'(scaled_sum[i][26:18]) + 10'(scaled_carry[i][26:18]) + 10'd1;
      high_difference[i]  = scaled_sum[i][33:27] + scaled_carry[i][33:27];
      high_next[i]        = scaled_sum[i][33:27] + scaled_carry[i][33:27] + 7'd1;
      lower_carry[i]      = low_difference[i][9] ? lower_next[i][9] : lower_difference[i][9];
      upper_carry[i]      = lower_carry[i] ? upper_next[i][9] : upper_difference[i][9];
      found[0][i]         = upper_carry[i] ? high_next[i][6] : high_difference[i][6];
      found_entry[0][i]   = scaled_quality_entry[i];
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        found[level+1][i]       = 1'b0;
        found_entry[level+1][i] = '0;
      end
      for (int i = 0; i < (8 >> level); i++) begin
        found[level+1][i]       = found[level][2*i] | found[level][2*i+1];
        found_entry[level+1][i] = found[level][2*i] ? found_entry[level][2*i] : found_entry[level][2*i+1];
      end
    end
    if (found[4][0] && !scaled_no_call) begin
      quality = found_entry[4][0];
    end else begin
      quality = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      call_valid <= 1'b0;
    end else if (!stall) begin
      call_valid <= scaled_valid;
    end
  end

  cie_clock_gate u_call_gate (
    .clk         (clk),
    .enable      (scaled_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (call_clk)
  );

  always_ff @(posedge call_clk) begin
    call_data <= {scaled_info, scaled_no_call, quality, scaled_base, scaled_observed, scaled_corrected};
    call_last <= scaled_last;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The carry rows are zero in the bits that are not registered
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < 16; i++) begin
        assert ({scaled_tree[i][SCALED_LEVELS][1][5], scaled_tree[i][SCALED_LEVELS][1][3:0]} == '0);
      end
    end
  end

endmodule
