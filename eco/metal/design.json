{
  "top": "callington_cov",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "build/metal/src/rtl/ahb_regs.sv",
    "rtl/cfg_sync.sv",
    "rtl/snap_stage.sv",
    "rtl/corner_turn.sv",
    "rtl/operand_xbar.sv",
    "rtl/corr_lane.sv",
    "rtl/cov_bank.sv",
    "rtl/cordic.sv",
    "rtl/cmac.sv",
    "rtl/jacobi_engine.sv",
    "rtl/projection_seq.sv",
    "rtl/cov_output.sv",
    "rtl/cov_backend.sv",
    "rtl/callington_cov.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.23379,
      "target_ns": 7.23379
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "callington_cov_tb",
    "files": [
      "build/metal/src/tb/callington_cov_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=vector_collision",
      "+test=long_integration",
      "+test=rank_one",
      "+test=one_interferer",
      "+test=small_trace",
      "+test=restart",
      "+test=hclk_reset",
      "+test=core_reset",
      "+test=both_resets",
      "+test=backpressure",
      "+test=registers,queued_dumps"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/callington_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
