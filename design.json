{
  "top": "holyoke_rgm",
  "files": [
    "rtl/rgm_pkg.sv",
    "rtl/rgm_sync.sv",
    "rtl/rgm_reset_sync.sv",
    "rtl/rgm_clock_gate.sv",
    "rtl/rgm_sram_1p_512x64.sv",
    "rtl/rgm_sram_2p_512x16.sv",
    "rtl/rgm_sram_2p_512x32.sv",
    "rtl/rgm_frontend.sv",
    "rtl/rgm_gold.sv",
    "rtl/rgm_gridwriter.sv",
    "rtl/rgm_labeler.sv",
    "rtl/rgm_clusterer.sv",
    "rtl/rgm_numerology.sv",
    "rtl/rgm_ahb.sv",
    "rtl/rgm_tac.sv",
    "rtl/rgm_mbist.sv",
    "rtl/holyoke_rgm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_smp", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "holyoke_rgm_tb",
    "files": ["tb/holyoke_rgm_tb.sv"],
    "inc": [],
    "data": ["build/vectors"],
    "seconds": 40,
    "plusargs": ["+test=full", "+test=virus", "+test=numerology", "+test=labels", "+test=ahb", "+test=backpressure", "+test=resets", "+test=bus_release +start=running", "+test=mbist", "+test=noise", "+test=markers", "+test=votes"]
  },
  "spec": "doc/interface.rst",
  "model": "model/rgm_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["3GPP TS 38.211, Physical channels and modulation, sections 5.2.1 and 7.4.1.1"]}
}
