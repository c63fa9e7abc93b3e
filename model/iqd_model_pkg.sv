// ============================================================================
// iqd_model_pkg.sv     reference model of LIEKSA-IQD
// ============================================================================

package iqd_model_pkg;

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

  localparam bit [31:0] ID_VALUE          = 32'h4951_4401;

  localparam int        STAGING_COUNT     = 11;

  // Staging registers from GEOMETRY upwards
  localparam bit [31:0] STAGING_MASK  [STAGING_COUNT] = '{
    32'h00FF_007F, 32'h0000_000F, 32'h0000_000F, 32'hFFFF_FFFF,
    32'h0000_00FF, 32'hFFFF_00FF, 32'hFFFF_00FF, 32'hFFFF_00FF,
    32'h0000_0FFF, 32'h0000_0007, 32'hFFFF_FFFF
  };
  localparam bit [31:0] STAGING_RESET [STAGING_COUNT] = '{
    32'h0087_003C, 32'h0000_000F, 32'h0000_000B, 32'hF708_0410,
    32'h0000_0080, 32'h0004_0018, 32'h0008_0004, 32'h0006_0060,
    32'h0000_0008, 32'h0000_0002, 32'h4E20_9C40
  };

  localparam bit [1:0]  RESP_OKAY         = 2'b00;
  localparam bit [1:0]  RESP_SLVERR       = 2'b10;

  // ==========================================================================
  // Status events
  // ==========================================================================

  localparam int EVENT_FRAME_DONE   = 0;
  localparam int EVENT_FRAME_ERROR  = 1;
  localparam int EVENT_REGION       = 2;
  localparam int EVENT_OVERFLOW     = 3;
  localparam int EVENT_LOSS         = 4;
  localparam int EVENT_COMMIT_TAKEN = 5;
  localparam int EVENT_STRAY        = 6;

  // ==========================================================================
  // Types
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
  } model_set_t;

  typedef struct {
    longint npix;
    longint nlg;
    longint chi;
    longint clo;
    longint slg;
    longint qlg;
    longint thumb [16];
    longint high  [6];
    longint mid   [6];
  } model_tile_t;

  typedef struct {
    int       x0;
    int       x1;
    int       y0;
    int       y1;
    bit [3:0] classes;
    int       tiles;
  } model_region_t;

  // ==========================================================================
  // Model
  // ==========================================================================

  class iqd_model;

    // ========================================================================
    // Block constants
    // ========================================================================

    localparam int TILES              = 16;
    localparam int CELLS              = 16;
    localparam int CLASSES            = 4;
    localparam int CAMERAS            = 8;
    localparam int MAX_ORIENTATIONS   = 6;
    localparam int MAX_WIDTH          = 4096;
    localparam int MAX_HEIGHT         = 2304;
    localparam int REGION_LIMIT       = 16;
    localparam int REPORT_QUEUE_DEPTH = 34;
    localparam int SATURATION         = 8192;

    localparam int STATE_IDLE         = 0;
    localparam int STATE_RUNNING      = 1;
    localparam int STATE_ABORTED      = 2;

    // Steering coefficients (A, B, C) by orientation count and orientation
    localparam int STEER_A [2:6][MAX_ORIENTATIONS] = '{
      '{8, 0, 0, 0, 0, 0},
      '{8, 2, 2, 0, 0, 0},
      '{8, 4, 0, 4, 0, 0},
      '{8, 5, 1, 1, 5, 0},
      '{8, 6, 2, 0, 2, 6}
    };
    localparam int STEER_B [2:6][MAX_ORIENTATIONS] = '{
      '{0, 0, 0,  0,  0,  0},
      '{0, 3, -3, 0,  0,  0},
      '{0, 4, 0,  -4, 0,  0},
      '{0, 4, 2,  -2, -4, 0},
      '{0, 3, 3,  0,  -3, -3}
    };
    localparam int STEER_C [2:6][MAX_ORIENTATIONS] = '{
      '{0, 8, 0, 0, 0, 0},
      '{0, 6, 6, 0, 0, 0},
      '{0, 4, 8, 4, 0, 0},
      '{0, 3, 7, 7, 3, 0},
      '{0, 2, 6, 8, 6, 2}
    };

    // What the model produced
    bit [63:0]      words [$];
    int             events [7];

    // Filter bank
    int             orientations;

    // Register block
    bit [31:0]      staging [STAGING_COUNT];
    bit [6:0]       irq_enable;
    bit [6:0]       status_sticky;

    // Parameter sets
    model_set_t     active_set;
    model_set_t     pending_set;
    bit             commit_pending;

    // Frame in progress
    int             stream_state;
    model_set_t     frame_set;
    int             frame_camera;
    int             frame_number;
    bit             frame_error;
    int             frame_counter [CAMERAS];
    int             line;
    int             group;
    int             accepted_groups;
    bit             frame_seen;
    byte unsigned   pixels [MAX_WIDTH * MAX_HEIGHT];

    // Frame geometry
    int             width;
    int             height;
    int             groups_per_line;
    int             tile_width;
    int             tile_height;
    int             cell_width;
    int             cell_height;

    // Tile row accumulators
    model_tile_t    row_fields [TILES];

    // Tile histories, indexed by {ty, tx}
    int             score       [CAMERAS][256][CLASSES];
    bit [3:0]       flags       [CAMERAS][256];
    bit             ref_valid   [CAMERAS][256];
    byte unsigned   ref_cells   [CAMERAS][256][CELLS];
    model_tile_t    last_fields [CAMERAS][256];
    longint         last_ehs    [CAMERAS][256];
    longint         last_ems    [CAMERAS][256];

    // Clustering
    model_region_t  open_regions [8];
    int             open_count;
    int             previous_label [TILES];
    int             union_parent [16];
    int             regions_found;
    int             region_words;
    int             flagged_tiles;
    model_region_t  merged_region;
    int             merged_count;

    // ========================================================================
    // Construction and resets
    // ========================================================================

    function new(int orientations = 4);
      int weights [5][5];
      if (orientations < 2 || orientations > MAX_ORIENTATIONS)
        $fatal(1, "iqd_model: ORIENTATIONS %0d outside 2 to 6", orientations);
      this.orientations = orientations;

      // Kernel offsets at every legal count
      for (int count = 2; count <= MAX_ORIENTATIONS; count++)
        for (int band = 0; band < 2; band++)
          for (int orientation = 0; orientation < count; orientation++)
            build_kernel(count, band, orientation, weights);

      foreach (events[i])
        events[i] = 0;
      reset_axi();
      reset_core();
    endfunction

    function void reset_core();
      active_set     = decode_set(STAGING_RESET);
      pending_set    = active_set;
      commit_pending = 1'b0;

      for (int camera = 0; camera < CAMERAS; camera++) begin
        frame_counter[camera] = 0;
        for (int address = 0; address < 256; address++) begin
          flags[camera][address]     = 4'b0;
          ref_valid[camera][address] = 1'b0;
          last_ehs[camera][address]  = 0;
          last_ems[camera][address]  = 0;
          last_fields[camera][address] = empty_fields();
          for (int j = 0; j < CLASSES; j++)
            score[camera][address][j] = 0;
          for (int k = 0; k < CELLS; k++)
            ref_cells[camera][address][k] = 8'd0;
        end
      end

      stream_state    = STATE_IDLE;
      frame_seen      = 1'b0;
      accepted_groups = 0;
      clear_row();
      clear_clustering();
    endfunction

    function void reset_axi();
      foreach (staging[i])
        staging[i] = STAGING_RESET[i];
      irq_enable    = 7'b0;
      status_sticky = 7'b0;
    endfunction

    // ========================================================================
    // Register block
    // ========================================================================

    function int staging_index(bit [11:0] address);
      bit [11:0] word_address;
      word_address = {address[11:2], 2'b00};
      if (word_address < ADDR_GEOMETRY || word_address > ADDR_FLAG)
        return -1;
      return (int'(word_address) - int'(ADDR_GEOMETRY)) >> 2;
    endfunction

    function bit [1:0] resp_of(bit [11:0] addr);
      bit [11:0] word_address;
      word_address = {addr[11:2], 2'b00};
      if (word_address <= ADDR_COMMIT || staging_index(addr) >= 0)
        return RESP_OKAY;
      return RESP_SLVERR;
    endfunction

    function void write_reg(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
      bit [11:0] word_address;
      bit [31:0] byte_mask;
      int        index;
      word_address = {addr[11:2], 2'b00};
      byte_mask    = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
      index        = staging_index(addr);

      if (index >= 0) begin
        staging[index] = ((staging[index] & ~byte_mask) | (data & byte_mask)) & STAGING_MASK[index];
        return;
      end

      case (word_address)
        ADDR_STATUS:
          status_sticky = status_sticky & ~(data[6:0] & byte_mask[6:0]);
        ADDR_IRQ_ENABLE:
          irq_enable = (irq_enable & ~byte_mask[6:0]) | (data[6:0] & byte_mask[6:0]);
        ADDR_COMMIT:
          if (strb[0] && data[0]) begin
            pending_set    = decode_set(staging);
            commit_pending = 1'b1;
          end
        default: ;
      endcase
    endfunction

    function bit [31:0] read_reg(bit [11:0] addr);
      bit [11:0] word_address;
      bit [31:0] value;
      int        index;
      word_address = {addr[11:2], 2'b00};
      index        = staging_index(addr);
      if (index >= 0)
        return staging[index];

      value = 32'b0;
      case (word_address)
        ADDR_ID:         value = ID_VALUE;
        ADDR_BUILD:      value[3:0] = 4'(orientations);
        ADDR_STATUS: begin
          value[6:0] = status_sticky;
          value[16]  = 1'b1;
          value[17]  = commit_pending;
        end
        ADDR_IRQ_ENABLE: value[6:0] = irq_enable;
        default:         value = 32'b0;
      endcase
      return value;
    endfunction

    function model_set_t decode_set(bit [31:0] registers [STAGING_COUNT]);
      model_set_t set;
      int         width_units;
      int         height_units;
      width_units  = int'(registers[0][6:0]);
      height_units = int'(registers[0][23:16]);
      if (width_units < 8)
        width_units = 8;
      if (width_units > 64)
        width_units = 64;
      if (height_units < 4)
        height_units = 4;
      if (height_units > 144)
        height_units = 144;

      set.width         = width_units * 64;
      set.height        = height_units * 16;
      set.class_enable  = int'(registers[1][3:0]);
      set.thumb_shift   = int'(registers[2][3:0]);
      set.noise_grad    = int'(registers[3][7:0]);
      set.noise_var     = int'(registers[3][15:8]);
      set.clip_low      = int'(registers[3][23:16]);
      set.clip_high     = int'(registers[3][31:24]);
      set.clip_ratio    = int'(registers[4][7:0]);
      set.block_luma    = int'(registers[5][7:0]);
      set.block_energy  = int'(registers[5][31:16]);
      set.blur_ratio    = int'(registers[6][7:0]);
      set.blur_min      = int'(registers[6][31:16]);
      set.fog_luma      = int'(registers[7][7:0]);
      set.fog_energy    = int'(registers[7][31:16]);
      set.frozen_diff   = int'(registers[8][11:0]);
      set.persist_shift = int'(registers[9][2:0]);
      set.flag_on       = int'(registers[10][15:0]);
      set.flag_off      = int'(registers[10][31:16]);
      return set;
    endfunction

    function void raise(int event_bit);
      events[event_bit]++;
      status_sticky[event_bit] = 1'b1;
    endfunction

    // ========================================================================
    // Filter bank
    // ========================================================================

    // Composes one steered kernel from the basis taps and stops on any tap
    // outside the 5 x 5 window.
    function void build_kernel(int count, int band, int orientation, output int weights [5][5]);
      int distance;
      int a;
      int b;
      int c;
      int tap_x [$];
      int tap_y [$];
      int tap_w [$];
      distance = band + 1;
      a        = STEER_A[count][orientation];
      b        = STEER_B[count][orientation];
      c        = STEER_C[count][orientation];
      foreach (weights[i, j])
        weights[i][j] = 0;

      for (int d = -1; d <= 1; d++) begin
        int smooth;
        smooth = (d == 0) ? 2 : 1;
        tap_x.push_back(0);          tap_y.push_back(d);         tap_w.push_back(2 * smooth * a);
        tap_x.push_back(-distance);  tap_y.push_back(d);         tap_w.push_back(-smooth * a);
        tap_x.push_back(distance);   tap_y.push_back(d);         tap_w.push_back(-smooth * a);
        tap_x.push_back(d);          tap_y.push_back(0);         tap_w.push_back(2 * smooth * c);
        tap_x.push_back(d);          tap_y.push_back(-distance); tap_w.push_back(-smooth * c);
        tap_x.push_back(d);          tap_y.push_back(distance);  tap_w.push_back(-smooth * c);
      end
      tap_x.push_back(distance);   tap_y.push_back(distance);   tap_w.push_back(-2 * b);
      tap_x.push_back(-distance);  tap_y.push_back(-distance);  tap_w.push_back(-2 * b);
      tap_x.push_back(distance);   tap_y.push_back(-distance);  tap_w.push_back(2 * b);
      tap_x.push_back(-distance);  tap_y.push_back(distance);   tap_w.push_back(2 * b);

      foreach (tap_x[t]) begin
        if (tap_x[t] < -2 || tap_x[t] > 2 || tap_y[t] < -2 || tap_y[t] > 2)
          $fatal(1, "iqd_model: tap (%0d, %0d) outside the window, N %0d band %0d orientation %0d",
                 tap_x[t], tap_y[t], count, band, orientation);
        weights[tap_y[t] + 2][tap_x[t] + 2] += tap_w[t];
      end
    endfunction

    function void kernel(int band, int orientation, output int weights [5][5]);
      build_kernel(orientations, band, orientation, weights);
    endfunction

    // Window index (dy + 2) * 5 + dx + 2, high band in response[0]
    function void filter_window(input int window [25], output int response [2][MAX_ORIENTATIONS]);
      int hxx;
      int hyy;
      int hxy;
      int mxx;
      int myy;
      int mxy;
      hxx = 0;
      hyy = 0;
      mxx = 0;
      myy = 0;
      for (int d = -1; d <= 1; d++) begin
        int smooth;
        smooth = (d == 0) ? 2 : 1;
        hxx += smooth * (2 * window[(d + 2) * 5 + 2] - window[(d + 2) * 5 + 1] - window[(d + 2) * 5 + 3]);
        hyy += smooth * (2 * window[10 + d + 2] - window[5 + d + 2] - window[15 + d + 2]);
        mxx += smooth * (2 * window[(d + 2) * 5 + 2] - window[(d + 2) * 5] - window[(d + 2) * 5 + 4]);
        myy += smooth * (2 * window[10 + d + 2] - window[d + 2] - window[20 + d + 2]);
      end
      hxy = 2 * (window[18] + window[6] - window[8] - window[16]);
      mxy = 2 * (window[24] + window[0] - window[4] - window[20]);

      for (int o = 0; o < MAX_ORIENTATIONS; o++) begin
        int a;
        int b;
        int c;
        a = STEER_A[orientations][o];
        b = STEER_B[orientations][o];
        c = STEER_C[orientations][o];
        response[0][o] = a * hxx + c * hyy - b * hxy;
        response[1][o] = a * mxx + c * myy - b * mxy;
      end
    endfunction

    function int energy_of(int response);
      int magnitude;
      magnitude = (response < 0) ? -response : response;
      if (magnitude >= SATURATION)
        return 65535;
      return (magnitude * magnitude) >> 10;
    endfunction

    function void load_window(int xc, int yc, output int window [25]);
      for (int dy = -2; dy <= 2; dy++) begin
        int base;
        base = (yc + dy) * width + xc;
        for (int dx = -2; dx <= 2; dx++)
          window[(dy + 2) * 5 + dx + 2] = int'(pixels[base + dx]);
      end
    endfunction

    function bit centre_valid(int xc, int yc);
      return xc >= 2 && xc <= width - 3 && yc >= 2 && yc <= height - 3;
    endfunction

    function int centre_energy(int band, int orientation, int xc, int yc);
      int window   [25];
      int response [2][MAX_ORIENTATIONS];
      if (!frame_seen || band < 0 || band > 1 || orientation < 0 || orientation >= orientations)
        return -1;
      if (!centre_valid(xc, yc))
        return -1;
      if ((yc + 2) * groups_per_line + ((xc + 2) >> 2) >= accepted_groups)
        return -1;
      load_window(xc, yc, window);
      filter_window(window, response);
      return energy_of(response[band][orientation]) >> 5;
    endfunction

    // ========================================================================
    // Measurement and accumulation
    // ========================================================================

    function model_tile_t empty_fields();
      model_tile_t fields;
      fields.npix = 0;
      fields.nlg  = 0;
      fields.chi  = 0;
      fields.clo  = 0;
      fields.slg  = 0;
      fields.qlg  = 0;
      for (int k = 0; k < CELLS; k++)
        fields.thumb[k] = 0;
      for (int o = 0; o < MAX_ORIENTATIONS; o++) begin
        fields.high[o] = 0;
        fields.mid[o]  = 0;
      end
      return fields;
    endfunction

    function void clear_row();
      for (int tx = 0; tx < TILES; tx++)
        row_fields[tx] = empty_fields();
    endfunction

    function void measure_centre(int xc, int yc);
      int window   [25];
      int response [2][MAX_ORIENTATIONS];
      int     centre;
      int     gradient;
      int     tx;
      int     ty;
      int     column;
      int     row;
      int     cell_index;
      load_window(xc, yc, window);
      filter_window(window, response);

      tx     = xc / tile_width;
      ty     = yc / tile_height;
      column = (xc - tx * tile_width) / cell_width;
      row    = (yc - ty * tile_height) / cell_height;
      if (row > 3)
        row = 3;
      cell_index = 4 * row + column;

      // Energies
      for (int o = 0; o < orientations; o++) begin
        row_fields[tx].high[o] += longint'(energy_of(response[0][o])) >> 5;
        row_fields[tx].mid[o]  += longint'(energy_of(response[1][o])) >> 5;
      end

      // Noise and saturation
      centre   = window[12];
      gradient = ((window[13] > window[11]) ? window[13] - window[11] : window[11] - window[13])
               + ((window[17] > window[7])  ? window[17] - window[7]  : window[7]  - window[17]);
      row_fields[tx].npix++;
      if (gradient < frame_set.noise_grad) begin
        row_fields[tx].nlg++;
        row_fields[tx].slg += longint'(centre);
        row_fields[tx].qlg += longint'(centre * centre);
      end
      if (centre >= frame_set.clip_high)
        row_fields[tx].chi++;
      if (centre <= frame_set.clip_low)
        row_fields[tx].clo++;
      row_fields[tx].thumb[cell_index] += longint'(centre);
    endfunction

    // ========================================================================
    // Classification
    // ========================================================================

    function void classify_row(int ty);
      bit [3:0] row_classes [TILES];
      int       shift;
      shift = (frame_set.persist_shift == 0) ? 1 : frame_set.persist_shift;

      for (int tx = 0; tx < TILES; tx++) begin
        longint   n;
        longint   ehs;
        longint   ems;
        longint   luma;
        longint   change;
        longint   variance;
        int       cells [CELLS];
        int       address;
        bit [3:0] raw;
        bit [3:0] new_flags;

        address = ty * TILES + tx;
        n       = row_fields[tx].npix;

        // Derived figures
        ehs  = 0;
        ems  = 0;
        for (int o = 0; o < orientations; o++) begin
          ehs += row_fields[tx].high[o];
          ems += row_fields[tx].mid[o];
        end
        luma   = 0;
        change = 0;
        for (int k = 0; k < CELLS; k++) begin
          longint cell_value;
          longint reference_value;
          luma           += row_fields[tx].thumb[k];
          cell_value      = row_fields[tx].thumb[k] >> frame_set.thumb_shift;
          if (cell_value > 255)
            cell_value = 255;
          cells[k]        = int'(cell_value);
          reference_value = longint'(ref_cells[frame_camera][address][k]);
          change         += (cell_value > reference_value) ? cell_value - reference_value
                                                           : reference_value - cell_value;
        end
        variance = row_fields[tx].nlg * row_fields[tx].qlg - row_fields[tx].slg * row_fields[tx].slg;

        // Raw classes
        raw[0] = (luma < frame_set.block_luma * n && ehs < frame_set.block_energy * n)
               || 256 * row_fields[tx].clo >= frame_set.clip_ratio * n;
        raw[1] = ems >= frame_set.blur_min * n && 16 * ehs < frame_set.blur_ratio * ems;
        raw[2] = (ems < frame_set.fog_energy * n && luma >= frame_set.fog_luma * n
                  && variance < frame_set.noise_var * row_fields[tx].nlg * row_fields[tx].nlg)
               || 256 * row_fields[tx].chi >= frame_set.clip_ratio * n;
        raw[3] = ref_valid[frame_camera][address] && change < longint'(frame_set.frozen_diff);
        raw    = raw & 4'(frame_set.class_enable);

        // Persistence filter
        for (int j = 0; j < CLASSES; j++) begin
          int old_score;
          int new_score;
          old_score = score[frame_camera][address][j];
          new_score = old_score - (old_score >> shift) + (raw[j] ? (65535 >> shift) : 0);
          score[frame_camera][address][j] = new_score;
          new_flags[j] = flags[frame_camera][address][j] ? (new_score >= frame_set.flag_off)
                                                         : (new_score >= frame_set.flag_on);
        end
        flags[frame_camera][address]     = new_flags;
        ref_valid[frame_camera][address] = 1'b1;
        for (int k = 0; k < CELLS; k++)
          ref_cells[frame_camera][address][k] = 8'(cells[k]);

        last_fields[frame_camera][address] = row_fields[tx];
        last_ehs[frame_camera][address]    = ehs;
        last_ems[frame_camera][address]    = ems;
        row_classes[tx] = new_flags;
      end

      clear_row();
      cluster_row(ty, row_classes);
    endfunction

    // ========================================================================
    // Clustering
    // ========================================================================

    function void clear_clustering();
      open_count    = 0;
      regions_found = 0;
      region_words  = 0;
      flagged_tiles = 0;
      merged_count  = 0;
      for (int c = 0; c < TILES; c++)
        previous_label[c] = -1;
    endfunction

    function int find_root(int node);
      while (union_parent[node] != node)
        node = union_parent[node];
      return node;
    endfunction

    // Nodes 0 to 7 are the open regions and 8 to 15 the runs of this row.
    // A run may join several regions, and a region may continue into
    // several runs.
    function void cluster_row(int ty, bit [3:0] row_classes [TILES]);
      int            run_start  [8];
      int            run_stop   [8];
      int            run_count;
      int            next_label [TILES];
      int            root_slot  [16];
      bit            continued  [8];
      model_region_t next_regions [8];
      int            next_count;
      int            column;

      for (int node = 0; node < 16; node++) begin
        union_parent[node] = node;
        root_slot[node]    = -1;
      end
      for (int c = 0; c < TILES; c++)
        next_label[c] = -1;
      for (int slot = 0; slot < 8; slot++)
        continued[slot] = 1'b0;

      // Runs of the row
      run_count = 0;
      column    = 0;
      while (column < TILES) begin
        if (row_classes[column] == 4'b0) begin
          column++;
          continue;
        end
        run_start[run_count] = column;
        while (column < TILES && row_classes[column] != 4'b0)
          column++;
        run_stop[run_count] = column - 1;
        run_count++;
      end

      // Joins with the regions above
      for (int run = 0; run < run_count; run++)
        for (int c = run_start[run]; c <= run_stop[run]; c++)
          if (previous_label[c] >= 0) begin
            int run_root;
            int region_root;
            run_root    = find_root(8 + run);
            region_root = find_root(previous_label[c]);
            if (run_root != region_root)
              union_parent[region_root] = run_root;
            continued[previous_label[c]] = 1'b1;
          end

      // New open regions
      next_count = 0;
      for (int run = 0; run < run_count; run++) begin
        int root;
        int slot;
        root = find_root(8 + run);
        if (root_slot[root] < 0) begin
          root_slot[root] = next_count;
          next_regions[next_count].x0      = run_start[run];
          next_regions[next_count].x1      = run_stop[run];
          next_regions[next_count].y0      = ty;
          next_regions[next_count].y1      = ty;
          next_regions[next_count].classes = 4'b0;
          next_regions[next_count].tiles   = 0;
          next_count++;
        end
        slot = root_slot[root];
        if (run_start[run] < next_regions[slot].x0)
          next_regions[slot].x0 = run_start[run];
        if (run_stop[run] > next_regions[slot].x1)
          next_regions[slot].x1 = run_stop[run];
        for (int c = run_start[run]; c <= run_stop[run]; c++) begin
          next_regions[slot].classes |= row_classes[c];
          next_regions[slot].tiles++;
          next_label[c] = slot;
        end
        flagged_tiles += run_stop[run] - run_start[run] + 1;
      end
      for (int region = 0; region < open_count; region++)
        if (continued[region]) begin
          int slot;
          slot = root_slot[find_root(region)];
          next_regions[slot] = join_regions(next_regions[slot], open_regions[region]);
        end

      // Regions that this row does not continue
      for (int c = 0; c < TILES; c++) begin
        int region;
        region = previous_label[c];
        if (region >= 0 && !continued[region]) begin
          close_region(open_regions[region]);
          continued[region] = 1'b1;
        end
      end

      open_count = next_count;
      for (int slot = 0; slot < next_count; slot++)
        open_regions[slot] = next_regions[slot];
      for (int c = 0; c < TILES; c++)
        previous_label[c] = (row_classes[c] != 4'b0) ? next_label[c] : -1;
    endfunction

    function model_region_t join_regions(model_region_t first, model_region_t second);
      model_region_t joined;
      joined.x0      = (first.x0 < second.x0) ? first.x0 : second.x0;
      joined.x1      = (first.x1 > second.x1) ? first.x1 : second.x1;
      joined.y0      = (first.y0 < second.y0) ? first.y0 : second.y0;
      joined.y1      = (first.y1 > second.y1) ? first.y1 : second.y1;
      joined.classes = first.classes | second.classes;
      joined.tiles   = first.tiles + second.tiles;
      return joined;
    endfunction

    function void close_region(model_region_t region);
      regions_found++;
      if (regions_found < REGION_LIMIT) begin
        send_region(region, region_words, 1'b0);
        return;
      end
      if (merged_count == 0)
        merged_region = region;
      else
        merged_region = join_regions(merged_region, region);
      merged_count++;
    endfunction

    function void send_region(model_region_t region, int index, bit merged);
      bit [63:0] word;
      word         = 64'b0;
      word[62:60]  = 3'(frame_camera);
      word[59:52]  = 8'(frame_number);
      word[51:48]  = 4'(index);
      word[47:44]  = region.classes;
      word[43:35]  = 9'(region.tiles);
      word[34]     = merged;
      word[15:12]  = 4'(region.y1);
      word[11:8]   = 4'(region.y0);
      word[7:4]    = 4'(region.x1);
      word[3:0]    = 4'(region.x0);
      words.push_back(word);
      region_words++;
      raise(EVENT_REGION);
    endfunction

    // Closes the regions of the last row in order of their leftmost column,
    // then sends the merged record and the summary.
    function void end_clustering();
      bit [63:0] word;
      bit        overflow;
      bit        closed [8];
      foreach (closed[slot])
        closed[slot] = 1'b0;
      for (int c = 0; c < TILES; c++) begin
        int region;
        region = previous_label[c];
        if (region >= 0 && !closed[region]) begin
          close_region(open_regions[region]);
          closed[region] = 1'b1;
        end
      end

      if (merged_count > 0)
        send_region(merged_region, REGION_LIMIT - 1, merged_count > 1);

      overflow     = regions_found > REGION_LIMIT;
      word         = 64'b0;
      word[63]     = 1'b1;
      word[62:60]  = 3'(frame_camera);
      word[59:52]  = 8'(frame_number);
      word[51:47]  = 5'(region_words);
      word[46:39]  = (regions_found > 255) ? 8'd255 : 8'(regions_found);
      word[38:30]  = 9'(flagged_tiles);
      word[29]     = overflow;
      word[28]     = frame_error;
      words.push_back(word);
      raise(EVENT_FRAME_DONE);
      if (frame_error)
        raise(EVENT_FRAME_ERROR);
      if (overflow)
        raise(EVENT_OVERFLOW);
      clear_clustering();
    endfunction

    // ========================================================================
    // Pixel stream
    // ========================================================================

    function void start_frame(int camera);
      if (commit_pending) begin
        active_set     = pending_set;
        commit_pending = 1'b0;
        raise(EVENT_COMMIT_TAKEN);
      end
      frame_set             = active_set;
      frame_camera          = camera;
      frame_number          = frame_counter[camera];
      frame_counter[camera] = (frame_counter[camera] + 1) % 256;
      frame_error           = 1'b0;
      frame_seen            = 1'b1;

      width           = frame_set.width;
      height          = frame_set.height;
      groups_per_line = width / 4;
      tile_width      = width / TILES;
      tile_height     = height / TILES;
      cell_width      = tile_width / 4;
      cell_height     = tile_height / 4;

      line            = 0;
      group           = 0;
      accepted_groups = 0;
      stream_state    = STATE_RUNNING;
      clear_row();
      clear_clustering();
    endfunction

    // Clustering ends the frame behind its last completed tile row, and the
    // partial tile row is left to be cleared by the next start of frame.
    function void abort_frame();
      frame_error  = 1'b1;
      end_clustering();
      stream_state = STATE_ABORTED;
    endfunction

    function void push_group(bit [31:0] data, bit sof, bit eol, bit eof, bit [2:0] cam);
      bit last_in_line;
      bit last_in_frame;
      int y;

      // Frame start and stray groups
      if (sof) begin
        if (stream_state == STATE_RUNNING)
          abort_frame();
        start_frame(int'(cam));
      end else if (stream_state != STATE_RUNNING) begin
        if (stream_state == STATE_IDLE)
          raise(EVENT_STRAY);
        return;
      end

      // Framing checks
      last_in_line  = (group == groups_per_line - 1);
      last_in_frame = last_in_line && (line == height - 1);
      if (int'(cam) != frame_camera || eol != last_in_line || (eof && !last_in_frame)) begin
        abort_frame();
        return;
      end

      // Pixels and centres
      y = line;
      for (int lane = 0; lane < 4; lane++)
        pixels[y * width + 4 * group + lane] = data[8 * lane +: 8];
      accepted_groups++;
      if (y >= 4)
        for (int lane = 0; lane < 4; lane++) begin
          int xc;
          xc = 4 * group + lane - 2;
          if (xc >= 2 && xc <= width - 3)
            measure_centre(xc, y - 2);
        end

      if (!last_in_line) begin
        group++;
        return;
      end

      // Tile row completion
      if (y == height - 1)
        classify_row(TILES - 1);
      else if (y >= 4 && (y - 1) % tile_height == 0)
        classify_row((y - 1) / tile_height - 1);

      group = 0;
      line++;
      if (last_in_frame) begin
        if (!eof)
          frame_error = 1'b1;
        end_clustering();
        stream_state = STATE_IDLE;
      end
    endfunction

    // ========================================================================
    // Report queue
    // ========================================================================

    function void kept_while_stalled(input bit [63:0] produced [$], input int occupancy,
                                     output bit [63:0] kept [$], output int dropped);
      bit lost;
      kept.delete();
      dropped = 0;
      lost    = 1'b0;
      foreach (produced[i]) begin
        bit [63:0] word;
        int        free;
        word = produced[i];
        free = REPORT_QUEUE_DEPTH - occupancy;

        // A region word needs two free entries, so one stays for the summary
        if (word[63]) begin
          if (free >= 1) begin
            word[27] = lost;
            kept.push_back(word);
            occupancy++;
          end else begin
            dropped++;
          end
          lost = 1'b0;
        end else begin
          if (free >= 2) begin
            kept.push_back(word);
            occupancy++;
          end else begin
            dropped++;
            lost = 1'b1;
          end
        end
      end
    endfunction

    // ========================================================================
    // Introspection
    // ========================================================================

    function void tile_energy(int cam, int ty, int tx, output longint ehs, output longint ems);
      ehs = last_ehs[cam][ty * TILES + tx];
      ems = last_ems[cam][ty * TILES + tx];
    endfunction

    function model_tile_t tile_fields(int cam, int ty, int tx);
      return last_fields[cam][ty * TILES + tx];
    endfunction

    // Packed as the accumulator macros hold it, bits above 440 + 54*N zero
    function bit [767:0] accumulator_word(int cam, int ty, int tx);
      bit [767:0]  word;
      model_tile_t fields;
      fields        = last_fields[cam][ty * TILES + tx];
      word          = 768'b0;
      word[15:0]    = 16'(fields.npix);
      word[31:16]   = 16'(fields.nlg);
      word[47:32]   = 16'(fields.chi);
      word[63:48]   = 16'(fields.clo);
      word[87:64]   = 24'(fields.slg);
      word[119:88]  = 32'(fields.qlg);
      for (int k = 0; k < CELLS; k++)
        word[120 + 20 * k +: 20] = 20'(fields.thumb[k]);
      for (int o = 0; o < orientations; o++) begin
        word[440 + 54 * o +: 27]      = 27'(fields.high[o]);
        word[440 + 54 * o + 27 +: 27] = 27'(fields.mid[o]);
      end
      return word;
    endfunction

    function bit [127:0] history(int cam, int ty, int tx);
      bit [127:0] word;
      int         address;
      address = ty * TILES + tx;
      word    = 128'b0;
      for (int j = 0; j < CLASSES; j++)
        word[16 * j +: 16] = 16'(score[cam][address][j]);
      word[67:64] = flags[cam][address];
      word[68]    = ref_valid[cam][address];
      return word;
    endfunction

    function bit [127:0] reference(int cam, int ty, int tx);
      bit [127:0] word;
      int         address;
      address = ty * TILES + tx;
      for (int k = 0; k < CELLS; k++)
        word[8 * k +: 8] = ref_cells[cam][address][k];
      return word;
    endfunction

  endclass

endpackage
