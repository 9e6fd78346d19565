# scan chains by location, then the spare cells, which join no chain
source $::env(HOLYOKE_FLOW_DIR)/scan_stitch.tcl
source $::env(HOLYOKE_FLOW_DIR)/spares.tcl
