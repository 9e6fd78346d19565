# ORFS configuration of holyoke_rgm on ihp-sg13g2.

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = holyoke_rgm
export DESIGN_NICKNAME = holyoke_rgm
export WORK_HOME = $(PROJECT_DIR)/build/flow

# THREADS
export NUM_CORES = 8

# NETLIST AND CONSTRAINTS
# the synthesized netlist; the flow times the func mode
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/holyoke_rgm.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
# SDC_FILE is unset by the clock tree step, which sources this one again
export HOLYOKE_SDC = $(SDC_FILE)

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# CORNERS
# slow for setup, fast for hold; macros' views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# FLOORPLAN
# outline, macros, halos and blockages are the hook's; it sets DIE_AREA and CORE_AREA
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FLOOR_UTILIZATION = 0.53
export FLOOR_ASPECT = 1.5
export FLOOR_CORE_MARGIN = 50
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
# every flop to its scan twin, before the grid
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACE
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
# pins on every track of their layer
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY = 0.60
export HOLYOKE_FLOW_DIR = $(FLOW_DIR)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export SCAN_CHAINS = 8

# CLOCK TREE
# each macro on a local tree with its interface registers
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
# Liberty's fanout limit of 8 binds the tree too; a skew bound keeps the tree builder from spending skew on timing;
# a non-default rule on the root alone, since ruled trunks through the 40 um channel between the grid store's
# columns took two tracks each and overfilled its vertical layers at global route
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.3 -apply_ndr root_only
# port budgets follow the tree: repair after the SDC is read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# hold into the SRAMs
export HOLD_SLACK_MARGIN = 0.15

# sign-off reads the slow corner at 1.12 times the nominal wire capacitance: repair keeps capacitance and
# slew a fifth under their limits
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# repair after the tree and at global route with sign-off's RC spread between corners
export HOLYOKE_CORNER_RC = $(FLOW_DIR)/corner_rc.tcl
export PRE_GLOBAL_ROUTE_TCL = $(HOLYOKE_CORNER_RC)

# FILL
# decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
