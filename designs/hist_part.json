{
  "top": "hist_part",
  "files": [
    "rtl/common/hist_pkg.sv",
    "rtl/common/hist_clock_gate.sv",
    "rtl/common/hist_reset_sync.sv",
    "rtl/common/hist_sram_2p.sv",
    "rtl/common/hist_sync2.sv",
    "rtl/part/hist_bank.sv",
    "rtl/part/hist_bin_unit.sv",
    "rtl/part/hist_drop_counters.sv",
    "rtl/part/hist_flush.sv",
    "rtl/part/hist_issue_ctrl.sv",
    "rtl/part/hist_lane_input.sv",
    "rtl/part/hist_mask_count.sv",
    "rtl/part/hist_merge.sv",
    "rtl/part/hist_part.sv",
    "rtl/part/hist_roi_align.sv",
    "rtl/part/hist_slot_filter.sv",
    "rtl/part/hist_slot_select.sv",
    "rtl/part/hist_staging.sv",
    "rtl/part/hist_sweep_port.sv",
    "rtl/part/hist_window_table.sv"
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
    "files": [
      "rtl/top/hist_ahb_bridge.sv",
      "rtl/top/hist_frame_ctrl.sv",
      "rtl/top/hist_link_fifo.sv",
      "rtl/top/hist_peak_search.sv",
      "rtl/top/hist_perf.sv",
      "rtl/top/hist_rebalance.sv",
      "rtl/top/hist_regs.sv",
      "rtl/top/hist_stats.sv",
      "rtl/top/hist_top.sv",
      "tb/hist_tb.sv"
    ],
    "inc": [
      "tb"
    ],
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
      "+test=model_cases",
      "+test=gap_end"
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
