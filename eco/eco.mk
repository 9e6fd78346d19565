# holyoke_rgm release 1.1: the reset release ECO on release 1.0's routed database.
# Release 1.0's sources, constraints and scripts stay as they are. The patch gives 1.1's RTL, model and bench in a
# copy under build/eco/src; the ECO script adds the change to release 1.0's routed database as the flow variant eco.

.PHONY: eco-src eco-model-test eco-vectors eco-synth eco-layout eco-paths eco-handoff eco-views eco-checks \
        eco-check-timing-model eco-function eco-signoff

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/reset_release.patch
ECO_VECTOR_DIR = $(ECO_DIR)/vectors
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SIGNOFF_CONFIG = signoff/holyoke_rgm_eco.toml
ECO_SIGNOFF_OUT = build/signoff/holyoke_rgm-eco
ECO_VARIANT = eco
ECO_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
ECO_LOGS = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
ECO_REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
ECO_OBJECTS = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

# release 1.0's sources that the patch applies to
ECO_BASE_SOURCES = $(sort $(wildcard rtl/* model/*.py model/tests/*.py tb/*.sv))

# PATCHED SOURCES
# a copy of rtl/, model/ and tb/ with the patch applied, and its file list with paths from the project's root
$(ECO_SRC)/inputs.sha256: FORCE
	$(call hash_of,$@,$(ECO_BASE_SOURCES) $(ECO_PATCH),eco-src)

$(ECO_SRC)/files.f: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)/model/tests
	cp -R rtl tb $(ECO_SRC)/
	cp model/*.py $(ECO_SRC)/model/
	cp model/tests/*.py $(ECO_SRC)/model/tests/
	patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_SRC) -i $(abspath $(ECO_PATCH))
	sed 's#^rtl/#$(ECO_SRC)/rtl/#' $(ECO_SRC)/rtl/files.f > $@

eco-src: $(ECO_SRC)/files.f

eco-model-test: $(ECO_SRC)/files.f
	python3 -m unittest discover -s $(ECO_SRC)/model/tests

# VECTORS
$(ECO_VECTOR_DIR)/inputs.sha256: $(ECO_SRC)/files.f FORCE
	$(call hash_of,$@,$(ECO_SRC)/inputs.sha256,vectors)

$(ECO_VECTOR_DIR)/done: $(ECO_VECTOR_DIR)/inputs.sha256
	python3 $(ECO_SRC)/model/gen_vectors.py $(ECO_VECTOR_DIR)
	touch $@

eco-vectors: $(ECO_VECTOR_DIR)/done

# SYNTHESIS
# the patched RTL with release 1.0's script and constraints; the ECO copies its new cells and sign-off proves
# the ECO's netlist equal to it
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/files.f FORCE
	$(call hash_of,$@,$(ECO_SRC)/inputs.sha256 $(SDC_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS) $(SYNTH_TECH_LEF),$(SYNTH_SETTINGS) $(SYNTH_VERSION))

$(ECO_SYNTH_DIR)/holyoke_rgm.v: $(ECO_SYNTH_DIR)/inputs.sha256
	rm -f $@ $(ECO_SYNTH_DIR)/counts.txt
	cd $(ECO_SYNTH_DIR) && /usr/bin/time -f 'eco synth: %e s' \
	  $(call synth_run,$(abspath tools/synth.tcl),$(abspath $(ECO_SRC)/files.f),$(abspath constraints/func.sdc),.) \
	  2>&1 | tee synth.log
	cat $(ECO_SYNTH_DIR)/counts.txt

eco-synth: $(ECO_SYNTH_DIR)/holyoke_rgm.v

# LAYOUT
# Release 1.0's final database and SDC, its chain list and the patched synthesis go in; the ECO writes the variant's
# 6_1_fill.odb, its SDC and chain list, then the flow's final report and GDS steps run on the variant.
ECO_LAYOUT_SCRIPTS = eco/reset_release.tcl flow/corner_rc.tcl

$(ECO_DIR)/layout.sha256: $(ORFS_RESULTS)/6_final.gds $(ECO_SYNTH_DIR)/holyoke_rgm.v FORCE
	$(call hash_of,$@,$(WORK_HOME)/route.sha256 $(ECO_SYNTH_DIR)/holyoke_rgm.v $(ECO_LAYOUT_SCRIPTS),$(PNR_VERSION))

$(ECO_RESULTS)/6_final.gds: $(ECO_DIR)/layout.sha256
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_OBJECTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	/usr/bin/time -f 'eco: %e s' $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/reset_release.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_START_ODB=../base/6_final.odb ECO_START_SDC=../base/6_final.sdc \
	  ECO_START_FINAL_SDC=$(abspath $(ORFS_RESULTS)/6_final.sdc) ECO_START_CHAINS=$(abspath $(ORFS_RESULTS)/scan_chains.txt) \
	  ECO_SYNTH_NETLIST=$(abspath $(ECO_SYNTH_DIR)/holyoke_rgm.v)
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	/usr/bin/time -f 'eco final: %e s' $(ECO_ORFS) do-6_report
	/usr/bin/time -f 'eco gds: %e s' $(ECO_ORFS) do-gds
	python3 flow/gds_timestamps.py $(ECO_RESULTS)/6_final.gds

eco-layout: $(ECO_RESULTS)/6_final.gds

# WORST PATHS
# as make paths, on the ECO's layout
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

# and the worst through the nets whose pins the ECO changed
$(ECO_PATHS_DIR)/%.touched.rpt: $(ECO_PATHS_DIR)/slow.spef $(ECO_PATHS_DIR)/fast.spef eco/report_touched.tcl
	PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	PATHS_SDC=$(abspath constraints/$(word 1,$(subst _, ,$*)).sdc) \
	PATHS_SPEF=$(abspath $(ECO_PATHS_DIR)/$(word 2,$(subst _, ,$*)).spef) PATHS_COUNT=$(PATHS_COUNT) \
	PATHS_REPORT=$(abspath $@) ECO_TOUCHED_NETS=$(abspath $(ECO_RESULTS)/touched_nets.txt) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/report_touched.tcl) RUN_LOG_NAME_STEM=6_touched_$*

# and the fall of each reset pin into the other domain's first synchroniser stage, through the clear arcs
$(ECO_PATHS_DIR)/reset_assertion.rpt: $(ECO_PATHS_DIR)/slow.spef eco/report_reset_assertion.tcl
	RESET_ODB=$(abspath $(ECO_RESULTS)/6_final.odb) PATHS_SDC=$(abspath constraints/func.sdc) \
	PATHS_SPEF=$(abspath $(ECO_PATHS_DIR)/slow.spef) PATHS_REPORT=$(abspath $@) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/report_reset_assertion.tcl) RUN_LOG_NAME_STEM=6_reset_assertion

ECO_PATH_REPORTS = $(foreach mode,$(MODES),$(foreach corner,slow fast,$(ECO_PATHS_DIR)/$(mode)_$(corner).rpt \
  $(ECO_PATHS_DIR)/$(mode)_$(corner).touched.rpt)) $(ECO_PATHS_DIR)/reset_assertion.rpt

eco-paths: $(ECO_PATH_REPORTS)
	@for report in $^; do sed -n '1,$(shell expr $(PATHS_COUNT) + 1)p' $$report; done

# HAND-OFF VIEWS OF RELEASE 1.1
# make handoff on the ECO's layout, with the patched bench and its vectors for the power virus
ECO_HO = $(ECO_DIR)/handoff
ECO_HANDOFF_VARIABLES = HO=$(ECO_HO) HO_DEF=$(ECO_RESULTS)/6_final.def HO_GDS=$(ECO_RESULTS)/6_final.gds \
  HO_BENCH=$(ECO_SRC)/tb/holyoke_rgm_tb.sv HO_VECTOR_DIR=$(ECO_VECTOR_DIR) SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) \
  HO_BUILD_TARGET=eco-handoff HO_SOURCES="rtl constraints flow tools/synth.tcl tools/tools.mk design.json \
  eco/reset_release.patch eco/reset_release.tcl eco/design.json eco/eco.mk"

eco-handoff: $(ECO_VECTOR_DIR)/done $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARIABLES)

# the committed views are release 1.1's
eco-views: eco-handoff
	$(MAKE) --no-print-directory views $(ECO_HANDOFF_VARIABLES)

eco-check-timing-model:
	$(MAKE) --no-print-directory check-timing-model $(ECO_HANDOFF_VARIABLES)

# OWN CHECKS ON RELEASE 1.1
# the layout, sign-off run, RTL and bench of the ECO; the hold cells are release 1.0's, since the ECO repairs nothing
eco-checks: $(ECO_VECTOR_DIR)/done
	$(MAKE) --no-print-directory -k checks FINAL_RESULTS=$(ECO_RESULTS) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	  RTL_LIST=$(ECO_SRC)/files.f MBIST_BENCH=$(ECO_SRC)/tb/holyoke_rgm_tb.sv MBIST_VECTORS=$(ECO_VECTOR_DIR) \
	  CHECKS_SCRATCH=build/scratch/eco_checks

# BENCH, COVERAGE AND MUTANTS
# the patched bench on the patched RTL through the sign-off tool, in a folder of its own
eco-function: $(ECO_VECTOR_DIR)/done
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function

# SIGN-OFF OF RELEASE 1.1
eco-signoff: $(ECO_VECTOR_DIR)/done $(ECO_RESULTS)/6_final.gds eco-paths eco-handoff
	verdict=0; $(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --release || verdict=$$?; \
	$(MAKE) --no-print-directory -k eco-checks eco-check-timing-model && exit $$verdict

# ROUTED LAYOUT PICTURE OF RELEASE 1.1
# the README's picture, as make routed-image draws release 1.0's
.PHONY: eco-routed-image
eco-routed-image: $(ECO_RESULTS)/6_final.gds flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(ECO_RESULTS)/6_final.def IMAGE_PNG=$(ECO_DIR)/routed.png \
	  $(OPENROAD) -no_init -exit flow/layout_image.tcl
	convert $(ECO_DIR)/routed.png -resize 720x -colors 256 doc/images/routed.png
