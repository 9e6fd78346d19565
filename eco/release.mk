# holyoke_rgm release 2.1: hand-off views, own checks and sign-off of the reference-valid ECO.
# The patched sources and the ECO's layout come from eco/sources.mk and eco/eco.mk; release 2.0's stay as they are.

.PHONY: eco-handoff eco-views eco-check-timing-model eco-checks eco-signoff eco-routed-image

ECO_SIGNOFF_CONFIG = signoff/holyoke_rgm_eco.toml
ECO_SIGNOFF_OUT = build/signoff/holyoke_rgm_eco

# HAND-OFF VIEWS OF RELEASE 2.1
# make handoff on the ECO's layout, with the patched bench and its vectors for the power virus
ECO_HO = $(ECO_DIR)/handoff
ECO_HANDOFF_VARIABLES = HO=$(ECO_HO) HO_DEF=$(ECO_RESULTS)/6_final.def HO_GDS=$(ECO_RESULTS)/6_final.gds \
  HO_BENCH=$(ECO_SRC)/tb/holyoke_rgm_tb.sv HO_VECTOR_DIR=$(ECO_VECTOR_DIR) SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) \
  HO_BUILD_TARGET=eco-handoff HO_SOURCES="rtl constraints flow tools/synth.tcl tools/tools.mk design.json \
  eco/ref_valid.patch eco/ref_valid.tcl eco/route_held.tcl tools/eco_route.tcl eco/design.json eco/eco.mk eco/sources.mk" \
  HO_MANIFEST_PREVIOUS="--previous 2.0 $(HO)/manifest.tsv"

eco-handoff: $(ECO_VECTOR_DIR)/done $(ECO_RESULTS)/6_final.gds handoff
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARIABLES)

# the committed views are release 2.1's
eco-views: eco-handoff
	$(MAKE) --no-print-directory views $(ECO_HANDOFF_VARIABLES)

eco-check-timing-model:
	$(MAKE) --no-print-directory check-timing-model $(ECO_HANDOFF_VARIABLES)

# OWN CHECKS ON RELEASE 2.1
# The ECO's layout, sign-off run, patched RTL and bench. The hold cells are release 2.0's, since the ECO repairs
# nothing, so the hold-buffer check reads 2.0's repair logs against the ECO's database.
eco-checks: $(ECO_VECTOR_DIR)/done $(ECO_SRC)/files.f
	$(MAKE) --no-print-directory -k checks FINAL_RESULTS=$(ECO_RESULTS) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	  HOLD_REPAIR_LOGS="$(ORFS_LOGS)/4_1_cts.log $(ORFS_LOGS)/5_1_grt.log" \
	  RTL_LIST=$(ECO_SRC)/files.f MBIST_BENCH=$(ECO_SRC)/tb/holyoke_rgm_tb.sv MBIST_VECTORS=$(ECO_VECTOR_DIR) \
	  XCHECK_BENCH=$(ECO_SRC)/tb/reset_xcheck_tb.sv CHECKS_SCRATCH=build/scratch/eco_checks

# SIGN-OFF OF RELEASE 2.1
# The sign-off tool on the ECO's configuration, then every own check of 2.1, each whatever the verdict.
eco-signoff: $(ECO_VECTOR_DIR)/done $(ECO_SYNTH_DIR)/holyoke_rgm.v $(ECO_RESULTS)/6_final.gds eco-paths eco-handoff
	verdict=0; $(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_FLAGS) || verdict=$$?; \
	$(MAKE) --no-print-directory -k eco-checks eco-check-timing-model ref-valid eco-early-slot-marker \
	  eco-record-window eco-power-up-assertions eco-mutant-proof && exit $$verdict

# ROUTED LAYOUT PICTURE OF RELEASE 2.1
# the README's picture, as make routed-image draws release 2.0's
eco-routed-image: $(ECO_RESULTS)/6_final.gds flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(ECO_RESULTS)/6_final.def IMAGE_PNG=$(ECO_DIR)/routed.png \
	  $(OPENROAD) -no_init -exit flow/layout_image.tcl
	convert $(ECO_DIR)/routed.png -resize 720x -colors 256 doc/images/routed_2.1.png
