{
  "top": "roi_quad",
  "files": [
    "rtl/roi_sram_512x64.sv",
    "rtl/roi_sram_256x64.sv",
    "rtl/roi_clock_gate.sv",
    "rtl/roi_reset_stage.sv",
    "rtl/roi_quad*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "roi_top_tb",
    "files": [
      "rtl/roi_top.sv",
      "rtl/roi_slot*.sv",
      "rtl/roi_config*.sv",
      "rtl/roi_crc*.sv",
      "rtl/roi_lane*.sv",
      "rtl/roi_sync.sv",
      "rtl/roi_reset_sync.sv",
      "tb/roi_model_pkg.sv",
      "tb/roi_stimulus_pkg.sv",
      "tb/roi_top_tb.sv"
    ],
    "instance": "dut.u_quad0",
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
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/roi_quad/config.mk",
    "sdc": [
      "constraints/roi_quad.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
