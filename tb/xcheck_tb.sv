// ============================================================================
// xcheck_tb.sv     four-state reset check of the control outputs
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime HALF_PERIOD  = 0.357ns;
  localparam int      CORE_RESET   = 2;
  localparam int      AXI_RESET    = 2;
  localparam int      SWEEP        = 256;
  localparam int      SETTLE       = 16;
  localparam int      LEAD_CYCLES  = 4;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        pix_valid;
  logic        pix_ready;
  logic [31:0] pix_data;
  logic        pix_sof;
  logic        pix_eol;
  logic        pix_eof;
  logic [2:0]  pix_cam;
  logic        rpt_valid;
  logic        rpt_ready;
  logic [63:0] rpt_data;
  logic        axi_clk;
  logic        axi_rst_n;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  lieksa_iqd dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks change in one process, so every second clk edge and the
  // axi_clk edge fall in the same time step, as from the common root.
  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #HALF_PERIOD;
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #HALF_PERIOD;
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================

  // Valid inputs stay low, as the sources must keep them while a reset is low.
  // Data inputs stay unknown, so that no control output may depend on them.
  initial begin
    pix_valid     = 1'b0;
    pix_data      = 'x;
    pix_sof       = 1'bx;
    pix_eol       = 1'bx;
    pix_eof       = 1'bx;
    pix_cam       = 'x;
    rpt_ready     = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 'x;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = 'x;
    s_axi_wstrb   = 'x;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 'x;
    s_axi_rready  = 1'b1;
    scan_en       = 1'b0;
    scan_in       = '0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic check_core;
  logic check_axi;
  int   unknowns;
  int   samples;

  initial begin
    check_core = 1'b0;
    check_axi  = 1'b0;
    unknowns   = 0;
    samples    = 0;
  end

  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      if (unknowns < 20) begin
        $display("XCHECK: %s is %b at %t", name, value, $realtime);
      end
      unknowns++;
    end
  endtask

  // Outputs are sampled half a cycle after each clk edge.
  always @(negedge clk) begin
    if (check_core) begin
      expect_known("pix_ready", pix_ready);
      expect_known("rpt_valid", rpt_valid);
      samples++;
    end
    if (check_axi) begin
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready", s_axi_wready);
      expect_known("s_axi_bvalid", s_axi_bvalid);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_rvalid", s_axi_rvalid);
      expect_known("irq", irq);
      samples++;
    end
  end

  // ==========================================================================
  // Reset cases
  // ==========================================================================

  // Changes are made on the falling edge of clk, between the sampling edges.
  task automatic core_edges(int count);
    repeat (count) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic axi_edges(int count);
    repeat (count) @(posedge axi_clk);
    @(negedge clk);
  endtask

  string case_name;
  logic  reset_core;
  logic  reset_axi;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "both";
    end
    $timeformat(-9, 3, " ns", 0);
    reset_core = case_name inside {"both", "core"};
    reset_axi  = case_name inside {"both", "axi"};
    if (!reset_core && !reset_axi) begin
      $display("XCHECK FAIL: unknown case '%s' (both, core or axi)", case_name);
      $fatal(1);
    end

    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    core_edges(LEAD_CYCLES);

    // Both resets fall together and each rises after its own minimum length.
    // A case that resets one domain leaves the other in its unknown start
    // state, so only the outputs of the domains reset are checked.
    if (reset_core) rst_n = 1'b0;
    if (reset_axi) axi_rst_n = 1'b0;
    fork
      if (reset_core) begin
        core_edges(CORE_RESET);
        rst_n = 1'b1;
        core_edges(1);
        check_core = 1'b1;
      end
      if (reset_axi) begin
        axi_edges(AXI_RESET);
        axi_rst_n = 1'b1;
        axi_edges(1);
        check_axi = 1'b1;
      end
    join

    core_edges(SWEEP + SETTLE);
    $display("XCHECK: case %s ends with pix_ready %b rpt_valid %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
             case_name, pix_ready, rpt_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
             s_axi_rvalid, irq);

    if (unknowns > 0) begin
      $display("XCHECK FAIL: case %s, %0d unknown samples of the control outputs", case_name, unknowns);
      $fatal(1);
    end
    if (samples == 0) begin
      $display("XCHECK FAIL: case %s, nothing was sampled", case_name);
      $fatal(1);
    end
    $display("XCHECK PASS: case %s, %0d samples, no unknown control output", case_name, samples);
    $finish;
  end

endmodule
