// ============================================================================
// lieksa_iqd_tb.sv     self-checking top-level testbench of LIEKSA-IQD
// ============================================================================

`timescale 1ns / 1ps

module lieksa_iqd_tb;

  import iqd_tb_bench_pkg::*;

  iqd_tb_if    bus ();
  iqd_tb_bench bench;
  real         half_period = 0.0;

  // Inputs of the block, copied from the bench at each falling clk edge
  logic         pin_rst_n;
  logic         pin_pix_valid;
  logic [31:0]  pin_pix_data;
  logic         pin_pix_sof;
  logic         pin_pix_eol;
  logic         pin_pix_eof;
  logic [2:0]   pin_pix_cam;
  logic         pin_rpt_ready;
  logic         pin_axi_rst_n;
  logic         pin_s_axi_awvalid;
  logic [11:0]  pin_s_axi_awaddr;
  logic         pin_s_axi_wvalid;
  logic [31:0]  pin_s_axi_wdata;
  logic [3:0]   pin_s_axi_wstrb;
  logic         pin_s_axi_bready;
  logic         pin_s_axi_arvalid;
  logic [11:0]  pin_s_axi_araddr;
  logic         pin_s_axi_rready;
  logic         pin_scan_en;
  logic [15:0]  pin_scan_in;

  // The bench drives a quarter period after a rising edge. A module process
  // hands the values to the block, since the simulator does not always
  // re-evaluate a netlist's gates after a write through a virtual interface.
  always @(negedge bus.clk) begin
    pin_rst_n          = bus.rst_n;
    pin_pix_valid      = bus.pix_valid;
    pin_pix_data       = bus.pix_data;
    pin_pix_sof        = bus.pix_sof;
    pin_pix_eol        = bus.pix_eol;
    pin_pix_eof        = bus.pix_eof;
    pin_pix_cam        = bus.pix_cam;
    pin_rpt_ready      = bus.rpt_ready;
    pin_axi_rst_n      = bus.axi_rst_n;
    pin_s_axi_awvalid  = bus.s_axi_awvalid;
    pin_s_axi_awaddr   = bus.s_axi_awaddr;
    pin_s_axi_wvalid   = bus.s_axi_wvalid;
    pin_s_axi_wdata    = bus.s_axi_wdata;
    pin_s_axi_wstrb    = bus.s_axi_wstrb;
    pin_s_axi_bready   = bus.s_axi_bready;
    pin_s_axi_arvalid  = bus.s_axi_arvalid;
    pin_s_axi_araddr   = bus.s_axi_araddr;
    pin_s_axi_rready   = bus.s_axi_rready;
    pin_scan_en        = bus.scan_en;
    pin_scan_in        = bus.scan_in;
  end

  lieksa_iqd dut (
    .clk           (bus.clk),
    .rst_n         (pin_rst_n),
    .pix_valid     (pin_pix_valid),
    .pix_ready     (bus.pix_ready),
    .pix_data      (pin_pix_data),
    .pix_sof       (pin_pix_sof),
    .pix_eol       (pin_pix_eol),
    .pix_eof       (pin_pix_eof),
    .pix_cam       (pin_pix_cam),
    .rpt_valid     (bus.rpt_valid),
    .rpt_ready     (pin_rpt_ready),
    .rpt_data      (bus.rpt_data),
    .axi_clk       (bus.axi_clk),
    .axi_rst_n     (pin_axi_rst_n),
    .s_axi_awvalid (pin_s_axi_awvalid),
    .s_axi_awready (bus.s_axi_awready),
    .s_axi_awaddr  (pin_s_axi_awaddr),
    .s_axi_wvalid  (pin_s_axi_wvalid),
    .s_axi_wready  (bus.s_axi_wready),
    .s_axi_wdata   (pin_s_axi_wdata),
    .s_axi_wstrb   (pin_s_axi_wstrb),
    .s_axi_bvalid  (bus.s_axi_bvalid),
    .s_axi_bready  (pin_s_axi_bready),
    .s_axi_bresp   (bus.s_axi_bresp),
    .s_axi_arvalid (pin_s_axi_arvalid),
    .s_axi_arready (bus.s_axi_arready),
    .s_axi_araddr  (pin_s_axi_araddr),
    .s_axi_rvalid  (bus.s_axi_rvalid),
    .s_axi_rready  (pin_s_axi_rready),
    .s_axi_rdata   (bus.s_axi_rdata),
    .s_axi_rresp   (bus.s_axi_rresp),
    .irq           (bus.irq),
    .scan_en       (pin_scan_en),
    .scan_in       (pin_scan_in),
    .scan_out      (bus.scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks come from one process: axi_clk toggles at every rising clk edge
  initial begin
    bus.clk     = 1'b0;
    bus.axi_clk = 1'b0;
    wait (half_period > 0.0);
    forever begin
      #(half_period);
      bus.clk     = 1'b1;
      bus.axi_clk = !bus.axi_clk;
      #(half_period);
      bus.clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Monitors and sinks
  // ==========================================================================

  always @(negedge bus.clk) begin
    if (bench != null) bench.monitor_step();
  end

  always @(posedge bus.clk) begin
    if (bench != null) bench.sink_step();
  end

  always @(posedge bus.axi_clk) begin
    if (bench != null) bench.axi_ready_step();
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.714;
    bench = new(bus);
    bench.configure(period);
    half_period = period / 2.0;
    bench.run();
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    longint limit;
    limit = 2_000_000;
    wait (half_period > 0.0);
    #(real'(limit) * 2.0 * half_period);
    $display("BENCH FAIL: watchdog after %0d cycles", limit);
    $error("watchdog: the run hung");
    $finish;
  end

endmodule
