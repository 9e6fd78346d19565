# holyoke_rgm: the project's own checks of the routed design, beside the sign-off tool's.
# Each target prints its figures against their targets and fails on a miss or on an input that it cannot read.
# None builds the layout: each reads the flow's results and the sign-off's outputs as they stand.

include tools/checks.mk

.PHONY: check-clock check-hold-buffers check-clock-drop check-reset-fall scan-flush reset-xcheck mbist-netlist checks

# INPUTS
# release 1.0's layout, sign-off run, RTL and benches by default; another layout's are given on make's command line
FINAL_RESULTS ?= $(ORFS_RESULTS)
FINAL_LOGS ?= $(ORFS_LOGS)
FINAL_ODB ?= $(FINAL_RESULTS)/6_final.odb
FINAL_SPEF ?= $(FINAL_RESULTS)/6_final.spef
FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v
SCAN_CHAINS_FILE ?= $(FINAL_RESULTS)/scan_chains.txt
SIGNOFF_OUT ?= build/signoff/holyoke_rgm
# the bench's vector folder is the one that the bench file names
MBIST_BENCH ?= tb/holyoke_rgm_tb.sv
MBIST_VECTORS ?= build/vectors
XCHECK_BENCH ?= tb/reset_xcheck_tb.sv
CHECKS_SCRATCH ?= build/scratch/checks

# TARGETS
# plan, sections Clocking, Power grid and Test
CLOCK_INSERTION_NS = 3.0
CLOCK_SKEW_NS = 0.6
MACRO_LEAD_NS = 0.1
# hold cells at most this share of the standard-cell area (the project's bound; design review DR-14 asks for their area)
HOLD_AREA_PCT = 10
# clock drop: 1.5% of 1.08 V at 1.25 times the power virus's power; sign-off's files are at its power
CLOCK_DROP_PCT = 1.5
CLOCK_DROP_SUPPLY_V = 1.08
CLOCK_DROP_SCALE = 1.25
# reset fall into the other domain: the specification's limit on a crossing between hclk and clk_smp
RESET_FALL_NS = 8.0

$(CHECKS_SCRATCH):
	mkdir -p $@

# SAMPLE CLOCK TREE
# insertion, skew and macro leads at the slow corner, from the routed database
check-clock: | $(CHECKS_SCRATCH)
	CHECK_ODB=$(abspath $(FINAL_ODB)) \
	CHECK_SIGNOFF_SPEF=$(abspath $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef) \
	CHECK_FLOW_SPEF=$(abspath $(FINAL_SPEF)) \
	CHECK_SDC=$(abspath constraints/mbist.sdc) \
	CHECK_INSERTION_NS=$(CLOCK_INSERTION_NS) CHECK_SKEW_NS=$(CLOCK_SKEW_NS) CHECK_LEAD_NS=$(MACRO_LEAD_NS) \
	  $(call check_pnr_run,signoff/checks/clock.tcl,check_clock)

# HOLD BUFFERS
# the cells of the flow's hold repair against the standard-cell area; the logs of the stages that repair timing
HOLD_REPAIR_LOGS ?= $(FINAL_LOGS)/4_1_cts.log $(FINAL_LOGS)/5_1_grt.log
check-hold-buffers: | $(CHECKS_SCRATCH)
	CHECK_ODB=$(abspath $(FINAL_ODB)) CHECK_FLOW_LOGS="$(abspath $(HOLD_REPAIR_LOGS))" CHECK_HOLD_AREA_PCT=$(HOLD_AREA_PCT) \
	  $(call check_pnr_run,signoff/checks/hold_buffers.tcl,check_hold_buffers)

# CLOCK DROP
# sign-off's per-pin voltages at the clock trees' cells and the SRAM clock pins; the cells come from the database
check-clock-drop: | $(CHECKS_SCRATCH)
	CHECK_ODB=$(abspath $(FINAL_ODB)) CHECK_CLOCK_CELLS=$(abspath $(CHECKS_SCRATCH)/clock_cells.tsv) \
	  $(call check_pnr_run,signoff/checks/clock_cells.tcl,check_clock_cells)
	python3 signoff/checks/clock_drop.py --cells $(CHECKS_SCRATCH)/clock_cells.tsv --voltages $(SIGNOFF_OUT)/ir \
	  --supply $(CLOCK_DROP_SUPPLY_V) --scale $(CLOCK_DROP_SCALE) --limit-pct $(CLOCK_DROP_PCT)

# RESET FALL
# Each reset pin's fall through its synchroniser's clear arcs to the other domain's first synchroniser stage, func
# mode at the slow corner. The flow's final extraction is read with its capacitance scaled to max RC, as the worst
# paths are (flow/backend.mk), because every build and every copy of the project holds it. Sign-off's slow
# extraction, with its own via resistances, can be given as RESET_FALL_SPEF.
RESET_FALL_PATHS = rst_n hclk u_ahb.u_sample_running_sync.meta* hresetn clk_smp u_ahb.u_bus_running_sync.meta*
RESET_FALL_SPEF ?= $(CHECKS_SCRATCH)/reset_fall.slow.spef
check-reset-fall: | $(CHECKS_SCRATCH)
	awk -v scale=$(cap_scale_slow_1p08V_125C) '!done && /^\*C_UNIT [0-9.]+ PF$$/ { $$2 = $$2 * scale; done = 1 } \
	  { print } END { exit !done }' $(FINAL_SPEF) > $(CHECKS_SCRATCH)/reset_fall.slow.spef
	CHECK_ODB=$(abspath $(FINAL_ODB)) CHECK_SPEF=$(abspath $(RESET_FALL_SPEF)) \
	CHECK_SDC=$(abspath constraints/func.sdc) CHECK_BOUND_NS=$(RESET_FALL_NS) CHECK_RESET_PATHS='$(RESET_FALL_PATHS)' \
	  $(call check_pnr_run,signoff/checks/reset_fall.tcl,check_reset_fall)

# SCAN FLUSH
# every chain of the flow's chain list flushed on the routed netlist
scan-flush: | $(CHECKS_SCRATCH)
	$(SCAN_FLUSH_RUN) $(FINAL_NETLIST) $(SCAN_CHAINS_FILE) $(CHECKS_SCRATCH)/scan_flush

# RESET X CHECK
# control outputs known after both resets, on the RTL of the file list and on the routed netlist, with the bench's
# release checks where it has them
reset-xcheck: | $(CHECKS_SCRATCH)
	$(RESET_XCHECK_RUN) $(RTL_LIST) $(FINAL_NETLIST) $(CHECKS_SCRATCH)/reset_xcheck $(XCHECK_BENCH)

# MBIST ON THE NETLIST
# the bench's mbist run on the routed netlist
mbist-netlist:
	$(MBIST_NETLIST_RUN) -n $(FINAL_NETLIST) -b $(MBIST_BENCH) -v $(MBIST_VECTORS) mbist

# ALL CHECKS
# each runs even when another fails (make -k checks)
checks: check-clock check-hold-buffers check-clock-drop check-reset-fall scan-flush reset-xcheck mbist-netlist
