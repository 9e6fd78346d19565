include = "signoff/holyoke_rgm.limits.toml"
design = "eco/design.json"
patience = 3

# the patched RTL's synthesis is the reference for equivalence; the ECO's netlist is release 2.0's with the spares'
# new connections
[files]
synth = "build/eco/synth/holyoke_rgm.v"
def = "build/flow/results/ihp-sg13g2/holyoke_rgm/eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/holyoke_rgm/eco/6_final.gds"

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
sources.VDD = [["TopMetal2", 483.84, 1956.74], ["TopMetal2", 1451.52, 1956.74], ["TopMetal2", 2419.20, 1956.74], ["TopMetal2", 967.68, 12.64], ["TopMetal2", 1935.36, 12.64]]
sources.VSS = [["TopMetal2", 483.84, 1934.74], ["TopMetal2", 1451.52, 1934.74], ["TopMetal2", 2419.20, 1934.74], ["TopMetal2", 967.68, 34.64], ["TopMetal2", 1935.36, 34.64]]

# The kit's extra DRC rules ran past 90 minutes on two tiles of release 1.0's 5.2 mm2 die without an answer;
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

# RELEASE 2.0 HELD
# The start is release 2.0's routed layout as make rebuilds it. The ECO reconnects spare group 8 and keeps every
# cell, fill included, in its place. [frozen] layers names the masks that must stay as they are, so it lists every
# wiring layer but the five that the ECO changes:
# - Metal1, where the spares' and flops' pins lie, and Via1 and Metal2, the only way into them;
# - Via2 and Metal3, which carry the runs of up to 600 um between group 8 at (1232, 748) and the flops near
#   (1520, 750) and (1530, 920). With the new wiring held to Metal2 they changed all the same, since the old
#   wiring of the tie nets, of two old D nets and of net14040 leaves them, and Metal1 then took 527 new shapes
#   in place of 38.
# Via3 to TopMetal2 stay: the new wiring keeps below Metal4, and the two nets that only gained a load keep their
# Metal4 wire.
[frozen]
start = "build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree", "placement"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The fix changes the pins of 17 nets: the six new nets (nor2 to and2, and2 to ref_ok D, mux2 to started D, ref_ok
# Q_N, a21oi to inv, inv to ended_error D), the three old D nets, which now feed the spares, the five copies of
# slot load, track clear, slot start, timer due and slot end that gain a spare input, and group 8's three tie nets
# of low inputs. One held net (net14040) ran on Metal2 over the inv's output and is routed anew: 18 in all.
[[goal]]
figure = "nets_rerouted"
max = 18


# HAND-OFF VIEWS OF RELEASE 2.1
# each committed view equals the one that make eco-handoff built from the ECO's layout
[[rebuilt]]
committed = "views/lef/holyoke_rgm.lef"
built = "build/eco/handoff/lef/holyoke_rgm.lef"

[[rebuilt]]
committed = "views/lib/*.lib"
built = "build/eco/handoff/lib/*.lib"

[[rebuilt]]
committed = "views/lib/min/*.lib"
built = "build/eco/handoff/lib/min/*.lib"

[[rebuilt]]
committed = "views/sdc/*.sdc"
built = "build/eco/handoff/sdc/*.sdc"

[[rebuilt]]
committed = "views/ir/ir_summary.tsv"
built = "build/eco/handoff/ir/ir_summary.tsv"

[[rebuilt]]
committed = "views/ir/*.png"
built = "build/eco/handoff/ir/*.png"

[[rebuilt]]
committed = "views/manifest.tsv"
built = "build/eco/handoff/manifest.tsv"

# FAULTS OF RELEASE 2.1'S OWN CHECKS
# The own checks of the layout are release 2.0's scripts, whose faults run in its configuration. Here: the
# references-valid runs on a patched model whose SLOT_SET load keeps the references valid
[[fault]]
name = "ref_valid_load_kept_valid"
build = "sed -i 's/ and not loaded and not changed)/ and not changed)/' build/eco/src/model/rgm_model.py"
command = "make ref-valid"
says = "ref_valid: ref_valid_load FAIL"
needs = ["build/eco/src/files.f", "build/eco/src/model/rgm_model.py"]
