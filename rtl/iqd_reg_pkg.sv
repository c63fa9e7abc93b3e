// ============================================================================
// iqd_reg_pkg.sv     register map, parameter set and report words
// ============================================================================

package iqd_reg_pkg;

  // Register offsets
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_BUILD        = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h00C;
  localparam logic [11:0] ADDR_COMMIT       = 12'h010;
  localparam logic [11:0] ADDR_GEOMETRY     = 12'h020;
  localparam logic [11:0] ADDR_CLASS_ENABLE = 12'h024;
  localparam logic [11:0] ADDR_THUMB        = 12'h028;
  localparam logic [11:0] ADDR_NOISE        = 12'h02C;
  localparam logic [11:0] ADDR_CLIP_RATIO   = 12'h030;
  localparam logic [11:0] ADDR_BLOCK        = 12'h034;
  localparam logic [11:0] ADDR_BLUR         = 12'h038;
  localparam logic [11:0] ADDR_FOG          = 12'h03C;
  localparam logic [11:0] ADDR_FROZEN       = 12'h040;
  localparam logic [11:0] ADDR_PERSIST      = 12'h044;
  localparam logic [11:0] ADDR_FLAG         = 12'h048;

  localparam logic [31:0] BLOCK_ID = 32'h4951_4401;

  // Status event bits
  localparam int EV_FRAME_DONE   = 0;
  localparam int EV_FRAME_ERROR  = 1;
  localparam int EV_REGION       = 2;
  localparam int EV_OVERFLOW     = 3;
  localparam int EV_LOSS         = 4;
  localparam int EV_COMMIT_TAKEN = 5;
  localparam int EV_STRAY        = 6;
  localparam int EVENTS          = 7;
  localparam int ST_CORE_READY    = 16;
  localparam int ST_COMMIT_PENDING = 17;

  // One parameter set, as the staging registers hold it
  typedef struct packed {
    logic [6:0]  width_units;
    logic [7:0]  height_units;
    logic [3:0]  class_enable;
    logic [3:0]  thumb_shift;
    logic [7:0]  noise_grad;
    logic [7:0]  noise_var;
    logic [7:0]  clip_low;
    logic [7:0]  clip_high;
    logic [7:0]  clip_ratio;
    logic [7:0]  block_luma;
    logic [15:0] block_energy;
    logic [7:0]  blur_ratio;
    logic [15:0] blur_min;
    logic [7:0]  fog_luma;
    logic [15:0] fog_energy;
    logic [11:0] frozen_diff;
    logic [2:0]  persist_shift;
    logic [15:0] flag_on;
    logic [15:0] flag_off;
  } iqd_params_t;

  localparam iqd_params_t PARAMS_RESET = '{
    width_units:   7'd60,
    height_units:  8'd135,
    class_enable:  4'hF,
    thumb_shift:   4'd11,
    noise_grad:    8'd16,
    noise_var:     8'd4,
    clip_low:      8'd8,
    clip_high:     8'd247,
    clip_ratio:    8'd128,
    block_luma:    8'd24,
    block_energy:  16'd4,
    blur_ratio:    8'd4,
    blur_min:      16'd8,
    fog_luma:      8'd96,
    fog_energy:    16'd6,
    frozen_diff:   12'd8,
    persist_shift: 3'd2,
    flag_on:       16'd40000,
    flag_off:      16'd20000
  };

  // Report word fields
  localparam int RPT_TYPE     = 63;
  localparam int RPT_CAM_LSB  = 60;
  localparam int RPT_FRAME_LSB = 52;
  localparam int RPT_INDEX_LSB = 48;
  localparam int RPT_CLASS_LSB = 44;
  localparam int RPT_TILES_LSB = 35;
  localparam int RPT_MERGED   = 34;
  localparam int RPT_Y1_LSB   = 12;
  localparam int RPT_Y0_LSB   = 8;
  localparam int RPT_X1_LSB   = 4;
  localparam int RPT_X0_LSB   = 0;
  localparam int SUM_SENT_LSB    = 47;
  localparam int SUM_FOUND_LSB   = 39;
  localparam int SUM_FLAGGED_LSB = 30;
  localparam int SUM_OVERFLOW    = 29;
  localparam int SUM_ERROR       = 28;
  localparam int SUM_LOSS        = 27;

  localparam int QUEUE_DEPTH = 34;

endpackage
