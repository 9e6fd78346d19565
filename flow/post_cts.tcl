# TIMING REPAIR AFTER THE TREE
# port budgets count from the tree's mean arrival: read the SDC again first
set ::clock_tree_built 1
read_sdc $::env(HOLYOKE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
