# gatesyn and laypnr: their commands and options.

GATESYN = /usr/local/bin/gatesyn
LAYPNR = /usr/local/bin/laypnr
TOOL_THREADS = 4

# SYNTHESIS
# cells left to the flow or to no one: the platform's bars, scan flops (swapped in after the
# floorplan), latches and delay cells, three-state drivers, antenna, fill and decap cells
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* \
                 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
SYNTH_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
# the first Liberty file sets the time unit: cells first, macros last
SYNTH_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SYNTH_SETTINGS = $(GATESYN) $(TOOL_THREADS) $(SYNTH_DONT_USE)

# gatesyn SCRIPT LIST SDC OUT_DIR
# versions, part of each stage's content hash
SYNTH_VERSION = $(shell $(GATESYN) --version)
PNR_VERSION = $(shell $(LAYPNR) -version)

synth_run = $(GATESYN) $(1) $(2) $(3) $(4) $(TOOL_THREADS) $(SYNTH_TECH_LEF) '$(SYNTH_DONT_USE)' $(SYNTH_LIBS)

# PLACE AND ROUTE
export OPENROAD_EXE = $(LAYPNR)
# the stock flow with laypnr as OpenROAD; its variables are in flow/config.mk
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk)
# a laypnr script in the flow's environment
orfs_run = $(ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)
