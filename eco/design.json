{
  "top": "vmul_top",
  "files": [
    "build/eco/rtl/vmul_pkg.sv",
    "build/eco/rtl/vmul_clock_gate.sv",
    "build/eco/rtl/vmul_booth_encoder.sv",
    "build/eco/rtl/vmul_partial_products.sv",
    "build/eco/rtl/vmul_tree.sv",
    "build/eco/rtl/vmul_merge.sv",
    "build/eco/rtl/vmul_acc_file.sv",
    "build/eco/rtl/vmul_final_adder.sv",
    "build/eco/rtl/vmul_bypass.sv",
    "build/eco/rtl/vmul_tile.sv",
    "build/eco/rtl/vmul_sync.sv",
    "build/eco/rtl/vmul_reset.sv",
    "build/eco/rtl/vmul_stage.sv",
    "build/eco/rtl/vmul_scoreboard.sv",
    "build/eco/rtl/vmul_reduce.sv",
    "build/eco/rtl/vmul_writeback.sv",
    "build/eco/rtl/vmul_apb_regs.sv",
    "build/eco/rtl/vmul_status_sync.sv",
    "build/eco/rtl/vmul_top.sv"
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
      "build/eco/tb/vmul_ref_pkg.sv",
      "build/eco/tb/vmul_top_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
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
  "model": "build/eco/model/vmul_model.py",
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
