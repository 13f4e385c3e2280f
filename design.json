{
  "top": "minivet_swa",
  "files": [
    "rtl/swa_pkg.sv",
    "rtl/swa_clk_gate.sv",
    "rtl/swa_clkrst.sv",
    "rtl/swa_regs.sv",
    "rtl/swa_window.sv",
    "rtl/swa_seq.sv",
    "rtl/swa_stage.sv",
    "rtl/swa_pe.sv",
    "rtl/swa_array.sv",
    "rtl/swa_exp_table.sv",
    "rtl/swa_bias_fetch.sv",
    "rtl/swa_reciprocal.sv",
    "rtl/swa_softmax_lane.sv",
    "rtl/swa_softmax.sv",
    "rtl/swa_exp_lane.sv",
    "rtl/swa_exp.sv",
    "rtl/swa_out.sv",
    "rtl/swa_sram_token.sv",
    "rtl/swa_sram_score.sv",
    "rtl/swa_sram_bias.sv",
    "rtl/minivet_swa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "minivet_swa_tb",
    "files": [
      "tb/minivet_swa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=shifted",
      "+test=single",
      "+test=stream",
      "+test=framing",
      "+test=registers",
      "+test=params",
      "+test=resets",
      "+test=numerics",
      "+test=short_resets",
      "+test=scan_exit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/swa_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/minivet_swa/setup.tcl",
    "sdc": [
      "constraints/minivet_swa.func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_window_at_6_columns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Swin-SR: A Unified Swin-Transformer Processor for Multi-Modal Signal Restoration"
    ]
  }
}
