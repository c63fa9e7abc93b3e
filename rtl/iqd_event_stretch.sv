// ============================================================================
// iqd_event_stretch.sv     core events held two cycles for axi_clk
// ============================================================================

module iqd_event_stretch (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [6:0] events,
  output logic [6:0] held
);

  // A second event during the first held cycle merges into the same hold, so
  // exactly one axi_clk edge samples it.
  logic [6:0] second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held   <= '0;
      second <= '0;
    end else begin
      held   <= events | (held & ~second);
      second <= held & ~second;
    end
  end

endmodule
