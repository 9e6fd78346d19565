# TARGETS
# handoff: every view into build/handoff; views: the small ones into views/; check-timing-model: the Liberty views
# against the routed netlist. A view is made again when the SHA-256 of its inputs changes.

.PHONY: handoff views check-timing-model

HO = build/handoff
HO_WORK = $(HO)/work
HO_LOGS = $(HO)/logs
HO_OPENROAD = /usr/local/bin/openroad
HO_THREADS = 4
HO_PLATFORM = $(FLOW_HOME)/platforms/$(PLATFORM)
HO_DEF = $(ORFS_RESULTS)/6_final.def
HO_GDS = $(ORFS_RESULTS)/6_final.gds
HO_TECH_LEF = $(HO_PLATFORM)/lef/sg13g2_tech.lef
HO_LEFS = $(HO_TECH_LEF) $(HO_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
HO_RULES = $(HO_PLATFORM)/IHP_rcx_patterns.rules
HO_VERSION = $(shell $(HO_OPENROAD) -version)
HO_LIMITS = signoff/holyoke_rgm.limits.toml
# the make target and the sources that the manifest names; an ECO's views add eco/
HO_BUILD_TARGET = handoff
HO_SOURCES = rtl constraints flow tools/synth.tcl tools/tools.mk design.json
# an ECO's manifest says which views equal those of the release it starts from
HO_MANIFEST_PREVIOUS =

# CORNERS
# sign-off's: slow with max RC, typical, fast with min RC. Its extraction takes the flow's nominal rules and max and
# min RC as the capacitance times 1.12 and 0.88.
HO_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
cap_scale_slow_1p08V_125C = 1.12
cap_scale_typ_1p20V_25C = 1.00
cap_scale_fast_1p32V_m40C = 0.88
sram_corner_slow_1p08V_125C = slow_1p08V_125C
sram_corner_typ_1p20V_25C = typ_1p20V_25C
sram_corner_fast_1p32V_m40C = fast_1p32V_m55C
ho_libs = $(HO_PLATFORM)/lib/sg13g2_stdcell_$(1).lib $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_$(sram_corner_$(1)).lib)

# POWER VIRUS
# mode, corner and workload of the limits file's [power]
HO_IR_CORNER = slow_1p08V_125C
HO_WORKLOAD = test=virus
HO_SAIF_SCOPE = holyoke_rgm_tb/dut
# the bench and vectors that run it; release 1.1 gives its patched ones
HO_BENCH = tb/holyoke_rgm_tb.sv
HO_VECTOR_DIR = $(VECTOR_DIR)
HO_IR_SCALE = 1.25

# openroad SCRIPT LOG [VARIABLES]: a session on the routed layout, its log in build/handoff/logs
ho_session = mkdir -p $(HO_LOGS) && HANDOFF_LEFS="$(HO_LEFS)" HANDOFF_DEF=$(abspath $(HO_DEF)) $(3) \
  $(HO_OPENROAD) -no_splash -no_init -threads $(HO_THREADS) -exit $(abspath $(1)) > $(HO_LOGS)/$(2).log 2>&1
ho_openroad = $(call ho_session,$(1),$(2),$(3)) \
  || { tail -20 $(HO_LOGS)/$(2).log; echo "handoff: $(1) failed, see $(HO_LOGS)/$(2).log"; exit 1; }

$(HO_WORK):
	mkdir -p $@

# stamps of the pattern rules stay
.SECONDARY: $(foreach c,$(HO_CORNERS),$(HO_WORK)/spef.$(c).sha256 $(HO_WORK)/lib.$(c).sha256)

# LAYOUT
$(HO_WORK)/layout.sha256: FORCE | $(HO_WORK)
	$(call hash_of,$@,$(HO_DEF) $(HO_LEFS) handoff/layout.tcl handoff/handoff.mk,$(HO_VERSION))

# GDS
# the flow's GDS with fill, as signed off
$(HO_WORK)/gds.sha256: FORCE | $(HO_WORK)
	$(call hash_of,$@,$(HO_GDS),gds)

$(HO)/gds/holyoke_rgm.gds: $(HO_WORK)/gds.sha256
	mkdir -p $(dir $@)
	cp $(HO_GDS) $@

# NETLISTS
# without supply pins for timing and simulation; with them for LVS and power-aware checks
$(HO_WORK)/netlists.sha256: $(HO_WORK)/layout.sha256 FORCE
	$(call hash_of,$@,$(HO_WORK)/layout.sha256 handoff/netlists.tcl,netlists)

$(HO)/netlist/holyoke_rgm.v $(HO)/netlist/holyoke_rgm.pg.v &: $(HO_WORK)/netlists.sha256
	mkdir -p $(HO)/netlist
	$(call ho_openroad,handoff/netlists.tcl,netlists,HANDOFF_NETLIST=$(abspath $(HO)/netlist/holyoke_rgm.v) \
	  HANDOFF_PG_NETLIST=$(abspath $(HO)/netlist/holyoke_rgm.pg.v))

# PARASITICS
# one session a corner; the date line of write_spef is blanked
$(HO_WORK)/spef.%.sha256: $(HO_WORK)/layout.sha256 FORCE
	$(call hash_of,$@,$(HO_WORK)/layout.sha256 handoff/extract.tcl $(HO_RULES),$(cap_scale_$*))

$(HO)/spef/holyoke_rgm.%.spef: $(HO_WORK)/spef.%.sha256
	mkdir -p $(HO)/spef
	$(call ho_openroad,handoff/extract.tcl,extract.$*,HANDOFF_RULES=$(HO_RULES) HANDOFF_CAP_SCALE=$(cap_scale_$*) \
	  HANDOFF_SPEF=$(abspath $@))
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $@

# LIBERTY
# Func mode, one corner loaded a session. write_timing_model counts the inputs' driving cell into every arc, and the
# outputs' set_load into the clock-to-output tables a second time: the views come from the SDC without either, the
# check from the SDC without the driving cell.
$(HO_WORK)/sdc.sha256: FORCE | $(HO_WORK)
	$(call hash_of,$@,constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc,sdc)

$(HO_WORK)/func.check.sdc: $(HO_WORK)/sdc.sha256
	grep -v '^[[:space:]]*set_driving_cell' constraints/func.sdc > $@

$(HO_WORK)/func.model.sdc: $(HO_WORK)/func.check.sdc
	grep -v '^[[:space:]]*set_load' $< > $@

$(HO_WORK)/lib.%.sha256: $(HO)/spef/holyoke_rgm.%.spef FORCE
	$(call hash_of,$@,$(HO)/spef/holyoke_rgm.$*.spef $(HO_WORK)/func.model.sdc $(call ho_libs,$*) \
	  handoff/timing_model.tcl handoff/min_view.py,$*)

# a view for max delays and one for min delays, which differs where an output's paths differ in depth
$(HO)/lib/holyoke_rgm.%.lib $(HO)/lib/min/holyoke_rgm.%.lib: $(HO_WORK)/lib.%.sha256 $(HO_WORK)/func.model.sdc
	mkdir -p $(HO)/lib/min
	$(call ho_openroad,handoff/timing_model.tcl,timing_model.$*,HANDOFF_LIBS="$(call ho_libs,$*)" \
	  HANDOFF_SPEF=$(abspath $(HO)/spef/holyoke_rgm.$*.spef) HANDOFF_SDC=$(abspath $(HO_WORK)/func.model.sdc) \
	  HANDOFF_CORNER=$* HANDOFF_LIB=$(abspath $(HO)/lib/holyoke_rgm.$*.lib) \
	  HANDOFF_MIN_LIB=$(abspath $(HO)/lib/min/holyoke_rgm.$*.lib))

# ABSTRACT
# pins on their edges and layers, Metal1 to Metal5 obstructed whole, TopMetal1 straps as drawn, supply pins on TopMetal2
$(HO_WORK)/lef.sha256: $(HO_WORK)/layout.sha256 FORCE
	$(call hash_of,$@,$(HO_WORK)/layout.sha256 handoff/abstract.tcl handoff/abstract_lef.py,lef)

$(HO)/lef/holyoke_rgm.lef: $(HO_WORK)/lef.sha256
	mkdir -p $(HO)/lef
	$(call ho_openroad,handoff/abstract.tcl,abstract,HANDOFF_RAW_LEF=$(abspath $(HO_WORK)/holyoke_rgm.raw.lef))
	python3 handoff/abstract_lef.py $(HO_WORK)/holyoke_rgm.raw.lef $@ --source $(notdir $(HO_DEF))

# SDC
# each mode's as signed off, behind a line that names where it came from
$(HO)/sdc/holyoke_rgm.%.sdc: $(HO_WORK)/sdc.sha256
	mkdir -p $(HO)/sdc
	{ echo "# holyoke_rgm, mode $*: constraints/$*.sdc as signed off, copied by make handoff"; \
	  cat constraints/$*.sdc; } > $@

# ACTIVITY
# the power virus on the hand-off netlist, toggles from the simulator's SAIF option
$(HO_WORK)/activity.sha256: $(HO)/netlist/holyoke_rgm.v $(HO_VECTOR_DIR)/done FORCE
	$(call hash_of,$@,$(HO)/netlist/holyoke_rgm.v $(HO_VECTOR_DIR)/inputs.sha256 $(HO_BENCH) \
	  tools/run_activity.sh,$(HO_WORKLOAD))

$(HO)/activity/virus.saif: $(HO_WORK)/activity.sha256
	tools/run_activity.sh $(HO)/netlist/holyoke_rgm.v $(HO_WORKLOAD) $@ $(HO_BENCH)

# IR DROP
# power of the virus at the limits' corner, then each rail from the ten supply taps of the sign-off configuration
HO_IR_OUT = $(HO)/ir/VDD.voltage.csv $(HO)/ir/VSS.voltage.csv $(HO)/ir/power.rpt $(HO)/ir/annotation.rpt \
            $(HO)/ir/clock_cells.tsv

$(HO_WORK)/ir.sha256: $(HO)/spef/holyoke_rgm.$(HO_IR_CORNER).spef $(HO)/activity/virus.saif FORCE
	$(call hash_of,$@,$(HO)/spef/holyoke_rgm.$(HO_IR_CORNER).spef $(HO)/activity/virus.saif $(call ho_libs,$(HO_IR_CORNER)) \
	  constraints/func.sdc $(SIGNOFF_CONFIG) $(HO_LIMITS) handoff/supply_taps.py handoff/ir.tcl,$(HO_SAIF_SCOPE))

$(HO_IR_OUT) &: $(HO_WORK)/ir.sha256
	python3 handoff/supply_taps.py --config $(SIGNOFF_CONFIG) --limits $(HO_LIMITS) --out $(HO_WORK)
	$(call ho_openroad,handoff/ir.tcl,ir,HANDOFF_LIBS="$(call ho_libs,$(HO_IR_CORNER))" \
	  HANDOFF_SPEF=$(abspath $(HO)/spef/holyoke_rgm.$(HO_IR_CORNER).spef) HANDOFF_SDC=$(abspath constraints/func.sdc) \
	  HANDOFF_SAIF=$(abspath $(HO)/activity/virus.saif) HANDOFF_SAIF_SCOPE=$(HO_SAIF_SCOPE) \
	  HANDOFF_VSRC_DIR=$(abspath $(HO_WORK)) HANDOFF_IR_DIR=$(abspath $(HO)/ir))

$(HO)/ir/ir_summary.tsv $(HO)/ir/VDD_drop.png $(HO)/ir/VSS_drop.png &: $(HO_IR_OUT) handoff/ir_report.py handoff/glyphs.py
	python3 handoff/ir_report.py --ir-dir $(HO)/ir --vsrc-dir $(HO_WORK) --def $(HO_DEF) --corner $(HO_IR_CORNER) \
	  --workload $(HO_WORKLOAD) --layout "$(notdir $(HO_DEF)) $$(sha256sum $(HO_DEF) | cut -c1-12)" \
	  --scale $(HO_IR_SCALE) --summary $(HO)/ir/ir_summary.tsv --maps $(HO)/ir

# MANIFEST
HO_SMALL = $(HO)/lef/holyoke_rgm.lef $(foreach c,$(HO_CORNERS),$(HO)/lib/holyoke_rgm.$(c).lib) \
           $(foreach c,$(HO_CORNERS),$(HO)/lib/min/holyoke_rgm.$(c).lib) \
           $(foreach m,func shift mbist,$(HO)/sdc/holyoke_rgm.$(m).sdc) \
           $(HO)/ir/ir_summary.tsv $(HO)/ir/VDD_drop.png $(HO)/ir/VSS_drop.png
HO_LARGE = $(HO)/gds/holyoke_rgm.gds $(HO)/netlist/holyoke_rgm.v $(HO)/netlist/holyoke_rgm.pg.v \
           $(foreach c,$(HO_CORNERS),$(HO)/spef/holyoke_rgm.$(c).spef) $(HO)/activity/virus.saif \
           $(HO)/ir/power.rpt
HO_MANIFEST_VIEWS = \
  --view gds $(HO)/gds/holyoke_rgm.gds "layout with fill, as signed off" "the flow's 6_final.gds, copied" \
  --view netlist $(HO)/netlist/holyoke_rgm.v "timing and simulation" "write_verilog (handoff/netlists.tcl)" \
  --view netlist_pg $(HO)/netlist/holyoke_rgm.pg.v "LVS and power-aware checks" \
    "write_verilog -include_pwr_gnd (handoff/netlists.tcl)" \
  $(foreach c,$(HO_CORNERS),--view spef_$(c) $(HO)/spef/holyoke_rgm.$(c).spef "parasitics at $(c)" \
    "extract_parasitics, adjust_rc x$(cap_scale_$(c)) (handoff/extract.tcl)") \
  $(foreach c,$(HO_CORNERS),--view lib_$(c) $(HO)/lib/holyoke_rgm.$(c).lib "timing, mode func, $(c), max delays" \
    "write_timing_model (handoff/timing_model.tcl)") \
  $(foreach c,$(HO_CORNERS),--view lib_min_$(c) $(HO)/lib/min/holyoke_rgm.$(c).lib \
    "timing, mode func, $(c), min delays" "write_timing_model (handoff/timing_model.tcl, handoff/min_view.py)") \
  --view lef $(HO)/lef/holyoke_rgm.lef "abstract for placement and routing" \
    "write_abstract_lef (handoff/abstract.tcl, handoff/abstract_lef.py)" \
  $(foreach m,func shift mbist,--view sdc_$(m) $(HO)/sdc/holyoke_rgm.$(m).sdc "constraints, mode $(m)" \
    "constraints/$(m).sdc, copied") \
  --view activity $(HO)/activity/virus.saif "toggles of $(HO_WORKLOAD) on the netlist" \
    "the simulator's SAIF option (tools/run_activity.sh)" \
  --view power $(HO)/ir/power.rpt "power of $(HO_WORKLOAD) at $(HO_IR_CORNER)" "report_power (handoff/ir.tcl)" \
  --view ir_summary $(HO)/ir/ir_summary.tsv "static drop a rail, at clock cells and SRAM clock pins" \
    "analyze_power_grid (handoff/ir.tcl, handoff/ir_report.py)" \
  --view ir_map_VDD $(HO)/ir/VDD_drop.png "VDD drop map" "handoff/ir_report.py" \
  --view ir_map_VSS $(HO)/ir/VSS_drop.png "VSS drop map" "handoff/ir_report.py"

$(HO)/manifest.tsv: $(HO_SMALL) $(HO_LARGE) handoff/manifest.py FORCE
	python3 handoff/manifest.py --layout $(HO_DEF) --stamp $(HO_WORK)/layout.sha256 --target $(HO_BUILD_TARGET) \
	  --sources $(HO_SOURCES) $(HO_MANIFEST_PREVIOUS) --out $@.new $(HO_MANIFEST_VIEWS)
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

handoff: $(HO)/manifest.tsv
	@cat $(HO)/ir/ir_summary.tsv

# COMMITTED VIEWS
# the small views as built, for commit; sign-off's rebuilt check holds them equal to build/handoff
views: handoff
	mkdir -p views/lef views/lib/min views/sdc views/ir
	cp $(HO)/lef/holyoke_rgm.lef views/lef/
	cp $(foreach c,$(HO_CORNERS),$(HO)/lib/holyoke_rgm.$(c).lib) views/lib/
	cp $(foreach c,$(HO_CORNERS),$(HO)/lib/min/holyoke_rgm.$(c).lib) views/lib/min/
	cp $(foreach m,func shift mbist,$(HO)/sdc/holyoke_rgm.$(m).sdc) views/sdc/
	cp $(HO)/ir/ir_summary.tsv $(HO)/ir/VDD_drop.png $(HO)/ir/VSS_drop.png views/ir/
	cp $(HO)/manifest.tsv views/

# TIMING MODEL CHECK
# Each corner's Liberty view in a wrapper against the routed netlist with that corner's SPEF, func mode, at the
# budgets of constraints/func.sdc, and each view's cell area against the routed DEF's die. It reads build/handoff
# as it stands and builds nothing.
HO_CHECK = $(HO)/check

check-timing-model:
	@mkdir -p $(HO_CHECK)
	@for file in $(HO_DEF) $(HO)/lef/holyoke_rgm.lef $(HO_WORK)/func.check.sdc \
	  $(foreach c,$(HO_CORNERS),$(HO)/lib/holyoke_rgm.$(c).lib $(HO)/lib/min/holyoke_rgm.$(c).lib \
	    $(HO)/spef/holyoke_rgm.$(c).spef); do \
	  test -f $$file || { echo "TIMING MODEL FAIL: cannot run: no $$file (make handoff)"; exit 1; }; done
	@$(foreach c,$(HO_CORNERS),\
	  $(call ho_session,handoff/interface_timing.tcl,check.netlist.$(c),HANDOFF_SIDE=netlist \
	    HANDOFF_LIBS="$(call ho_libs,$(c))" HANDOFF_SPEF=$(abspath $(HO)/spef/holyoke_rgm.$(c).spef) \
	    HANDOFF_SDC=$(abspath $(HO_WORK)/func.check.sdc) HANDOFF_FIGURES=$(abspath $(HO_CHECK)/netlist.$(c).tsv) \
	    HANDOFF_PORTS=$(abspath $(HO_CHECK)/ports.tsv)) || { tail -5 $(HO_LOGS)/check.netlist.$(c).log; echo "TIMING MODEL FAIL: cannot run the netlist at $(c)"; exit 1; }; \
	  python3 handoff/wrapper.py $(HO_CHECK)/ports.tsv $(HO_CHECK)/wrapper.v \
	    || { echo "TIMING MODEL FAIL: cannot write the wrapper"; exit 1; }; \
	  $(call ho_session,handoff/interface_timing.tcl,check.model.$(c),HANDOFF_SIDE=model \
	    HANDOFF_TECH_LEF=$(HO_TECH_LEF) HANDOFF_ABSTRACT=$(abspath $(HO)/lef/holyoke_rgm.lef) \
	    HANDOFF_LIB=$(abspath $(HO)/lib/holyoke_rgm.$(c).lib) HANDOFF_MIN_LIB=$(abspath $(HO)/lib/min/holyoke_rgm.$(c).lib) \
	    HANDOFF_WRAPPER=$(abspath $(HO_CHECK)/wrapper.v) \
	    HANDOFF_SDC=$(abspath $(HO_WORK)/func.check.sdc) HANDOFF_FIGURES=$(abspath $(HO_CHECK)/model.$(c).tsv)) \
	    || { tail -5 $(HO_LOGS)/check.model.$(c).log; echo "TIMING MODEL FAIL: cannot run the view at $(c)"; exit 1; };)
	@python3 handoff/check_timing_model.py --report $(HO_CHECK)/comparison.tsv --die-def $(HO_DEF) \
	  $(foreach c,$(HO_CORNERS),--corner $(c) $(HO_CHECK)/netlist.$(c).tsv $(HO_CHECK)/model.$(c).tsv) \
	  $(foreach c,$(HO_CORNERS),--view $(HO)/lib/holyoke_rgm.$(c).lib --view $(HO)/lib/min/holyoke_rgm.$(c).lib)
