# holyoke_rgm: synthesis, floorplan and placement.
# A stage runs again only when the SHA-256 of its inputs changes; outputs stay under build/.

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk
include tools/eqcheck.mk

RTL_LIST ?= rtl/files.f
SIGNOFF = /usr/local/bin/signoff
SIGNOFF_CONFIG ?= signoff/holyoke_rgm.toml
SDC_FILES = $(wildcard constraints/*.sdc)

SYNTH_DIR = build/synth
ORFS_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_LOGS = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_REPORTS = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_OBJECTS = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/base
PLACED_DEF = $(ORFS_RESULTS)/placed.def

# sources of the list: one a line, comments and include folders aside, relative to the project's root
RTL_SOURCES = $(shell test -f $(RTL_LIST) && sed -e 's#//.*##' -e 's/\#.*//' $(RTL_LIST) | awk 'NF && $$1 !~ /^[-+]/ { print $$1 }')

.PHONY: all synth floorplan place early check-floorplan clean FORCE model-test vectors bench bench-ncand function ci
all: place

# CONTENT HASHES
# $(call hash_of,STAMP,FILES,SETTINGS): STAMP is rewritten only when the hash of FILES and SETTINGS changes;
# paths are taken relative to the project's root, so that a checkout elsewhere keeps its stages
define hash_of
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | sed 's#  $(CURDIR)/#  #'; echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

# SYNTHESIS
$(SYNTH_DIR)/inputs.sha256: FORCE
	@test -f $(RTL_LIST) || { echo "no file list $(RTL_LIST)"; exit 1; }
	$(call hash_of,$@,$(RTL_LIST) $(RTL_SOURCES) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS) $(SYNTH_TECH_LEF),$(SYNTH_SETTINGS) $(SYNTH_VERSION))

$(SYNTH_DIR)/holyoke_rgm.v $(SYNTH_DIR)/counts.txt &: $(SYNTH_DIR)/inputs.sha256
	rm -f $(SYNTH_DIR)/holyoke_rgm.v $(SYNTH_DIR)/counts.txt
	cd $(SYNTH_DIR) && /usr/bin/time -f 'synth: %e s' \
	  $(call synth_run,$(abspath tools/synth.tcl),$(abspath $(RTL_LIST)),$(abspath constraints/func.sdc),.) \
	  2>&1 | tee synth.log
	cat $(SYNTH_DIR)/counts.txt

synth: $(SYNTH_DIR)/holyoke_rgm.v $(SYNTH_DIR)/counts.txt

# FLOORPLAN
FLOORPLAN_SCRIPTS = flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/make_tracks.tcl flow/fastroute.tcl

$(WORK_HOME)/floorplan.sha256: $(SYNTH_DIR)/holyoke_rgm.v FORCE
	$(call hash_of,$@,$(SYNTH_DIR)/holyoke_rgm.v $(SDC_FILES) $(FLOORPLAN_SCRIPTS) tools/tools.mk,$(PNR_VERSION))

$(ORFS_RESULTS)/2_floorplan.odb: $(WORK_HOME)/floorplan.sha256
	rm -rf $(ORFS_RESULTS) $(ORFS_LOGS) $(ORFS_REPORTS) $(ORFS_OBJECTS)
	/usr/bin/time -f 'floorplan: %e s' $(ORFS) floorplan

floorplan: $(ORFS_RESULTS)/2_floorplan.odb

# PLACE
# global placement, the scan stitch, then the stock resize and detailed placement
PLACE_SCRIPTS = flow/pins.tcl flow/post_global_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/report_place.tcl

$(WORK_HOME)/place.sha256: $(WORK_HOME)/floorplan.sha256 FORCE
	$(call hash_of,$@,$(WORK_HOME)/floorplan.sha256 $(PLACE_SCRIPTS),place)

$(PLACED_DEF): $(WORK_HOME)/place.sha256 $(ORFS_RESULTS)/2_floorplan.odb
	rm -f $(ORFS_RESULTS)/3_* $(ORFS_LOGS)/3_* $(PLACED_DEF)
	/usr/bin/time -f 'place: %e s' $(ORFS) do-place
	$(call orfs_run,$(abspath flow/report_place.tcl),3_9_report_place)

place: $(PLACED_DEF)

# EARLY SIGN-OFF
# the sign-off configuration, on the placed layout
early: $(PLACED_DEF)
	@test -f $(SIGNOFF_CONFIG) || { echo "no sign-off configuration $(SIGNOFF_CONFIG)"; exit 1; }
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# FLOORPLAN CHECK
check-floorplan: $(PLACED_DEF)
	$(call orfs_run,$(abspath flow/check_floorplan.tcl),3_9_check_floorplan)

# PLACED NETLIST
# the placed design as Verilog, scan flops and chains included
.PHONY: placed-netlist equivalence
PLACED_NETLIST = $(ORFS_RESULTS)/placed.v

$(WORK_HOME)/placed_netlist.sha256: $(PLACED_DEF) FORCE
	$(call hash_of,$@,$(ORFS_RESULTS)/3_place.odb flow/write_placed_netlist.tcl,$(PNR_VERSION))

$(PLACED_NETLIST): $(WORK_HOME)/placed_netlist.sha256
	rm -f $@
	$(placed_netlist_run)

placed-netlist: $(PLACED_NETLIST)

# EQUIVALENCE CHECK
# the placed netlist against the RTL; only a proof of equivalence passes
EQUIVALENCE_DIR = build/equivalence

$(EQUIVALENCE_DIR)/inputs.sha256: $(PLACED_NETLIST) FORCE
	$(call hash_of,$@,$(RTL_LIST) $(RTL_SOURCES) $(PLACED_NETLIST) $(SYNTH_DIR)/holyoke_rgm.v $(SYNTH_LIBS) $(EQUIVALENCE_SCRIPTS),$(EQUIVALENCE_SETTINGS) $(SYNTH_VERSION))

$(EQUIVALENCE_DIR)/verdict.txt: $(EQUIVALENCE_DIR)/inputs.sha256
	rm -f $@
	$(call equivalence_run,$(EQUIVALENCE_DIR),$(PLACED_NETLIST),$(SYNTH_DIR)/stages,$(RTL_SOURCES))

equivalence: $(EQUIVALENCE_DIR)/verdict.txt
	cat $<

# MODEL AND BENCH
MODEL_SOURCES = $(wildcard model/*.py)
VECTOR_DIR = build/vectors

model-test:
	python3 -m unittest discover -s model/tests

$(VECTOR_DIR)/inputs.sha256: FORCE
	$(call hash_of,$@,$(MODEL_SOURCES),vectors)

$(VECTOR_DIR)/done: $(VECTOR_DIR)/inputs.sha256
	python3 model/gen_vectors.py $(VECTOR_DIR)
	touch $@

vectors: $(VECTOR_DIR)/done

# the bench on the RTL through the sign-off tool
bench: vectors
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench

# bench, coverage and mutants, each in a folder of its own
function: vectors
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the bench at the other candidate counts that the design review asks for, outside the sign-off tool
bench-ncand:
	tools/run_bench.sh -c 2
	tools/run_bench.sh -c 6

include flow/backend.mk
include signoff/checks.mk
include handoff/handoff.mk
include eco/sources.mk
include eco/eco.mk
include eco/release.mk
# LANDING CHECK
# the model, the bench with coverage and mutants, the placed design, the early sign-off and equivalence; then
# release 2.1's patched model, function group, mutant proofs and references-valid runs
ci: model-test function mutant-proof check-floorplan early equivalence eco-model-test eco-function eco-mutant-proof ref-valid

# SIGN-OFF
# Every result from an empty build folder: vectors, layout, the worst paths, the hand-off views (into build/ only),
# the sign-off tool's run, then the project's own checks, which read its parasitics and drop files, the
# timing-model check, the early slot marker and record window cases, the power-up assertions and the mutant proofs. The
# checks run whatever the
# verdict; the target fails if any part fails. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
.PHONY: signoff signoff-2.0
signoff-2.0: vectors final paths handoff
	verdict=0; $(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || verdict=$$?; \
	$(MAKE) --no-print-directory -k checks check-timing-model early-slot-marker record-window power-up-assertions mutant-proof && exit $$verdict

# Release 2.0 as above, then release 2.1, the ECO on 2.0's routed database, with its own configuration and checks
# (eco/release.mk). Both run whatever the other's verdict. ECO_SIGNOFF_FLAGS=--release puts 2.1 to the release bars.
signoff:
	verdict=0; $(MAKE) --no-print-directory signoff-2.0 || verdict=1; \
	$(MAKE) --no-print-directory eco-signoff || verdict=1; exit $$verdict

# EARLY SLOT MARKER
# Slot markers 13 down to 0 idle cycles after symbol 13 (interface specification, section Statistics and
# records), each case file's runs on this RTL
EARLY_MARKER_CASES = tests/cases/early_slot_marker.py
EARLY_MARKER_RUNS = early_slot_marker early_slot_marker_users early_slot_marker_grid30 early_slot_marker_grid60 \
  early_slot_marker_release13 early_slot_marker_release12 early_slot_marker_release0 early_slot_marker_ids \
  early_slot_marker_back60 early_slot_marker_backpressure early_slot_marker_overflow early_slot_marker_config
.PHONY: early-slot-marker early-slot-marker-1.2
early-slot-marker: vectors
	for case in $(EARLY_MARKER_CASES); do python3 $$case model $(VECTOR_DIR) || exit 1; done
	tools/run_bench.sh $(EARLY_MARKER_RUNS)

# RECORD WINDOW WHILE RECORDS WAIT
# Reads of both record halves around each change of a half while rec_ready is low (interface specification,
# section Statistics and records); the case file stops if the model gives any read another answer than its phase
.PHONY: record-window
record-window: vectors
	python3 tests/cases/record_window.py model $(VECTOR_DIR)
	tools/run_bench.sh record_window

# RTL ASSERTIONS FROM A RANDOM POWER-UP STATE
# Three runs from eight random power-up states each, with the bench's +power_up reset (both resets fall at 1 ns,
# test_mode high until 1.5 ns). Every run must reach the bench's pass line with no assertion of the design fired.
POWER_UP_SEEDS = 8
POWER_UP_RUNS = full resets votes
.PHONY: power-up-assertions power-up-assertions-1.2
power-up-assertions: vectors
	tools/power_up_assertions.sh -n $(POWER_UP_SEEDS) $(POWER_UP_RUNS)

# MUTANT PROOFS
# Proofs of the survivors that no input shows (verification plan, section Mutants). Mutant 11: the acknowledge
# synchroniser's output register without its reset differs only before the bus side's first hclk edge out of
# reset. Mutant 5: the front end's request_second read inverted changes nothing that leaves the request block at
# N_CAND 4; the same proof at N_CAND 3 must find a difference. Mutant 24 holds under the element-stream contract
# and must fail without it; mutant 18 holds for any element stream; mutant 9 holds with the specified clock
# periods and must fail with free clocks. Each proof ends in well under five minutes, so all of them run here.
# The proofs read their RTL from MUTANT_PROOF_RTL, through a copy of each script with that folder in its file
# list (the same script for rtl/).
MUTANT_PROOF_DIR = build/proofs
MUTANT_PROOF_RTL = rtl
MUTANT_PROOFS = read_ack_reset request_second unoccupied_label union_min_load grid_read_error
.PHONY: mutant-proof
mutant-proof:
	@rm -rf $(MUTANT_PROOF_DIR)/read_ack_reset* $(MUTANT_PROOF_DIR)/request_second* $(MUTANT_PROOF_DIR)/unoccupied_label* \
	  $(MUTANT_PROOF_DIR)/union_min_load* $(MUTANT_PROOF_DIR)/grid_read_error*
	@mkdir -p $(MUTANT_PROOF_DIR)
	@for proof in $(MUTANT_PROOFS); do \
	  sed 's#^rtl/#$(MUTANT_PROOF_RTL)/#' tests/proofs/$$proof.sby > $(MUTANT_PROOF_DIR)/$$proof.sby || exit 1; \
	done
	@sby -f -d $(MUTANT_PROOF_DIR)/read_ack_reset $(MUTANT_PROOF_DIR)/read_ack_reset.sby > $(MUTANT_PROOF_DIR)/read_ack_reset.log 2>&1 || true; \
	if grep -q 'DONE (PASS, rc=0)' $(MUTANT_PROOF_DIR)/read_ack_reset.log; then \
	  echo "MUTANT PROOF PASS: u_ahb.u_read_ack_sync.q never reset differs only before the bus side's first edge"; \
	else tail -5 $(MUTANT_PROOF_DIR)/read_ack_reset.log; echo "MUTANT PROOF FAIL: see $(MUTANT_PROOF_DIR)/read_ack_reset.log"; exit 1; fi
	@for task in ncand4 ncand3; do \
	  sby -f -d $(MUTANT_PROOF_DIR)/request_second_$$task $(MUTANT_PROOF_DIR)/request_second.sby $$task \
	    > $(MUTANT_PROOF_DIR)/request_second_$$task.log 2>&1 || true; \
	done; \
	if grep -q 'DONE (PASS, rc=0)' $(MUTANT_PROOF_DIR)/request_second_ncand4.log && \
	   grep -q 'DONE (FAIL, rc=0)' $(MUTANT_PROOF_DIR)/request_second_ncand3.log; then \
	  echo "MUTANT PROOF PASS: u_frontend.request_second inverted is unseen at N_CAND 4 and seen at N_CAND 3"; \
	else tail -3 $(MUTANT_PROOF_DIR)/request_second_*.log; echo "MUTANT PROOF FAIL: see $(MUTANT_PROOF_DIR)/request_second_*.log"; exit 1; fi
	@for task in contract free reach; do \
	  sby -f -d $(MUTANT_PROOF_DIR)/unoccupied_label_$$task $(MUTANT_PROOF_DIR)/unoccupied_label.sby $$task \
	    > $(MUTANT_PROOF_DIR)/unoccupied_label_$$task.log 2>&1 || true; \
	done; \
	if grep -q 'DONE (PASS, rc=0)' $(MUTANT_PROOF_DIR)/unoccupied_label_contract.log && \
	   grep -q 'DONE (FAIL, rc=0)' $(MUTANT_PROOF_DIR)/unoccupied_label_free.log && \
	   grep -q 'DONE (PASS, rc=0)' $(MUTANT_PROOF_DIR)/unoccupied_label_reach.log; then \
	  echo "MUTANT PROOF PASS: u_gridwriter.gw_occ stuck at 1 in cell_label is unseen under the element-stream contract and seen without it"; \
	else tail -3 $(MUTANT_PROOF_DIR)/unoccupied_label_*.log; echo "MUTANT PROOF FAIL: see $(MUTANT_PROOF_DIR)/unoccupied_label_*.log"; exit 1; fi
	@for task in stream unloaded; do \
	  sby -f -d $(MUTANT_PROOF_DIR)/union_min_load_$$task $(MUTANT_PROOF_DIR)/union_min_load.sby $$task \
	    > $(MUTANT_PROOF_DIR)/union_min_load_$$task.log 2>&1 || true; \
	done; \
	if grep -q 'DONE (PASS, rc=0)' $(MUTANT_PROOF_DIR)/union_min_load_stream.log && \
	   grep -q 'DONE (FAIL, rc=0)' $(MUTANT_PROOF_DIR)/union_min_load_unloaded.log; then \
	  echo "MUTANT PROOF PASS: u_labeler.decide inverted as write_union_min's load is unseen at every union write"; \
	else tail -3 $(MUTANT_PROOF_DIR)/union_min_load_*.log; echo "MUTANT PROOF FAIL: see $(MUTANT_PROOF_DIR)/union_min_load_*.log"; exit 1; fi
	@for task in clocks free_clocks reach; do \
	  sby -f -d $(MUTANT_PROOF_DIR)/grid_read_error_$$task $(MUTANT_PROOF_DIR)/grid_read_error.sby $$task \
	    > $(MUTANT_PROOF_DIR)/grid_read_error_$$task.log 2>&1 || true; \
	done; \
	if grep -q 'DONE (PASS, rc=0)' $(MUTANT_PROOF_DIR)/grid_read_error_clocks.log && \
	   grep -q 'DONE (FAIL, rc=0)' $(MUTANT_PROOF_DIR)/grid_read_error_free_clocks.log && \
	   grep -q 'DONE (PASS, rc=0)' $(MUTANT_PROOF_DIR)/grid_read_error_reach.log; then \
	  echo "MUTANT PROOF PASS: u_ahb.response_error inverted on entering the grid read is unseen with the specified clocks and seen with free ones"; \
	else tail -3 $(MUTANT_PROOF_DIR)/grid_read_error_*.log; echo "MUTANT PROOF FAIL: see $(MUTANT_PROOF_DIR)/grid_read_error_*.log"; exit 1; fi

# RELEASE 1.2 SOURCES
# Release 1.2's RTL, model and bench: commit 3f4cce6's rtl/, model/ and tb/ with the two ECO patches applied in
# order, in the build folder. Its bench reads the vectors of build/eco2/vectors/, as it did in that release.
RELEASE_12_COMMIT = 3f4cce6
RELEASE_12_SRC = build/release-1.2/src
RELEASE_12_VECTORS = build/eco2/vectors
$(RELEASE_12_SRC)/files.f:
	rm -rf $(RELEASE_12_SRC)
	mkdir -p $(RELEASE_12_SRC)
	git archive $(RELEASE_12_COMMIT) rtl model tb eco/reset_release.patch eco/bus_release.patch | tar -x -C $(RELEASE_12_SRC)
	for patch in eco/reset_release.patch eco/bus_release.patch; do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(RELEASE_12_SRC) -i $$patch || exit 1; \
	done
	sed 's#^rtl/#$(RELEASE_12_SRC)/rtl/#' $(RELEASE_12_SRC)/rtl/files.f > $@

# the same case files on release 1.2's RTL, model and bench, which miss the case at one idle cycle (design
# review DR-40); this target fails there, and is not part of the sign-off
early-slot-marker-1.2: $(RELEASE_12_SRC)/files.f
	for case in $(EARLY_MARKER_CASES); do python3 $$case $(RELEASE_12_SRC)/model $(RELEASE_12_VECTORS) || exit 1; done
	tools/run_bench.sh -f $(RELEASE_12_SRC)/files.f -b $(RELEASE_12_SRC)/tb/holyoke_rgm_tb.sv \
	  -v $(RELEASE_12_VECTORS) $(EARLY_MARKER_RUNS)

# the same on release 1.2's RTL, whose assertions are disabled by their module's reset alone; it fails there.
# Release 1.2's bench has no +power_up: its resets are low from time 0, so that in RTL simulation the first clock
# edges come before the domain resets act, the window in which those assertions fire. With the +power_up reset
# every flip-flop with a reset is reset before the first edge, and 1.2's RTL passes too.
power-up-assertions-1.2: $(RELEASE_12_SRC)/files.f
	python3 $(RELEASE_12_SRC)/model/gen_vectors.py $(RELEASE_12_VECTORS) $(POWER_UP_RUNS)
	tools/power_up_assertions.sh -f $(RELEASE_12_SRC)/files.f -b $(RELEASE_12_SRC)/tb/holyoke_rgm_tb.sv \
	  -v $(RELEASE_12_VECTORS) -n $(POWER_UP_SEEDS) $(POWER_UP_RUNS)

# RELEASES 1.0 TO 1.2
# Commit 961d552 is the last whose make signoff rebuilds and signs off releases 1.0, 1.1 and 1.2 (release 1.1
# and 1.2 as ECOs). Its tree is cloned into build/releases-1x with a build folder of its own, and its make
# signoff runs there, as from a fresh checkout. Not part of CI or of this design's sign-off.
RELEASES_1X_COMMIT = 961d552
RELEASES_1X_DIR = build/releases-1x
.PHONY: releases-1x
releases-1x:
	rm -rf $(RELEASES_1X_DIR)
	mkdir -p $(RELEASES_1X_DIR)/build
	git clone --quiet --no-checkout $(CURDIR) $(RELEASES_1X_DIR)/tree
	git -C $(RELEASES_1X_DIR)/tree checkout --quiet --detach $(RELEASES_1X_COMMIT)
	ln -s ../build $(RELEASES_1X_DIR)/tree/build
	# a clean environment: none of this checkout's exported flow settings reach the release's make
	cd $(RELEASES_1X_DIR)/tree && /usr/bin/time -f 'releases 1.0 to 1.2: %e s' env -i PATH="$$PATH" HOME="$$HOME" \
	  PDK_ROOT="$(PDK_ROOT)" FLOW_HOME="$(FLOW_HOME)" PYTHON_EXE="$(PYTHON_EXE)" make signoff 2>&1 | tee ../signoff.log

# KIT'S EXTRA DRC RULES
# Alone, on a copy of a final layout (release 1.0's unless EXTRA_DRC_RESULTS names another), as a record beside
# the sign-off: a release of over 10,000 cells leaves them out. They ran for hours on this die; the configuration
# multiplies the time-outs.
EXTRA_DRC_DIR = build/extra_drc
EXTRA_DRC_RESULTS = $(ORFS_RESULTS)
.PHONY: extra-drc
extra-drc: $(EXTRA_DRC_RESULTS)/6_final.gds
	mkdir -p $(EXTRA_DRC_DIR)
	cp $(EXTRA_DRC_RESULTS)/6_final.def $(EXTRA_DRC_RESULTS)/6_final.gds $(EXTRA_DRC_DIR)/
	/usr/bin/time -f 'extra drc: %e s' $(SIGNOFF) run signoff/extra_drc.toml --only drc --out build/signoff/extra_drc

clean:
	rm -rf $(SYNTH_DIR) $(WORK_HOME) $(EQUIVALENCE_DIR)
