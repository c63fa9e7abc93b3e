// ============================================================================
// xcheck_unreset_irq.sv     block with an interrupt flop left unreset
// ============================================================================

// Ports as the real top, so that the reset check binds to it. Every control
// output is reset except irq, which holds whatever it powered up with.
module lieksa_iqd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [31:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        pix_eof,
  input  logic [2:0]  pix_cam,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic core_rst_n;
  logic event_seen;

  // Core side
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    if (!core_rst_n) begin
      pix_ready <= 1'b0;
      rpt_valid <= 1'b0;
    end else begin
      pix_ready <= 1'b1;
      rpt_valid <= rpt_valid & ~rpt_ready;
    end
  end

  assign rpt_data = '0;
  assign scan_out = '0;

  // Register side
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      event_seen    <= 1'b0;
    end else begin
      s_axi_awready <= 1'b1;
      s_axi_wready  <= 1'b1;
      s_axi_bvalid  <= s_axi_bvalid & ~s_axi_bready;
      s_axi_arready <= 1'b1;
      s_axi_rvalid  <= s_axi_rvalid & ~s_axi_rready;
      event_seen    <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    irq <= irq | event_seen;
  end

  assign s_axi_bresp = 2'b00;
  assign s_axi_rdata = '0;
  assign s_axi_rresp = 2'b00;

endmodule
