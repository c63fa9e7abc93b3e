// ============================================================================
// iqd_tb_pkg.sv     register map, parameter sets and test frames
// ============================================================================

package iqd_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [11:0] ADDR_ID           = 12'h000;
  localparam bit [11:0] ADDR_BUILD        = 12'h004;
  localparam bit [11:0] ADDR_STATUS       = 12'h008;
  localparam bit [11:0] ADDR_IRQ_ENABLE   = 12'h00C;
  localparam bit [11:0] ADDR_COMMIT       = 12'h010;
  localparam bit [11:0] ADDR_GEOMETRY     = 12'h020;
  localparam bit [11:0] ADDR_CLASS_ENABLE = 12'h024;
  localparam bit [11:0] ADDR_THUMB        = 12'h028;
  localparam bit [11:0] ADDR_NOISE        = 12'h02C;
  localparam bit [11:0] ADDR_CLIP_RATIO   = 12'h030;
  localparam bit [11:0] ADDR_BLOCK        = 12'h034;
  localparam bit [11:0] ADDR_BLUR         = 12'h038;
  localparam bit [11:0] ADDR_FOG          = 12'h03C;
  localparam bit [11:0] ADDR_FROZEN       = 12'h040;
  localparam bit [11:0] ADDR_PERSIST      = 12'h044;
  localparam bit [11:0] ADDR_FLAG         = 12'h048;

  localparam bit [1:0]  RESP_OKAY         = 2'b00;
  localparam bit [1:0]  RESP_SLVERR       = 2'b10;

  localparam int EVENT_FRAME_DONE   = 0;
  localparam int EVENT_FRAME_ERROR  = 1;
  localparam int EVENT_REGION       = 2;
  localparam int EVENT_OVERFLOW     = 3;
  localparam int EVENT_LOSS         = 4;
  localparam int EVENT_COMMIT_TAKEN = 5;
  localparam int EVENT_STRAY        = 6;

  // ==========================================================================
  // Scenes and faults
  // ==========================================================================

  localparam int SCENE_TEXTURE  = 0;
  localparam int SCENE_FLAT     = 1;
  localparam int SCENE_IMPULSE  = 2;
  localparam int SCENE_CHECKER  = 3;
  localparam int SCENE_WORKLOAD = 4;
  localparam int SCENE_TILE_MIX = 5;
  localparam int SCENE_DIPS     = 6;
  localparam int SCENE_COLUMNS  = 7;

  localparam int FAULT_NONE        = 0;
  localparam int FAULT_EARLY_EOL   = 1;
  localparam int FAULT_MISSING_EOL = 2;
  localparam int FAULT_EARLY_EOF   = 3;
  localparam int FAULT_CAMERA      = 4;
  localparam int FAULT_MISSING_EOF = 5;
  localparam int FAULT_TRUNCATED   = 6;

  // ==========================================================================
  // Parameter set
  // ==========================================================================

  typedef struct {
    int width;
    int height;
    int class_enable;
    int thumb_shift;
    int noise_grad;
    int noise_var;
    int clip_low;
    int clip_high;
    int clip_ratio;
    int block_luma;
    int block_energy;
    int blur_ratio;
    int blur_min;
    int fog_luma;
    int fog_energy;
    int frozen_diff;
    int persist_shift;
    int flag_on;
    int flag_off;
  } params_t;

  // Register reset values, which give 3840 x 2160
  function automatic params_t reset_params();
    params_t p;
    p.width         = 3840;
    p.height        = 2160;
    p.class_enable  = 15;
    p.thumb_shift   = 11;
    p.noise_grad    = 16;
    p.noise_var     = 4;
    p.clip_low      = 8;
    p.clip_high     = 247;
    p.clip_ratio    = 128;
    p.block_luma    = 24;
    p.block_energy  = 4;
    p.blur_ratio    = 4;
    p.blur_min      = 8;
    p.fog_luma      = 96;
    p.fog_energy    = 6;
    p.frozen_diff   = 8;
    p.persist_shift = 2;
    p.flag_on       = 40000;
    p.flag_off      = 20000;
    return p;
  endfunction

  // Smallest frames, thresholds as after reset
  function automatic params_t small_params();
    params_t p;
    p        = reset_params();
    p.width  = 512;
    p.height = 64;
    return p;
  endfunction

  // Blockage from dark tiles only, flagged in the first frame
  function automatic params_t blockage_params();
    params_t p;
    p               = small_params();
    p.class_enable  = 1;
    p.thumb_shift   = 3;
    p.clip_low      = 16;
    p.clip_ratio    = 128;
    p.block_luma    = 0;
    p.persist_shift = 1;
    p.flag_on       = 1000;
    p.flag_off      = 1000;
    return p;
  endfunction

  function automatic bit [31:0] geometry_word(int width, int height);
    bit [31:0] word;
    word        = 32'b0;
    word[6:0]   = 7'((width / 64) & 8'h7F);
    word[23:16] = 8'((height / 16) & 8'hFF);
    return word;
  endfunction

  // ==========================================================================
  // Pixel hash
  // ==========================================================================

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned hash(int x, int y, int seed);
    return mix(int'(x * 32'd73856093) ^ int'(y * 32'd19349663) ^ int'(seed * 32'd83492791));
  endfunction

  function automatic int clamp8(int value);
    if (value < 0) return 0;
    if (value > 255) return 255;
    return value;
  endfunction

  function automatic int triangle(int position, int period, int amplitude);
    int phase;
    phase = position % period;
    if (phase < 0) phase += period;
    if (phase < period / 2) return (phase * 2 * amplitude) / period;
    return ((period - phase) * 2 * amplitude) / period;
  endfunction

  // ==========================================================================
  // Frame
  // ==========================================================================

  class iqd_tb_frame;
    int         width;
    int         height;
    int         camera;
    int         scene;
    int         seed;
    int         frame_index;
    int         level;
    int         impulse_x;
    int         impulse_y;
    int         impulse_level;
    bit [255:0] dark_tiles;
    bit [255:0] bright_tiles;
    int         fault;
    int         fault_line;
    int         fault_group;
    bit         stop_at_fault;
    int         gap_percent;
    int         gap_longest;
    int         column_class;

    function new(int width = 512, int height = 64, int camera = 0);
      this.width         = width;
      this.height        = height;
      this.camera        = camera;
      this.scene         = SCENE_TEXTURE;
      this.seed          = camera + 1;
      this.frame_index   = 0;
      this.level         = 100;
      this.impulse_x     = 0;
      this.impulse_y     = 0;
      this.impulse_level = 255;
      this.dark_tiles    = '0;
      this.bright_tiles  = '0;
      this.fault         = FAULT_NONE;
      this.fault_line    = 0;
      this.fault_group   = 0;
      this.stop_at_fault = 1'b0;
      this.gap_percent   = 0;
      this.gap_longest   = 0;
      this.column_class  = 0;
    endfunction

    function int groups_per_line();
      return width / 4;
    endfunction

    function int tile_of(int x, int y);
      int tx;
      int ty;
      tx = x / (width / 16);
      ty = y / (height / 16);
      return ty * 16 + tx;
    endfunction

    function void mark_dark(int ty, int tx);
      dark_tiles[ty * 16 + tx] = 1'b1;
    endfunction

    function int texture(int x, int y);
      return 70 + int'(hash(x, y, seed) % 120);
    endfunction

    // Camera conditions of the workload scene: 1 blocked corner, 2 fog,
    // 3 defocus, 4 frozen, 5 glare; the others are plain moving scenes.
    function int workload_pixel(int x, int y);
      int value;
      int tx;
      int ty;
      int time_step;
      time_step = (camera == 4) ? 0 : frame_index;
      tx        = x / (width / 16);
      ty        = y / (height / 16);
      value     = 40 + (x * 120) / width + (y * 50) / height;
      value    += triangle(x + 6 * time_step, 48, 60) - triangle(y + 2 * time_step, 20, 30);
      value    += int'(hash(x, y, seed + 7 * time_step) % 24);
      if ((((x + 5 * time_step) / 24) + (y / 12)) % 5 == 0) value += 50;
      case (camera)
        1: if (tx < 5 && ty > 9) value = 3 + int'(hash(x, y, seed) % 3);
        2: value = 190 + (value - 128) / 24;
        3: value = 60 + triangle(x + 3 * time_step, 128, 90) + triangle(y, 64, 40);
        5: if (tx >= 9 && tx < 13 && ty >= 2 && ty < 7) value = 252 + int'(hash(x, y, seed) % 4);
        default: ;
      endcase
      return clamp8(value);
    endfunction

    // Every tile has a texture of its own base and contrast, so that the
    // tiles of one frame spread their energies over many values
    function int tile_mix_pixel(int x, int y);
      int tile;
      int base;
      int contrast;
      tile     = tile_of(x, y);
      base     = 40 + (tile * 13) % 60;
      contrast = 2 + (tile * 37) % 97;
      return base + int'(hash(x, y, seed) % contrast);
    endfunction

    // Flat at level, one pixel a step lower in sub-block 2 of every tile
    function int dip_pixel(int x, int y);
      int tile_width;
      int tile_height;
      tile_width  = width / 16;
      tile_height = height / 16;
      if (x % tile_width == tile_width / 2 + 1 && y % tile_height == 0) return level - 1;
      return level;
    endfunction

    // Period-4 columns: the centres of column class c see a horizontal step
    // of 8 upwards to the right and no vertical step, and every other column
    // a vertical step of 40
    function int column_pixel(int x, int y);
      int phase;
      int step;
      phase = (x - column_class) % 4;
      if (phase < 0) phase += 4;
      step = (y % 4 >= 2) ? 40 : 0;
      case (phase)
        0:       return level;
        1:       return level + 8 + step;
        2:       return level - 40 + step;
        default: return level + step;
      endcase
    endfunction

    function int pixel(int x, int y);
      int tile;
      case (scene)
        SCENE_FLAT: begin
          return level;
        end
        SCENE_IMPULSE: begin
          if (x == impulse_x && y == impulse_y) return impulse_level;
          return level;
        end
        SCENE_CHECKER: begin
          return ((x + y) % 2 == 0) ? 255 : 0;
        end
        SCENE_WORKLOAD: begin
          return workload_pixel(x, y);
        end
        SCENE_TILE_MIX: begin
          return tile_mix_pixel(x, y);
        end
        SCENE_DIPS: begin
          return dip_pixel(x, y);
        end
        SCENE_COLUMNS: begin
          return column_pixel(x, y);
        end
        default: begin
          tile = tile_of(x, y);
          if (dark_tiles[tile]) return 0;
          if (bright_tiles[tile]) return 255;
          return texture(x, y);
        end
      endcase
    endfunction

    function bit [31:0] group_data(int line, int group);
      bit [31:0] data;
      for (int lane = 0; lane < 4; lane++)
        data[8 * lane +: 8] = 8'(pixel(4 * group + lane, line));
      return data;
    endfunction

    // Tags of one group, with the fault applied; send is 0 past a truncation
    function void group_tags(input int line, input int group, output bit sof, output bit eol,
                             output bit eof, output bit [2:0] cam, output bit send);
      bit last_of_line;
      bit last_of_frame;
      last_of_line  = (group == groups_per_line() - 1);
      last_of_frame = last_of_line && (line == height - 1);
      sof  = (line == 0 && group == 0);
      eol  = last_of_line;
      eof  = last_of_frame;
      cam  = 3'(camera);
      send = 1'b1;
      case (fault)
        FAULT_EARLY_EOL:   if (line == fault_line && group == fault_group) eol = 1'b1;
        FAULT_MISSING_EOL: if (line == fault_line && last_of_line) eol = 1'b0;
        FAULT_EARLY_EOF:   if (line == fault_line && group == fault_group) eof = 1'b1;
        FAULT_CAMERA:      if (line == fault_line && group == fault_group) cam = 3'(camera + 1);
        FAULT_MISSING_EOF: if (last_of_frame) eof = 1'b0;
        FAULT_TRUNCATED:   if (line > fault_line || (line == fault_line && group >= fault_group)) send = 1'b0;
        default: ;
      endcase
      if (stop_at_fault && (line > fault_line || (line == fault_line && group > fault_group))) send = 1'b0;
    endfunction
  endclass

endpackage
