// ============================================================================
// iqd_classifier.sv     tile classifier, persistence filter and clearing sweep
// ============================================================================

module iqd_classifier
  import iqd_pkg::*;
  import iqd_reg_pkg::*;
#(
  parameter int ORIENTATIONS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  iqd_params_t [2:0] params,

  input  logic              job_valid,
  input  logic              job_abort,
  input  logic              job_last,
  input  logic              job_buf,
  input  logic [3:0]        job_ty,
  input  iqd_ctx_t          job_ctx,

  input  logic              acc_rd_grant,
  // Bits above the last orientation are written as 0 and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [767:0]      acc_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              acc_rd_req,
  output logic [4:0]        acc_rd_addr,
  output logic              job_done,
  output logic              core_ready,

  input  logic              cluster_ready,
  output logic              tile_valid,
  output logic [3:0]        tile_tx,
  output logic [3:0]        tile_ty,
  output logic [3:0]        tile_class,
  output logic              tile_row_end,
  output logic              tile_frame_end,
  output logic              tile_abort,
  output iqd_ctx_t          tile_ctx
);

  localparam int N       = ORIENTATIONS;
  localparam int PAIRS   = (N + 1) / 2;
  localparam int SLOTS   = 4;
  localparam int CAMERAS = 8;
  localparam int COLUMNS = 4;

  // ==========================================================================
  // Clearing sweep
  // ==========================================================================

  logic       sweep_active;
  logic [7:0] sweep_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active  <= 1'b1;
      sweep_address <= 8'd0;
      core_ready    <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_address <= sweep_address + 8'd1;
      end
      if (sweep_active && sweep_address == 8'd255) begin
        sweep_active <= 1'b0;
      end
      core_ready <= !sweep_active;
    end
  end

  // ==========================================================================
  // Job queue
  // ==========================================================================

  typedef struct packed {
    logic       aborted;
    logic       last;
    logic       buffer;
    logic [3:0] ty;
    iqd_ctx_t   ctx;
  } job_t;

  // Two row jobs, one for each buffer, and abort jobs, which hold no buffer
  job_t       jobs [SLOTS];
  logic [2:0] job_count;
  logic       job_pop;
  job_t       head;
  logic       head_valid;

  assign head       = jobs[0];
  assign head_valid = job_count != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_count <= 3'd0;
    end else begin
      job_count <= job_count + 3'(job_valid) - 3'(job_pop);
    end
  end

  // Head in slot 0, shifted down on completion
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (job_pop && slot < SLOTS - 1) begin
        jobs[slot] <= jobs[slot + 1];
      end
      if (job_valid && 3'(slot) == job_count - 3'(job_pop)) begin
        jobs[slot] <= '{aborted: job_abort, last: job_last, buffer: job_buf, ty: job_ty, ctx: job_ctx};
      end
    end
  end

  job_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(job_valid && !job_pop && job_count == 3'(SLOTS)));

  // ==========================================================================
  // Update sequence
  // ==========================================================================

  logic [7:1] stage;        // stage[k]: the update is in its cycle k
  logic [3:0] tile;
  logic       busy;
  logic       start;
  logic       abort_take;
  logic       cluster_free;
  logic       last_tile;

  assign busy      = |stage[7:1];
  assign last_tile = tile == 4'd15;

  // Clustering takes a row end or frame end only when idle. Its ready is
  // registered here to keep it out of the grant path, and masked for the
  // cycle after a marker is committed, when the registered copy is stale.
  assign acc_rd_req = head_valid && !head.aborted && !busy && (!last_tile || cluster_free);
  assign start      = acc_rd_req && acc_rd_grant;
  assign abort_take = head_valid && head.aborted && !busy && cluster_free;
  assign job_pop    = (stage[7] && last_tile) || abort_take;

  assign acc_rd_addr = {head.buffer, tile};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage[7:1]   <= 7'd0;
      tile         <= 4'd0;
      job_done     <= 1'b0;
      cluster_free <= 1'b0;
    end else begin
      stage[7:1]   <= {stage[6:1], start};
      job_done     <= job_pop;
      cluster_free <= cluster_ready && !abort_take && !(start && last_tile);
      if (stage[7]) begin
        tile <= tile + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Thumbnail and history macros
  // ==========================================================================

  logic [2:0]  camera;
  logic        access;
  logic [7:0]  macro_address;
  logic        macro_write;
  logic [CAMERAS-1:0] camera_enable;
  logic [63:0] thumb_read   [2*CAMERAS];
  logic [63:0] hist_read    [2*CAMERAS];
  logic [63:0] thumb_write  [2];
  logic [63:0] hist_write   [2];
  logic [7:0]  cell_2       [16];
  logic [3:0][15:0] score_6;
  logic [3:0]  flag_6;

  assign camera        = head.ctx.cam;
  assign access        = start || stage[7];
  assign macro_address = sweep_active ? sweep_address : {head.ty, tile};
  assign macro_write   = sweep_active || stage[7];

  always_comb begin
    for (int c = 0; c < CAMERAS; c++) begin
      camera_enable[c] = sweep_active || (access && camera == 3'(c));
    end
  end

  // Write data, zero during the sweep
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      thumb_write[0][8*k +: 8] = sweep_active ? 8'd0 : cell_2[k];
      thumb_write[1][8*k +: 8] = sweep_active ? 8'd0 : cell_2[k + 8];
    end
    hist_write[0] = sweep_active ? 64'd0 : score_6;
    hist_write[1] = {59'd0, !sweep_active, sweep_active ? 4'd0 : flag_6};
  end

  // One clock gate for each column of four macros (two cameras)
  logic [COLUMNS-1:0] thumb_clk;
  logic [COLUMNS-1:0] hist_clk;

  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    logic column_enable;

    assign column_enable = !rst_n || camera_enable[2*j] || camera_enable[2*j + 1];

    iqd_clock_gate u_thumb_gate (
      .clk         (clk),
      .enable      (column_enable),
      .test_enable (scan_en),
      .gated_clk   (thumb_clk[j])
    );

    iqd_clock_gate u_hist_gate (
      .clk         (clk),
      .enable      (column_enable),
      .test_enable (scan_en),
      .gated_clk   (hist_clk[j])
    );
  end

  // Macro 2c holds bits 63:0 of camera c, macro 2c+1 bits 127:64
  for (genvar m = 0; m < 2*CAMERAS; m++) begin : g_thumb
    iqd_sram_256x64 u_sram (
      .clk          (thumb_clk[m / 4]),
      .chip_enable  (camera_enable[m / 2]),
      .write_enable (macro_write),
      .address      (macro_address),
      .write_data   (thumb_write[m % 2]),
      .read_data    (thumb_read[m])
    );
  end

  for (genvar m = 0; m < 2*CAMERAS; m++) begin : g_hist
    iqd_sram_256x64 u_sram (
      .clk          (hist_clk[m / 4]),
      .chip_enable  (camera_enable[m / 2]),
      .write_enable (macro_write),
      .address      (macro_address),
      .write_data   (hist_write[m % 2]),
      .read_data    (hist_read[m])
    );
  end

  // Read select, first inside each column, then across the columns
  logic [127:0] thumb_column [COLUMNS];
  logic [127:0] hist_column  [COLUMNS];
  logic [127:0] thumb_word;
  logic [127:0] hist_word;

  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      thumb_column[j] = camera[0] ? {thumb_read[4*j + 3], thumb_read[4*j + 2]}
                                  : {thumb_read[4*j + 1], thumb_read[4*j]};
      hist_column[j]  = camera[0] ? {hist_read[4*j + 3], hist_read[4*j + 2]}
                                  : {hist_read[4*j + 1], hist_read[4*j]};
    end
  end

  assign thumb_word = thumb_column[camera[2:1]];
  assign hist_word  = hist_column[camera[2:1]];

  // ==========================================================================
  // Compute stages
  // ==========================================================================

  // Every stage register loads in its own cycle of the update and holds
  // until the next update reaches it, at least eight cycles later. Later
  // stages and the write-back read earlier stages directly for that reason.
  logic [6:1] stage_clk;

  for (genvar k = 1; k <= 6; k++) begin : g_stage
    iqd_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || stage[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // --------------------------------------------------------------------------
  // Cycle 1: read data and thresholds
  // --------------------------------------------------------------------------

  logic [15:0] npix_1;
  logic [15:0] nlg_1;
  logic [15:0] chi_1;
  logic [15:0] clo_1;
  logic [23:0] slg_1;
  logic [31:0] qlg_1;
  logic [T_BITS-1:0]  thumb_sum_1 [16];
  logic [ES_BITS-1:0] eh_1 [N];
  logic [ES_BITS-1:0] em_1 [N];
  logic [7:0]  reference_1 [16];
  logic        reference_valid_1;
  logic [15:0] score_1 [4];
  logic [3:0]  flag_1;

  logic [3:0]  class_enable_1;
  logic [3:0]  thumb_shift_1;
  logic [7:0]  noise_var_1;
  logic [7:0]  clip_ratio_1;
  logic [7:0]  block_luma_1;
  logic [15:0] block_energy_1;
  logic [7:0]  blur_ratio_1;
  logic [15:0] blur_min_1;
  logic [7:0]  fog_luma_1;
  logic [15:0] fog_energy_1;
  logic [11:0] frozen_diff_1;
  logic [2:0]  persist_1;
  logic [15:0] flag_on_1;
  logic [15:0] flag_off_1;

  // Geometry and the noise unit's thresholds are used elsewhere.
  /* verilator lint_off UNUSEDSIGNAL */
  iqd_params_t thresholds;
  /* verilator lint_on UNUSEDSIGNAL */

  // Set 3 is never used
  always_comb begin
    case (head.ctx.set)
      2'd0:    thresholds = params[0];
      2'd1:    thresholds = params[1];
      default: thresholds = params[2];
    endcase
  end

  always_ff @(posedge stage_clk[1]) begin
    npix_1 <= acc_rd_data[NPIX_LSB +: 16];
    nlg_1  <= acc_rd_data[NLG_LSB +: 16];
    chi_1  <= acc_rd_data[CHI_LSB +: 16];
    clo_1  <= acc_rd_data[CLO_LSB +: 16];
    slg_1  <= acc_rd_data[SLG_LSB +: 24];
    qlg_1  <= acc_rd_data[QLG_LSB +: 32];
    for (int k = 0; k < 16; k++) begin
      thumb_sum_1[k] <= acc_rd_data[thumb_lsb(k) +: T_BITS];
      reference_1[k] <= thumb_word[8*k +: 8];
    end
    for (int o = 0; o < N; o++) begin
      eh_1[o] <= acc_rd_data[eh_lsb(o) +: ES_BITS];
      em_1[o] <= acc_rd_data[em_lsb(o) +: ES_BITS];
    end
    for (int j = 0; j < 4; j++) begin
      score_1[j] <= hist_word[16*j +: 16];
    end
    flag_1            <= hist_word[67:64];
    reference_valid_1 <= hist_word[68];

    class_enable_1 <= thresholds.class_enable;
    thumb_shift_1  <= thresholds.thumb_shift;
    noise_var_1    <= thresholds.noise_var;
    clip_ratio_1   <= thresholds.clip_ratio;
    block_luma_1   <= thresholds.block_luma;
    block_energy_1 <= thresholds.block_energy;
    blur_ratio_1   <= thresholds.blur_ratio;
    blur_min_1     <= thresholds.blur_min;
    fog_luma_1     <= thresholds.fog_luma;
    fog_energy_1   <= thresholds.fog_energy;
    frozen_diff_1  <= thresholds.frozen_diff;
    persist_1      <= thresholds.persist_shift == 3'd0 ? 3'd1 : thresholds.persist_shift;
    flag_on_1      <= thresholds.flag_on;
    flag_off_1     <= thresholds.flag_off;
  end

  // --------------------------------------------------------------------------
  // Cycle 2: first sums, thumbnail cells, partial products, score decay
  // --------------------------------------------------------------------------

  logic [ES_BITS:0] eh_pair_2 [PAIRS];
  logic [ES_BITS:0] em_pair_2 [PAIRS];
  logic [20:0] thumb_pair_2 [8];
  logic [23:0] block_energy_lo_2;
  logic [23:0] block_energy_hi_2;
  logic [23:0] blur_min_lo_2;
  logic [23:0] blur_min_hi_2;
  logic [23:0] fog_energy_lo_2;
  logic [23:0] fog_energy_hi_2;
  logic [23:0] block_luma_2;
  logic [23:0] fog_luma_2;
  logic [23:0] clip_2;
  logic [23:0] noise_nlg_2;
  logic [23:0] qlg_part_2 [4];
  logic [31:0] slg_part_2 [3];
  logic [15:0] decay_2 [4];

  always_ff @(posedge stage_clk[2]) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (2*p + 1 < N) begin
        eh_pair_2[p] <= {1'b0, eh_1[2*p]} + {1'b0, eh_1[2*p + 1]};
        em_pair_2[p] <= {1'b0, em_1[2*p]} + {1'b0, em_1[2*p + 1]};
      end else begin
        eh_pair_2[p] <= {1'b0, eh_1[2*p]};
        em_pair_2[p] <= {1'b0, em_1[2*p]};
      end
    end

    for (int k = 0; k < 8; k++) begin
      thumb_pair_2[k] <= {1'b0, thumb_sum_1[2*k]} + {1'b0, thumb_sum_1[2*k + 1]};
    end

    for (int k = 0; k < 16; k++) begin
      cell_2[k] <= thumb_cell(thumb_sum_1[k], thumb_shift_1);
    end

    block_energy_lo_2 <= 24'(npix_1) * 24'(block_energy_1[7:0]);
    block_energy_hi_2 <= 24'(npix_1) * 24'(block_energy_1[15:8]);
    blur_min_lo_2     <= 24'(npix_1) * 24'(blur_min_1[7:0]);
    blur_min_hi_2     <= 24'(npix_1) * 24'(blur_min_1[15:8]);
    fog_energy_lo_2   <= 24'(npix_1) * 24'(fog_energy_1[7:0]);
    fog_energy_hi_2   <= 24'(npix_1) * 24'(fog_energy_1[15:8]);
    block_luma_2      <= 24'(npix_1) * 24'(block_luma_1);
    fog_luma_2        <= 24'(npix_1) * 24'(fog_luma_1);
    clip_2            <= 24'(npix_1) * 24'(clip_ratio_1);
    noise_nlg_2       <= 24'(nlg_1) * 24'(noise_var_1);

    for (int b = 0; b < 4; b++) begin
      qlg_part_2[b] <= 24'(nlg_1) * 24'(qlg_1[8*b +: 8]);
    end
    for (int b = 0; b < 3; b++) begin
      slg_part_2[b] <= 32'(slg_1) * 32'(slg_1[8*b +: 8]);
    end

    for (int j = 0; j < 4; j++) begin
      decay_2[j] <= score_1[j] - (score_1[j] >> persist_1);
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 3: energies, thumbnail change, products, clip tests
  // --------------------------------------------------------------------------

  logic [29:0] ehs_3;
  logic [29:0] ems_3;
  logic [21:0] thumb_quad_3 [4];
  logic [7:0]  change_3 [16];
  logic [31:0] block_energy_3;
  logic [31:0] blur_min_3;
  logic [31:0] fog_energy_3;
  logic        clip_high_3;
  logic        clip_low_3;
  logic [31:0] noise_lo_3;
  logic [31:0] noise_hi_3;
  logic [31:0] qlg_pair_3 [2];
  logic [39:0] slg_pair_3;
  logic [15:0] raise_3 [4];

  always_ff @(posedge stage_clk[3]) begin
    ehs_3 <= energy_sum(eh_pair_2);
    ems_3 <= energy_sum(em_pair_2);

    for (int k = 0; k < 4; k++) begin
      thumb_quad_3[k] <= {1'b0, thumb_pair_2[2*k]} + {1'b0, thumb_pair_2[2*k + 1]};
    end

    for (int k = 0; k < 16; k++) begin
      change_3[k] <= cell_2[k] >= reference_1[k] ? cell_2[k] - reference_1[k]
                                                 : reference_1[k] - cell_2[k];
    end

    block_energy_3 <= 32'(block_energy_lo_2) + {block_energy_hi_2, 8'd0};
    blur_min_3     <= 32'(blur_min_lo_2)     + {blur_min_hi_2, 8'd0};
    fog_energy_3   <= 32'(fog_energy_lo_2)   + {fog_energy_hi_2, 8'd0};

    clip_high_3 <= {chi_1, 8'd0} >= clip_2;
    clip_low_3  <= {clo_1, 8'd0} >= clip_2;

    noise_lo_3 <= 32'(noise_nlg_2) * 32'(nlg_1[7:0]);
    noise_hi_3 <= 32'(noise_nlg_2) * 32'(nlg_1[15:8]);

    qlg_pair_3[0] <= 32'(qlg_part_2[0]) + {qlg_part_2[1], 8'd0};
    qlg_pair_3[1] <= 32'(qlg_part_2[2]) + {qlg_part_2[3], 8'd0};
    slg_pair_3    <= 40'(slg_part_2[0]) + {slg_part_2[1], 8'd0};

    for (int j = 0; j < 4; j++) begin
      raise_3[j] <= decay_2[j] + (16'hFFFF >> persist_1);
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 4: luma sum, energy tests, final products, flag candidates
  // --------------------------------------------------------------------------

  logic [23:0] luma_4;
  logic [9:0]  change_quad_4 [4];
  logic        block_energy_low_4;
  logic        blur_energy_high_4;
  logic        fog_energy_low_4;
  logic [22:0] blur_lo_4;
  logic [22:0] blur_hi_4;
  logic [39:0] noise_4;
  logic [47:0] qlg_4;
  logic [47:0] slg_4;
  logic [3:0]  flag_decay_4;
  logic [3:0]  flag_raise_4;

  always_ff @(posedge stage_clk[4]) begin
    luma_4 <= 24'(thumb_quad_3[0]) + 24'(thumb_quad_3[1]) + 24'(thumb_quad_3[2]) + 24'(thumb_quad_3[3]);

    for (int q = 0; q < 4; q++) begin
      change_quad_4[q] <= 10'(change_3[4*q]) + 10'(change_3[4*q + 1]) +
                          10'(change_3[4*q + 2]) + 10'(change_3[4*q + 3]);
    end

    block_energy_low_4 <= 32'(ehs_3) < block_energy_3;
    blur_energy_high_4 <= 32'(ems_3) >= blur_min_3;
    fog_energy_low_4   <= 32'(ems_3) < fog_energy_3;

    blur_lo_4 <= 23'(ems_3[14:0]) * 23'(blur_ratio_1);
    blur_hi_4 <= 23'(ems_3[29:15]) * 23'(blur_ratio_1);

    noise_4 <= 40'(noise_lo_3) + {noise_hi_3, 8'd0};
    qlg_4   <= 48'(qlg_pair_3[0]) + {qlg_pair_3[1], 16'd0};
    slg_4   <= 48'(slg_pair_3) + {slg_part_2[2], 16'd0};

    for (int j = 0; j < 4; j++) begin
      flag_decay_4[j] <= decay_2[j] >= (flag_1[j] ? flag_off_1 : flag_on_1);
      flag_raise_4[j] <= raise_3[j] >= (flag_1[j] ? flag_off_1 : flag_on_1);
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 5: luma, ratio, variance and thumbnail tests
  // --------------------------------------------------------------------------

  logic block_luma_low_5;
  logic fog_luma_high_5;
  logic blur_ratio_low_5;
  logic variance_low_5;
  logic frozen_5;

  always_ff @(posedge stage_clk[5]) begin
    block_luma_low_5 <= luma_4 < block_luma_2;
    fog_luma_high_5  <= luma_4 >= fog_luma_2;
    blur_ratio_low_5 <= 38'({ehs_3, 4'd0}) < 38'(blur_lo_4) + {blur_hi_4, 15'd0};
    variance_low_5   <= {1'b0, qlg_4} < 49'(slg_4) + 49'(noise_4);
    frozen_5         <= reference_valid_1 &&
                        12'(change_quad_4[0]) + 12'(change_quad_4[1]) +
                        12'(change_quad_4[2]) + 12'(change_quad_4[3]) < frozen_diff_1;
  end

  // --------------------------------------------------------------------------
  // Cycle 6: raw classes and persistence filter
  // --------------------------------------------------------------------------

  logic [3:0] raw;
  logic [3:0] flag_next;

  assign raw[0] = class_enable_1[0] && ((block_luma_low_5 && block_energy_low_4) || clip_low_3);
  assign raw[1] = class_enable_1[1] && blur_energy_high_4 && blur_ratio_low_5;
  assign raw[2] = class_enable_1[2] && ((fog_energy_low_4 && fog_luma_high_5 && variance_low_5) || clip_high_3);
  assign raw[3] = class_enable_1[3] && frozen_5;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      flag_next[j] = raw[j] ? flag_raise_4[j] : flag_decay_4[j];
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    for (int j = 0; j < 4; j++) begin
      score_6[j] <= raw[j] ? raise_3[j] : decay_2[j];
    end
    flag_6 <= flag_next;
  end

  // ==========================================================================
  // Stream to clustering
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= stage[6] || abort_take;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[6] || abort_take) begin
      tile_tx        <= tile;
      tile_ty        <= head.ty;
      tile_class     <= flag_next;
      tile_row_end   <= !head.aborted && last_tile;
      tile_frame_end <= head.aborted || (last_tile && head.last);
      tile_abort     <= head.aborted;
      tile_ctx       <= head.ctx;
    end
  end

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic [7:0] thumb_cell(input logic [T_BITS-1:0] sum, input logic [3:0] shift);
    logic [T_BITS-1:0] shifted;
    shifted = sum >> shift;
    return |shifted[T_BITS-1:8] ? 8'd255 : shifted[7:0];
  endfunction

  function automatic logic [29:0] energy_sum(input logic [ES_BITS:0] pairs [PAIRS]);
    logic [29:0] sum;
    sum = 30'd0;
    for (int p = 0; p < PAIRS; p++) begin
      sum = sum + 30'(pairs[p]);
    end
    return sum;
  endfunction

endmodule
