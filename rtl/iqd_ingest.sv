// ============================================================================
// iqd_ingest.sv     pixel handshake, frame checks and group tags
// ============================================================================

module iqd_ingest (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,
  input  logic                            pix_valid,
  input  logic [31:0]                     pix_data,
  input  logic                            pix_sof,
  input  logic                            pix_eol,
  input  logic                            pix_eof,
  input  logic [2:0]                      pix_cam,
  input  logic                            core_ready,
  input  iqd_reg_pkg::iqd_params_t [2:0]  params,
  input  logic [1:0]                      sof_set,
  output logic                            pix_ready,
  output logic                            sof_take,
  output logic                            frame_active,
  output logic [1:0]                      frame_set,
  output logic [31:0]                     dp_data,
  output logic [9:0]                      dp_group,
  output logic [1:0]                      dp_slot,
  output logic                            dp_eol,
  output iqd_pkg::iqd_tag_t               dp_tag,
  output logic                            ev_stray
);

  // ==========================================================================
  // Handshake and input register
  // ==========================================================================

  logic accept;

  assign accept = pix_valid & pix_ready;

  always_ff @(posedge clk) begin
    pix_ready <= port_rst_n & core_ready;
  end

  logic        in_valid;
  logic [31:0] in_data;
  logic        in_sof;
  logic        in_eol;
  logic        in_eof;
  logic [2:0]  in_cam;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data <= pix_data;
      in_sof  <= pix_sof;
      in_eol  <= pix_eol;
      in_eof  <= pix_eof;
      in_cam  <= pix_cam;
    end
  end

  // ==========================================================================
  // Frame state
  // ==========================================================================

  logic            in_frame;
  logic            in_abort;
  logic            abort_pending;
  logic [2:0]      frame_cam;
  logic [7:0]      frame_number;
  logic [7:0][7:0] frame_count;

  // Geometry of the frame, latched at its start
  logic [6:0]      quarter_width;
  logic [5:0]      group_last_high;
  logic [7:0]      tile_height_last;
  logic [5:0]      sub_height_last;

  // Position of the group to come
  logic [9:0]      group;
  logic [11:0]     line;
  logic [3:0][5:0] lane_offset;
  logic [3:0][1:0] lane_column;
  logic [3:0]      tile_column;
  logic            rows_on;
  logic [7:0]      tile_line;
  logic [5:0]      sub_line;
  logic [1:0]      sub_row;
  logic [3:0]      tile_row;

  // ==========================================================================
  // Frame checks
  // ==========================================================================

  logic line_start;
  logic at_line_last;
  logic last_line;
  logic at_frame_last;
  logic group_bad;
  logic start;
  logic start_bad;
  logic take;
  logic drop;
  logic stray;
  logic finish;

  assign at_frame_last = at_line_last & last_line;

  assign group_bad = (in_eol != at_line_last) | (in_eof & !at_frame_last) | (in_cam != frame_cam);

  // A frame's first group is never the last of its line or frame, so eol or
  // eof on it aborts the frame that it starts.
  assign start_bad = in_eol | in_eof;

  assign start  = in_valid & in_sof;

  // The frame takes its parameter set one edge after the accepting edge,
  // from the registered group, so no port reaches the shadow sets' enables.
  assign sof_take = start;
  assign take   = in_valid & !in_sof & in_frame & !group_bad;
  assign drop   = in_valid & !in_sof & in_frame & group_bad;
  assign stray  = in_valid & !in_sof & !in_frame & !in_abort;
  assign finish = take & at_frame_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame      <= 1'b0;
      in_abort      <= 1'b0;
      abort_pending <= 1'b0;
      ev_stray      <= 1'b0;
    end else begin
      abort_pending <= start & start_bad;
      ev_stray      <= stray;
      if (start) begin
        in_frame <= !start_bad;
        in_abort <= start_bad;
      end else if (drop | finish) begin
        in_frame <= 1'b0;
        in_abort <= drop;
      end
    end
  end

  // Parameter set of the frame in progress, for the shadow sets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_set    <= 2'd0;
    end else begin
      if (sof_take) begin
        frame_active <= 1'b1;
        frame_set    <= sof_set;
      end else if (drop | finish | (start & start_bad)) begin
        frame_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Frame start
  // ==========================================================================

  logic [6:0] width_units;
  logic [7:0] height_units;
  logic [6:0] start_width;
  logic [7:0] start_height;
  logic [7:0] start_number;

  // Set code 3 never occurs, and reads set 2 to keep the mux free of an
  // undefined entry.
  always_comb begin
    if (sof_set[1]) begin
      width_units  = params[2].width_units;
      height_units = params[2].height_units;
    end else if (sof_set[0]) begin
      width_units  = params[1].width_units;
      height_units = params[1].height_units;
    end else begin
      width_units  = params[0].width_units;
      height_units = params[0].height_units;
    end
  end
  assign start_number = frame_count[in_cam];

  // Geometry clamped to the legal range
  always_comb begin
    start_width = width_units;
    if (width_units < 7'(iqd_pkg::MIN_WIDTH_UNITS)) begin
      start_width = 7'(iqd_pkg::MIN_WIDTH_UNITS);
    end else if (width_units > 7'(iqd_pkg::MAX_WIDTH_UNITS)) begin
      start_width = 7'(iqd_pkg::MAX_WIDTH_UNITS);
    end
    start_height = height_units;
    if (height_units < 8'(iqd_pkg::MIN_HEIGHT_UNITS)) begin
      start_height = 8'(iqd_pkg::MIN_HEIGHT_UNITS);
    end else if (height_units > 8'(iqd_pkg::MAX_HEIGHT_UNITS)) begin
      start_height = 8'(iqd_pkg::MAX_HEIGHT_UNITS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count      <= '0;
      frame_cam        <= 3'd0;
      frame_number     <= 8'd0;
      quarter_width    <= 7'(iqd_pkg::MIN_WIDTH_UNITS);
      group_last_high  <= 6'(iqd_pkg::MIN_WIDTH_UNITS - 1);
      tile_height_last <= 8'(iqd_pkg::MIN_HEIGHT_UNITS - 1);
      sub_height_last  <= 6'd0;
    end else if (start) begin
      frame_count[in_cam] <= start_number + 8'd1;
      frame_cam           <= in_cam;
      frame_number        <= start_number;
      quarter_width       <= start_width;
      group_last_high     <= 6'(start_width - 7'd1);
      tile_height_last    <= start_height - 8'd1;
      sub_height_last     <= 6'((start_height >> 2) - 8'd1);
    end
  end

  // ==========================================================================
  // Columns
  // ==========================================================================

  // Lane i of group g sits at centre column 4g+i-2. Each lane keeps its offset
  // within its sub-block column, because QW = W/64 can be any integer and a
  // sub-block boundary can fall between any two lanes.
  logic [3:0][6:0] lane_step;
  logic [3:0][6:0] lane_wrapped;
  logic [3:0]      lane_wrap;
  logic            tile_cross;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_step[i]    = 7'(lane_offset[i]) + 7'd4;
      lane_wrapped[i] = lane_step[i] - quarter_width;
      lane_wrap[i]    = (lane_step[i] >= quarter_width);
    end
  end

  // Tile boundaries are multiples of TW = 4*QW, so a boundary can only fall
  // between lanes 1 and 2, and lane 2 then opens sub-block column 0.
  assign tile_cross = !line_start & (lane_offset[2] == 6'd0) & (lane_column[2] == 2'd0);

  // Line start and line end are flagged one group ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group        <= 10'd0;
      line_start   <= 1'b1;
      at_line_last <= 1'b0;
      lane_offset  <= '0;
      lane_column  <= '0;
      tile_column  <= 4'd0;
    end else if (start | (take & line_start)) begin
      group        <= 10'd1;
      line_start   <= 1'b0;
      at_line_last <= 1'b0;
      tile_column  <= 4'd0;
      for (int i = 0; i < 4; i++) begin
        lane_offset[i] <= 6'(i + 2);
        lane_column[i] <= 2'd0;
      end
    end else if (take) begin
      if (at_line_last) begin
        group        <= 10'd0;
        line_start   <= 1'b1;
        at_line_last <= 1'b0;
      end else begin
        group        <= group + 10'd1;
        at_line_last <= (group == {group_last_high, 4'hE});
      end
      if (tile_cross) begin
        tile_column <= tile_column + 4'd1;
      end
      for (int i = 0; i < 4; i++) begin
        if (lane_wrap[i]) begin
          lane_offset[i] <= 6'(lane_wrapped[i]);
          lane_column[i] <= lane_column[i] + 2'd1;
        end else begin
          lane_offset[i] <= 6'(lane_step[i]);
        end
      end
    end
  end

  // ==========================================================================
  // Lines and tile rows
  // ==========================================================================

  // Group g of line y carries centre row y-2, so tile row 0 opens at line 2.
  always_ff @(posedge clk) begin
    if (!rst_n | start) begin
      line      <= 12'd0;
      last_line <= 1'b0;
      rows_on   <= 1'b0;
      tile_line <= 8'd0;
      sub_line  <= 6'd0;
      sub_row   <= 2'd0;
      tile_row  <= 4'd0;
    end else if (take & at_line_last) begin
      line      <= line + 12'd1;
      last_line <= (line == {tile_height_last, 4'hE});
      if (line == 12'd1) begin
        rows_on <= 1'b1;
      end else if (rows_on) begin
        if (tile_line == tile_height_last) begin
          tile_line <= 8'd0;
          sub_line  <= 6'd0;
          sub_row   <= 2'd0;
          tile_row  <= tile_row + 4'd1;
        end else begin
          tile_line <= tile_line + 8'd1;
          if (sub_line == sub_height_last) begin
            sub_line <= 6'd0;
            if (sub_row != 2'd3) begin
              sub_row <= sub_row + 2'd1;
            end
          end else begin
            sub_line <= sub_line + 6'd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Tag and group out
  // ==========================================================================

  // Centres with x < 2 come in group 0 and those with y < 2 in lines 0 to 3.
  // The right and bottom margins are never reached, since the last group of a
  // frame carries centre (W-3, H-3).
  logic lanes_on;
  logic line_open;

  assign lanes_on  = !line_start & (line[11:2] != 10'd0);
  assign line_open = start | line_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dp_tag   <= '0;
      dp_group <= 10'd0;
      dp_slot  <= 2'd0;
      dp_eol   <= 1'b0;
    end else begin
      dp_tag.valid       <= start | take;
      dp_tag.abort       <= (start & in_frame) | drop | abort_pending;
      dp_tag.lane_valid  <= {4{take & lanes_on}};
      dp_tag.lane_next   <= {{2{take & tile_cross}}, 2'b00};
      dp_tag.tx          <= line_open ? 4'd0 : tile_column;
      dp_tag.lane_sc     <= line_open ? 8'd0 : lane_column;
      dp_tag.sr          <= start ? 2'd0 : sub_row;
      dp_tag.ty          <= start ? 4'd0 : tile_row;
      dp_tag.row_first   <= take & rows_on & (tile_line == 8'd0);
      dp_tag.line_last   <= take & at_line_last;
      dp_tag.row_done    <= take & at_line_last & rows_on & ((tile_line == tile_height_last) | at_frame_last);
      dp_tag.frame_last  <= finish;
      dp_tag.frame_error <= finish & !in_eof;
      dp_tag.set         <= start ? sof_set : frame_set;
      dp_tag.cam         <= start ? in_cam : frame_cam;
      dp_tag.frame       <= start ? start_number : frame_number;
      dp_group           <= start ? 10'd0 : group;
      dp_slot            <= start ? 2'd0 : line[1:0];
      dp_eol             <= take & at_line_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      dp_data <= in_data;
    end
  end

endmodule
