# FAULT BUILDS
# damages to built files of a copy of the project, for the [[fault]] entries of signoff/holyoke_rgm.toml;
# run there as make -f Makefile -f tests/faults/faults.mk TARGET

.PHONY: fault-macro-moved fault-spare-moved fault-macro-clock-on-root fault-hold-overrepair

FAULTS_SCRATCH = build/scratch/faults
# fault_pnr_run SCRIPT LOG_STEM: a Tcl script in the flow's environment, its log in the faults' scratch folder
fault_pnr_run = $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) NUM_CORES=$(TOOL_THREADS) \
                LOG_DIR=$(abspath $(FAULTS_SCRATCH))

$(FAULTS_SCRATCH):
	mkdir -p $@

# MACRO OFF ITS PLACE
fault-macro-moved: | $(FAULTS_SCRATCH)
	$(call fault_pnr_run,tests/faults/macro_moved.tcl,fault_macro_moved)

# SPARE CELL OFF ITS REGION
fault-spare-moved: | $(FAULTS_SCRATCH)
	$(call fault_pnr_run,tests/faults/spare_moved.tcl,fault_spare_moved)

# MACRO CLOCK PIN ON THE ROOT
fault-macro-clock-on-root: | $(FAULTS_SCRATCH)
	$(call fault_pnr_run,tests/faults/macro_clock_on_root.tcl,fault_macro_clock_on_root)

# HOLD REPAIR AT A 1 NS MARGIN
# the repair's log joins the global-route stage's, where the flow's own hold repair reports
fault-hold-overrepair: | $(FAULTS_SCRATCH)
	$(call fault_pnr_run,tests/faults/hold_overrepair.tcl,fault_hold_overrepair)
	cat $(FAULTS_SCRATCH)/fault_hold_overrepair.log >> $(ORFS_LOGS)/5_1_grt.log
