{
  "top": "vmul_tile",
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
    "rtl/vmul_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vmul_tile_tb",
    "files": [
      "tb/vmul_ref_pkg.sv",
      "tb/vmul_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile_model.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=dot",
      "+test=bypass",
      "+test=reset",
      "+test=random +seed=1 +cg_force=toggle",
      "+test=random +seed=2 +cg_force=1",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vmul_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/vmul_tile.sdc"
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
