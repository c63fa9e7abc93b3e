// ============================================================================
// iqd_tile_accum.sv     tile-row accumulators, buffers and job issue
// ============================================================================

module iqd_tile_accum #(
  parameter int ORIENTATIONS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  iqd_pkg::iqd_tag_t                   out_tag,
  input  logic [ORIENTATIONS-1:0][3:0][10:0]  out_eh,
  input  logic [ORIENTATIONS-1:0][3:0][10:0]  out_em,
  input  logic [3:0][7:0]                     out_centre,
  input  logic [3:0]                          out_lowgrad,
  input  logic [3:0]                          out_clip_hi,
  input  logic [3:0]                          out_clip_lo,
  input  logic                                acc_rd_req,
  input  logic [4:0]                          acc_rd_addr,
  input  logic                                job_done,
  output logic                                acc_rd_grant,
  output logic [767:0]                        acc_rd_data,
  output logic                                job_valid,
  output logic                                job_abort,
  output logic                                job_last,
  output logic                                job_buf,
  output logic [3:0]                          job_ty,
  output iqd_pkg::iqd_ctx_t                   job_ctx,
  output logic [1:0]                          buf_set_valid,
  output logic [1:0]                          buf_waiting,
  output logic [1:0][1:0]                     buf_set,
  output logic                                ev_abort_loss
);

  import iqd_pkg::*;

  localparam int N         = ORIENTATIONS;
  localparam int WORD_BITS = acc_bits(ORIENTATIONS);

  // Tag fields that the sums and jobs use after stage 1
  typedef struct packed {
    logic       next;
    logic [3:0] tx;
    logic [1:0] sr;
    logic [3:0] ty;
    logic       row_first;
    logic       line_last;
    logic       row_done;
    logic       frame_last;
    logic       frame_error;
    logic [1:0] set;
    logic [2:0] cam;
    logic [7:0] frame;
  } stage_tag_t;

  if (acc_bits(ORIENTATIONS) > ACC_WORD) begin : g_word_check
    $error("accumulator word of %0d bits exceeds the %0d bits of the macros", acc_bits(ORIENTATIONS), ACC_WORD);
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic pipe_enable;
  logic pipe_clk;

  assign pipe_enable = out_tag.valid | s1_valid | s2_valid | s3_valid | !rst_n;

  iqd_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  logic word_load;
  logic word_clk;

  iqd_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // ==========================================================================
  // Stage 1: lane masks, squares and lane-pair sums
  // ==========================================================================

  // Pair 0 holds lanes 0 and 1, pair 1 lanes 2 and 3. Lanes 0 and 1 always
  // lie in the tag's tile column, lanes 2 and 3 in it or in the next one.
  logic [3:0]           lane_on;
  logic [3:0]           lane_lowgrad;
  logic [3:0][7:0]      lane_centre;
  logic [3:0][7:0]      lane_low_centre;
  logic [3:0][1:0]      lane_sc;

  assign lane_on      = {4{out_tag.valid}} & out_tag.lane_valid;
  assign lane_lowgrad = lane_on & out_lowgrad;
  assign lane_sc      = out_tag.lane_sc;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_centre[i]     = lane_on[i] ? out_centre[i] : 8'd0;
      lane_low_centre[i] = lane_lowgrad[i] ? out_centre[i] : 8'd0;
    end
  end

  logic                       s1_abort;
  logic [1:0]                 s1_any;
  stage_tag_t                 s1_tag;
  logic [1:0][1:0]            s1_npix;
  logic [1:0][1:0]            s1_nlg;
  logic [1:0][1:0]            s1_chi;
  logic [1:0][1:0]            s1_clo;
  logic [1:0][8:0]            s1_slg;
  logic [1:0][3:0][8:0]       s1_thumb;
  logic [1:0][N-1:0][11:0]    s1_eh;
  logic [1:0][N-1:0][11:0]    s1_em;
  logic [3:0][15:0]           s1_square;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_abort <= 1'b0;
    end else begin
      s1_valid <= out_tag.valid;
      s1_abort <= out_tag.abort;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s1_tag.next        <= out_tag.lane_next[2];
    s1_tag.tx          <= out_tag.tx;
    s1_tag.sr          <= out_tag.sr;
    s1_tag.ty          <= out_tag.ty;
    s1_tag.row_first   <= out_tag.row_first;
    s1_tag.line_last   <= out_tag.line_last;
    s1_tag.row_done    <= out_tag.row_done;
    s1_tag.frame_last  <= out_tag.frame_last;
    s1_tag.frame_error <= out_tag.frame_error;
    s1_tag.set         <= out_tag.set;
    s1_tag.cam         <= out_tag.cam;
    s1_tag.frame       <= out_tag.frame;
    for (int h = 0; h < 2; h++) begin
      s1_any[h]  <= lane_on[2*h] | lane_on[2*h+1];
      s1_npix[h] <= 2'(lane_on[2*h]) + 2'(lane_on[2*h+1]);
      s1_nlg[h]  <= 2'(lane_lowgrad[2*h]) + 2'(lane_lowgrad[2*h+1]);
      s1_chi[h]  <= 2'(lane_on[2*h] & out_clip_hi[2*h]) + 2'(lane_on[2*h+1] & out_clip_hi[2*h+1]);
      s1_clo[h]  <= 2'(lane_on[2*h] & out_clip_lo[2*h]) + 2'(lane_on[2*h+1] & out_clip_lo[2*h+1]);
      s1_slg[h]  <= 9'(lane_low_centre[2*h]) + 9'(lane_low_centre[2*h+1]);
      for (int s = 0; s < 4; s++) begin
        s1_thumb[h][s] <= 9'((lane_sc[2*h] == 2'(s)) ? lane_centre[2*h] : 8'd0)
                        + 9'((lane_sc[2*h+1] == 2'(s)) ? lane_centre[2*h+1] : 8'd0);
      end
      for (int o = 0; o < N; o++) begin
        s1_eh[h][o] <= 12'(lane_on[2*h] ? out_eh[o][2*h] : 11'd0) + 12'(lane_on[2*h+1] ? out_eh[o][2*h+1] : 11'd0);
        s1_em[h][o] <= 12'(lane_on[2*h] ? out_em[o][2*h] : 11'd0) + 12'(lane_on[2*h+1] ? out_em[o][2*h+1] : 11'd0);
      end
    end
    for (int i = 0; i < 4; i++) begin
      s1_square[i] <= lane_low_centre[i] * lane_low_centre[i];
    end
  end

  // ==========================================================================
  // Stage 2: sums for the tag's tile column and the next one
  // ==========================================================================

  logic                     s2_abort;
  logic                     s2_any_this;
  logic                     s2_any_next;
  stage_tag_t               s2_tag;
  logic [2:0]               s2_npix_this;
  logic [2:0]               s2_nlg_this;
  logic [2:0]               s2_chi_this;
  logic [2:0]               s2_clo_this;
  logic [9:0]               s2_slg_this;
  logic [3:0][9:0]          s2_thumb_this;
  logic [N-1:0][12:0]       s2_eh_this;
  logic [N-1:0][12:0]       s2_em_this;
  logic [1:0]               s2_npix_next;
  logic [1:0]               s2_nlg_next;
  logic [1:0]               s2_chi_next;
  logic [1:0]               s2_clo_next;
  logic [8:0]               s2_slg_next;
  logic [8:0]               s2_thumb_next;
  logic [N-1:0][11:0]       s2_eh_next;
  logic [N-1:0][11:0]       s2_em_next;
  logic [1:0][16:0]         s2_square;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_abort <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_abort <= s1_abort;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s2_tag        <= s1_tag;
    s2_any_this   <= s1_any[0] | (!s1_tag.next & s1_any[1]);
    s2_any_next   <= s1_tag.next & s1_any[1];
    s2_npix_this  <= 3'(s1_npix[0]) + 3'(s1_tag.next ? 2'd0 : s1_npix[1]);
    s2_nlg_this   <= 3'(s1_nlg[0]) + 3'(s1_tag.next ? 2'd0 : s1_nlg[1]);
    s2_chi_this   <= 3'(s1_chi[0]) + 3'(s1_tag.next ? 2'd0 : s1_chi[1]);
    s2_clo_this   <= 3'(s1_clo[0]) + 3'(s1_tag.next ? 2'd0 : s1_clo[1]);
    s2_slg_this   <= 10'(s1_slg[0]) + 10'(s1_tag.next ? 9'd0 : s1_slg[1]);
    s2_npix_next  <= s1_tag.next ? s1_npix[1] : 2'd0;
    s2_nlg_next   <= s1_tag.next ? s1_nlg[1] : 2'd0;
    s2_chi_next   <= s1_tag.next ? s1_chi[1] : 2'd0;
    s2_clo_next   <= s1_tag.next ? s1_clo[1] : 2'd0;
    s2_slg_next   <= s1_tag.next ? s1_slg[1] : 9'd0;
    s2_thumb_next <= s1_tag.next ? s1_thumb[1][0] : 9'd0;
    for (int s = 0; s < 4; s++) begin
      s2_thumb_this[s] <= 10'(s1_thumb[0][s]) + 10'(s1_tag.next ? 9'd0 : s1_thumb[1][s]);
    end
    for (int o = 0; o < N; o++) begin
      s2_eh_this[o] <= 13'(s1_eh[0][o]) + 13'(s1_tag.next ? 12'd0 : s1_eh[1][o]);
      s2_em_this[o] <= 13'(s1_em[0][o]) + 13'(s1_tag.next ? 12'd0 : s1_em[1][o]);
      s2_eh_next[o] <= s1_tag.next ? s1_eh[1][o] : 12'd0;
      s2_em_next[o] <= s1_tag.next ? s1_em[1][o] : 12'd0;
    end
    for (int h = 0; h < 2; h++) begin
      s2_square[h] <= 17'(s1_square[2*h]) + 17'(s1_square[2*h+1]);
    end
  end

  // ==========================================================================
  // Stage 3: per-tile-column partial sums
  // ==========================================================================

  // Set p holds the partial sums of the tile columns with tx[0] = p. A set is
  // complete at a tile-column crossing or line end, and holds still until the
  // write-back has taken it, because the next column of its parity starts at
  // least eight groups later. Which set a group takes, and whether that set
  // starts afresh, is decided a stage ahead to keep the wide selects off the
  // adder paths.
  logic       s2_parity;
  logic       s2_column_done;
  logic [1:0] s1_take_this;
  logic [1:0] s1_take_next;
  logic [1:0] take_this;
  logic [1:0] take_next;
  logic [1:0] take_any;
  logic [1:0] take_done;
  logic [1:0] set_fresh;
  logic [1:0] fresh_next;
  logic [1:0] set_clear;
  logic [1:0] set_any;

  assign s2_parity      = s2_tag.tx[0];
  assign s2_column_done = s2_valid & (s2_tag.line_last | s2_tag.next);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      s1_take_this[p] = s1_valid & (s1_tag.tx[0] == 1'(p));
      s1_take_next[p] = s1_valid & s1_tag.next & (s1_tag.tx[0] != 1'(p));
      take_any[p]     = take_this[p] | take_next[p];
      if (take_done[p]) begin
        fresh_next[p] = 1'b1;
      end else if (take_any[p]) begin
        fresh_next[p] = 1'b0;
      end else begin
        fresh_next[p] = set_fresh[p] | s2_abort;
      end
    end
  end

  // An abort empties both sets ahead of its own group's data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_this <= 2'b00;
      take_next <= 2'b00;
      take_done <= 2'b00;
      set_clear <= 2'b00;
      set_fresh <= 2'b11;
      set_any   <= 2'b00;
    end else begin
      take_this <= s1_take_this;
      take_next <= s1_take_next;
      take_done <= s1_take_this & {2{s1_tag.line_last | s1_tag.next}};
      set_clear <= (s1_take_this | s1_take_next) & (fresh_next | {2{s1_abort}});
      set_fresh <= fresh_next;
      for (int p = 0; p < 2; p++) begin
        if (take_any[p]) begin
          set_any[p] <= (!set_clear[p] & set_any[p]) | (take_this[p] ? s2_any_this : s2_any_next);
        end
      end
    end
  end

  logic [1:0][8:0]          set_npix;
  logic [1:0][8:0]          set_nlg;
  logic [1:0][8:0]          set_chi;
  logic [1:0][8:0]          set_clo;
  logic [1:0][15:0]         set_slg;
  logic [1:0][3:0][13:0]    set_thumb;
  logic [1:0][N-1:0][18:0]  set_eh;
  logic [1:0][N-1:0][18:0]  set_em;

  // Untaken sets add zero, which holds them while the gate is open.
  always_ff @(posedge pipe_clk) begin
    for (int p = 0; p < 2; p++) begin
      set_npix[p] <= (set_clear[p] ? 9'd0 : set_npix[p])
                   + (take_this[p] ? 9'(s2_npix_this) : take_next[p] ? 9'(s2_npix_next) : 9'd0);
      set_nlg[p]  <= (set_clear[p] ? 9'd0 : set_nlg[p])
                   + (take_this[p] ? 9'(s2_nlg_this) : take_next[p] ? 9'(s2_nlg_next) : 9'd0);
      set_chi[p]  <= (set_clear[p] ? 9'd0 : set_chi[p])
                   + (take_this[p] ? 9'(s2_chi_this) : take_next[p] ? 9'(s2_chi_next) : 9'd0);
      set_clo[p]  <= (set_clear[p] ? 9'd0 : set_clo[p])
                   + (take_this[p] ? 9'(s2_clo_this) : take_next[p] ? 9'(s2_clo_next) : 9'd0);
      set_slg[p]  <= (set_clear[p] ? 16'd0 : set_slg[p])
                   + (take_this[p] ? 16'(s2_slg_this) : take_next[p] ? 16'(s2_slg_next) : 16'd0);
      for (int s = 0; s < 4; s++) begin
        set_thumb[p][s] <= (set_clear[p] ? 14'd0 : set_thumb[p][s])
                         + (take_this[p] ? 14'(s2_thumb_this[s]) : (take_next[p] && s == 0) ? 14'(s2_thumb_next) : 14'd0);
      end
      for (int o = 0; o < N; o++) begin
        set_eh[p][o] <= (set_clear[p] ? 19'd0 : set_eh[p][o])
                      + (take_this[p] ? 19'(s2_eh_this[o]) : take_next[p] ? 19'(s2_eh_next[o]) : 19'd0);
        set_em[p][o] <= (set_clear[p] ? 19'd0 : set_em[p][o])
                      + (take_this[p] ? 19'(s2_em_this[o]) : take_next[p] ? 19'(s2_em_next[o]) : 19'd0);
      end
    end
  end

  // ==========================================================================
  // Stages 3 and 4: low-gradient squares
  // ==========================================================================

  // The squares run one stage behind the other sums, with their own copy of
  // the set control.
  logic             s3_abort;
  logic [17:0]      s3_square_this;
  logic [16:0]      s3_square_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_abort <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_abort <= s2_abort;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s3_square_this <= 18'(s2_square[0]) + 18'(s2_tag.next ? 17'd0 : s2_square[1]);
    s3_square_next <= s2_tag.next ? s2_square[1] : 17'd0;
  end

  logic [1:0]        square_this;
  logic [1:0]        square_next;
  logic [1:0]        square_any;
  logic [1:0]        square_done;
  logic [1:0]        square_fresh;
  logic [1:0]        square_fresh_next;
  logic [1:0]        square_clear;
  logic [1:0][23:0]  set_qlg;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      square_any[p] = square_this[p] | square_next[p];
      if (square_done[p]) begin
        square_fresh_next[p] = 1'b1;
      end else if (square_any[p]) begin
        square_fresh_next[p] = 1'b0;
      end else begin
        square_fresh_next[p] = square_fresh[p] | s3_abort;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_this  <= 2'b00;
      square_next  <= 2'b00;
      square_done  <= 2'b00;
      square_clear <= 2'b00;
      square_fresh <= 2'b11;
    end else begin
      square_this  <= take_this;
      square_next  <= take_next;
      square_done  <= take_done;
      square_clear <= take_any & (square_fresh_next | {2{s2_abort}});
      square_fresh <= square_fresh_next;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int p = 0; p < 2; p++) begin
      set_qlg[p] <= (square_clear[p] ? 24'd0 : set_qlg[p])
                  + (square_this[p] ? 24'(s3_square_this) : square_next[p] ? 24'(s3_square_next) : 24'd0);
    end
  end

  // ==========================================================================
  // Buffers and contexts
  // ==========================================================================

  logic       acc_buf;
  logic [1:0] filling;
  logic [1:0] pending;
  logic       oldest;
  logic [1:0] released;
  logic       row_open;
  logic       row_swap;

  // Context of the frame of the latest group, for abort jobs
  logic [2:0] frame_cam;
  logic [7:0] frame_number;
  logic [1:0] frame_param_set;
  logic [3:0] frame_row;

  // Kind of each issued job that awaits its done, oldest first. The classifier
  // sends a done for abort jobs too, and only a row job's done frees a buffer.
  logic [3:0] issued_row;
  logic [2:0] issued_count;
  logic [3:0] issued_left;
  logic [2:0] issued_left_count;
  logic       done_row;

  assign done_row          = job_done & issued_row[0];
  assign issued_left       = job_done ? (issued_row >> 1) : issued_row;
  assign issued_left_count = issued_count - 3'(job_done);

  assign row_open = s2_valid & s2_tag.row_first;
  assign row_swap = s2_column_done & s2_tag.row_done;
  assign released = done_row ? (2'b01 << oldest) : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_buf <= 1'b0;
      filling <= 2'b00;
      pending <= 2'b00;
      oldest  <= 1'b0;
      buf_set <= '0;
    end else begin
      pending <= pending & ~released;
      if (done_row) begin
        oldest <= !oldest;
      end
      if (s2_abort) begin
        filling[acc_buf] <= 1'b0;
      end
      if (row_open) begin
        filling[acc_buf] <= 1'b1;
        buf_set[acc_buf] <= s2_tag.set;
      end
      if (row_swap) begin
        acc_buf          <= !acc_buf;
        filling[acc_buf] <= 1'b0;
        pending[acc_buf] <= 1'b1;
        if (!(pending[!acc_buf] & !released[!acc_buf])) begin
          oldest <= acc_buf;
        end
      end
    end
  end

  assign buf_set_valid = filling | pending;
  assign buf_waiting   = pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_cam       <= 3'd0;
      frame_number    <= 8'd0;
      frame_param_set <= 2'd0;
      frame_row       <= 4'd0;
    end else if (s2_valid) begin
      frame_cam       <= s2_tag.cam;
      frame_number    <= s2_tag.frame;
      frame_param_set <= s2_tag.set;
      frame_row       <= s2_tag.ty;
    end
  end

  // ==========================================================================
  // Write-back events
  // ==========================================================================

  // A completed column is written back only where it carries data or must
  // clear the word. Abort markers share the pipeline so that their jobs stay
  // in order behind a row's last write.
  logic s2_column_any;
  logic s2_rmw;

  assign s2_column_any = (!set_clear[s2_parity] & set_any[s2_parity]) | s2_any_this;
  assign s2_rmw        = s2_column_done & (s2_tag.row_first | s2_tag.row_done | s2_column_any);

  logic [3:1]           ev_rmw;
  logic [3:1]           ev_job;
  logic [2:1]           ev_first;
  logic [3:1][3:0]      ev_tx;
  logic [2:1][1:0]      ev_sr;
  logic [3:1]           ev_buf;
  logic [3:1]           ev_abort;
  logic [3:1]           ev_last;
  logic [3:1][3:0]      ev_ty;
  iqd_ctx_t [3:1]       ev_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_rmw <= '0;
      ev_job <= '0;
    end else begin
      ev_rmw <= {ev_rmw[2:1], s2_rmw};
      ev_job <= {ev_job[2:1], row_swap | s2_abort};
    end
  end

  always_ff @(posedge clk) begin
    if (s2_rmw | s2_abort) begin
      ev_first[1] <= s2_tag.row_first;
      ev_tx[1]    <= s2_tag.tx;
      ev_sr[1]    <= s2_tag.sr;
      ev_buf[1]   <= acc_buf;
      ev_abort[1] <= s2_abort;
      if (s2_abort) begin
        ev_last[1]      <= 1'b1;
        ev_ty[1]        <= frame_row;
        ev_ctx[1].cam   <= frame_cam;
        ev_ctx[1].frame <= frame_number;
        ev_ctx[1].set   <= frame_param_set;
        ev_ctx[1].error <= 1'b1;
      end else begin
        ev_last[1]      <= s2_tag.frame_last;
        ev_ty[1]        <= s2_tag.ty;
        ev_ctx[1].cam   <= s2_tag.cam;
        ev_ctx[1].frame <= s2_tag.frame;
        ev_ctx[1].set   <= s2_tag.set;
        ev_ctx[1].error <= s2_tag.frame_error;
      end
    end
    ev_first[2] <= ev_first[1];
    ev_sr[2]    <= ev_sr[1];
    for (int k = 2; k <= 3; k++) begin
      ev_tx[k]    <= ev_tx[k-1];
      ev_buf[k]   <= ev_buf[k-1];
      ev_abort[k] <= ev_abort[k-1];
      ev_last[k]  <= ev_last[k-1];
      ev_ty[k]    <= ev_ty[k-1];
      ev_ctx[k]   <= ev_ctx[k-1];
    end
  end

  // ==========================================================================
  // Accumulator macros
  // ==========================================================================

  // Read in the cycle after the column completes, register the word in the
  // next, add and write in the third. A tile row's first centre row writes
  // its sums without reading.
  logic         rmw_read;
  logic         rmw_write;
  logic         rmw_busy;
  logic         macro_enable;
  logic         macro_clk;
  logic [5:0]   macro_address;
  logic [767:0] write_word;
  logic [767:0] read_word;

  assign rmw_read      = ev_rmw[1] & !ev_first[1];
  assign rmw_write     = ev_rmw[3];
  assign word_load     = ev_rmw[2];
  assign acc_rd_grant  = acc_rd_req & !rmw_busy;
  assign macro_enable  = rmw_read | rmw_write | acc_rd_grant;

  // Busy cycles are known a cycle ahead, which keeps the grant one gate deep.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_busy <= 1'b0;
    end else begin
      rmw_busy <= (s2_rmw & !s2_tag.row_first) | ev_rmw[2];
    end
  end

  always_comb begin
    if (rmw_write) begin
      macro_address = {1'b0, ev_buf[3], ev_tx[3]};
    end else if (rmw_read) begin
      macro_address = {1'b0, ev_buf[1], ev_tx[1]};
    end else begin
      macro_address = {1'b0, acc_rd_addr};
    end
  end

  iqd_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_enable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  for (genvar part = 0; part < 3; part++) begin : g_part
    iqd_sram_64x256 u_sram (
      .clk          (macro_clk),
      .chip_enable  (macro_enable),
      .write_enable (rmw_write),
      .address      (macro_address),
      .write_data   (write_word[256*part +: 256]),
      .read_data    (read_word[256*part +: 256])
    );
  end

  assign acc_rd_data = read_word;

  // ==========================================================================
  // Read-modify-write
  // ==========================================================================

  // The word and the completed set are registered together, so that the
  // write cycle holds only the adders. A first centre row takes a zero word.
  logic [WORD_BITS-1:0] word_q;
  logic [8:0]           column_npix;
  logic [8:0]           column_nlg;
  logic [8:0]           column_chi;
  logic [8:0]           column_clo;
  logic [15:0]          column_slg;
  logic [23:0]          column_qlg;
  logic [3:0][13:0]     column_thumb;
  logic [N-1:0][18:0]   column_eh;
  logic [N-1:0][18:0]   column_em;
  logic [3:0]           column_row;
  logic                 word_parity;

  assign word_parity = ev_tx[2][0];

  always_ff @(posedge word_clk) begin
    word_q       <= ev_first[2] ? '0 : read_word[WORD_BITS-1:0];
    column_npix  <= set_npix[word_parity];
    column_nlg   <= set_nlg[word_parity];
    column_chi   <= set_chi[word_parity];
    column_clo   <= set_clo[word_parity];
    column_slg   <= set_slg[word_parity];
    column_qlg   <= set_qlg[word_parity];
    column_thumb <= set_thumb[word_parity];
    column_eh    <= set_eh[word_parity];
    column_em    <= set_em[word_parity];
    column_row   <= 4'b0001 << ev_sr[2];
  end

  always_comb begin
    write_word = '0;
    write_word[NPIX_LSB +: 16] = word_q[NPIX_LSB +: 16] + 16'(column_npix);
    write_word[NLG_LSB +: 16]  = word_q[NLG_LSB +: 16] + 16'(column_nlg);
    write_word[CHI_LSB +: 16]  = word_q[CHI_LSB +: 16] + 16'(column_chi);
    write_word[CLO_LSB +: 16]  = word_q[CLO_LSB +: 16] + 16'(column_clo);
    write_word[SLG_LSB +: 24]  = word_q[SLG_LSB +: 24] + 24'(column_slg);
    write_word[QLG_LSB +: 32]  = word_q[QLG_LSB +: 32] + 32'(column_qlg);
    for (int k = 0; k < 16; k++) begin
      write_word[thumb_lsb(k) +: T_BITS] = word_q[thumb_lsb(k) +: T_BITS]
                                         + (column_row[k / 4] ? 20'(column_thumb[k % 4]) : 20'd0);
    end
    for (int o = 0; o < N; o++) begin
      write_word[eh_lsb(o) +: ES_BITS] = word_q[eh_lsb(o) +: ES_BITS] + 27'(column_eh[o]);
      write_word[em_lsb(o) +: ES_BITS] = word_q[em_lsb(o) +: ES_BITS] + 27'(column_em[o]);
    end
  end

  // ==========================================================================
  // Jobs
  // ==========================================================================

  // At most two abort jobs wait for the classifier. A further abort, which
  // only a stuck or very fast pix_sof can cause, gets no job and is reported
  // as a loss, so the classifier's job queue can never overflow.
  logic [2:0] aborts_left;
  logic       abort_full;
  logic       issue_job;

  always_comb begin
    aborts_left = 3'd0;
    for (int k = 0; k < 4; k++) begin
      if ((3'(k) < issued_left_count) && !issued_left[k]) begin
        aborts_left = aborts_left + 3'd1;
      end
    end
  end

  assign abort_full = aborts_left >= 3'd2;
  assign issue_job  = ev_job[3] & !(ev_abort[3] & abort_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid     <= 1'b0;
      ev_abort_loss <= 1'b0;
    end else begin
      job_valid     <= issue_job;
      ev_abort_loss <= ev_job[3] & ev_abort[3] & abort_full;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_row   <= 4'b0000;
      issued_count <= 3'd0;
    end else begin
      issued_row   <= issued_left;
      issued_count <= issued_left_count + 3'(issue_job);
      if (issue_job) begin
        issued_row[issued_left_count[1:0]] <= !ev_abort[3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_job) begin
      job_abort <= ev_abort[3];
      job_last  <= ev_last[3];
      job_buf   <= ev_buf[3];
      job_ty    <= ev_ty[3];
      job_ctx   <= ev_ctx[3];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The classifier frees a buffer sooner than the shortest tile row completes
  // (block specification 6.1), so the other buffer is free at every swap and a
  // buffer is never opened again before its job is done.
  a_swap_free   : assert property (@(posedge clk) disable iff (!rst_n) !(row_swap & pending[!acc_buf] & !released[!acc_buf]));
  a_buffer_free : assert property (@(posedge clk) disable iff (!rst_n) !(row_open & pending[acc_buf]));
  a_done_issued : assert property (@(posedge clk) disable iff (!rst_n) !job_done | (issued_count != 3'd0));
  a_done_owned  : assert property (@(posedge clk) disable iff (!rst_n) !done_row | pending[oldest]);
  a_issue_room  : assert property (@(posedge clk) disable iff (!rst_n) !issue_job | (issued_left_count < 3'd4));
  a_one_access  : assert property (@(posedge clk) disable iff (!rst_n) !(rmw_read & rmw_write));
  a_busy        : assert property (@(posedge clk) disable iff (!rst_n) rmw_busy == (rmw_read | rmw_write));

endmodule
