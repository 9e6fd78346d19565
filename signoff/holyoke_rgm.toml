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

# timing-model check: the slow view for max delays copied over the one for min delays, which hides the shorter
# paths of hreadyout and hresp
[[fault]]
name = "min_view_is_max_view"
build = "cp build/handoff/lib/holyoke_rgm.slow_1p08V_125C.lib build/handoff/lib/min/holyoke_rgm.slow_1p08V_125C.lib"
command = "make check-timing-model"
says = "clock to output, early hresp against hclk"
needs = ["build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.def", "build/handoff/lib/holyoke_rgm.slow_1p08V_125C.lib", "build/handoff/spef/holyoke_rgm.slow_1p08V_125C.spef", "build/handoff/spef/holyoke_rgm.typ_1p20V_25C.spef", "build/handoff/spef/holyoke_rgm.fast_1p32V_m40C.spef"]

# timing-model check: the writer's own area put back into the typical view for max delays, in place of the die's
[[fault]]
name = "view_area_not_die"
build = "sed -i 's/^\\([[:space:]]*area : \\)[0-9.]*;$/\\14949253.000;/' build/handoff/lib/holyoke_rgm.typ_1p20V_25C.lib && grep -q 'area : 4949253.000;' build/handoff/lib/holyoke_rgm.typ_1p20V_25C.lib"
command = "make check-timing-model"
says = "area 4949253.000 um2 against the die's 5717188.9152 um2"
needs = ["build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.def", "build/handoff/lib/holyoke_rgm.typ_1p20V_25C.lib", "build/handoff/spef/holyoke_rgm.slow_1p08V_125C.spef", "build/handoff/spef/holyoke_rgm.typ_1p20V_25C.spef", "build/handoff/spef/holyoke_rgm.fast_1p32V_m40C.spef"]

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

# The committed views in views/ are release 2.1's, held equal in its configuration (signoff/holyoke_rgm_eco.toml);
# release 2.0's views are built into build/handoff and checked there by the timing-model check.

# FAULTS OF THE OWN CHECKS
# each damages built files of the copy; the check prints the name of the figure that it misses. Built files over
# 1 MB that a check reads, or that make's prerequisites of its target name, are listed under needs.

# floorplan: one grid store SRAM 20 um east of its place, its halo left behind. The stage stamps hash the flow
# folder's absolute path, so that in a copy make would place the design again: -o keeps the placed DEF as built.
[[fault]]
name = "floorplan_macro_moved"
build = "make -f Makefile -f tests/faults/faults.mk fault-macro-moved"
command = "make -o \"$(pwd -P)/build/flow/results/ihp-sg13g2/holyoke_rgm/base/placed.def\" check-floorplan"
says = "CHECK FLOORPLAN MISS: macros with a 10 um halo"
needs = ["build/flow/results/ihp-sg13g2/holyoke_rgm/base/3_place.odb", "build/flow/results/ihp-sg13g2/holyoke_rgm/base/placed.def"]

# floorplan: the NAND of spare group 7 one region east, without its dont_touch
[[fault]]
name = "floorplan_spare_moved"
build = "make -f Makefile -f tests/faults/faults.mk fault-spare-moved"
command = "make -o \"$(pwd -P)/build/flow/results/ihp-sg13g2/holyoke_rgm/base/placed.def\" check-floorplan"
says = "CHECK FLOORPLAN MISS: spare cells in 24 regions"
needs = ["build/flow/results/ihp-sg13g2/holyoke_rgm/base/3_place.odb", "build/flow/results/ihp-sg13g2/holyoke_rgm/base/placed.def"]

# clock tree: one grid store SRAM's A_CLK off its leaf, on the clock root
[[fault]]
name = "clock_macro_pin_on_root"
build = "make -f Makefile -f tests/faults/faults.mk fault-macro-clock-on-root"
command = "make check-clock"
says = "CHECK-CLOCK MISS: skew_ns"
needs = ["build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.odb", "build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.spef"]

# hold buffers: hold repaired again to a 1 ns margin in place of the flow's HOLD_SLACK_MARGIN
[[fault]]
name = "hold_buffers_overrepair"
build = "make -f Makefile -f tests/faults/faults.mk fault-hold-overrepair"
command = "make check-hold-buffers"
says = "CHECK-HOLD MISS: hold_area_pct"
needs = ["build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.odb"]

# clock drop: every pin's drop in sign-off's voltage files ten times over; a copy holds no sign-off output but its
# report, so the ir group runs in the copy first
[[fault]]
name = "clock_drop_scaled"
build = "tests/faults/signoff_ir.sh build/signoff/clock_drop && python3 tests/faults/scale_drop.py build/signoff/clock_drop/ir --supply 1.08 --factor 10"
command = "tests/faults/signoff_ir.sh build/signoff/clock_drop && make check-clock-drop SIGNOFF_OUT=build/signoff/clock_drop"
says = "CHECK-DROP MISS: VDD tree cells"
needs = ["build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.odb", "build/vectors/virus/stim.txt"]

# reset fall: every wire of the final extraction at ten times its resistance and capacitance
[[fault]]
name = "reset_fall_wires_scaled"
build = "sed -i -e 's/^\\*R_UNIT 1 OHM$/*R_UNIT 10 OHM/' -e 's/^\\*C_UNIT 1 PF$/*C_UNIT 10 PF/' build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.spef && grep -q '^\\*C_UNIT 10 PF$' build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.spef"
command = "make check-reset-fall"
says = "CHECK-RESET-FALL MISS: rst_n -> u_ahb.u_sample_running_sync.meta$_DFF_P_/D"
needs = ["build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.odb", "build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.spef"]

# scan flush: the scan input of the middle flop of chain 3 tied low in the final netlist
[[fault]]
name = "scan_in_cut"
build = "python3 tests/faults/tie_netlist_pin.py build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.v --chain-list build/flow/results/ihp-sg13g2/holyoke_rgm/base/scan_chains.txt --chain 3 --pin SCD --value \"1'b0\""
command = "make scan-flush"
says = "run_scan_flush: chain 3 flush FAIL"
needs = ["build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.v"]

# scan flush: positions 413 and 414 of chain 5 swapped in the built chain list; its lengths stay as they were
[[fault]]
name = "scan_chain_pair_swapped"
build = "python3 tests/faults/swap_chain_pair.py build/flow/results/ihp-sg13g2/holyoke_rgm/base/scan_chains.txt --chain 5 --position 413"
command = "make scan-flush"
says = "run_scan_flush: chain 5 order FAIL"
needs = ["build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.v"]

# reset X check, netlist half: the reset pin of the mbist_done flop tied high in the final netlist
[[fault]]
name = "reset_xcheck_reset_cut"
build = "python3 tests/faults/tie_netlist_pin.py build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.v --prefix 'u_mbist.mbist_done$' --cell sg13g2_sdfrbp_1 --pin RESET_B --value \"1'b1\""
command = "make reset-xcheck"
says = "netlist: OUTPUT mbist_done: FAIL"
needs = ["build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.v"]

# reset X check, RTL half: the hresp flop's reset taken out of the RTL; the routed netlist keeps it
[[fault]]
name = "reset_xcheck_rtl_reset_dropped"
patch = "tests/faults/hresp_reset_dropped.patch"
command = "make reset-xcheck"
says = "rtl: OUTPUT hresp: FAIL"
needs = ["build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.v"]

# MBIST on the netlist: BIST data bit 15 (the first of its concatenation) of the label buffer's SRAM stuck low in the
# final netlist
[[fault]]
name = "mbist_din_stuck"
build = "python3 tests/faults/tie_netlist_pin.py build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.v --instance u_labeler.u_lbuf_mem.u_macro --pin A_BIST_DIN --bit 0 --value \"1'b0\""
command = "make mbist-netlist"
says = "MBIST check failed: test mbist"
needs = ["build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.v"]

# timing-model check: the first setup arc of the slow Liberty view turned into a hold arc
[[fault]]
name = "liberty_view_setup_arc"
build = "sed -i '0,/timing_type : setup_rising;/s//timing_type : hold_rising;/' build/handoff/lib/holyoke_rgm.slow_1p08V_125C.lib"
command = "make check-timing-model"
says = "TIMING MODEL FAIL"
needs = ["build/flow/results/ihp-sg13g2/holyoke_rgm/base/6_final.def", "build/handoff/spef/holyoke_rgm.slow_1p08V_125C.spef", "build/handoff/spef/holyoke_rgm.typ_1p20V_25C.spef", "build/handoff/spef/holyoke_rgm.fast_1p32V_m40C.spef"]
