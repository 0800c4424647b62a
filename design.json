{
  "top": "vmul_top",
  "files": [
    "rtl/vmul_pkg.sv",
    "rtl/vmul_clock_gate.sv",
    "rtl/vmul_booth_encoder.sv",
    "rtl/vmul_partial_products.sv",
    "rtl/vmul_tree.sv",
    "rtl/vmul_merge.sv",
    "rtl/vmul_acc_file.sv",
    "rtl/vmul_final_adder.sv",
    "rtl/vmul_bypass.sv",
    "rtl/vmul_tile.sv",
    "rtl/vmul_sync.sv",
    "rtl/vmul_reset.sv",
    "rtl/vmul_stage.sv",
    "rtl/vmul_scoreboard.sv",
    "rtl/vmul_reduce.sv",
    "rtl/vmul_writeback.sv",
    "rtl/vmul_apb_regs.sv",
    "rtl/vmul_status_sync.sv",
    "rtl/vmul_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vmul_top_tb",
    "files": [
      "tb/vmul_ref_pkg.sv",
      "tb/vmul_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/top_model_issue.hex",
      "tests/cases/top_model_expect.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=bypass",
      "+test=apb",
      "+test=core_reset",
      "+test=reset_pulse",
      "+test=apb_reset",
      "+test=replay",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vmul_model.py",
  "macros": [
    "vmul_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/vmul_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
