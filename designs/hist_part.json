{
  "top": "hist_part",
  "files": [
    "rtl/common/hist_pkg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "hist_tb",
    "files": [],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=directed",
      "+test=staging",
      "+test=protocol",
      "+test=link",
      "+test=regs",
      "+test=resets",
      "+test=model_cases"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/spec.rst",
  "model": "model/hist_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/part/config.mk",
    "sdc": [
      "constraints/hist_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
