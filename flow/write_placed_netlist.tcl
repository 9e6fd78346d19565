# PLACED NETLIST
# the placed design, scan flops and chains included, as Verilog for the equivalence check against the RTL
read_db $::env(RESULTS_DIR)/3_place.odb
write_verilog $::env(RESULTS_DIR)/placed.v
