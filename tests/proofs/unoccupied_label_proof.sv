// Proof that the grid writer's cell_label with gw_occ stuck at 1 changes no cell or tag that leaves it.
module unoccupied_label_proof (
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
  input logic        geom_mu,
  input logic [3:0]  cfg_dmrs_pos0,
  input logic [3:0]  cfg_dmrs_pos1,
  input logic [7:0]  cfg_corr_thr,
  input logic [4:0]  cfg_energy_shift,
  input logic [7:0]  cfg_occ_thr,
  input logic [15:0] cfg_nf_start,
  input logic [15:0] cfg_nf_ceil,
  input logic [3:0]  cfg_nf_alpha,
  input logic [7:0]  cfg_nf_lock_syms,
  input logic [15:0] cfg_nf_step,
  input logic        ref_ok,
  input logic [63:0] ref_rd_data,
  input logic [15:0] energy,
  input logic [2:0]  cand,
  input logic [23:0] occ_threshold,
  input logic        grid_rd_en,
  input logic        grid_rd_bank,
  input logic [11:0] grid_rd_index,
  input logic        cl_mt_req,
  input logic        cl_mt_we,
  input logic [8:0]  cl_mt_addr,
  input logic [15:0] cl_mt_wdata,
  input logic        bist_en,
  input logic        bist_we,
  input logic        bist_re,
  input logic [8:0]  bist_addr,
  input logic        bist_data
);

  logic       fe_slot_start;
  logic       fe_slot_par;
  logic       fe_slot_end;
  logic       fe_sym_end;
  logic       fe_marker_err;
  logic       fe_prb_start;
  logic [3:0] fe_start_sym;
  logic [8:0] fe_start_prb;
  logic       fe_prb_done;
  logic [3:0] fe_sym;
  logic [8:0] fe_prb;
  logic       fe_dmrs;
  logic       fe_cand_valid;
  logic       accept;
  logic       prb_last;
  logic       gw_occ_valid;
  logic       gw_occ;
  logic       lab_label_valid;
  logic [8:0] lab_label;
  logic       lab_new;
  logic [6:0] prb_stage;
  logic [8:0] prb_label;
  logic [8:0] cell_label;
  logic       no_gap;
  logic [8:0] last_label;

  // FRONT END
  // Energy and candidate come from free inputs, so that the grid writer sees any value and the
  // datapaths drop out of the proof.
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
    .ref_rd_en(),
    .ref_rd_addr(),
    .fe_slot_start(fe_slot_start),
    .fe_slot_par(fe_slot_par),
    .fe_slot_end(fe_slot_end),
    .fe_sym_end(fe_sym_end),
    .fe_marker_err(fe_marker_err),
    .fe_prb_start(fe_prb_start),
    .fe_start_sym(fe_start_sym),
    .fe_start_prb(fe_start_prb),
    .fe_prb_done(fe_prb_done),
    .fe_sym(fe_sym),
    .fe_prb(fe_prb),
    .fe_energy(),
    .fe_dmrs(fe_dmrs),
    .fe_last_in_symbol(),
    .fe_last_in_slot(),
    .fe_cand_valid(fe_cand_valid),
    .fe_cand(),
    .accept(accept),
    .prb_last(prb_last)
  );

  // GRID WRITER
  // occ_threshold is cut from the floor, so that gw_occ takes any value at each PRB
  rgm_gridwriter u_gridwriter (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_occ_thr(cfg_occ_thr),
    .cfg_nf_start(cfg_nf_start),
    .cfg_nf_ceil(cfg_nf_ceil),
    .cfg_nf_alpha(cfg_nf_alpha),
    .cfg_nf_lock_syms(cfg_nf_lock_syms),
    .cfg_nf_step(cfg_nf_step),
    .fe_slot_start(fe_slot_start),
    .fe_slot_par(fe_slot_par),
    .fe_slot_end(fe_slot_end),
    .fe_prb_done(fe_prb_done),
    .fe_sym(fe_sym),
    .fe_prb(fe_prb),
    .fe_energy(energy),
    .fe_dmrs(fe_dmrs),
    .fe_sym_end(fe_sym_end),
    .fe_cand_valid(fe_cand_valid),
    .fe_cand(cand),
    .lab_label_valid(lab_label_valid),
    .lab_label(lab_label),
    .lab_new(lab_new),
    .geom_mu(geom_mu),
    .ref_ok(ref_ok),
    .grid_rd_en(grid_rd_en),
    .grid_rd_bank(grid_rd_bank),
    .grid_rd_index(grid_rd_index),
    .gw_occ_valid(gw_occ_valid),
    .gw_occ(gw_occ),
    .gw_cell_valid(),
    .gw_cell_label(),
    .gw_cell_new(),
    .gw_cell_sym(),
    .gw_cell_prb(),
    .gw_cell_energy(),
    .gw_cell_cand(),
    .gw_cell_dmrs(),
    .gw_tag_valid(),
    .gw_tag_sym(),
    .gw_tag_prb(),
    .gw_tag_occ(),
    .gw_tag_cand(),
    .gw_tag_label(),
    .gw_tag_energy(),
    .grid_rd_valid(),
    .grid_rd_data(),
    .gw_bank_valid(),
    .gw_floor(),
    .gw_counts_valid(),
    .gw_occ_dmrs(),
    .gw_match_dmrs(),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_all0(),
    .bist_all1(),
    .prb_stage(prb_stage),
    .prb_label(prb_label),
    .cell_label(cell_label),
    .\occ_threshold.i (occ_threshold),
    .occ_threshold()
  );

  // LABELER
  rgm_labeler u_labeler (
    .clk(clk),
    .rst_n(rst_n),
    .fe_prb_start(fe_prb_start),
    .fe_start_sym(fe_start_sym),
    .fe_start_prb(fe_start_prb),
    .fe_slot_start(fe_slot_start),
    .fe_slot_par(fe_slot_par),
    .fe_slot_end(fe_slot_end),
    .fe_sym_end(fe_sym_end),
    .fe_marker_err(fe_marker_err),
    .gw_occ_valid(gw_occ_valid),
    .gw_occ(gw_occ),
    .cl_mt_req(cl_mt_req),
    .cl_mt_we(cl_mt_we),
    .cl_mt_addr(cl_mt_addr),
    .cl_mt_wdata(cl_mt_wdata),
    .lab_label_valid(lab_label_valid),
    .lab_label(lab_label),
    .lab_new(lab_new),
    .lab_find_err(),
    .lab_ovf(),
    .cl_mt_grant(),
    .cl_mt_rdata(),
    .lab_fold_go(),
    .lab_fold_half(),
    .lab_fold_count(),
    .lab_fold_ovf(),
    .lab_fold_err(),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_all0(),
    .bist_all1()
  );

  // ELEMENT STREAM CONTRACT
  // Interface specification, section Element stream: a PRB's elements come back to back. An element
  // that the front end takes into a PRB other than as its last is followed by an element in the next
  // cycle. Markers anywhere, resets and dropped elements stay free.
`ifdef ELEMENT_CONTRACT
  assign no_gap = !(accept && !prb_last) || re_valid;
`else
  assign no_gap = 1'b1;
`endif

  // PROPERTY
  // The rest of the design reads cell_label only at assemble, into the grid store's write data and
  // the tag label, so equal values there give equal outputs. The mutant's cell_label is prb_label.
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end else begin
      assume (no_gap);
      if (prb_stage[6]) begin
        assert (cell_label == prb_label);
      end
    end
  end

  // REACH
  // an unoccupied cell right after a labelled one, where only the decision keeps the two apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_label <= 9'd0;
    end else if (prb_stage[6]) begin
      last_label <= cell_label;
    end
  end

  always @* begin
    if (!$initstate && rst_n) begin
      cover (prb_stage[6] && !gw_occ && last_label != 9'd0);
    end
  end

endmodule
