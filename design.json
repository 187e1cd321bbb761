{
  "top": "maa",
  "files": [
    "rtl/maa_tables_pkg.sv",
    "rtl/maa_fit_pkg.sv",
    "rtl/maa_reset_sync.sv",
    "rtl/maa_sync_2ff.sv",
    "rtl/maa_clock_gate.sv",
    "rtl/maa_sram_2p_1024x32.sv",
    "rtl/maa_sram_1p_512x64.sv",
    "rtl/maa_sram_1p_256x48.sv",
    "rtl/maa_sram_2p_256x32.sv",
    "rtl/maa_ahb.sv",
    "rtl/maa_regs.sv",
    "rtl/maa_sequencer.sv",
    "rtl/maa_capture.sv",
    "rtl/maa_mac_adder.sv",
    "rtl/maa_mac_multiplier.sv",
    "rtl/maa_mac.sv",
    "rtl/maa_frontend.sv",
    "rtl/maa_sync.sv",
    "rtl/maa_quarter_sine.sv",
    "rtl/maa_feedback_code.sv",
    "rtl/maa_slicer.sv",
    "rtl/maa_branch_metric.sv",
    "rtl/maa_acs.sv",
    "rtl/maa_detector.sv",
    "rtl/maa_fit_solve.sv",
    "rtl/maa_fit.sv",
    "rtl/maa_result.sv",
    "rtl/maa_mbist.sv",
    "rtl/maa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.615,
      "target_ns": 9.615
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
    "top": "maa_tb",
    "files": [
      "tb/maa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +burst_limit=7500",
      "+test=gmsk_perfect +then=perfect_bounds",
      "+test=linear_freq +then=isi_tables",
      "+test=leakage +then=training_codes",
      "+test=window +then=sync_sidelobes",
      "+test=stall +then=deadline_candidate",
      "+test=strobes +then=fine_edges",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=ahb_race",
      "+test=registers",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/maa_model/top.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_deadline_slack_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
