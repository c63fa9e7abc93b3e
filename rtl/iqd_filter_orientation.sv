// ============================================================================
// iqd_filter_orientation.sv     band energies of one orientation, four lanes
// ============================================================================

module iqd_filter_orientation #(
  parameter int ORIENTATIONS = 4,
  parameter int ORIENTATION  = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [4:0]           stage_valid,
  input  logic [4:0][7:0][7:0] window,
  output logic [3:0][10:0]     energy_high,
  output logic [3:0][10:0]     energy_mid
);

  function automatic int weight(input int offset);
    return (offset == 0) ? 2 : 1;
  endfunction

  function automatic int common_shift(input int a, input int b, input int c);
    int shift;
    shift = 0;
    while (shift < 3 && (a % (2 << shift)) == 0 && (b % (2 << shift)) == 0 && (c % (2 << shift)) == 0) begin
      shift++;
    end
    return shift;
  endfunction

  localparam int A = iqd_pkg::coef_a(ORIENTATIONS, ORIENTATION);
  localparam int B = iqd_pkg::coef_b(ORIENTATIONS, ORIENTATION);
  localparam int C = iqd_pkg::coef_c(ORIENTATIONS, ORIENTATION);

  // The response is kept divided by the largest power of two that divides
  // every steering factor, so that no register holds constant low bits. The
  // saturation limit and the shift of the square are scaled to match.
  localparam int SHIFT          = common_shift(A, 2 * B, C);
  localparam int FACTOR_XX      = A / (1 << SHIFT);
  localparam int FACTOR_YY      = C / (1 << SHIFT);
  localparam int FACTOR_XY      = 2 * B / (1 << SHIFT);
  localparam int RESPONSE_BITS  = 16 - SHIFT;
  localparam int MAGNITUDE_BITS = 13 - SHIFT;

  localparam int BASIS      = 0;
  localparam int STEERING   = 1;
  localparam int MAGNITUDE  = 2;
  localparam int SQUARE     = 3;
  localparam int TRUNCATION = 4;

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic [4:0] stage_clk;

  for (genvar stage = 0; stage < 5; stage++) begin : g_stage
    iqd_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [7:0]      tap [5][5];
    logic [1:0][10:0] energy;

    // Tap (dx, dy) of the lane at tap[dx + 2][dy + 2]
    for (genvar x = 0; x < 5; x++) begin : g_x
      for (genvar y = 0; y < 5; y++) begin : g_y
        assign tap[x][y] = window[y][lane + x];
      end
    end

    // Band 0 is the high band (distance 1), band 1 the mid band (distance 2)
    for (genvar band = 0; band < 2; band++) begin : g_band
      localparam int DISTANCE = band + 1;

      logic signed [11:0] basis_xx;
      logic signed [11:0] basis_yy;
      logic signed [9:0]  basis_xy;
      logic signed [RESPONSE_BITS-1:0] response;
      logic [RESPONSE_BITS-1:0]        absolute;
      logic [MAGNITUDE_BITS-1:0]       magnitude;
      logic               saturated;
      logic [10:0]        square_high;
      logic               square_saturated;

      // Basis sums, kept only where the coefficient is not zero
      if (A != 0) begin : g_xx
        integer sum;

        always_comb begin
          sum = 0;
          for (int d = -1; d <= 1; d++) begin
            sum += weight(d) * (2 * integer'(tap[2][d + 2])
                                - integer'(tap[2 - DISTANCE][d + 2])
                                - integer'(tap[2 + DISTANCE][d + 2]));
          end
        end

        always_ff @(posedge stage_clk[BASIS]) begin
          basis_xx <= 12'(sum);
        end
      end else begin : g_no_xx
        assign basis_xx = '0;
      end

      if (C != 0) begin : g_yy
        integer sum;

        always_comb begin
          sum = 0;
          for (int d = -1; d <= 1; d++) begin
            sum += weight(d) * (2 * integer'(tap[d + 2][2])
                                - integer'(tap[d + 2][2 - DISTANCE])
                                - integer'(tap[d + 2][2 + DISTANCE]));
          end
        end

        always_ff @(posedge stage_clk[BASIS]) begin
          basis_yy <= 12'(sum);
        end
      end else begin : g_no_yy
        assign basis_yy = '0;
      end

      // Half of the diagonal basis, whose low bit is always zero
      if (B != 0) begin : g_xy
        logic signed [9:0] sum;

        always_comb begin
          sum = 10'(integer'(tap[2 + DISTANCE][2 + DISTANCE])
                    + integer'(tap[2 - DISTANCE][2 - DISTANCE])
                    - integer'(tap[2 + DISTANCE][2 - DISTANCE])
                    - integer'(tap[2 - DISTANCE][2 + DISTANCE]));
        end

        always_ff @(posedge stage_clk[BASIS]) begin
          basis_xy <= sum;
        end
      end else begin : g_no_xy
        assign basis_xy = '0;
      end

      // Steering
      always_ff @(posedge stage_clk[STEERING]) begin
        response <= RESPONSE_BITS'(FACTOR_XX * basis_xx + FACTOR_YY * basis_yy - FACTOR_XY * basis_xy);
      end

      // Magnitude
      assign absolute = response[RESPONSE_BITS-1] ? RESPONSE_BITS'(-response) : response;

      always_ff @(posedge stage_clk[MAGNITUDE]) begin
        magnitude <= absolute[MAGNITUDE_BITS-1:0];
        saturated <= absolute[RESPONSE_BITS-1:MAGNITUDE_BITS] != '0;
      end

      // Square
      always_ff @(posedge stage_clk[SQUARE]) begin
        square_high      <= 11'((26'(magnitude) * 26'(magnitude)) >> (15 - 2 * SHIFT));
        square_saturated <= saturated;
      end

      // Truncation
      always_ff @(posedge stage_clk[TRUNCATION]) begin
        energy[band] <= square_saturated ? 11'h7ff : square_high;
      end
    end

    assign energy_high[lane] = energy[0];
    assign energy_mid[lane]  = energy[1];
  end

endmodule
