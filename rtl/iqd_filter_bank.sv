// ============================================================================
// iqd_filter_bank.sv     directional filter bank, one group per orientation
// ============================================================================

module iqd_filter_bank #(
  parameter int ORIENTATIONS = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [4:0]                             stage_valid,
  input  logic [ORIENTATIONS-1:0][4:0][7:0][7:0] window,
  output logic [ORIENTATIONS-1:0][3:0][10:0]     energy_high,
  output logic [ORIENTATIONS-1:0][3:0][10:0]     energy_mid
);

  for (genvar orientation = 0; orientation < ORIENTATIONS; orientation++) begin : g_orientation
    iqd_filter_orientation #(
      .ORIENTATIONS (ORIENTATIONS),
      .ORIENTATION  (orientation)
    ) u_orientation (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .stage_valid (stage_valid),
      .window      (window[orientation]),
      .energy_high (energy_high[orientation]),
      .energy_mid  (energy_mid[orientation])
    );
  end

endmodule
