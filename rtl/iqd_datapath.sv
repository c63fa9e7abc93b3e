// ============================================================================
// iqd_datapath.sv     pixel datapath from line store to band energies
// ============================================================================

module iqd_datapath #(
  parameter int ORIENTATIONS = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [31:0]                           dp_data,
  input  logic [9:0]                            dp_group,
  input  logic [1:0]                            dp_slot,
  input  logic                                  dp_eol,
  input  iqd_pkg::iqd_tag_t                     dp_tag,
  input  iqd_reg_pkg::iqd_params_t [2:0]        params,
  output iqd_pkg::iqd_tag_t                     out_tag,
  output logic [ORIENTATIONS-1:0][3:0][10:0]    out_eh,
  output logic [ORIENTATIONS-1:0][3:0][10:0]    out_em,
  output logic [3:0][7:0]                       out_centre,
  output logic [3:0]                            out_lowgrad,
  output logic [3:0]                            out_clip_hi,
  output logic [3:0]                            out_clip_lo
);

  // Input register, window copy, basis sums, steering, magnitude, square,
  // truncation
  localparam int LATENCY = 7;

  // The valid and abort flags lead the tag, the rest travels as data
  localparam int TAG_DATA_BITS = $bits(iqd_pkg::iqd_tag_t) - 2;

  if (ORIENTATIONS < 2 || ORIENTATIONS > 6) begin : g_orientations_check
    $error("ORIENTATIONS must lie in the range 2 to 6");
  end

  // ==========================================================================
  // Stage flags
  // ==========================================================================

  logic [LATENCY:0] stage_valid;
  logic [LATENCY:0] stage_abort;

  assign stage_valid[0] = dp_tag.valid;
  assign stage_abort[0] = dp_tag.abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[LATENCY:1] <= '0;
      stage_abort[LATENCY:1] <= '0;
    end else begin
      stage_valid[LATENCY:1] <= stage_valid[LATENCY-1:0];
      stage_abort[LATENCY:1] <= stage_abort[LATENCY-1:0];
    end
  end

  // ==========================================================================
  // Tag delay
  // ==========================================================================

  logic [LATENCY:0][TAG_DATA_BITS-1:0] tag_data;
  iqd_pkg::iqd_tag_t                   threshold_tag;

  assign tag_data[0] = dp_tag[TAG_DATA_BITS-1:0];

  for (genvar stage = 1; stage <= LATENCY; stage++) begin : g_tag
    logic tag_clk;

    iqd_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage - 1] | stage_abort[stage - 1] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_data[stage] <= tag_data[stage - 1];
    end
  end

  assign out_tag       = {stage_valid[LATENCY], stage_abort[LATENCY], tag_data[LATENCY]};
  assign threshold_tag = {2'b00, tag_data[3]};

  // ==========================================================================
  // Line store and window
  // ==========================================================================

  logic [ORIENTATIONS-1:0][4:0][7:0][7:0] window;
  logic [3:1][7:0][7:0]                   noise_window;

  iqd_line_store #(
    .ORIENTATIONS (ORIENTATIONS)
  ) u_line_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .dp_data      (dp_data),
    .dp_group     (dp_group),
    .dp_slot      (dp_slot),
    .dp_eol       (dp_eol),
    .group_valid  (stage_valid[0]),
    .window_valid (stage_valid[1]),
    .window       (window),
    .noise_window (noise_window)
  );

  // ==========================================================================
  // Filter bank
  // ==========================================================================

  iqd_filter_bank #(
    .ORIENTATIONS (ORIENTATIONS)
  ) u_filter_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stage_valid (stage_valid[6:2]),
    .window      (window),
    .energy_high (out_eh),
    .energy_mid  (out_em)
  );

  // ==========================================================================
  // Noise and saturation
  // ==========================================================================

  iqd_noise_sat u_noise_sat (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stage_valid (stage_valid[6:2]),
    .window      (noise_window),
    .set         (threshold_tag.set),
    .params      (params),
    .centre      (out_centre),
    .lowgrad     (out_lowgrad),
    .clip_high   (out_clip_hi),
    .clip_low    (out_clip_lo)
  );

endmodule
