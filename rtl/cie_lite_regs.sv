// =============================================================================
// cie_lite_regs.sv    AXI4-Lite slave, shadow coefficient set and interrupt
// =============================================================================

module cie_lite_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         irq,

  output logic [17:0]  shadow_a,
  output logic [17:0]  shadow_b,
  output logic [17:0]  shadow_c,
  output logic [17:0]  shadow_d,
  output logic [17:0]  shadow_tx,
  output logic [19:0]  shadow_ty,
  output logic [11:0]  shadow_height,
  output logic [63:0]  shadow_k1,
  output logic [63:0]  shadow_k2,
  output logic [63:0]  shadow_k3,
  output logic [255:0] shadow_m,
  output logic [351:0] shadow_quality,

  output logic         commit_request,
  input  logic         core_lock,
  input  logic         core_in_reset,
  input  logic         bist_running,
  input  logic [15:0]  overwritten_count,
  input  logic [15:0]  outside_count,
  input  logic [31:0]  result_count,
  input  logic         overwritten_flag,
  input  logic         framing_flag,
  output logic         event_ack,
  output logic         clear_overwritten,
  output logic         clear_outside,
  output logic         clear_result
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  // Word addresses (byte address bits 11:2)
  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CONTROL     = 10'h001;
  localparam logic [9:0] WORD_STATUS      = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS  = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE  = 10'h004;
  localparam logic [9:0] WORD_OVERWRITTEN = 10'h005;
  localparam logic [9:0] WORD_OUTSIDE     = 10'h006;
  localparam logic [9:0] WORD_RESULT      = 10'h007;

  // Shadow words 0x40 to 0x7F, grouped by bits 5:4
  localparam logic [1:0] GROUP_AFFINE     = 2'd0;
  localparam logic [1:0] GROUP_PHASING    = 2'd1;
  localparam logic [1:0] GROUP_CROSSTALK  = 2'd2;
  localparam logic [1:0] GROUP_QUALITY    = 2'd3;

  localparam logic [31:0] BLOCK_ID        = 32'h0C1E_0200;

  // ---------------------------------------------------------------------------
  // Register state
  // ---------------------------------------------------------------------------

  logic [17:0] affine_a;
  logic [17:0] affine_b;
  logic [17:0] affine_c;
  logic [17:0] affine_d;
  logic [17:0] affine_tx;
  logic [19:0] affine_ty;
  logic [11:0] tile_height;
  logic [15:0] k1 [4];
  logic [15:0] k2 [4];
  logic [15:0] k3 [4];
  logic [15:0] crosstalk [16];
  logic [21:0] quality [16];

  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic        lock_seen;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  function automatic logic is_shadow_word(input logic [9:0] word);
    logic mapped;
    mapped = 1'b0;
    if (word[9:6] == 4'd1) begin
      case (word[5:4])
        GROUP_AFFINE:    mapped = word[3:0] <= 4'd6;
        GROUP_PHASING:   mapped = word[3:2] != 2'd3;
        GROUP_CROSSTALK: mapped = 1'b1;
        GROUP_QUALITY:   mapped = 1'b1;
      endcase
    end
    return mapped;
  endfunction

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  logic        aw_held;
  logic        w_held;
  logic [9:0]  held_word;
  logic [21:0] held_data;
  logic [2:0]  held_strobe;

  logic        aw_fire;
  logic        w_fire;
  logic        write_go;
  logic [9:0]  write_word;
  logic [21:0] write_data;
  logic [2:0]  write_strobe;
  logic [21:0] write_mask;
  logic        write_control;
  logic        write_shadow;
  logic        write_error;
  logic        write_okay;
  logic        write_affine;
  logic        write_phasing;
  logic        write_crosstalk;
  logic        write_quality;
  logic        write_slverr;
  logic        bvalid_next;
  logic        aw_held_next;
  logic        w_held_next;
  logic        aw_clear;
  logic        w_clear;
  logic        b_clear;

  assign aw_fire = s_axil_awvalid & s_axil_awready;
  assign w_fire  = s_axil_wvalid & s_axil_wready;

  // Address and data may come in either order. The write takes effect on the
  // edge that completes the pair.
  assign write_go     = (aw_held | aw_fire) & (w_held | w_fire);
  assign write_word   = aw_held ? held_word : s_axil_awaddr[11:2];
  assign write_data   = w_held ? held_data : s_axil_wdata[21:0];
  assign write_strobe = w_held ? held_strobe : s_axil_wstrb[2:0];
  assign write_mask   = {{6{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  assign write_control = write_word[9:3] == 7'd0;
  assign write_shadow  = is_shadow_word(write_word);
  assign write_error   = ~write_control & ~(write_shadow & ~core_lock);
  assign write_okay    = write_go & ~write_error;

  assign write_affine    = write_okay & write_shadow & (write_word[5:4] == GROUP_AFFINE);
  assign write_phasing   = write_okay & write_shadow & (write_word[5:4] == GROUP_PHASING);
  assign write_crosstalk = write_okay & write_shadow & (write_word[5:4] == GROUP_CROSSTALK);
  assign write_quality   = write_okay & write_shadow & (write_word[5:4] == GROUP_QUALITY);

  assign aw_held_next = (aw_held | aw_fire) & ~write_go;
  assign w_held_next  = (w_held | w_fire) & ~write_go;
  assign bvalid_next  = write_go | (s_axil_bvalid & ~s_axil_bready);

  cie_reset_stage u_aw_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .clear       (aw_clear)
  );

  cie_reset_stage u_w_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .clear       (w_clear)
  );

  cie_reset_stage u_b_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .clear       (b_clear)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held        <= 1'b0;
      w_held         <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      write_slverr   <= 1'b0;
    end else begin
      aw_held        <= aw_held_next;
      w_held         <= w_held_next;
      s_axil_awready <= ~aw_held_next & ~bvalid_next & ~aw_clear;
      s_axil_wready  <= ~w_held_next & ~bvalid_next & ~w_clear;
      s_axil_bvalid  <= bvalid_next & ~b_clear;
      if (write_go) begin
        write_slverr <= write_error;
      end
    end
  end

  // Responses are OKAY (00) or SLVERR (10)
  assign s_axil_bresp = {write_slverr, 1'b0};

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      held_word <= s_axil_awaddr[11:2];
    end
    if (w_fire) begin
      held_data   <= s_axil_wdata[21:0];
      held_strobe <= s_axil_wstrb[2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow set
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      affine_a    <= 18'h10000;
      affine_b    <= '0;
      affine_c    <= '0;
      affine_d    <= 18'h10000;
      affine_tx   <= '0;
      affine_ty   <= '0;
      tile_height <= 12'd1024;
    end else if (write_affine) begin
      case (write_word[2:0])
        3'd0:    affine_a    <= (affine_a & ~write_mask[17:0]) | (write_data[17:0] & write_mask[17:0]);
        3'd1:    affine_b    <= (affine_b & ~write_mask[17:0]) | (write_data[17:0] & write_mask[17:0]);
        3'd2:    affine_c    <= (affine_c & ~write_mask[17:0]) | (write_data[17:0] & write_mask[17:0]);
        3'd3:    affine_d    <= (affine_d & ~write_mask[17:0]) | (write_data[17:0] & write_mask[17:0]);
        3'd4:    affine_tx   <= (affine_tx & ~write_mask[17:0]) | (write_data[17:0] & write_mask[17:0]);
        3'd5:    affine_ty   <= (affine_ty & ~write_mask[19:0]) | (write_data[19:0] & write_mask[19:0]);
        default: tile_height <= (tile_height & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 4; c++) begin
        k1[c] <= 16'h4000;
        k2[c] <= '0;
        k3[c] <= '0;
      end
    end else if (write_phasing) begin
      for (int c = 0; c < 4; c++) begin
        if (write_word[1:0] == 2'(c)) begin
          case (write_word[3:2])
            2'd0:    k1[c] <= (k1[c] & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
            2'd1:    k2[c] <= (k2[c] & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
            default: k3[c] <= (k3[c] & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
          endcase
        end
      end
    end
  end

  // Identity matrix at reset: 1.0 is 0x2000 with 13 fraction bits
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < 16; e++) begin
        crosstalk[e] <= (e % 5 == 0) ? 16'h2000 : 16'h0000;
      end
    end else if (write_crosstalk) begin
      for (int e = 0; e < 16; e++) begin
        if (write_word[3:0] == 4'(e)) begin
          crosstalk[e] <= (crosstalk[e] & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 16; i++) begin
        quality[i] <= '0;
      end
    end else if (write_quality) begin
      for (int i = 0; i < 16; i++) begin
        if (write_word[3:0] == 4'(i)) begin
          quality[i] <= (quality[i] & ~write_mask[21:0]) | (write_data[21:0] & write_mask[21:0]);
        end
      end
    end
  end

  assign shadow_a      = affine_a;
  assign shadow_b      = affine_b;
  assign shadow_c      = affine_c;
  assign shadow_d      = affine_d;
  assign shadow_tx     = affine_tx;
  assign shadow_ty     = affine_ty;
  assign shadow_height = tile_height;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      shadow_k1[16*c +: 16] = k1[c];
      shadow_k2[16*c +: 16] = k2[c];
      shadow_k3[16*c +: 16] = k3[c];
    end
    for (int e = 0; e < 16; e++) begin
      shadow_m[16*e +: 16] = crosstalk[e];
    end
    for (int i = 0; i < 16; i++) begin
      shadow_quality[22*i +: 22] = quality[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Commit request
  // ---------------------------------------------------------------------------

  logic commit_write;

  assign commit_write = write_okay & (write_word == WORD_CONTROL) & write_strobe[0] & write_data[0];

  // A request is dropped by a core reset and retired once the lock is seen.
  // A COMMIT write while locked or pending changes nothing.
  always_ff @(posedge clk) begin
    if (rst || core_in_reset || core_lock) begin
      commit_request <= 1'b0;
    end else if (commit_write) begin
      commit_request <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  logic [3:0] irq_events;
  logic [3:0] irq_clear;
  logic [3:0] irq_status_next;
  logic [3:0] irq_enable_next;

  // A lock released by a core reset raises no commit-done status. The core
  // clears the lock on the edge where core_in_reset rises.
  assign irq_events[0] = lock_seen & ~core_lock & ~core_in_reset;
  assign irq_events[1] = overwritten_flag;
  assign irq_events[2] = framing_flag;
  // Set in every clock in which an event counter holds its saturated value
  assign irq_events[3] = (&overwritten_count) | (&outside_count);

  assign irq_clear       = (write_okay && write_word == WORD_IRQ_STATUS && write_strobe[0]) ? write_data[3:0] : 4'b0000;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_events;
  assign irq_enable_next = (write_okay && write_word == WORD_IRQ_ENABLE && write_strobe[0]) ? write_data[3:0] : irq_enable;

  // irq follows the status and enable of the same edge
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_enable <= '0;
      lock_seen  <= 1'b0;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      lock_seen  <= core_lock;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // The flags are dropped while this domain is in reset
  always_ff @(posedge clk) begin
    event_ack <= rst | overwritten_flag | framing_flag;
  end

  // ---------------------------------------------------------------------------
  // Counter clears
  // ---------------------------------------------------------------------------

  // Any write to a counter clears it, whatever its data and strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_overwritten <= 1'b0;
      clear_outside     <= 1'b0;
      clear_result      <= 1'b0;
    end else begin
      clear_overwritten <= write_okay & (write_word == WORD_OVERWRITTEN);
      clear_outside     <= write_okay & (write_word == WORD_OUTSIDE);
      clear_result      <= write_okay & (write_word == WORD_RESULT);
    end
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  logic        ar_fire;
  logic        read_slverr;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        ar_clear;
  logic        r_clear;

  assign ar_fire   = s_axil_arvalid & s_axil_arready;
  assign read_word = s_axil_araddr[11:2];

  always_comb begin
    read_value  = '0;
    read_mapped = (read_word[9:3] == 7'd0) | is_shadow_word(read_word);
    if (read_word[9:3] == 7'd0) begin
      case (read_word)
        WORD_ID:          read_value = BLOCK_ID;
        WORD_CONTROL:     read_value = {31'd0, commit_request & ~core_lock};
        WORD_STATUS:      read_value = {28'd0, core_in_reset, bist_running, core_lock, commit_request & ~core_lock};
        WORD_IRQ_STATUS:  read_value = {28'd0, irq_status};
        WORD_IRQ_ENABLE:  read_value = {28'd0, irq_enable};
        WORD_OVERWRITTEN: read_value = {16'd0, overwritten_count};
        WORD_OUTSIDE:     read_value = {16'd0, outside_count};
        default:          read_value = result_count;
      endcase
    end else begin
      case (read_word[5:4])
        GROUP_AFFINE: begin
          case (read_word[2:0])
            3'd0:    read_value = {14'd0, affine_a};
            3'd1:    read_value = {14'd0, affine_b};
            3'd2:    read_value = {14'd0, affine_c};
            3'd3:    read_value = {14'd0, affine_d};
            3'd4:    read_value = {14'd0, affine_tx};
            3'd5:    read_value = {12'd0, affine_ty};
            default: read_value = {20'd0, tile_height};
          endcase
        end
        GROUP_PHASING: begin
          case (read_word[3:2])
            2'd0:    read_value = {16'd0, k1[read_word[1:0]]};
            2'd1:    read_value = {16'd0, k2[read_word[1:0]]};
            default: read_value = {16'd0, k3[read_word[1:0]]};
          endcase
        end
        GROUP_CROSSTALK: read_value = {16'd0, crosstalk[read_word[3:0]]};
        default:         read_value = {10'd0, quality[read_word[3:0]]};
      endcase
    end
  end

  assign s_axil_rresp = {read_slverr, 1'b0};

  cie_reset_stage u_ar_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .clear       (ar_clear)
  );

  cie_reset_stage u_r_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .clear       (r_clear)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
      read_slverr    <= 1'b0;
      s_axil_rdata   <= '0;
    end else if (ar_fire) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= ~r_clear;
      read_slverr    <= ~read_mapped;
      s_axil_rdata   <= read_mapped ? read_value : 32'd0;
    end else if (s_axil_rvalid && s_axil_rready) begin
      s_axil_arready <= ~ar_clear;
      s_axil_rvalid  <= 1'b0;
    end else if (!s_axil_rvalid) begin
      s_axil_arready <= ~ar_clear;
    end else if (r_clear) begin
      s_axil_rvalid  <= 1'b0;
    end
  end

endmodule
