// Proof that the front end's request_second read inverted changes nothing that leaves its request block.
module request_second_proof (
  input logic        clk,
  input logic        rst_n,
  input logic        re_valid,
  input logic        re_sym_start,
  input logic        re_slot_start,
  input logic [15:0] re_a0_i,
  input logic [15:0] re_a0_q,
  input logic [15:0] re_a1_i,
  input logic [15:0] re_a1_q,
  input logic [8:0]  geom_nprb,
  input logic [3:0]  cfg_dmrs_pos0,
  input logic [3:0]  cfg_dmrs_pos1,
  input logic [7:0]  cfg_corr_thr,
  input logic [4:0]  cfg_energy_shift,
  input logic        ref_ok,
  input logic [63:0] ref_rd_data
);

  logic        original_second;
  logic        mutant_second;
  logic [21:0] original_leaving;
  logic [21:0] mutant_leaving;

  // ORIGINAL
  rgm_frontend u_original (
    .clk(clk),
    .rst_n(rst_n),
    .re_valid(re_valid),
    .re_sym_start(re_sym_start),
    .re_slot_start(re_slot_start),
    .re_a0_i(re_a0_i),
    .re_a0_q(re_a0_q),
    .re_a1_i(re_a1_i),
    .re_a1_q(re_a1_q),
    .geom_nprb(geom_nprb),
    .cfg_dmrs_pos0(cfg_dmrs_pos0),
    .cfg_dmrs_pos1(cfg_dmrs_pos1),
    .cfg_corr_thr(cfg_corr_thr),
    .cfg_energy_shift(cfg_energy_shift),
    .ref_ok(ref_ok),
    .ref_rd_data(ref_rd_data),
    .ref_rd_en(original_leaving[0]),
    .ref_rd_addr(original_leaving[11:1]),
    .request_cand(original_leaving[14:12]),
    .request_bank(original_leaving[15]),
    .land_valid(original_leaving[18:16]),
    .land_last(original_leaving[21:19]),
    .request_second(original_second),
    .\request_second.i (original_second)
  );

  // MUTANT
  // every reader, the register's own hold path included, takes the inverted output
  rgm_frontend u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .re_valid(re_valid),
    .re_sym_start(re_sym_start),
    .re_slot_start(re_slot_start),
    .re_a0_i(re_a0_i),
    .re_a0_q(re_a0_q),
    .re_a1_i(re_a1_i),
    .re_a1_q(re_a1_q),
    .geom_nprb(geom_nprb),
    .cfg_dmrs_pos0(cfg_dmrs_pos0),
    .cfg_dmrs_pos1(cfg_dmrs_pos1),
    .cfg_corr_thr(cfg_corr_thr),
    .cfg_energy_shift(cfg_energy_shift),
    .ref_ok(ref_ok),
    .ref_rd_data(ref_rd_data),
    .ref_rd_en(mutant_leaving[0]),
    .ref_rd_addr(mutant_leaving[11:1]),
    .request_cand(mutant_leaving[14:12]),
    .request_bank(mutant_leaving[15]),
    .land_valid(mutant_leaving[18:16]),
    .land_last(mutant_leaving[21:19]),
    .request_second(mutant_second),
    .\request_second.i (~mutant_second)
  );

  // PROPERTY
  // The rest of the front end reads the request block only through the read port, the candidate
  // and bank of the word in flight, and the landing pipeline, so equal values here give equal outputs.
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end else begin
      assert (original_leaving == mutant_leaving);
    end
  end

endmodule
