include = "signoff/holyoke_rgm.limits.toml"
name = "holyoke_rgm-eco2"
design = "eco/bus_release.json"
patience = 3

[files]
synth = "build/eco2/synth/holyoke_rgm.v"
def = "build/flow/results/ihp-sg13g2/holyoke_rgm/eco2/6_final.def"
gds = "build/flow/results/ihp-sg13g2/holyoke_rgm/eco2/6_final.gds"

# RELEASE 1.1 HELD
# The start is release 1.1's routed layout as make rebuilds it. The ECO keeps its ports, pin shapes and order,
# outline and the place of every start cell that it keeps; fillers are not start cells to this check.
[frozen]
start = "build/flow/results/ihp-sg13g2/holyoke_rgm/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The start gates that drove only the old cones of the changed registers and outputs are removed (the ECO's
# removed_cells.txt); no other start cell goes.
except = ["_0905_", "rebuffer6909", "rebuffer8991", "rebuffer9608", "u_ahb._3110_", "u_ahb._3821_", "u_ahb._3822_",
  "u_ahb._3823_", "u_ahb._3825_", "u_ahb._3826_", "u_ahb._3827_", "u_ahb._3828_", "u_ahb._3829_", "u_ahb._3832_",
  "u_ahb._3833_", "u_ahb._3834_", "u_ahb._3835_", "u_ahb._3836_", "u_ahb._3837_", "u_ahb._3838_", "u_ahb._4394_",
  "u_ahb._4395_", "u_ahb._4396_", "u_ahb._4397_", "u_ahb._4405_", "u_ahb._4406_", "u_ahb._4407_", "u_ahb._4408_",
  "u_ahb._4409_", "u_ahb._4410_", "u_ahb._4411_", "u_ahb._4412_", "u_ahb._4413_", "u_ahb._4414_", "u_ahb._4415_",
  "u_ahb._4433_", "u_ahb._4437_", "u_ahb._4438_", "u_ahb._4439_", "u_ahb._4446_", "u_ahb._4447_", "u_ahb._4448_",
  "u_ahb._4507_", "u_ahb._4508_", "u_ahb._4509_", "u_ahb._4516_", "u_ahb._4517_", "u_ahb._4523_", "u_ahb._4524_",
  "u_ahb._4525_", "u_ahb._4526_", "u_ahb._4527_", "u_ahb._4528_"]
reason = "start gates of the old next-state cones that no register or output reads after the ECO"

# The patched synthesis gives 270 cells for the changed cones, early_transfer among them. Seven buffers keep the
# nets that the cones load under the fanout limit of 8, three put a buffer between a port and the new logic where
# the flow's repair left logic on the port, and every hclk leaf of the start already drives 8 sinks, so
# early_transfer hangs on one new leaf buffer of the leaves' cell.
[[goal]]
figure = "cells_added"
max = 281

# the start gates of the old cones that no register or output reads any more
[[goal]]
figure = "cells_removed"
max = 53

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 390 nets change pins: the new cones' own nets, the changed registers' D and reset pins, the output buffers,
# the nets that the removed gates read, the new buffers, the new leaf and the chain splice. The router moved
# 124 neighbours' wires to make way (514 in all); the bound allows 26 more.
[[goal]]
figure = "nets_rerouted"
max = 540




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

# Supply taps: five a rail on the TopMetal2 ring, three on the north edge at 1/6, 1/2 and 5/6 of the width and
# two on the south edge at 1/3 and 2/3, VDD and VSS side by side (plan, section Power grid). Mode, corner and
# workload are the limits file's.
[power]
sources.VDD = [["TopMetal2", 459.28, 1862.24], ["TopMetal2", 1377.84, 1862.24], ["TopMetal2", 2296.40, 1862.24], ["TopMetal2", 918.56, 12.64], ["TopMetal2", 1837.12, 12.64]]
sources.VSS = [["TopMetal2", 459.28, 1840.24], ["TopMetal2", 1377.84, 1840.24], ["TopMetal2", 2296.40, 1840.24], ["TopMetal2", 918.56, 34.64], ["TopMetal2", 1837.12, 34.64]]

# The kit's extra DRC rules ran past 90 minutes on two tiles of this 5.2 mm2 die without an answer;
# the main rules pass. A release of over 10,000 cells leaves them out too.
[decks]
extra_rules = false

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_reset_sync.done", "u_bus_reset_sync.done"]
reason = "each domain's reset, after its release count, into the other domain's two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.commit_req", "u_ahb.commit_ack", "u_ahb.read_req", "u_ahb.read_ack"]
reason = "toggles of the commit and read handshakes between hclk and clk_smp"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.stage", "u_ahb.commit_load"]
to = ["u_ahb.pending", "u_ahb.pending_load"]
reason = "the staging bank is held while a commit is in flight; the sample side copies it on the synchronised commit toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address"]
to = ["u_ahb.sample_address"]
reason = "the read address is held until the acknowledge returns; the sample side takes it on the synchronised read toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.response_data", "u_ahb.response_error"]
to = ["u_ahb.hrdata", "u_ahb.read_error"]
reason = "the answer is held until the next request; hclk takes it on the synchronised acknowledge toggle"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hprot", "hmastlock"]
reason = "AHB-Lite inputs that a slave of word transfers does not need: the byte address bits, SEQ against NONSEQ, burst, protection and lock"


# Hand-off views of release 1.2: each committed view equals the one that make eco2-handoff built from the ECO's layout
[[rebuilt]]
committed = "views/lef/holyoke_rgm.lef"
built = "build/eco2/handoff/lef/holyoke_rgm.lef"

[[rebuilt]]
committed = "views/lib/*.lib"
built = "build/eco2/handoff/lib/*.lib"

[[rebuilt]]
committed = "views/lib/min/*.lib"
built = "build/eco2/handoff/lib/min/*.lib"

[[rebuilt]]
committed = "views/sdc/*.sdc"
built = "build/eco2/handoff/sdc/*.sdc"

[[rebuilt]]
committed = "views/ir/ir_summary.tsv"
built = "build/eco2/handoff/ir/ir_summary.tsv"

[[rebuilt]]
committed = "views/ir/*.png"
built = "build/eco2/handoff/ir/*.png"

[[rebuilt]]
committed = "views/manifest.tsv"
built = "build/eco2/handoff/manifest.tsv"


# FAULTS OF THE OWN CHECKS ON RELEASE 1.2
# Each damages a built file of the ECO in the copy; the own check, run on the ECO's inputs, prints the name of what
# it misses. The own checks' other faults run in the configurations of releases 1.0 and 1.1 on the same scripts.

# scan flush: early_transfer and the flip-flop before it in chain 7 swapped in the ECO's chain list
[[fault]]
name = "eco2_chain_pair_swapped"
build = "python3 tests/faults/swap_chain_pair.py build/flow/results/ihp-sg13g2/holyoke_rgm/eco2/scan_chains.txt --chain 7 --position 137"
command = "make scan-flush FINAL_RESULTS=build/flow/results/ihp-sg13g2/holyoke_rgm/eco2 CHECKS_SCRATCH=build/scratch/eco2_checks"
says = "run_scan_flush: chain 7 order FAIL"
needs = ["build/flow/results/ihp-sg13g2/holyoke_rgm/eco2/6_final.v"]

# reset X check: the release count of both synchronisers without its reset in the built copy of the patched RTL;
# every domain then leaves reset at an unknown edge, which the release checks of release 1.2's bench see
[[fault]]
name = "eco2_release_count_reset_dropped"
build = "sed -i \"/count <= '0;/d\" build/eco2/src/rtl/rgm_reset_sync.sv"
command = "make reset-xcheck RTL_LIST=build/eco2/src/files.f FINAL_RESULTS=build/flow/results/ihp-sg13g2/holyoke_rgm/eco2 XCHECK_BENCH=build/eco2/src/tb/reset_xcheck_tb.sv CHECKS_SCRATCH=build/scratch/eco2_checks"
says = "rtl: RELEASE hclk crossing end: FAIL"
needs = ["build/flow/results/ihp-sg13g2/holyoke_rgm/eco2/6_final.v", "build/eco2/src/files.f"]

# timing-model check: the slow view for max delays copied over the one for min delays, which hides the earlier
# paths of hreadyout and hresp
[[fault]]
name = "eco2_min_view_is_max_view"
build = "cp build/eco2/handoff/lib/holyoke_rgm.slow_1p08V_125C.lib build/eco2/handoff/lib/min/holyoke_rgm.slow_1p08V_125C.lib"
command = "make eco2-check-timing-model"
says = "clock to output, early hresp against hclk"
needs = ["build/flow/results/ihp-sg13g2/holyoke_rgm/eco2/6_final.def", "build/eco2/handoff/lib/min/holyoke_rgm.slow_1p08V_125C.lib", "build/eco2/handoff/spef/holyoke_rgm.slow_1p08V_125C.spef", "build/eco2/handoff/spef/holyoke_rgm.typ_1p20V_25C.spef", "build/eco2/handoff/spef/holyoke_rgm.fast_1p32V_m40C.spef"]

# mutant 11 proof: the first stage of every two-flop synchroniser without its reset in the built copy of the patched
# RTL; the unreset copy of the acknowledge synchroniser then differs after the bus side's first edge
[[fault]]
name = "eco2_sync_first_stage_reset_dropped"
build = "sed -i \"/meta <= 1'b0;/d\" build/eco2/src/rtl/rgm_sync.sv"
command = "make eco2-mutant-proof"
says = "MUTANT PROOF FAIL"
needs = ["build/eco2/src/files.f"]
