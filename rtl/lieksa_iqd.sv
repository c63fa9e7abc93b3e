// ============================================================================
// lieksa_iqd.sv     image-quality self-diagnosis block, top level
// ============================================================================

module lieksa_iqd #(
  parameter int ORIENTATIONS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [31:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        pix_eof,
  input  logic [2:0]  pix_cam,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,

  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // The two low address bits are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  input  logic        scan_en,
  // The chains are stitched after placement, so the RTL leaves scan_in
  // unread and ties scan_out low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  import iqd_pkg::*;
  import iqd_reg_pkg::*;

  // ==========================================================================
  // Elaboration checks
  // ==========================================================================

  if (ORIENTATIONS < 2 || ORIENTATIONS > 6) begin : g_orientations_illegal
    $error("ORIENTATIONS must lie between 2 and 6");
  end

  if (acc_bits(ORIENTATIONS) > ACC_WORD) begin : g_accumulator_too_wide
    $error("accumulator word exceeds the three accumulator macros");
  end

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic core_rst_n;
  logic core_in_reset;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // The register block reads the core reset one edge late, so a commit that
  // the shadow sets dropped at the end of a core reset also clears
  // COMMIT_PENDING. The copy is placed near the register block.
  always_ff @(posedge clk) begin
    core_in_reset <= ~core_rst_n;
  end

  // ==========================================================================
  // Shared signals
  // ==========================================================================

  iqd_params_t [2:0] params;
  logic [1:0]        sof_set;
  logic              sof_take;
  logic              frame_active;
  logic [1:0]        frame_set;
  logic              core_ready;

  logic [31:0]       dp_data;
  logic [9:0]        dp_group;
  logic [1:0]        dp_slot;
  logic              dp_eol;
  iqd_tag_t          dp_tag;

  iqd_tag_t                                out_tag;
  logic [ORIENTATIONS-1:0][3:0][E_BITS-1:0] out_eh;
  logic [ORIENTATIONS-1:0][3:0][E_BITS-1:0] out_em;
  logic [3:0][7:0]                         out_centre;
  logic [3:0]                              out_lowgrad;
  logic [3:0]                              out_clip_hi;
  logic [3:0]                              out_clip_lo;

  logic                  acc_rd_req;
  logic [4:0]            acc_rd_addr;
  logic                  acc_rd_grant;
  logic [ACC_WORD-1:0]   acc_rd_data;
  logic                  job_valid;
  logic                  job_abort;
  logic                  job_last;
  logic                  job_buf;
  logic [3:0]            job_ty;
  iqd_ctx_t              job_ctx;
  logic                  job_done;
  logic [1:0]            buf_set_valid;
  logic [1:0]            buf_waiting;
  logic [1:0][1:0]       buf_set;

  logic              ev_stray;
  logic              ev_frame_done;
  logic              ev_frame_error;
  logic              ev_region;
  logic              ev_overflow;
  logic              ev_loss;
  logic              ev_abort_loss;
  logic              ev_commit_taken;
  logic [EVENTS-1:0] events;
  logic [EVENTS-1:0] events_held;

  iqd_params_t       staging;
  logic              commit_toggle;
  logic              axi_in_reset;

  // ==========================================================================
  // Pixel stream and datapath
  // ==========================================================================

  iqd_ingest u_ingest (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (rst_n),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_data     (pix_data),
    .pix_sof      (pix_sof),
    .pix_eol      (pix_eol),
    .pix_eof      (pix_eof),
    .pix_cam      (pix_cam),
    .core_ready   (core_ready),
    .params       (params),
    .sof_set      (sof_set),
    .sof_take     (sof_take),
    .frame_active (frame_active),
    .frame_set    (frame_set),
    .dp_data      (dp_data),
    .dp_group     (dp_group),
    .dp_slot      (dp_slot),
    .dp_eol       (dp_eol),
    .dp_tag       (dp_tag),
    .ev_stray     (ev_stray)
  );

  iqd_datapath #(
    .ORIENTATIONS (ORIENTATIONS)
  ) u_datapath (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dp_data      (dp_data),
    .dp_group     (dp_group),
    .dp_slot      (dp_slot),
    .dp_eol       (dp_eol),
    .dp_tag       (dp_tag),
    .params       (params),
    .out_tag      (out_tag),
    .out_eh       (out_eh),
    .out_em       (out_em),
    .out_centre   (out_centre),
    .out_lowgrad  (out_lowgrad),
    .out_clip_hi  (out_clip_hi),
    .out_clip_lo  (out_clip_lo)
  );

  iqd_tile_accum #(
    .ORIENTATIONS (ORIENTATIONS)
  ) u_tile_accum (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .out_tag       (out_tag),
    .out_eh        (out_eh),
    .out_em        (out_em),
    .out_centre    (out_centre),
    .out_lowgrad   (out_lowgrad),
    .out_clip_hi   (out_clip_hi),
    .out_clip_lo   (out_clip_lo),
    .acc_rd_req    (acc_rd_req),
    .acc_rd_addr   (acc_rd_addr),
    .job_done      (job_done),
    .acc_rd_grant  (acc_rd_grant),
    .acc_rd_data   (acc_rd_data),
    .job_valid     (job_valid),
    .job_abort     (job_abort),
    .job_last      (job_last),
    .job_buf       (job_buf),
    .job_ty        (job_ty),
    .job_ctx       (job_ctx),
    .buf_set_valid (buf_set_valid),
    .buf_waiting   (buf_waiting),
    .buf_set       (buf_set),
    .ev_abort_loss (ev_abort_loss)
  );

  // ==========================================================================
  // Classification and reports
  // ==========================================================================

  logic        cluster_ready;
  logic        tile_valid;
  logic [3:0]  tile_tx;
  logic [3:0]  tile_ty;
  logic [3:0]  tile_class;
  logic        tile_row_end;
  logic        tile_frame_end;
  logic        tile_abort;
  iqd_ctx_t    tile_ctx;
  logic        word_valid;
  logic        word_summary;
  logic [63:0] word_data;

  iqd_classifier #(
    .ORIENTATIONS (ORIENTATIONS)
  ) u_classifier (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .params         (params),
    .job_valid      (job_valid),
    .job_abort      (job_abort),
    .job_last       (job_last),
    .job_buf        (job_buf),
    .job_ty         (job_ty),
    .job_ctx        (job_ctx),
    .acc_rd_grant   (acc_rd_grant),
    .acc_rd_data    (acc_rd_data),
    .core_ready     (core_ready),
    .acc_rd_req     (acc_rd_req),
    .acc_rd_addr    (acc_rd_addr),
    .job_done       (job_done),
    .cluster_ready  (cluster_ready),
    .tile_valid     (tile_valid),
    .tile_tx        (tile_tx),
    .tile_ty        (tile_ty),
    .tile_class     (tile_class),
    .tile_row_end   (tile_row_end),
    .tile_frame_end (tile_frame_end),
    .tile_abort     (tile_abort),
    .tile_ctx       (tile_ctx)
  );

  iqd_cluster u_cluster (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_valid     (tile_valid),
    .tile_tx        (tile_tx),
    .tile_ty        (tile_ty),
    .tile_class     (tile_class),
    .tile_row_end   (tile_row_end),
    .tile_frame_end (tile_frame_end),
    .tile_abort     (tile_abort),
    .tile_ctx       (tile_ctx),
    .cluster_ready  (cluster_ready),
    .word_valid     (word_valid),
    .word_summary   (word_summary),
    .word_data      (word_data),
    .ev_frame_done  (ev_frame_done),
    .ev_frame_error (ev_frame_error),
    .ev_region      (ev_region),
    .ev_overflow    (ev_overflow)
  );

  iqd_report_queue u_report_queue (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (rst_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .word_summary (word_summary),
    .word_data    (word_data),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_data     (rpt_data),
    .ev_loss      (ev_loss)
  );

  // ==========================================================================
  // Parameter sets and events
  // ==========================================================================

  // Sets of complete tile rows that wait for the classifier, and sets of the
  // frame in progress and of the open tile row, which an abort can discard
  logic [2:0] sets_waiting;
  logic [2:0] sets_open;

  always_comb begin
    for (int set = 0; set < 3; set++) begin
      sets_waiting[set] = (buf_waiting[0] & (buf_set[0] == 2'(set))) |
                          (buf_waiting[1] & (buf_set[1] == 2'(set)));
      sets_open[set]    = (frame_active & (frame_set == 2'(set))) |
                          (buf_set_valid[0] & ~buf_waiting[0] & (buf_set[0] == 2'(set))) |
                          (buf_set_valid[1] & ~buf_waiting[1] & (buf_set[1] == 2'(set)));
    end
  end

  iqd_shadow u_shadow (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .staging         (staging),
    .commit_toggle   (commit_toggle),
    .axi_in_reset    (axi_in_reset),
    .sof_take        (sof_take),
    .sets_waiting    (sets_waiting),
    .sets_open       (sets_open),
    .params          (params),
    .sof_set         (sof_set),
    .ev_commit_taken (ev_commit_taken)
  );

  always_comb begin
    events[EV_FRAME_DONE]   = ev_frame_done;
    events[EV_FRAME_ERROR]  = ev_frame_error;
    events[EV_REGION]       = ev_region;
    events[EV_OVERFLOW]     = ev_overflow;
    events[EV_LOSS]         = ev_loss | ev_abort_loss;
    events[EV_COMMIT_TAKEN] = ev_commit_taken;
    events[EV_STRAY]        = ev_stray;
  end

  iqd_event_stretch u_events (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .events (events),
    .held   (events_held)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================

  iqd_regs #(
    .ORIENTATIONS (ORIENTATIONS)
  ) u_regs (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr[11:2]),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr[11:2]),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .staging       (staging),
    .commit_toggle (commit_toggle),
    .axi_in_reset  (axi_in_reset),
    .events_held   (events_held),
    .core_ready    (core_ready),
    .core_in_reset (core_in_reset)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out = '0;

endmodule
