// ============================================================================
// iqd_noise_sat.sv     gradient test and clip tests of each centre
// ============================================================================

module iqd_noise_sat (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [4:0]                      stage_valid,
  input  logic [3:1][7:0][7:0]            window,
  input  logic [1:0]                      set,
  input  iqd_reg_pkg::iqd_params_t [2:0]  params,
  output logic [3:0][7:0]                 centre,
  output logic [3:0]                      lowgrad,
  output logic [3:0]                      clip_high,
  output logic [3:0]                      clip_low
);

  // Per-lane result: centre value, low gradient, clipped high, clipped low
  typedef struct packed {
    logic [7:0] value;
    logic       lowgrad;
    logic       clip_high;
    logic       clip_low;
  } result_t;

  function automatic logic [7:0] difference(input logic [7:0] first, input logic [7:0] second);
    return (first > second) ? first - second : second - first;
  endfunction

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
  // Gradient terms
  // ==========================================================================

  logic [3:0][7:0] horizontal;
  logic [3:0][7:0] vertical;
  logic [3:0][7:0] value;

  always_ff @(posedge stage_clk[0]) begin
    for (int lane = 0; lane < 4; lane++) begin
      horizontal[lane] <= difference(window[2][lane + 3], window[2][lane + 1]);
      vertical[lane]   <= difference(window[3][lane + 2], window[1][lane + 2]);
      value[lane]      <= window[2][lane + 2];
    end
  end

  // ==========================================================================
  // Threshold tests
  // ==========================================================================

  iqd_reg_pkg::iqd_params_t selected;
  result_t [3:0]            tested;
  result_t [4:0][3:0]       result;

  // Set 3 is never used, so it may read set 2
  assign selected = set[1] ? params[2] : (set[0] ? params[1] : params[0]);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      tested[lane].value     = value[lane];
      tested[lane].lowgrad   = 9'(horizontal[lane]) + 9'(vertical[lane]) < 9'(selected.noise_grad);
      tested[lane].clip_high = value[lane] >= selected.clip_high;
      tested[lane].clip_low  = value[lane] <= selected.clip_low;
    end
  end

  assign result[0] = tested;

  // Threshold register, then delay to the filter latency
  for (genvar stage = 1; stage <= 4; stage++) begin : g_result
    result_t [3:0] held;

    always_ff @(posedge stage_clk[stage]) begin
      held <= result[stage - 1];
    end

    assign result[stage] = held;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign centre[lane]    = result[4][lane].value;
    assign lowgrad[lane]   = result[4][lane].lowgrad;
    assign clip_high[lane] = result[4][lane].clip_high;
    assign clip_low[lane]  = result[4][lane].clip_low;
  end

endmodule
