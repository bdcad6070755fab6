{
  "top": "yushan_est",
  "files": [
    "build/yushan_est_1_6/src/rtl/yushan_pkg.sv",
    "build/yushan_est_1_6/src/rtl/yushan_tables_pkg.sv",
    "build/yushan_est_1_6/src/rtl/clock_gate.sv",
    "build/yushan_est_1_6/src/rtl/clock_divider.sv",
    "build/yushan_est_1_6/src/rtl/reset_sync.sv",
    "build/yushan_est_1_6/src/rtl/sram_256x256.sv",
    "build/yushan_est_1_6/src/rtl/sample_ingest.sv",
    "build/yushan_est_1_6/src/rtl/sample_reader.sv",
    "build/yushan_est_1_6/src/rtl/complex_multiply.sv",
    "build/yushan_est_1_6/src/rtl/image_comp.sv",
    "build/yushan_est_1_6/src/rtl/user_lane.sv",
    "build/yushan_est_1_6/src/rtl/tone_estimator.sv",
    "build/yushan_est_1_6/src/rtl/cordic_vectoring.sv",
    "build/yushan_est_1_6/src/rtl/image_ratio.sv",
    "build/yushan_est_1_6/src/rtl/update_unit.sv",
    "build/yushan_est_1_6/src/rtl/sequencer.sv",
    "build/yushan_est_1_6/src/rtl/est_stream.sv",
    "build/yushan_est_1_6/src/rtl/axi_regs.sv",
    "build/yushan_est_1_6/src/rtl/yushan_est.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88888,
      "target_ns": 0.88888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yushan_est_tb",
    "files": [
      "build/yushan_est_1_6/src/tb/yushan_est_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_1_5"
    ],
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
      "+test=reset_both",
      "+test=abort_points"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/yushan_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/1125/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
