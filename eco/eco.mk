# RELEASE 2.1: THE REFERENCE VALID ECO
# Release 2.0's routed database takes the fix on its spare cells as the flow variant eco. Only release 2.0's final
# database and SDC and the ECO's scripts go in; the patched RTL does not.

.PHONY: eco-layout eco-paths eco-probe

ECO_DIR = build/eco
ECO_VARIANT = eco
ECO_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
ECO_LOGS = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
ECO_REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
ECO_OBJECTS = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_SCRIPTS = eco/ref_valid.tcl eco/route_held.tcl tools/eco_route.tcl flow/fastroute.tcl
# the lowest top layer on which the held route is clean
ECO_TOP_LAYER = Metal3
ECO_START = ECO_START_ODB=../base/6_final.odb ECO_START_SDC=../base/6_final.sdc \
  ECO_ROUTE_SCRIPT=$(abspath eco/route_held.tcl) ECO_ROUTE_TOOLS=$(abspath tools/eco_route.tcl) ECO_TOP_LAYER=$(ECO_TOP_LAYER)

# LAYOUT
# the ECO writes the variant's 6_1_fill.odb and SDC; the flow's final report and GDS steps follow, and the layers
# and nets whose wiring changed are listed against release 2.0's final DEF
$(ECO_DIR)/layout.sha256: FORCE
	$(call hash_of,$@,$(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_final.sdc $(ECO_SCRIPTS),$(PNR_VERSION) $(ECO_TOP_LAYER))

$(ECO_RESULTS)/6_final.gds: $(ECO_DIR)/layout.sha256
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_OBJECTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	/usr/bin/time -f 'eco: %e s' $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/ref_valid.tcl) RUN_LOG_NAME_STEM=6_0_eco $(ECO_START)
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	# no flop moves and no scan pin changes, so the chains are release 2.0's
	cp $(ORFS_RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	/usr/bin/time -f 'eco final: %e s' $(ECO_ORFS) do-6_report
	/usr/bin/time -f 'eco gds: %e s' $(ECO_ORFS) do-gds
	python3 flow/gds_timestamps.py $(ECO_RESULTS)/6_final.gds

TECH_LEF_FILE = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef
$(ECO_REPORTS)/layer_changes.txt: $(ECO_RESULTS)/6_final.gds $(ORFS_RESULTS)/6_final.def eco/layer_changes.py
	python3 eco/layer_changes.py $(ORFS_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def --lef $(TECH_LEF_FILE) \
	  --nets $(ECO_RESULTS)/touched_nets.txt > $@.new
	mv $@.new $@
	cat $@

eco-layout: $(ECO_RESULTS)/6_final.gds $(ECO_REPORTS)/layer_changes.txt

# ROUTER LEFT ALONE
# The same edits routed on the routed database itself, in a variant of their own, to show which other nets and
# layers the router moves when nothing holds them. Not part of the release.
ECO_FREE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco_free
ECO_FREE_REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/eco_free
eco-probe:
	rm -rf $(ECO_FREE_RESULTS) $(ECO_FREE_REPORTS)
	mkdir -p $(ECO_FREE_RESULTS) $(ECO_FREE_REPORTS)
	/usr/bin/time -f 'eco probe: %e s' $(ORFS) FLOW_VARIANT=eco_free run RUN_SCRIPT=$(abspath eco/ref_valid.tcl) \
	  RUN_LOG_NAME_STEM=6_0_eco $(ECO_START) ECO_HOLD=0
	python3 eco/layer_changes.py $(ORFS_RESULTS)/6_final.def $(ECO_FREE_RESULTS)/6_1_fill.def --lef $(TECH_LEF_FILE) \
	  --nets $(ECO_FREE_RESULTS)/touched_nets.txt | tee $(ECO_FREE_REPORTS)/layer_changes.txt

# WORST PATHS
# as make paths, on the ECO's layout, and the worst paths through the nets whose pins the ECO changed
ECO_PATHS_DIR = $(ECO_REPORTS)/paths

$(ECO_PATHS_DIR)/slow.spef $(ECO_PATHS_DIR)/fast.spef &: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_PATHS_DIR)
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $(ECO_RESULTS)/6_final.spef > $(ECO_PATHS_DIR)/slow.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 0.88 PF/' $(ECO_RESULTS)/6_final.spef > $(ECO_PATHS_DIR)/fast.spef
	grep -q '^\*C_UNIT 1.12 PF$$' $(ECO_PATHS_DIR)/slow.spef
	grep -q '^\*C_UNIT 0.88 PF$$' $(ECO_PATHS_DIR)/fast.spef

$(ECO_PATHS_DIR)/%.rpt: $(ECO_PATHS_DIR)/slow.spef $(ECO_PATHS_DIR)/fast.spef flow/report_paths.tcl
	PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	PATHS_SDC=$(abspath constraints/$(word 1,$(subst _, ,$*)).sdc) \
	PATHS_SPEF=$(abspath $(ECO_PATHS_DIR)/$(word 2,$(subst _, ,$*)).spef) PATHS_COUNT=$(PATHS_COUNT) \
	PATHS_REPORT=$(abspath $@) $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/report_paths.tcl) RUN_LOG_NAME_STEM=6_paths_$*

$(ECO_PATHS_DIR)/%.touched.rpt: $(ECO_PATHS_DIR)/slow.spef $(ECO_PATHS_DIR)/fast.spef eco/report_touched.tcl
	PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	PATHS_SDC=$(abspath constraints/$(word 1,$(subst _, ,$*)).sdc) \
	PATHS_SPEF=$(abspath $(ECO_PATHS_DIR)/$(word 2,$(subst _, ,$*)).spef) PATHS_COUNT=$(PATHS_COUNT) \
	PATHS_REPORT=$(abspath $@) ECO_TOUCHED_NETS=$(abspath $(ECO_RESULTS)/touched_nets.txt) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/report_touched.tcl) RUN_LOG_NAME_STEM=6_touched_$*

ECO_PATH_REPORTS = $(foreach mode,$(MODES),$(foreach corner,slow fast,$(ECO_PATHS_DIR)/$(mode)_$(corner).rpt \
  $(ECO_PATHS_DIR)/$(mode)_$(corner).touched.rpt))

eco-paths: $(ECO_PATH_REPORTS)
	@for report in $^; do sed -n '1,$(shell expr $(PATHS_COUNT) + 1)p' $$report; done
