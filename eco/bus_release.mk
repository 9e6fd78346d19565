# holyoke_rgm release 1.2: the bus-side release ECO on release 1.1's routed database.
# Releases 1.0 and 1.1 stay as they are. Release 1.1's patch and then 1.2's give 1.2's RTL, model and bench in a
# copy under build/eco2/src; the ECO script adds the change to release 1.1's routed database as the flow variant eco2.

.PHONY: eco2-src eco2-model-test eco2-vectors eco2-synth eco2-plan eco2-layout eco2-paths eco2-handoff eco2-views \
        eco2-checks eco2-check-timing-model eco2-mutant-proof eco2-function eco2-signoff eco2-routed-image

ECO2_DIR = build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = eco/reset_release.patch eco/bus_release.patch
ECO2_VECTOR_DIR = $(ECO2_DIR)/vectors
ECO2_SYNTH_DIR = $(ECO2_DIR)/synth
ECO2_SIGNOFF_CONFIG = signoff/holyoke_rgm_eco2.toml
ECO2_SIGNOFF_OUT = build/signoff/holyoke_rgm-eco2
ECO2_VARIANT = eco2
ECO2_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO2_VARIANT)
ECO2_LOGS = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO2_VARIANT)
ECO2_REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO2_VARIANT)
ECO2_OBJECTS = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO2_VARIANT)
ECO2_ORFS = $(ORFS) FLOW_VARIANT=$(ECO2_VARIANT)

# PATCHED SOURCES
# release 1.0's rtl/, model/ and tb/ with both patches applied in order
$(ECO2_SRC)/inputs.sha256: FORCE
	$(call hash_of,$@,$(ECO_BASE_SOURCES) $(ECO2_PATCHES),eco2-src)

$(ECO2_SRC)/files.f: $(ECO2_SRC)/inputs.sha256
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/model $(ECO2_SRC)/tb
	mkdir -p $(ECO2_SRC)/model/tests
	cp -R rtl tb $(ECO2_SRC)/
	cp model/*.py $(ECO2_SRC)/model/
	cp model/tests/*.py $(ECO2_SRC)/model/tests/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(ECO2_SRC) -i $(abspath .)/$$patch || exit 1; \
	done
	sed 's#^rtl/#$(ECO2_SRC)/rtl/#' $(ECO2_SRC)/rtl/files.f > $@

eco2-src: $(ECO2_SRC)/files.f

eco2-model-test: $(ECO2_SRC)/files.f
	python3 -m unittest discover -s $(ECO2_SRC)/model/tests

# VECTORS
$(ECO2_VECTOR_DIR)/inputs.sha256: $(ECO2_SRC)/files.f FORCE
	$(call hash_of,$@,$(ECO2_SRC)/inputs.sha256,vectors)

$(ECO2_VECTOR_DIR)/done: $(ECO2_VECTOR_DIR)/inputs.sha256
	python3 $(ECO2_SRC)/model/gen_vectors.py $(ECO2_VECTOR_DIR)
	touch $@

eco2-vectors: $(ECO2_VECTOR_DIR)/done

# SYNTHESIS
# the patched RTL with release 1.0's script and constraints; the ECO copies its changed cones
$(ECO2_SYNTH_DIR)/inputs.sha256: $(ECO2_SRC)/files.f FORCE
	$(call hash_of,$@,$(ECO2_SRC)/inputs.sha256 $(SDC_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS) $(SYNTH_TECH_LEF),$(SYNTH_SETTINGS) $(SYNTH_VERSION))

$(ECO2_SYNTH_DIR)/holyoke_rgm.v: $(ECO2_SYNTH_DIR)/inputs.sha256
	rm -f $@ $(ECO2_SYNTH_DIR)/counts.txt
	cd $(ECO2_SYNTH_DIR) && /usr/bin/time -f 'eco2 synth: %e s' \
	  $(call synth_run,$(abspath tools/synth.tcl),$(abspath $(ECO2_SRC)/files.f),$(abspath constraints/func.sdc),.) \
	  2>&1 | tee synth.log
	cat $(ECO2_SYNTH_DIR)/counts.txt

eco2-synth: $(ECO2_SYNTH_DIR)/holyoke_rgm.v

# CONE PLAN
# the cells of the changed cones in the patched synthesis and the pins that they drive, as a Tcl list
$(ECO2_DIR)/plan.tcl: $(ECO2_SYNTH_DIR)/holyoke_rgm.v eco/bus_release_plan.py
	python3 eco/bus_release_plan.py $(ECO2_SYNTH_DIR)/holyoke_rgm.v $@

eco2-plan: $(ECO2_DIR)/plan.tcl

# LAYOUT
# Release 1.1's final database, SDC and chain list and the plan go in; the ECO writes the variant's 6_1_fill.odb,
# its SDC, chain list and removed cells, then the flow's final report and GDS steps run on the variant.
ECO2_LAYOUT_SCRIPTS = eco/bus_release.tcl eco/bus_release_plan.py flow/corner_rc.tcl

$(ECO2_DIR)/layout.sha256: $(ECO_RESULTS)/6_final.gds $(ECO2_DIR)/plan.tcl FORCE
	$(call hash_of,$@,$(ECO_DIR)/layout.sha256 $(ECO2_DIR)/plan.tcl $(ECO2_LAYOUT_SCRIPTS),$(PNR_VERSION))

$(ECO2_RESULTS)/6_final.gds: $(ECO2_DIR)/layout.sha256
	rm -rf $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS) $(ECO2_OBJECTS)
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS)
	/usr/bin/time -f 'eco2: %e s' $(ECO2_ORFS) run RUN_SCRIPT=$(abspath eco/bus_release.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_START_ODB=../eco/6_final.odb ECO_START_SDC=../eco/6_final.sdc \
	  ECO_START_FINAL_SDC=$(abspath $(ECO_RESULTS)/6_final.sdc) ECO_START_CHAINS=$(abspath $(ECO_RESULTS)/scan_chains.txt) \
	  ECO_PLAN=$(abspath $(ECO2_DIR)/plan.tcl)
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc
	/usr/bin/time -f 'eco2 final: %e s' $(ECO2_ORFS) do-6_report
	/usr/bin/time -f 'eco2 gds: %e s' $(ECO2_ORFS) do-gds
	python3 flow/gds_timestamps.py $(ECO2_RESULTS)/6_final.gds

eco2-layout: $(ECO2_RESULTS)/6_final.gds

# WORST PATHS
# as make eco-paths, on release 1.2's layout
ECO2_PATHS_DIR = $(ECO2_REPORTS)/paths

$(ECO2_PATHS_DIR)/slow.spef $(ECO2_PATHS_DIR)/fast.spef &: $(ECO2_RESULTS)/6_final.gds
	mkdir -p $(ECO2_PATHS_DIR)
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $(ECO2_RESULTS)/6_final.spef > $(ECO2_PATHS_DIR)/slow.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 0.88 PF/' $(ECO2_RESULTS)/6_final.spef > $(ECO2_PATHS_DIR)/fast.spef
	grep -q '^\*C_UNIT 1.12 PF$$' $(ECO2_PATHS_DIR)/slow.spef
	grep -q '^\*C_UNIT 0.88 PF$$' $(ECO2_PATHS_DIR)/fast.spef

$(ECO2_PATHS_DIR)/%.rpt: $(ECO2_PATHS_DIR)/slow.spef $(ECO2_PATHS_DIR)/fast.spef flow/report_paths.tcl
	PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	PATHS_SDC=$(abspath constraints/$(word 1,$(subst _, ,$*)).sdc) \
	PATHS_SPEF=$(abspath $(ECO2_PATHS_DIR)/$(word 2,$(subst _, ,$*)).spef) PATHS_COUNT=$(PATHS_COUNT) \
	PATHS_REPORT=$(abspath $@) $(ECO2_ORFS) run RUN_SCRIPT=$(abspath flow/report_paths.tcl) RUN_LOG_NAME_STEM=6_paths_$*

$(ECO2_PATHS_DIR)/%.touched.rpt: $(ECO2_PATHS_DIR)/slow.spef $(ECO2_PATHS_DIR)/fast.spef eco/report_touched.tcl
	PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	PATHS_SDC=$(abspath constraints/$(word 1,$(subst _, ,$*)).sdc) \
	PATHS_SPEF=$(abspath $(ECO2_PATHS_DIR)/$(word 2,$(subst _, ,$*)).spef) PATHS_COUNT=$(PATHS_COUNT) \
	PATHS_REPORT=$(abspath $@) ECO_TOUCHED_NETS=$(abspath $(ECO2_RESULTS)/touched_nets.txt) PATHS_PORTS="hreadyout hresp" \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(abspath eco/report_touched.tcl) RUN_LOG_NAME_STEM=6_touched_$*

$(ECO2_PATHS_DIR)/reset_assertion.rpt: $(ECO2_PATHS_DIR)/slow.spef eco/report_reset_assertion.tcl
	RESET_ODB=$(abspath $(ECO2_RESULTS)/6_final.odb) PATHS_SDC=$(abspath constraints/func.sdc) \
	PATHS_SPEF=$(abspath $(ECO2_PATHS_DIR)/slow.spef) PATHS_REPORT=$(abspath $@) \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(abspath eco/report_reset_assertion.tcl) RUN_LOG_NAME_STEM=6_reset_assertion

ECO2_PATH_REPORTS = $(foreach mode,$(MODES),$(foreach corner,slow fast,$(ECO2_PATHS_DIR)/$(mode)_$(corner).rpt \
  $(ECO2_PATHS_DIR)/$(mode)_$(corner).touched.rpt)) $(ECO2_PATHS_DIR)/reset_assertion.rpt

eco2-paths: $(ECO2_PATH_REPORTS)
	@for report in $^; do sed -n '1,$(shell expr $(PATHS_COUNT) + 1)p' $$report; done

# HAND-OFF VIEWS OF RELEASE 1.2
ECO2_HO = $(ECO2_DIR)/handoff
ECO2_HANDOFF_VARIABLES = HO=$(ECO2_HO) HO_DEF=$(ECO2_RESULTS)/6_final.def HO_GDS=$(ECO2_RESULTS)/6_final.gds \
  HO_BENCH=$(ECO2_SRC)/tb/holyoke_rgm_tb.sv HO_VECTOR_DIR=$(ECO2_VECTOR_DIR) SIGNOFF_CONFIG=$(ECO2_SIGNOFF_CONFIG) \
  HO_BUILD_TARGET=eco2-handoff HO_SOURCES="rtl constraints flow tools/synth.tcl tools/tools.mk design.json eco"

eco2-handoff: $(ECO2_VECTOR_DIR)/done $(ECO2_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff $(ECO2_HANDOFF_VARIABLES)

# the committed views are release 1.2's
eco2-views: eco2-handoff
	$(MAKE) --no-print-directory views $(ECO2_HANDOFF_VARIABLES)

eco2-check-timing-model:
	$(MAKE) --no-print-directory check-timing-model $(ECO2_HANDOFF_VARIABLES)

# OWN CHECKS ON RELEASE 1.2
# the layout, sign-off run, RTL, bench and reset check of release 1.2; the hold cells are release 1.0's, since the
# ECO adds none
eco2-checks: $(ECO2_VECTOR_DIR)/done
	$(MAKE) --no-print-directory -k checks FINAL_RESULTS=$(ECO2_RESULTS) SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) \
	  RTL_LIST=$(ECO2_SRC)/files.f MBIST_BENCH=$(ECO2_SRC)/tb/holyoke_rgm_tb.sv MBIST_VECTORS=$(ECO2_VECTOR_DIR) \
	  XCHECK_BENCH=$(ECO2_SRC)/tb/reset_xcheck_tb.sv CHECKS_SCRATCH=build/scratch/eco2_checks

# MUTANT 11 PROOF
# Sign-off's mutant proof stops short of the crossing end's release count. This one holds the patched acknowledge
# synchroniser against a copy whose second stage is never reset: they differ only before the bus side's first hclk
# edge out of reset, when the bus state is idle and read_ack_synced is not read (it is read in READ_WAIT alone).
ECO2_PROOF_DIR = $(ECO2_DIR)/proof

eco2-mutant-proof: $(ECO2_SRC)/files.f
	@rm -rf $(ECO2_PROOF_DIR)
	@sby -f -d $(ECO2_PROOF_DIR) eco/read_ack_reset.sby > $(ECO2_DIR)/proof.log 2>&1 || true; \
	if grep -q 'DONE (PASS, rc=0)' $(ECO2_DIR)/proof.log; then \
	  echo "MUTANT PROOF PASS: u_ahb.u_read_ack_sync.q never reset differs only before the bus side's first edge"; \
	else tail -5 $(ECO2_DIR)/proof.log; echo "MUTANT PROOF FAIL: see $(ECO2_DIR)/proof.log"; exit 1; fi

# BENCH, COVERAGE AND MUTANTS
eco2-function: $(ECO2_VECTOR_DIR)/done
	$(SIGNOFF) run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco2_function

# SIGN-OFF OF RELEASE 1.2
eco2-signoff: $(ECO2_VECTOR_DIR)/done $(ECO2_RESULTS)/6_final.gds eco2-paths eco2-handoff
	verdict=0; $(SIGNOFF) run $(ECO2_SIGNOFF_CONFIG) --release || verdict=$$?; \
	$(MAKE) --no-print-directory -k eco2-checks eco2-check-timing-model eco2-mutant-proof && exit $$verdict

# ROUTED LAYOUT PICTURE OF RELEASE 1.2
eco2-routed-image: $(ECO2_RESULTS)/6_final.gds flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(ECO2_RESULTS)/6_final.def IMAGE_PNG=$(ECO2_DIR)/routed.png \
	  $(OPENROAD) -no_init -exit flow/layout_image.tcl
	convert $(ECO2_DIR)/routed.png -resize 720x -colors 256 doc/images/routed.png
