{
  "top": "lieksa_iqd",
  "files": [
    "rtl/iqd_pkg.sv",
    "rtl/iqd_reg_pkg.sv",
    "rtl/iqd_clock_gate.sv",
    "rtl/iqd_sram_256x64.sv",
    "rtl/iqd_sram_64x256.sv",
    "rtl/iqd_ingest.sv",
    "rtl/iqd_line_store.sv",
    "rtl/iqd_filter_orientation.sv",
    "rtl/iqd_filter_bank.sv",
    "rtl/iqd_noise_sat.sv",
    "rtl/iqd_datapath.sv",
    "rtl/iqd_tile_accum.sv",
    "rtl/iqd_classifier.sv",
    "rtl/iqd_cluster.sv",
    "rtl/iqd_report_queue.sv",
    "rtl/iqd_shadow.sv",
    "rtl/iqd_event_stretch.sv",
    "rtl/iqd_regs.sv",
    "rtl/lieksa_iqd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "axi_clk",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lieksa_iqd_tb",
    "files": [
      "tb/macros/iqd_sram_trace_pkg.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram7_64x256.sv",
      "model/iqd_model_pkg.sv",
      "tb/iqd_tb_if.sv",
      "tb/iqd_tb_pkg.sv",
      "tb/iqd_tb_bench_pkg.sv",
      "tb/lieksa_iqd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=impulse",
      "+test=regions",
      "+test=status",
      "+test=wide_frames",
      "+test=backpressure",
      "+test=commit",
      "+test=malformed",
      "+test=resets",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iqd_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lieksa_iqd_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
