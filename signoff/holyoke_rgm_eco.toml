include = "signoff/holyoke_rgm.limits.toml"
name = "holyoke_rgm-eco"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/holyoke_rgm.v"
def = "build/flow/results/ihp-sg13g2/holyoke_rgm/eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/holyoke_rgm/eco/6_final.gds"

# RELEASE 1.0 HELD
# The start is release 1.0's routed layout as make rebuilds it. The ECO keeps its ports, pin shapes and order,
# outline and the place of every start cell; fillers are not start cells to this check.
[frozen]
start = "build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# The patch's synthesis gives 31 new cells in the two synchronisers: 10 flip-flops and 21 gates. The ECO adds
# no other cell, removes, resizes or moves none, and repairs nothing.
[[goal]]
figure = "cells_added"
max = 31

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 54 nets change pins: the new cells' own nets, held's outputs, the other domain's synchroniser inputs, the clock
# leaves and scan-enable nets that take the new flip-flops, and the chain splices. The router may move a few
# neighbours' wires to make way; the bound allows 16 of them.
[[goal]]
figure = "nets_rerouted"
max = 70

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


# FAULTS OF THE OWN CHECKS ON RELEASE 1.1
# Each damages a built file of the ECO in the copy; the own check, run on the ECO's inputs, prints the name of what
# it misses. The own checks' other faults run in release 1.0's configuration on the same scripts.

# scan flush: held and the release counter bit that the ECO put after it in chain 3 swapped in the ECO's chain list
[[fault]]
name = "eco_chain_pair_swapped"
build = "python3 tests/faults/swap_chain_pair.py build/flow/results/ihp-sg13g2/holyoke_rgm/eco/scan_chains.txt --chain 3 --position 168"
command = "make scan-flush FINAL_RESULTS=build/flow/results/ihp-sg13g2/holyoke_rgm/eco CHECKS_SCRATCH=build/scratch/eco_checks"
says = "run_scan_flush: chain 3 order FAIL"
needs = ["build/flow/results/ihp-sg13g2/holyoke_rgm/eco/6_final.v"]

# reset X check: done, the domain reset after the release count, without its reset in the built copy of the patched
# RTL; the count bits without theirs are not caught, since done still starts low
[[fault]]
name = "eco_release_done_reset_dropped"
build = "sed -i \"/^      done <= 1'b0;$/d\" build/eco/src/rtl/rgm_reset_sync.sv"
command = "make reset-xcheck RTL_LIST=build/eco/src/files.f FINAL_RESULTS=build/flow/results/ihp-sg13g2/holyoke_rgm/eco CHECKS_SCRATCH=build/scratch/eco_checks"
says = "rtl: OUTPUT mbist_done: FAIL"
needs = ["build/flow/results/ihp-sg13g2/holyoke_rgm/eco/6_final.v"]
