{
  "top": "holyoke_rgm",
  "files": [
    "build/eco/src/rtl/rgm_pkg.sv",
    "build/eco/src/rtl/rgm_sync.sv",
    "build/eco/src/rtl/rgm_reset_sync.sv",
    "build/eco/src/rtl/rgm_clock_gate.sv",
    "build/eco/src/rtl/rgm_sram_1p_512x64.sv",
    "build/eco/src/rtl/rgm_sram_2p_512x16.sv",
    "build/eco/src/rtl/rgm_sram_2p_512x32.sv",
    "build/eco/src/rtl/rgm_frontend.sv",
    "build/eco/src/rtl/rgm_gold.sv",
    "build/eco/src/rtl/rgm_gridwriter.sv",
    "build/eco/src/rtl/rgm_labeler.sv",
    "build/eco/src/rtl/rgm_clusterer.sv",
    "build/eco/src/rtl/rgm_numerology.sv",
    "build/eco/src/rtl/rgm_ahb.sv",
    "build/eco/src/rtl/rgm_tac.sv",
    "build/eco/src/rtl/rgm_mbist.sv",
    "build/eco/src/rtl/holyoke_rgm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "holyoke_rgm_tb",
    "files": [
      "build/eco/src/tb/holyoke_rgm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full",
      "+test=virus",
      "+test=numerology",
      "+test=labels",
      "+test=ahb",
      "+test=backpressure",
      "+test=resets",
      "+test=bus_release +start=running",
      "+test=mbist",
      "+test=noise",
      "+test=markers",
      "+test=votes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/rgm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.211, Physical channels and modulation, sections 5.2.1 and 7.4.1.1"
    ]
  }
}
