{
  "top": "yushan_est",
  "files": [
    "rtl/yushan_pkg.sv",
    "rtl/yushan_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_divider.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x256.sv",
    "rtl/sample_ingest.sv",
    "rtl/sample_reader.sv",
    "rtl/complex_multiply.sv",
    "rtl/image_comp.sv",
    "rtl/user_lane.sv",
    "rtl/tone_estimator.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/image_ratio.sv",
    "rtl/update_unit.sv",
    "rtl/sequencer.sv",
    "rtl/est_stream.sv",
    "rtl/axi_regs.sv",
    "rtl/yushan_est.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.94117, "target_ns": 0.94117}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "yushan_est_tb",
    "files": ["tb/yushan_est_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=users4",
      "+test=user1",
      "+test=backpressure",
      "+test=gaps",
      "+test=abort",
      "+test=extremes",
      "+test=axi",
      "+test=reset_clk",
      "+test=reset_axi",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/yushan_model.py",
  "macros": ["fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_iteration_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
