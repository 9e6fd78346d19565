[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal -sv rgm_sync.sv rgm_reset_sync.sv read_ack_reset_proof.sv
prep -top read_ack_reset_proof

[files]
build/eco2/src/rtl/rgm_sync.sv
build/eco2/src/rtl/rgm_reset_sync.sv
eco/read_ack_reset_proof.sv
