// ============================================================================
// iqd_pkg.sv     shared types, kernel table and accumulator packing
// ============================================================================

package iqd_pkg;

  // Frame geometry limits
  localparam int MIN_WIDTH_UNITS  = 8;     // 512 pixels
  localparam int MAX_WIDTH_UNITS  = 64;    // 4096 pixels
  localparam int MIN_HEIGHT_UNITS = 4;     // 64 lines
  localparam int MAX_HEIGHT_UNITS = 144;   // 2304 lines

  // Per-pixel value widths
  localparam int E_BITS = 11;              // e = E >> 5

  // Accumulator word fields
  localparam int NPIX_LSB = 0;
  localparam int NLG_LSB  = 16;
  localparam int CHI_LSB  = 32;
  localparam int CLO_LSB  = 48;
  localparam int SLG_LSB  = 64;
  localparam int QLG_LSB  = 88;
  localparam int T_LSB    = 120;
  localparam int T_BITS   = 20;
  localparam int E_LSB    = 440;
  localparam int ES_BITS  = 27;
  localparam int ACC_WORD = 768;           // three 64x256 macros

  function automatic int acc_bits(input int orientations);
    return E_LSB + 2 * ES_BITS * orientations;
  endfunction

  function automatic int thumb_lsb(input int sub_block);
    return T_LSB + T_BITS * sub_block;
  endfunction

  function automatic int eh_lsb(input int orientation);
    return E_LSB + 2 * ES_BITS * orientation;
  endfunction

  function automatic int em_lsb(input int orientation);
    return E_LSB + 2 * ES_BITS * orientation + ES_BITS;
  endfunction

  // Steering coefficients, R = A*Xxx + C*Xyy - B*Xxy
  function automatic int coef_a(input int orientations, input int orientation);
    int table_a [5][6] = '{
      '{8, 0, 0, 0, 0, 0},
      '{8, 2, 2, 0, 0, 0},
      '{8, 4, 0, 4, 0, 0},
      '{8, 5, 1, 1, 5, 0},
      '{8, 6, 2, 0, 2, 6}
    };
    return table_a[orientations - 2][orientation];
  endfunction

  function automatic int coef_b(input int orientations, input int orientation);
    int table_b [5][6] = '{
      '{0, 0, 0, 0, 0, 0},
      '{0, 3, -3, 0, 0, 0},
      '{0, 4, 0, -4, 0, 0},
      '{0, 4, 2, -2, -4, 0},
      '{0, 3, 3, 0, -3, -3}
    };
    return table_b[orientations - 2][orientation];
  endfunction

  function automatic int coef_c(input int orientations, input int orientation);
    int table_c [5][6] = '{
      '{0, 8, 0, 0, 0, 0},
      '{0, 6, 6, 0, 0, 0},
      '{0, 4, 8, 4, 0, 0},
      '{0, 3, 7, 7, 3, 0},
      '{0, 2, 6, 8, 6, 2}
    };
    return table_c[orientations - 2][orientation];
  endfunction

  // Context of a tile row
  typedef struct packed {
    logic [2:0] cam;
    logic [7:0] frame;
    logic [1:0] set;
    logic       error;
  } iqd_ctx_t;

  // Tag of the four centres of one accepted group
  typedef struct packed {
    logic       valid;         // a group of a frame in progress
    logic       abort;         // frame aborted ahead of this group's data
    logic [3:0] lane_valid;    // centre inside the border mask
    logic [3:0] lane_next;     // centre lies in tile column tx + 1
    logic [3:0] tx;            // tile column of lane 0
    logic [7:0] lane_sc;       // sub-block column, two bits a lane
    logic [1:0] sr;            // sub-block row
    logic [3:0] ty;            // tile row
    logic       row_first;     // first centre row of the tile row
    logic       line_last;     // last group of the line
    logic       row_done;      // completes the tile row
    logic       frame_last;    // completes the frame
    logic       frame_error;   // frame complete but malformed
    logic [1:0] set;           // parameter set of the frame
    logic [2:0] cam;
    logic [7:0] frame;
  } iqd_tag_t;

endpackage
