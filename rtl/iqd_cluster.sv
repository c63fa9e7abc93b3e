// ============================================================================
// iqd_cluster.sv     region clustering of flagged tiles, row by row
// ============================================================================

module iqd_cluster
  import iqd_pkg::*;
  import iqd_reg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tile_valid,
  input  logic [3:0]  tile_tx,
  input  logic [3:0]  tile_ty,
  input  logic [3:0]  tile_class,
  input  logic        tile_row_end,
  input  logic        tile_frame_end,
  input  logic        tile_abort,
  // The parameter set of a row is of no use here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  iqd_ctx_t    tile_ctx,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cluster_ready,

  output logic        word_valid,
  output logic        word_summary,
  output logic [63:0] word_data,

  output logic        ev_frame_done,
  output logic        ev_frame_error,
  output logic        ev_region,
  output logic        ev_overflow
);

  localparam int COLUMNS = 16;
  localparam int ENTRIES = 8;

  typedef enum logic [2:0] {
    IDLE,
    CLOSE,
    BUILD,
    MERGED,
    SUMMARY
  } state_t;

  typedef struct packed {
    logic [3:0] x0;
    logic [3:0] x1;
    logic [3:0] y0;
    logic [3:0] y1;
    logic [3:0] classes;
    logic [8:0] tiles;
  } region_t;

  // ==========================================================================
  // State
  // ==========================================================================

  state_t     state;
  logic [3:0] column;
  logic       closing_all;
  logic       frame_last;
  logic       label_ready;
  logic [2:0] current_label;

  // Label and flag of the last row at the scan column, kept in registers to
  // shorten the close and merge paths
  logic [2:0] above_label;
  logic       above_flag;
  logic [3:0] next_column;
  logic [2:0] next_above;

  logic [3:0] incoming  [COLUMNS];
  logic [3:0] row_class [COLUMNS];
  logic [COLUMNS-1:0] row_flag;
  logic [3:0] row_y;

  // Labels of the last row; during a build, columns left of the scan
  // already hold the new row
  logic [COLUMNS-1:0] last_flag;
  logic [2:0] last_label [COLUMNS];

  logic [ENTRIES-1:0] open;
  region_t    regions [ENTRIES];

  logic [2:0] frame_cam;
  logic [7:0] frame_number;
  logic       frame_error;
  logic [7:0] found;
  logic [4:0] sent;
  logic [8:0] flagged;

  logic       merged_valid;
  logic       merged_multi;
  region_t    merged;

  logic       marker;

  assign marker        = tile_valid && (tile_row_end || tile_frame_end);
  assign cluster_ready = state == IDLE && !marker;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      row_flag[c] = |row_class[c];
    end
  end

  // Tiles of the next row are collected while a row is being built
  always_ff @(posedge clk) begin
    if (tile_valid && !tile_abort) begin
      incoming[tile_tx] <= tile_class;
    end
  end

  // ==========================================================================
  // Closing
  // ==========================================================================

  logic [ENTRIES-1:0] continued;
  logic [2:0] close_label;
  logic       left_flag;
  logic       run_head;
  logic       close_now;
  region_t    closing;

  always_comb begin
    continued = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (last_flag[c] && row_flag[c]) begin
        continued[last_label[c]] = 1'b1;
      end
    end
  end

  assign close_label = above_label;
  assign run_head    = above_flag && (column == 4'd0 || !left_flag);
  assign close_now   = state == CLOSE && run_head && open[close_label] &&
                       (closing_all || !continued[close_label]);
  assign closing     = regions[close_label];

  // ==========================================================================
  // Building
  // ==========================================================================

  logic       here;
  logic       label_step;
  logic       apply_step;
  logic       touch_found;
  logic [3:0] touch_column;
  logic       gap_found;
  logic [3:0] gap_column;
  logic       free_found;
  logic [2:0] free_label;
  logic       merging;
  region_t    target;
  region_t    grown;

  assign here       = row_flag[column];
  assign label_step = state == BUILD && here && !label_ready;
  assign apply_step = state == BUILD && here && label_ready;

  // A run takes the label of the first region above any of its tiles, or a
  // free entry. Looking along the whole run, not only above its first tile,
  // is what keeps the open regions within eight entries.
  assign {touch_found, touch_column} = lowest_from(row_flag & last_flag, column);
  assign {gap_found, gap_column}     = lowest_from(~row_flag, column);

  always_comb begin
    free_found = 1'b0;
    free_label = 3'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!open[e]) begin
        free_found = 1'b1;
        free_label = 3'(e);
      end
    end
  end

  // Label above the next column, after any merge of this step
  assign next_column = column + 4'd1;
  assign next_above  = merging && last_label[next_column] == above_label ? current_label
                                                                         : last_label[next_column];
  assign merging     = apply_step && above_flag && above_label != current_label;
  assign target      = regions[current_label];

  always_comb begin
    grown    = target;
    grown.x0 = column < target.x0 ? column : target.x0;
    grown.x1 = column > target.x1 ? column : target.x1;
    grown.y1 = row_y;
    grown.classes = target.classes | row_class[column];
    grown.tiles   = target.tiles + 9'd1;
    if (merging) begin
      grown.x0 = regions[above_label].x0 < grown.x0 ? regions[above_label].x0 : grown.x0;
      grown.x1 = regions[above_label].x1 > grown.x1 ? regions[above_label].x1 : grown.x1;
      grown.y0 = regions[above_label].y0 < grown.y0 ? regions[above_label].y0 : grown.y0;
      grown.classes = grown.classes | regions[above_label].classes;
      grown.tiles   = grown.tiles + regions[above_label].tiles;
    end
  end

  region_allocation: assert property (@(posedge clk) disable iff (!rst_n)
    label_step && !(touch_found && (!gap_found || touch_column < gap_column)) |-> free_found);

  marker_when_busy: assert property (@(posedge clk) disable iff (!rst_n)
    marker |-> state == IDLE);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic       emit;
  logic       emit_summary;
  logic [63:0] emit_data;
  region_t    merged_next;

  always_comb begin
    merged_next = closing;
    if (merged_valid) begin
      merged_next.x0 = merged.x0 < closing.x0 ? merged.x0 : closing.x0;
      merged_next.x1 = merged.x1 > closing.x1 ? merged.x1 : closing.x1;
      merged_next.y0 = merged.y0 < closing.y0 ? merged.y0 : closing.y0;
      merged_next.y1 = merged.y1 > closing.y1 ? merged.y1 : closing.y1;
      merged_next.classes = merged.classes | closing.classes;
      merged_next.tiles   = merged.tiles + closing.tiles;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      column       <= 4'd0;
      closing_all  <= 1'b0;
      frame_last   <= 1'b0;
      label_ready  <= 1'b0;
      last_flag    <= '0;
      open         <= '0;
      frame_error  <= 1'b0;
      found        <= 8'd0;
      sent         <= 5'd0;
      flagged      <= 9'd0;
      merged_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (marker) begin
            above_label <= last_label[0];
            above_flag  <= last_flag[0];
            column      <= 4'd0;
            closing_all <= tile_abort;
            frame_last  <= tile_frame_end;
            frame_error <= frame_error || tile_ctx.error || tile_abort;
            state       <= CLOSE;
          end
        end

        CLOSE: begin
          if (close_now) begin
            open[close_label] <= 1'b0;
            found <= found + 8'd1;
            if (found < 8'd15) begin
              sent <= sent + 5'd1;
            end else begin
              merged_valid <= 1'b1;
              merged_multi <= merged_valid;
              merged       <= merged_next;
            end
          end
          above_label <= last_label[next_column];
          above_flag  <= last_flag[next_column];
          left_flag   <= above_flag;
          column      <= next_column;
          if (column == 4'd15) begin
            label_ready <= 1'b0;
            state       <= closing_all ? MERGED : BUILD;
          end
        end

        BUILD: begin
          if (label_step) begin
            label_ready <= 1'b1;
            if (touch_found && (!gap_found || touch_column < gap_column)) begin
              current_label <= last_label[touch_column];
            end else begin
              current_label <= free_label;
              open[free_label] <= 1'b1;
              regions[free_label] <= '{x0: column, x1: column, y0: row_y, y1: row_y,
                                       classes: 4'd0, tiles: 9'd0};
            end
          end else begin
            if (apply_step) begin
              regions[current_label] <= grown;
              flagged <= flagged + 9'd1;
              if (merging) begin
                open[above_label] <= 1'b0;
                for (int c = 0; c < COLUMNS; c++) begin
                  if (last_label[c] == above_label) begin
                    last_label[c] <= current_label;
                  end
                end
              end
              last_label[column] <= current_label;
            end else begin
              label_ready <= 1'b0;
            end
            last_flag[column] <= here;
            above_label <= next_above;
            above_flag  <= last_flag[next_column];
            column <= next_column;
            if (column == 4'd15) begin
              closing_all <= 1'b1;
              state       <= frame_last ? CLOSE : IDLE;
            end
          end
        end

        MERGED: begin
          if (merged_valid) begin
            sent <= sent + 5'd1;
          end
          state <= SUMMARY;
        end

        SUMMARY: begin
          last_flag    <= '0;
          frame_error  <= 1'b0;
          found        <= 8'd0;
          sent         <= 5'd0;
          flagged      <= 9'd0;
          merged_valid <= 1'b0;
          state        <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Row taken at its end, with its last tile
  always_ff @(posedge clk) begin
    if (state == IDLE && marker) begin
      frame_cam    <= tile_ctx.cam;
      frame_number <= tile_ctx.frame;
      if (!tile_abort) begin
        row_y <= tile_ty;
        for (int c = 0; c < COLUMNS; c++) begin
          row_class[c] <= 4'(c) == tile_tx ? tile_class : incoming[c];
        end
      end
    end
  end

  // ==========================================================================
  // Report words
  // ==========================================================================

  always_comb begin
    emit         = 1'b0;
    emit_summary = 1'b0;
    emit_data    = '0;
    emit_data[RPT_CAM_LSB +: 3]   = frame_cam;
    emit_data[RPT_FRAME_LSB +: 8] = frame_number;
    if (state == CLOSE && close_now && found < 8'd15) begin
      emit = 1'b1;
      emit_data[RPT_INDEX_LSB +: 4] = found[3:0];
      emit_data[RPT_CLASS_LSB +: 4] = closing.classes;
      emit_data[RPT_TILES_LSB +: 9] = closing.tiles;
      emit_data[RPT_Y1_LSB +: 4]    = closing.y1;
      emit_data[RPT_Y0_LSB +: 4]    = closing.y0;
      emit_data[RPT_X1_LSB +: 4]    = closing.x1;
      emit_data[RPT_X0_LSB +: 4]    = closing.x0;
    end
    if (state == MERGED && merged_valid) begin
      emit = 1'b1;
      emit_data[RPT_INDEX_LSB +: 4] = 4'd15;
      emit_data[RPT_CLASS_LSB +: 4] = merged.classes;
      emit_data[RPT_TILES_LSB +: 9] = merged.tiles;
      emit_data[RPT_MERGED]         = merged_multi;
      emit_data[RPT_Y1_LSB +: 4]    = merged.y1;
      emit_data[RPT_Y0_LSB +: 4]    = merged.y0;
      emit_data[RPT_X1_LSB +: 4]    = merged.x1;
      emit_data[RPT_X0_LSB +: 4]    = merged.x0;
    end
    if (state == SUMMARY) begin
      emit         = 1'b1;
      emit_summary = 1'b1;
      emit_data[RPT_TYPE]               = 1'b1;
      emit_data[SUM_SENT_LSB +: 5]      = sent;
      emit_data[SUM_FOUND_LSB +: 8]     = found;
      emit_data[SUM_FLAGGED_LSB +: 9]   = flagged;
      emit_data[SUM_OVERFLOW]           = found > 8'd16;
      emit_data[SUM_ERROR]              = frame_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      word_summary <= emit_summary;
      word_data    <= emit_data;
    end
  end

  assign ev_region      = word_valid && !word_summary;
  assign ev_frame_done  = word_valid && word_summary;
  assign ev_frame_error = ev_frame_done && word_data[SUM_ERROR];
  assign ev_overflow    = ev_frame_done && word_data[SUM_OVERFLOW];

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic [4:0] lowest_from(input logic [COLUMNS-1:0] bits, input logic [3:0] first);
    logic [4:0] result;
    result = 5'd0;
    for (int c = COLUMNS - 1; c >= 0; c--) begin
      if (bits[c] && 4'(c) >= first) begin
        result = {1'b1, 4'(c)};
      end
    end
    return result;
  endfunction

endmodule
