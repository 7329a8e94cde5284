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

  logic signed [15:0] corrected            [4];
  logic               beats                [4][4];
  logic [3:0]         first;
  logic [3:0]         second;
  logic [1:0]         base;
  logic signed [15:0] largest;
  logic signed [15:0] runner_up;

  logic               quality_load;
  logic               table_clk;
  logic [15:0]        threshold            [16];
  logic [5:0]         quality_entry        [16];

  logic               rank_valid;
  logic               rank_clk;
  logic [1:0]         rank_base;
  logic signed [15:0] rank_largest;
  logic signed [15:0] rank_second;
  logic [63:0]        rank_observed;
  logic [63:0]        rank_corrected;
  logic [54:0]        rank_info;
  logic               rank_last;

  logic               scaled_valid;
  logic               scaled_clk;
  logic [23:0]        scaled_low           [16];
  logic [22:0]        scaled_high          [16];
  logic [5:0]         scaled_quality_entry [16];
  logic signed [15:0] scaled_second;
  logic               scaled_no_call;
  logic [1:0]         scaled_base;
  logic [63:0]        scaled_observed;
  logic [63:0]        scaled_corrected;
  logic [54:0]        scaled_info;
  logic               scaled_last;

  logic [15:0]        match;
  logic               earlier_match;
  logic [5:0]         quality;
  logic               call_clk;

  // ---------------------------------------------------------------------------
  // Largest and second largest
  // ---------------------------------------------------------------------------

  // beats[a][b]: channel a ranks above channel b, the lower index winning a tie.
  // A missing X(t-1) holds -32768 in every channel. It ranks as base 0 with
  // v1 <= 0 and needs no case of its own.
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

  // v1 matters only when positive. Its low byte and 7-bit high part are
  // taken as unsigned.
  always_ff @(posedge scaled_clk) begin
    for (int i = 0; i < 16; i++) begin
      scaled_low[i]           <= 24'(threshold[i]) * 24'(rank_largest[7:0]);
      scaled_high[i]          <= 23'(threshold[i]) * 23'(rank_largest[14:8]);
      scaled_quality_entry[i] <= quality_entry[i];
    end
    scaled_second    <= rank_second;
    scaled_no_call   <= rank_largest[15] | (rank_largest == '0);
    scaled_base      <= rank_base;
    scaled_observed  <= rank_observed;
    scaled_corrected <= rank_corrected;
    scaled_info      <= rank_info;
    scaled_last      <= rank_last;
  end

  // ---------------------------------------------------------------------------
  // Quality
  // ---------------------------------------------------------------------------

  // Entry i matches when v2 * 2^16 < T[i] * v1, and the lowest match wins
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      match[i] = (34'(scaled_second) <<< 16) < signed'({2'b00, (32'(scaled_high[i]) << 8) + 32'(scaled_low[i])});
    end
    quality        = '0;
    earlier_match  = 1'b0;
    for (int i = 0; i < 16; i++) begin
      quality       = quality | ({6{match[i] & ~earlier_match}} & scaled_quality_entry[i]);
      earlier_match = earlier_match | match[i];
    end
    if (scaled_no_call) begin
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

endmodule
