{
  "top": "hyacinth_cf",
  "files": [
    "rtl/hyacinth_cf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/core_reset_control.sv",
    "rtl/axi_reset_control.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/axi_bridge.sv",
    "rtl/revision_ties.sv",
    "rtl/control_registers.sv",
    "rtl/hit_ingress.sv",
    "rtl/table_sram.sv",
    "rtl/table_memories.sv",
    "rtl/loader.sv",
    "rtl/hit_register_file.sv",
    "rtl/slope_table.sv",
    "rtl/rounding_multiplier.sv",
    "rtl/residual_lane.sv",
    "rtl/normal_accumulator.sv",
    "rtl/reciprocal_seed_table.sv",
    "rtl/solver_multiplier.sv",
    "rtl/reciprocal.sv",
    "rtl/ldlt_solver.sv",
    "rtl/track_converter.sv",
    "rtl/rejection_unit.sv",
    "rtl/fit_sequencer.sv",
    "rtl/result_egress.sv",
    "rtl/hyacinth_cf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "axi_clk",
      "period_ns": 14.54,
      "target_ns": 14.54
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hyacinth_cf_tb",
    "files": [
      "tb/hyacinth_cf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision=01020000",
      "+test=basic +revision=01020000",
      "+test=rejection +revision=01020000",
      "+test=far_residual +revision=01020000",
      "+test=few_hits +revision=01020000",
      "+test=framing +revision=01020000",
      "+test=settings +revision=01020000",
      "+test=dead_tubes +revision=01020000",
      "+test=stalls +revision=01020000",
      "+test=core_reset +revision=01020000",
      "+test=axi_reset +revision=01020000",
      "+test=registers +revision=01020000"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hyacinth_cf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hyacinth_cf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_margin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
