# laypnr and poppy in the project's own checks (signoff/checks.mk): their commands and options.

# LAYPNR
# check_pnr_run SCRIPT LOG_STEM: a check's Tcl script in the flow's environment, on the tools' threads,
# with its log in the checks' scratch folder
check_pnr_run = $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) NUM_CORES=$(TOOL_THREADS) \
                LOG_DIR=$(abspath $(CHECKS_SCRATCH))

# POPPY
# four-state simulations of the scan flush and of the reset release
SCAN_FLUSH_RUN = tools/run_scan_flush.sh
RESET_XCHECK_RUN = tools/run_reset_xcheck.sh

# the bench in poppy: Verilator refuses the routed netlist, whose clock and scan-enable buffers share their nets'
# names, and with those nets renamed it read wrong AHB data with the kit's models
MBIST_NETLIST_RUN = tools/run_bench.sh -s poppy
