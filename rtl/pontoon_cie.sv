// =============================================================================
// pontoon_cie.sv    Pontoon-CIE cluster intensity extractor top level
// =============================================================================

module pontoon_cie #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,

  input  logic [127:0] s_axis_pix_tdata,
  input  logic         s_axis_pix_tvalid,
  input  logic         s_axis_pix_tlast,
  input  logic         s_axis_pix_tuser,
  output logic         s_axis_pix_tready,

  input  logic [191:0] s_axis_rec_tdata,
  input  logic         s_axis_rec_tvalid,
  input  logic         s_axis_rec_tlast,
  output logic         s_axis_rec_tready,

  output logic [191:0] m_axis_res_tdata,
  output logic         m_axis_res_tvalid,
  output logic         m_axis_res_tlast,
  input  logic         m_axis_res_tready,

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

  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         jtag_trst_n
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic [3:0] core_clk_group;
  logic       lite_clk_group;
  logic       core_rst;
  logic       lite_rst;

  cie_clock_unit u_clocks (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .core_clk_group (core_clk_group),
    .lite_clk_group (lite_clk_group)
  );

  cie_reset_sync u_core_rst (
    .clk       (core_clk_group[3]),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  cie_reset_sync u_lite_rst (
    .clk       (lite_clk_group),
    .rst_n     (lite_rst_n),
    .test_mode (test_mode),
    .rst       (lite_rst)
  );

  // Chains are stitched in the layout, which drives scan_out from the last
  // flip-flop of each chain and reads scan_in there.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Shared control
  // ---------------------------------------------------------------------------

  logic         stall;
  logic         bist_running;
  logic         bist_en;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_wdata;
  logic         bist_cmp;
  logic         bist_exp;
  logic         bist_clear;
  logic [10:0]  bist_fail;

  logic [17:0]  shadow_a;
  logic [17:0]  shadow_b;
  logic [17:0]  shadow_c;
  logic [17:0]  shadow_d;
  logic [17:0]  shadow_tx;
  logic [19:0]  shadow_ty;
  logic [11:0]  shadow_height;
  logic [63:0]  shadow_k1;
  logic [63:0]  shadow_k2;
  logic [63:0]  shadow_k3;
  logic [255:0] shadow_m;
  logic [351:0] shadow_quality;

  logic         commit_request;
  logic         commit_pending;
  logic         commit_take;
  logic         quality_loaded;
  logic         core_lock;
  logic         core_in_reset;

  logic         event_overwritten;
  logic         event_outside;
  logic         event_framing;
  logic         event_result;

  // ---------------------------------------------------------------------------
  // Pixel writer and row buffer (group 0)
  // ---------------------------------------------------------------------------

  logic [15:0]  pace_limit;
  logic [15:0]  guard_limit;
  logic [15:0]  rows_ended;
  logic         row_ending;
  logic         row_idle;
  logic         row_closing;
  logic [15:0]  rows_complete;
  logic         row_started;
  logic         write_enable;
  logic [1:0]   write_slot;
  logic [7:0]   write_addr;
  logic [63:0]  write_even;
  logic [63:0]  write_odd;

  logic         read_valid;
  logic [1:0]   read_top_slot;
  logic [1:0]   read_bottom_slot;
  logic [7:0]   read_even_addr;
  logic [7:0]   read_odd_addr;

  logic         nb_valid;
  logic [63:0]  nb_top_even;
  logic [63:0]  nb_top_odd;
  logic [63:0]  nb_bottom_even;
  logic [63:0]  nb_bottom_odd;

  cie_pixel_writer #(
    .LANES (LANES)
  ) u_pix (
    .clk               (core_clk_group[0]),
    .rst               (core_rst),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .bist_running      (bist_running),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .s_axis_pix_tready (s_axis_pix_tready),
    .pace_limit        (pace_limit),
    .guard_limit       (guard_limit),
    .rows_ended        (rows_ended),
    .row_ending        (row_ending),
    .row_idle          (row_idle),
    .row_closing       (row_closing),
    .rows_complete     (rows_complete),
    .row_started       (row_started),
    .write_enable      (write_enable),
    .write_slot        (write_slot),
    .write_addr        (write_addr),
    .write_even        (write_even),
    .write_odd         (write_odd),
    .event_framing     (event_framing)
  );

  cie_row_buffer u_rowbuf (
    .clk              (core_clk_group[0]),
    .rst              (core_rst),
    .test_mode        (test_mode),
    .stall            (stall),
    .write_enable     (write_enable),
    .write_slot       (write_slot),
    .write_addr       (write_addr),
    .write_even       (write_even),
    .write_odd        (write_odd),
    .read_valid       (read_valid),
    .read_top_slot    (read_top_slot),
    .read_bottom_slot (read_bottom_slot),
    .read_even_addr   (read_even_addr),
    .read_odd_addr    (read_odd_addr),
    .nb_valid         (nb_valid),
    .nb_top_even      (nb_top_even),
    .nb_top_odd       (nb_top_odd),
    .nb_bottom_even   (nb_bottom_even),
    .nb_bottom_odd    (nb_bottom_odd),
    .bist_en          (bist_en),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .bist_cmp         (bist_cmp),
    .bist_exp         (bist_exp),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[7:0])
  );

  // ---------------------------------------------------------------------------
  // Record input (group 0), queue, registration and issue (group 1)
  // ---------------------------------------------------------------------------

  logic         issued;
  logic [17:0]  entry_c;
  logic [17:0]  entry_d;
  logic [19:0]  entry_ty;
  logic [11:0]  entry_height;
  logic         queue_write;
  logic [191:0] queue_data;
  logic         record_valid;
  logic [191:0] record_data;
  logic         record_ready;
  logic         record_set_load;

  logic         cluster_valid;
  logic         cluster_take;
  logic         cluster_outside;
  logic [15:0]  cluster_top;
  logic [15:0]  cluster_bottom;
  logic [15:0]  cluster_next_base;
  logic [8:0]   cluster_column;
  logic [6:0]   cluster_x_fraction;
  logic [6:0]   cluster_y_fraction;
  logic [54:0]  cluster_info;
  logic [63:0]  cluster_observed;
  logic [63:0]  cluster_corrected;
  logic         cluster_observed_missing;
  logic         cluster_last;
  logic         cluster_new_set;
  logic         cluster_set_load;

  logic [14:0]  nb_weight_top_even;
  logic [14:0]  nb_weight_top_odd;
  logic [14:0]  nb_weight_bottom_even;
  logic [14:0]  nb_weight_bottom_odd;
  logic [135:0] nb_partial;
  logic [54:0]  nb_info;
  logic         nb_prev_missing;
  logic         nb_s_missing;
  logic         nb_last;
  logic         nb_new_set;

  cie_record_input u_recin (
    .clk               (core_clk_group[0]),
    .rst               (core_rst),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .bist_running      (bist_running),
    .s_axis_rec_tdata  (s_axis_rec_tdata),
    .s_axis_rec_tvalid (s_axis_rec_tvalid),
    .s_axis_rec_tlast  (s_axis_rec_tlast),
    .s_axis_rec_tready (s_axis_rec_tready),
    .shadow_c          (shadow_c),
    .shadow_d          (shadow_d),
    .shadow_ty         (shadow_ty),
    .shadow_height     (shadow_height),
    .commit_pending    (commit_pending),
    .commit_take       (commit_take),
    .entry_c           (entry_c),
    .entry_d           (entry_d),
    .entry_ty          (entry_ty),
    .entry_height      (entry_height),
    .rows_ended        (rows_ended),
    .row_ending        (row_ending),
    .issued            (issued),
    .pace_limit        (pace_limit),
    .queue_write       (queue_write),
    .queue_data        (queue_data)
  );

  cie_record_queue u_recq (
    .clk             (core_clk_group[1]),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .queue_write     (queue_write),
    .queue_data      (queue_data),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_ready    (record_ready),
    .record_set_load (record_set_load),
    .bist_en         (bist_en),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_cmp        (bist_cmp),
    .bist_exp        (bist_exp),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[10:8])
  );

  cie_registration u_regn (
    .clk                       (core_clk_group[1]),
    .rst                       (core_rst),
    .scan_en                   (scan_en),
    .shadow_a                  (shadow_a),
    .shadow_b                  (shadow_b),
    .shadow_tx                 (shadow_tx),
    .entry_c                   (entry_c),
    .entry_d                   (entry_d),
    .entry_ty                  (entry_ty),
    .entry_height              (entry_height),
    .record_valid              (record_valid),
    .record_data               (record_data),
    .record_set_load           (record_set_load),
    .record_ready              (record_ready),
    .cluster_valid             (cluster_valid),
    .cluster_take              (cluster_take),
    .cluster_outside           (cluster_outside),
    .cluster_top               (cluster_top),
    .cluster_bottom            (cluster_bottom),
    .cluster_next_base         (cluster_next_base),
    .cluster_column            (cluster_column),
    .cluster_x_fraction        (cluster_x_fraction),
    .cluster_y_fraction        (cluster_y_fraction),
    .cluster_info              (cluster_info),
    .cluster_observed          (cluster_observed),
    .cluster_corrected         (cluster_corrected),
    .cluster_observed_missing  (cluster_observed_missing),
    .cluster_last              (cluster_last),
    .cluster_new_set           (cluster_new_set),
    .cluster_set_load          (cluster_set_load)
  );

  cie_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk                       (core_clk_group[1]),
    .rst                       (core_rst),
    .scan_en                   (scan_en),
    .stall                     (stall),
    .shadow_k1                 (shadow_k1),
    .shadow_k2                 (shadow_k2),
    .rows_complete             (rows_complete),
    .row_started               (row_started),
    .rows_ended                (rows_ended),
    .row_idle                  (row_idle),
    .row_closing               (row_closing),
    .writer_ready              (s_axis_pix_tready),
    .cluster_valid             (cluster_valid),
    .cluster_take              (cluster_take),
    .cluster_outside           (cluster_outside),
    .cluster_top               (cluster_top),
    .cluster_bottom            (cluster_bottom),
    .cluster_next_base         (cluster_next_base),
    .cluster_column            (cluster_column),
    .cluster_x_fraction        (cluster_x_fraction),
    .cluster_y_fraction        (cluster_y_fraction),
    .cluster_info              (cluster_info),
    .cluster_observed          (cluster_observed),
    .cluster_corrected         (cluster_corrected),
    .cluster_observed_missing  (cluster_observed_missing),
    .cluster_last              (cluster_last),
    .cluster_new_set           (cluster_new_set),
    .cluster_set_load          (cluster_set_load),
    .issued                    (issued),
    .guard_limit               (guard_limit),
    .event_overwritten         (event_overwritten),
    .event_outside             (event_outside),
    .read_valid                (read_valid),
    .read_top_slot             (read_top_slot),
    .read_bottom_slot          (read_bottom_slot),
    .read_even_addr            (read_even_addr),
    .read_odd_addr             (read_odd_addr),
    .nb_weight_top_even        (nb_weight_top_even),
    .nb_weight_top_odd         (nb_weight_top_odd),
    .nb_weight_bottom_even     (nb_weight_bottom_even),
    .nb_weight_bottom_odd      (nb_weight_bottom_odd),
    .nb_partial                (nb_partial),
    .nb_info                   (nb_info),
    .nb_prev_missing           (nb_prev_missing),
    .nb_s_missing              (nb_s_missing),
    .nb_last                   (nb_last),
    .nb_new_set                (nb_new_set)
  );

  // ---------------------------------------------------------------------------
  // Gather (group 0) and crosstalk (group 2)
  // ---------------------------------------------------------------------------

  logic                raw_valid;
  logic [119:0]        raw_intensity;
  logic [135:0]        raw_partial;
  logic [54:0]         raw_info;
  logic                raw_prev_missing;
  logic                raw_s_missing;
  logic                raw_last;
  logic                raw_new_set;
  logic                raw_set_load;

  logic                observed_valid;
  logic                observed_pass;
  logic [16*LANES-1:0] observed_lane;
  logic [135:0]        observed_partial;
  logic [54:0]         observed_info;
  logic                observed_prev_missing;
  logic                observed_s_missing;
  logic                observed_last;
  logic                observed_new_set;
  logic                observed_set_load;

  cie_gather #(
    .LANES (LANES)
  ) u_gather (
    .clk                   (core_clk_group[0]),
    .rst                   (core_rst),
    .scan_en               (scan_en),
    .stall                 (stall),
    .nb_valid              (nb_valid),
    .nb_top_even           (nb_top_even),
    .nb_top_odd            (nb_top_odd),
    .nb_bottom_even        (nb_bottom_even),
    .nb_bottom_odd         (nb_bottom_odd),
    .nb_weight_top_even    (nb_weight_top_even),
    .nb_weight_top_odd     (nb_weight_top_odd),
    .nb_weight_bottom_even (nb_weight_bottom_even),
    .nb_weight_bottom_odd  (nb_weight_bottom_odd),
    .nb_partial            (nb_partial),
    .nb_info               (nb_info),
    .nb_prev_missing       (nb_prev_missing),
    .nb_s_missing          (nb_s_missing),
    .nb_last               (nb_last),
    .nb_new_set            (nb_new_set),
    .raw_valid             (raw_valid),
    .raw_intensity         (raw_intensity),
    .raw_partial           (raw_partial),
    .raw_info              (raw_info),
    .raw_prev_missing      (raw_prev_missing),
    .raw_s_missing         (raw_s_missing),
    .raw_last              (raw_last),
    .raw_new_set           (raw_new_set),
    .raw_set_load          (raw_set_load)
  );

  cie_crosstalk #(
    .LANES (LANES)
  ) u_xtalk (
    .clk                   (core_clk_group[2]),
    .rst                   (core_rst),
    .scan_en               (scan_en),
    .stall                 (stall),
    .raw_valid             (raw_valid),
    .raw_intensity         (raw_intensity),
    .raw_partial           (raw_partial),
    .raw_info              (raw_info),
    .raw_prev_missing      (raw_prev_missing),
    .raw_s_missing         (raw_s_missing),
    .raw_last              (raw_last),
    .raw_new_set           (raw_new_set),
    .raw_set_load          (raw_set_load),
    .shadow_m              (shadow_m),
    .observed_valid        (observed_valid),
    .observed_pass         (observed_pass),
    .observed_lane         (observed_lane),
    .observed_partial      (observed_partial),
    .observed_info         (observed_info),
    .observed_prev_missing (observed_prev_missing),
    .observed_s_missing    (observed_s_missing),
    .observed_last         (observed_last),
    .observed_new_set      (observed_new_set),
    .observed_set_load     (observed_set_load)
  );

  // ---------------------------------------------------------------------------
  // Phasing and result output (group 2), base call (group 3)
  // ---------------------------------------------------------------------------

  logic         phased_valid;
  logic [63:0]  phased_observed;
  logic [63:0]  phased_corrected;
  logic [54:0]  phased_info;
  logic         phased_last;
  logic         phased_new_set;

  logic         call_valid;
  logic [191:0] call_data;
  logic         call_last;

  cie_phasing #(
    .LANES (LANES)
  ) u_phase (
    .clk                   (core_clk_group[2]),
    .rst                   (core_rst),
    .scan_en               (scan_en),
    .stall                 (stall),
    .observed_valid        (observed_valid),
    .observed_pass         (observed_pass),
    .observed_lane         (observed_lane),
    .observed_partial      (observed_partial),
    .observed_info         (observed_info),
    .observed_prev_missing (observed_prev_missing),
    .observed_s_missing    (observed_s_missing),
    .observed_last         (observed_last),
    .observed_new_set      (observed_new_set),
    .observed_set_load     (observed_set_load),
    .shadow_k3             (shadow_k3),
    .phased_valid          (phased_valid),
    .phased_observed       (phased_observed),
    .phased_corrected      (phased_corrected),
    .phased_info           (phased_info),
    .phased_last           (phased_last),
    .phased_new_set        (phased_new_set)
  );

  cie_base_call u_call (
    .clk              (core_clk_group[3]),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .stall            (stall),
    .phased_valid     (phased_valid),
    .phased_observed  (phased_observed),
    .phased_corrected (phased_corrected),
    .phased_info      (phased_info),
    .phased_last      (phased_last),
    .phased_new_set   (phased_new_set),
    .shadow_quality   (shadow_quality),
    .quality_loaded   (quality_loaded),
    .call_valid       (call_valid),
    .call_data        (call_data),
    .call_last        (call_last)
  );

  cie_result_output #(
    .LANES (LANES)
  ) u_out (
    .clk               (core_clk_group[2]),
    .rst               (core_rst),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .call_valid        (call_valid),
    .call_data         (call_data),
    .call_last         (call_last),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .m_axis_res_tready (m_axis_res_tready),
    .stall             (stall),
    .event_result      (event_result)
  );

  // ---------------------------------------------------------------------------
  // Registers (lite) and core status (group 1)
  // ---------------------------------------------------------------------------

  logic [15:0] overwritten_count;
  logic [15:0] outside_count;
  logic [31:0] result_count;
  logic        overwritten_flag;
  logic        framing_flag;
  logic        event_ack;
  logic        clear_overwritten;
  logic        clear_outside;
  logic        clear_result;

  cie_lite_regs u_regs (
    .clk               (lite_clk_group),
    .rst               (lite_rst),
    .rst_n             (lite_rst_n),
    .test_mode         (test_mode),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .shadow_a          (shadow_a),
    .shadow_b          (shadow_b),
    .shadow_c          (shadow_c),
    .shadow_d          (shadow_d),
    .shadow_tx         (shadow_tx),
    .shadow_ty         (shadow_ty),
    .shadow_height     (shadow_height),
    .shadow_k1         (shadow_k1),
    .shadow_k2         (shadow_k2),
    .shadow_k3         (shadow_k3),
    .shadow_m          (shadow_m),
    .shadow_quality    (shadow_quality),
    .commit_request    (commit_request),
    .core_lock         (core_lock),
    .core_in_reset     (core_in_reset),
    .bist_running      (bist_running),
    .overwritten_count (overwritten_count),
    .outside_count     (outside_count),
    .result_count      (result_count),
    .overwritten_flag  (overwritten_flag),
    .framing_flag      (framing_flag),
    .event_ack         (event_ack),
    .clear_overwritten (clear_overwritten),
    .clear_outside     (clear_outside),
    .clear_result      (clear_result)
  );

  cie_core_status u_status (
    .clk               (core_clk_group[1]),
    .rst               (core_rst),
    .commit_request    (commit_request),
    .commit_take       (commit_take),
    .quality_loaded    (quality_loaded),
    .commit_pending    (commit_pending),
    .core_lock         (core_lock),
    .core_in_reset     (core_in_reset),
    .event_overwritten (event_overwritten),
    .event_outside     (event_outside),
    .event_framing     (event_framing),
    .event_result      (event_result),
    .event_ack         (event_ack),
    .clear_overwritten (clear_overwritten),
    .clear_outside     (clear_outside),
    .clear_result      (clear_result),
    .overwritten_count (overwritten_count),
    .outside_count     (outside_count),
    .result_count      (result_count),
    .overwritten_flag  (overwritten_flag),
    .framing_flag      (framing_flag)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST and test access port
  // ---------------------------------------------------------------------------

  logic        bist_start;
  logic        bist_done;
  logic        bist_failed;
  logic [10:0] bist_fail_mask;

  cie_mbist u_bist (
    .clk        (core_clk_group[2]),
    .rst        (core_rst),
    .start      (bist_start),
    .running    (bist_running),
    .done       (bist_done),
    .fail       (bist_failed),
    .fail_mask  (bist_fail_mask),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  cie_tap u_tap (
    .jtag_tck       (jtag_tck),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_trst_n    (jtag_trst_n),
    .jtag_tdo       (jtag_tdo),
    .core_clk       (core_clk_group[2]),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_failed),
    .bist_fail_mask (bist_fail_mask)
  );

endmodule
