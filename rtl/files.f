rtl/rgm_pkg.sv
rtl/rgm_sync.sv
rtl/rgm_reset_sync.sv
rtl/rgm_clock_gate.sv
rtl/rgm_sram_1p_512x64.sv
rtl/rgm_sram_2p_512x16.sv
rtl/rgm_sram_2p_512x32.sv
rtl/rgm_frontend.sv
rtl/rgm_gold.sv
rtl/rgm_gridwriter.sv
rtl/rgm_labeler.sv
rtl/rgm_clusterer.sv
rtl/rgm_numerology.sv
rtl/rgm_ahb.sv
rtl/rgm_tac.sv
rtl/rgm_mbist.sv
rtl/holyoke_rgm.sv
