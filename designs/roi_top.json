{
  "top": "roi_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "link_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "roi_top_tb",
    "files": [
      "tb/roi_model_pkg.sv",
      "tb/roi_stimulus_pkg.sv",
      "tb/roi_top_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=release",
      "+test=overflow",
      "+test=config +seed=1",
      "+test=backpressure +seed=1",
      "+test=core_reset +seed=1",
      "+test=link_reset +seed=1",
      "+test=resets_min +seed=1",
      "+test=burst +seed=1",
      "+test=windows +seed=1",
      "+test=read_order +seed=1",
      "+test=rows +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/roi_model_pkg.sv",
  "macros": [
    "roi_quad",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/roi_top/config.mk",
    "sdc": [
      "constraints/roi_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accepted_frame_rate_khz",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
