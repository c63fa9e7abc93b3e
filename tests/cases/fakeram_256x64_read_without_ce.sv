// ============================================================================
// fakeram_256x64_read_without_ce.sv     SRAM model that reads with ce low
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  int          group;
  int          index;

  initial begin
    group = iqd_sram_trace_pkg::group_of($sformatf("%m"));
    index = iqd_sram_trace_pkg::index_of($sformatf("%m"), group);
  end

  // Deliberate test bug: every edge without a write reads, selected or not.
  always_ff @(posedge clk) begin
    if (!we_in) begin
      rd_out <= memory[addr_in];
    end
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      iqd_sram_trace_pkg::note(group, index, int'(addr_in), we_in);
    end
  end

endmodule
