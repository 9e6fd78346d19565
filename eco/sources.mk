# holyoke_rgm release 2.1: the reference-valid patch on release 2.0's RTL, model and bench, and its runs.
# Release 2.0's rtl/, model/ and tb/ stay as they are; the patch gives 2.1's in a copy under build/eco/src.

.PHONY: eco-src eco-model-test eco-vectors eco-synth eco-function eco-bench eco-early-slot-marker eco-record-window \
        eco-power-up-assertions eco-mutant-proof ref-valid ref-valid-2.0 ref-valid-both ref-valid-model-fault

ECO_DIR ?= build/eco
ECO_SRC ?= $(ECO_DIR)/src
ECO_VECTOR_DIR ?= $(ECO_DIR)/vectors
ECO_SYNTH_DIR ?= $(ECO_DIR)/synth
ECO_PATCH = eco/ref_valid.patch
ECO_SIGNOFF_CONFIG ?= signoff/holyoke_rgm_eco.toml
ECO_FUNCTION_OUT = build/signoff/eco_function
ECO_BENCH = -f $(ECO_SRC)/files.f -b $(ECO_SRC)/tb/holyoke_rgm_tb.sv -v $(ECO_VECTOR_DIR)

# release 2.0's sources that the patch applies to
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
# the patched RTL with release 2.0's script and constraints; sign-off proves the ECO's netlist equal to it
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/files.f FORCE
	$(call hash_of,$@,$(ECO_SRC)/inputs.sha256 $(SDC_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS) $(SYNTH_TECH_LEF),$(SYNTH_SETTINGS) $(SYNTH_VERSION))

$(ECO_SYNTH_DIR)/holyoke_rgm.v: $(ECO_SYNTH_DIR)/inputs.sha256
	rm -f $@ $(ECO_SYNTH_DIR)/counts.txt
	cd $(ECO_SYNTH_DIR) && /usr/bin/time -f 'eco synth: %e s' \
	  $(call synth_run,$(abspath tools/synth.tcl),$(abspath $(ECO_SRC)/files.f),$(abspath constraints/func.sdc),.) \
	  2>&1 | tee synth.log
	cat $(ECO_SYNTH_DIR)/counts.txt

eco-synth: $(ECO_SYNTH_DIR)/holyoke_rgm.v

# BENCH, COVERAGE AND MUTANTS
# The patched bench on the patched RTL through the sign-off tool, in a folder of its own. The tool empties that
# folder at each run, so the stamps stand beside the patched sources, and its report is no target of make's,
# which would delete it when the run fails.
$(ECO_DIR)/function.sha256: $(ECO_VECTOR_DIR)/done $(ECO_SYNTH_DIR)/holyoke_rgm.v FORCE
	$(call hash_of,$@,$(ECO_VECTOR_DIR)/inputs.sha256 $(ECO_SYNTH_DIR)/holyoke_rgm.v eco/design.json $(ECO_SIGNOFF_CONFIG) signoff/holyoke_rgm.limits.toml signoff/pending,$(SIGNOFF))

$(ECO_DIR)/function.done: $(ECO_DIR)/function.sha256
	@test -f $(ECO_SIGNOFF_CONFIG) || { echo "no sign-off configuration $(ECO_SIGNOFF_CONFIG)"; exit 1; }
	rm -f $@
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(ECO_FUNCTION_OUT)
	touch $@

eco-function: $(ECO_DIR)/function.done

# EXISTING RUNS ON RELEASE 2.1
# every bench run of design.json, the early slot marker and record window cases, the power-up assertions and the
# mutant proofs, each on the patched sources and vectors
eco-bench: $(ECO_VECTOR_DIR)/done
	tools/run_bench.sh $(ECO_BENCH)

eco-early-slot-marker: $(ECO_SRC)/files.f
	for case in $(EARLY_MARKER_CASES); do python3 $$case $(ECO_SRC)/model $(ECO_VECTOR_DIR) || exit 1; done
	tools/run_bench.sh $(ECO_BENCH) $(EARLY_MARKER_RUNS)

eco-record-window: $(ECO_SRC)/files.f
	python3 tests/cases/record_window.py $(ECO_SRC)/model $(ECO_VECTOR_DIR)
	tools/run_bench.sh $(ECO_BENCH) record_window

eco-power-up-assertions: $(ECO_VECTOR_DIR)/done
	tools/power_up_assertions.sh $(ECO_BENCH) -n $(POWER_UP_SEEDS) $(POWER_UP_RUNS)

eco-mutant-proof: $(ECO_SRC)/files.f
	$(MAKE) --no-print-directory mutant-proof MUTANT_PROOF_RTL=$(ECO_SRC)/rtl MUTANT_PROOF_DIR=$(ECO_DIR)/proofs

# REFERENCES VALID
# A SLOT_SET load, a counted missed marker, an ID change and a DMRS-position change, each at the contract's gap
# and at markers 13 down to 0 idle cycles after symbol 13, the first slot after a reset (design review DR-52)
# and the slot after a short one (DR-53) (interface specification, section Per-PRB computation). The case file
# stops a run whose model gives another outcome than the specification's; the bench then checks the RTL against
# the model's vectors. Part of release 2.1's sign-off.
REF_VALID_CASE = tests/cases/ref_valid.py
REF_VALID_EVENT_RUNS = ref_valid_load ref_valid_load_early ref_valid_missed ref_valid_missed_early ref_valid_ids \
  ref_valid_ids_early ref_valid_dmrs ref_valid_dmrs_early
REF_VALID_RUNS = $(REF_VALID_EVENT_RUNS) ref_valid_reset_missed ref_valid_reset_commit ref_valid_short_slot ref_valid_meet
REF_VALID_LOGS = $(ECO_DIR)/ref_valid

ref-valid: $(ECO_SRC)/files.f
	@mkdir -p $(REF_VALID_LOGS)
	python3 $(REF_VALID_CASE) $(ECO_SRC)/model $(ECO_VECTOR_DIR) $(REF_VALID_RUNS) | tee $(REF_VALID_LOGS)/model-2.1.log
	tools/run_bench.sh $(ECO_BENCH) $(REF_VALID_RUNS) | tee $(REF_VALID_LOGS)/bench-2.1.log

# The same case file on release 2.0's model, then release 2.0's RTL and bench on release 2.1's vectors of the same
# runs. Release 2.0's bench reads build/vectors, so a copy of it reads release 2.1's folder, and its own file list
# builds it apart from the runs of rtl/. This target fails, since 2.0 has none of the change, and is not part of
# either sign-off.
RELEASE_20_DIR = build/release-2.0
RELEASE_20_MODEL = model
RELEASE_20_BENCH = -f $(RELEASE_20_DIR)/files.f -b $(RELEASE_20_DIR)/tb/holyoke_rgm_tb.sv -v $(ECO_VECTOR_DIR)

$(RELEASE_20_DIR)/files.f $(RELEASE_20_DIR)/tb/holyoke_rgm_tb.sv &: rtl/files.f tb/holyoke_rgm_tb.sv
	mkdir -p $(RELEASE_20_DIR)/tb
	cp rtl/files.f $(RELEASE_20_DIR)/files.f
	sed 's#"build/vectors/"#"$(ECO_VECTOR_DIR)/"#' tb/holyoke_rgm_tb.sv > $(RELEASE_20_DIR)/tb/holyoke_rgm_tb.sv
	test $$(diff tb/holyoke_rgm_tb.sv $(RELEASE_20_DIR)/tb/holyoke_rgm_tb.sv | grep -c '^>') -eq 1

ref-valid-2.0: $(ECO_SRC)/files.f $(RELEASE_20_DIR)/files.f
	@mkdir -p $(REF_VALID_LOGS)
	python3 $(REF_VALID_CASE) $(ECO_SRC)/model $(ECO_VECTOR_DIR) $(REF_VALID_RUNS) > $(REF_VALID_LOGS)/vectors-2.1.log \
	  || { tail -5 $(REF_VALID_LOGS)/vectors-2.1.log; echo "ref-valid-2.0: no vectors from release 2.1's model"; exit 2; }
	status=0; \
	python3 $(REF_VALID_CASE) $(RELEASE_20_MODEL) $(RELEASE_20_DIR)/vectors $(REF_VALID_RUNS) | tee $(REF_VALID_LOGS)/model-2.0.log \
	  || status=1; \
	tools/run_bench.sh $(RELEASE_20_BENCH) $(REF_VALID_RUNS) | tee $(REF_VALID_LOGS)/bench-2.0.log || status=1; \
	exit $$status

# Both, then each run's outcome: the model half and the bench pass on release 2.1's sources and fail on 2.0's
ref-valid-both:
	$(MAKE) --no-print-directory ref-valid
	$(MAKE) --no-print-directory ref-valid-2.0 || true
	@misses=0; for run in $(REF_VALID_RUNS); do \
	  model21=$$(grep -c "^ref_valid: $$run model PASS$$" $(REF_VALID_LOGS)/model-2.1.log || true); \
	  bench21=$$(awk -v run="test=$$run" '$$1 == run { print $$2 }' $(REF_VALID_LOGS)/bench-2.1.log); \
	  model20=$$(grep -c "^ref_valid: $$run FAIL" $(REF_VALID_LOGS)/model-2.0.log || true); \
	  bench20=$$(awk -v run="test=$$run" '$$1 == run { print $$2 }' $(REF_VALID_LOGS)/bench-2.0.log); \
	  if [ "$$model21" = 1 ] && [ "$$bench21" = PASS ] && [ "$$model20" = 1 ] && [ "$$bench20" = FAIL ]; then \
	    echo "$$run: passes on 2.1, fails on 2.0"; \
	  else \
	    echo "$$run: MISS: 2.1 model $$model21 bench $$bench21, 2.0 model failed $$model20 bench $$bench20"; \
	    misses=$$((misses + 1)); \
	  fi; \
	done; \
	if [ $$misses -gt 0 ]; then echo "ref-valid-both: $$misses run(s) off the pattern"; exit 1; fi

# The case file on two broken copies of the patched model, each of which must stop it: a SLOT_SET load that keeps
# the references valid, and a tracker that counts a slot whose references are not valid
REF_VALID_FAULT_DIR = $(ECO_DIR)/model-fault
ref-valid-model-fault: $(ECO_SRC)/files.f
	@for fault in load count; do \
	  rm -rf $(REF_VALID_FAULT_DIR)/$$fault; mkdir -p $(REF_VALID_FAULT_DIR)/$$fault; \
	  cp $(ECO_SRC)/model/*.py $(REF_VALID_FAULT_DIR)/$$fault/; \
	  case $$fault in \
	    load) sed -i 's/ and not loaded and not changed)/ and not changed)/' $(REF_VALID_FAULT_DIR)/$$fault/rgm_model.py; \
	          run=ref_valid_load ;; \
	    count) sed -i 's/if slot.error or in_window or not slot.refs_valid:/if slot.error or in_window:/' \
	             $(REF_VALID_FAULT_DIR)/$$fault/rgm_model.py; run=ref_valid_short_slot ;; \
	  esac; \
	  if cmp -s $(ECO_SRC)/model/rgm_model.py $(REF_VALID_FAULT_DIR)/$$fault/rgm_model.py; then \
	    echo "ref-valid-model-fault: $$fault: the copy is not broken"; exit 1; fi; \
	  if python3 $(REF_VALID_CASE) $(REF_VALID_FAULT_DIR)/$$fault $(REF_VALID_FAULT_DIR)/$$fault/vectors $$run \
	       > $(REF_VALID_FAULT_DIR)/$$fault.log 2>&1; then \
	    echo "ref-valid-model-fault: $$fault: $$run passes on the broken model"; exit 1; fi; \
	  grep "^ref_valid: $$run FAIL" $(REF_VALID_FAULT_DIR)/$$fault.log || { tail -5 $(REF_VALID_FAULT_DIR)/$$fault.log; exit 1; }; \
	done
