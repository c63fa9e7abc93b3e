// ============================================================================
// iqd_tb_if.sv     signals between the testbench and the block
// ============================================================================

interface iqd_tb_if;

  logic         clk;
  logic         rst_n;
  logic         pix_valid;
  logic         pix_ready;
  logic [31:0]  pix_data;
  logic         pix_sof;
  logic         pix_eol;
  logic         pix_eof;
  logic [2:0]   pix_cam;
  logic         rpt_valid;
  logic         rpt_ready;
  logic [63:0]  rpt_data;
  logic         axi_clk;
  logic         axi_rst_n;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

endinterface
