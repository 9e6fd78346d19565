include = "signoff/holyoke_rgm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/holyoke_rgm.v"
def = "build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func", "mbist"]
reason = "each reset releases through its own synchroniser and reaches the other domain through one"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers so scan controls the reset pins"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
reason = "an outside pin, synchronised to clk_smp"
