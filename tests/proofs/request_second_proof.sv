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

  logic [1:0]  second;
  logic [1:0][21:0] leaving;

  // ORIGINAL AND MUTANT
  // copy 0 reads the register as it is; copy 1's readers, its own hold path included, take the inverse
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    rgm_frontend u_frontend (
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
      .ref_rd_en(leaving[copy][0]),
      .ref_rd_addr(leaving[copy][11:1]),
      .request_cand(leaving[copy][14:12]),
      .request_bank(leaving[copy][15]),
      .land_valid(leaving[copy][18:16]),
      .land_last(leaving[copy][21:19]),
      .request_second(second[copy]),
      .\request_second.i (second[copy] ^ (copy == 1))
    );
  end

  // PROPERTY
  // The rest of the front end reads the request block only through the read port, the candidate
  // and bank of the word in flight, and the landing pipeline, so equal values here give equal outputs.
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end else begin
      assert (leaving[0] == leaving[1]);
    end
  end

endmodule
