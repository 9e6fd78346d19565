// Resource-grid and user-allocation mapper: ports, units, reset synchronisers and the tag output pipeline.
module holyoke_rgm #(
  parameter int N_CAND = 4
) (
  input  logic        clk_smp,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,

  input  logic        re_valid,
  input  logic        re_sym_start,
  input  logic        re_slot_start,
  input  logic [15:0] re_a0_i,
  input  logic [15:0] re_a0_q,
  input  logic [15:0] re_a1_i,
  input  logic [15:0] re_a1_q,
  output logic        nsb_mu,
  output logic        nsb_switch,

  output logic        tag_valid,
  output logic [3:0]  tag_sym,
  output logic [8:0]  tag_prb,
  output logic        tag_occ,
  output logic [2:0]  tag_cand,
  output logic [8:0]  tag_label,
  output logic [15:0] tag_energy,
  output logic        rec_valid,
  output logic        rec_last,
  output logic [63:0] rec_data,
  input  logic        rec_ready,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_en,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  localparam int N_RS = rgm_pkg::n_rs(N_CAND);

  // Flag order: grid store 0 to 7, reference store 0 to N_RS-1, label buffer, merge table, stats 0, stats 1.
  localparam int N_MACROS = 8 + N_RS + 4;

  // Tag fields in the slices: {sym, prb, occ, cand, label, energy}.
  localparam int TAG_BITS = 4 + 9 + 1 + 3 + 9 + 16;

  // TEST ACCESS AND RESETS

  logic tm_test_mode;
  logic tm_mbist_mode;
  logic smp_rst_n;
  logic bus_rst_n;
  logic bus_release_n;
  logic bus_first_cycle;

  rgm_tac u_tac (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_en(mbist_en),
    .tm_test_mode(tm_test_mode),
    .tm_mbist_mode(tm_mbist_mode)
  );

  // Each domain stays in reset for at least 160 ns, the shortest reset that the other domain's synchroniser
  // is sure to see, however short the pulse on its pin.
  rgm_reset_sync #(
    .RELEASE_CYCLES(20)
  ) u_smp_reset_sync (
    .clk(clk_smp),
    .arst_n(rst_n),
    .test_mode(tm_test_mode),
    .rst_n(smp_rst_n),
    .release_n(),
    .first_cycle()
  );

  rgm_reset_sync #(
    .RELEASE_CYCLES(8)
  ) u_bus_reset_sync (
    .clk(hclk),
    .arst_n(hresetn),
    .test_mode(tm_test_mode),
    .rst_n(bus_rst_n),
    .release_n(bus_release_n),
    .first_cycle(bus_first_cycle)
  );

  // Scan chains are stitched after placement; scan_in stays open in the RTL (Holyoke-RGM interface specification, Ports).
  assign scan_out = 8'd0;

  // UNIT CONNECTIONS

  logic                   ref_rd_en;
  logic [10:0]            ref_rd_addr;
  logic [63:0]            ref_rd_data;
  logic                   ref_ok;

  logic                   fe_slot_start;
  logic                   fe_slot_par;
  logic                   fe_slot_end;
  logic                   fe_sym_end;
  logic                   fe_marker_err;
  logic                   fe_prb_start;
  logic [3:0]             fe_start_sym;
  logic [8:0]             fe_start_prb;
  logic                   fe_prb_done;
  logic [3:0]             fe_sym;
  logic [8:0]             fe_prb;
  logic [15:0]            fe_energy;
  logic                   fe_dmrs;
  logic                   fe_cand_valid;
  logic [2:0]             fe_cand;

  logic                   gw_occ_valid;
  logic                   gw_occ;
  logic                   gw_cell_valid;
  logic [8:0]             gw_cell_label;
  logic                   gw_cell_new;
  logic [8:0]             gw_cell_prb;
  logic [15:0]            gw_cell_energy;
  logic [2:0]             gw_cell_cand;
  logic                   gw_tag_valid;
  logic [3:0]             gw_tag_sym;
  logic [8:0]             gw_tag_prb;
  logic                   gw_tag_occ;
  logic [2:0]             gw_tag_cand;
  logic [8:0]             gw_tag_label;
  logic [15:0]            gw_tag_energy;
  logic [1:0]             gw_bank_valid;
  logic [15:0]            gw_floor;
  logic                   gw_counts_valid;
  logic [9:0]             gw_occ_dmrs;
  logic [9:0]             gw_match_dmrs;

  logic                   lab_label_valid;
  logic [8:0]             lab_label;
  logic                   lab_new;
  logic                   lab_find_err;
  logic                   lab_ovf;
  logic                   lab_fold_go;
  logic                   lab_fold_half;
  logic [8:0]             lab_fold_count;
  logic                   lab_fold_ovf;
  logic                   lab_fold_err;

  logic                   cl_mt_req;
  logic                   cl_mt_we;
  logic [8:0]             cl_mt_addr;
  logic [15:0]            cl_mt_wdata;
  logic                   cl_mt_grant;
  logic [15:0]            cl_mt_rdata;
  logic [1:0]             cl_half_readable;
  logic [11:0]            cl_half_ns;
  logic [1:0]             cl_half_mu;
  logic [1:0]             cl_half_err;
  logic [1:0]             cl_half_ovf;
  logic                   cl_dropped;

  logic                   geom_mu;
  logic [8:0]             geom_nprb;
  logic [5:0]             slot_ns;
  logic [5:0]             next_ns;
  logic [1:0]             num_state;
  logic [9:0]             num_occ;
  logic [9:0]             num_match;

  logic                   grid_rd_en;
  logic                   grid_rd_bank;
  logic [11:0]            grid_rd_index;
  logic                   grid_rd_valid;
  logic [31:0]            grid_rd_data;
  logic                   rec_rd_en;
  logic                   rec_rd_half;
  logic [7:0]             rec_rd_label;
  logic                   rec_rd_beat;
  logic                   rec_rd_word;
  logic                   rec_rd_done;
  logic                   rec_rd_err;
  logic [31:0]            rec_rd_data;

  logic                   cfg_override;
  logic                   cfg_override_mu;
  logic [8:0]             cfg_nprb30;
  logic [8:0]             cfg_nprb60;
  logic [3:0]             cfg_dmrs_pos0;
  logic [3:0]             cfg_dmrs_pos1;
  logic [7:0]             cfg_occ_thr;
  logic [7:0]             cfg_corr_thr;
  logic [4:0]             cfg_energy_shift;
  logic [15:0]            cfg_nf_start;
  logic [15:0]            cfg_nf_ceil;
  logic [3:0]             cfg_nf_alpha;
  logic [7:0]             cfg_nf_lock_syms;
  logic [15:0]            cfg_nf_step;
  logic [16*N_CAND-1:0]   cfg_nid;
  logic [3:0]             cfg_num_m;
  logic [3:0]             cfg_num_k;
  logic [7:0]             cfg_share_hi;
  logic [7:0]             cfg_share_lo;
  logic [7:0]             cfg_occ_tol;
  logic [7:0]             cfg_num_timeout;
  logic [5:0]             cfg_slot_set;
  logic                   cfg_slot_load;
  logic [16:0]            cfg_slot_len;
  logic                   cfg_apply;
  logic                   cfg_track_clear;

  logic                   bist_en;
  logic                   bist_we;
  logic                   bist_re;
  logic [8:0]             bist_addr;
  logic                   bist_data;
  logic [7:0]             gw_bist_all0;
  logic [7:0]             gw_bist_all1;
  logic [N_RS-1:0]        gold_bist_all0;
  logic [N_RS-1:0]        gold_bist_all1;
  logic [1:0]             lab_bist_all0;
  logic [1:0]             lab_bist_all1;
  logic [1:0]             cl_bist_all0;
  logic [1:0]             cl_bist_all1;
  logic [N_MACROS-1:0]    bist_all0;
  logic [N_MACROS-1:0]    bist_all1;
  logic [14:0]            mbist_flags;
  logic                   mbist_running;

  // FRONT END

  rgm_frontend #(
    .N_CAND(N_CAND)
  ) u_frontend (
    .clk(clk_smp),
    .rst_n(smp_rst_n),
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
    .ref_rd_en(ref_rd_en),
    .ref_rd_addr(ref_rd_addr),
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
    .fe_energy(fe_energy),
    .fe_dmrs(fe_dmrs),
    .fe_last_in_symbol(),
    .fe_last_in_slot(),
    .fe_cand_valid(fe_cand_valid),
    .fe_cand(fe_cand)
  );

  // GOLD GENERATOR AND REFERENCE STORE

  rgm_gold #(
    .N_CAND(N_CAND)
  ) u_gold (
    .clk(clk_smp),
    .rst_n(smp_rst_n),
    .test_mode(tm_test_mode),
    .fe_slot_start(fe_slot_start),
    .fe_slot_par(fe_slot_par),
    .next_ns(next_ns),
    .cfg_nid(cfg_nid),
    .cfg_dmrs_pos0(cfg_dmrs_pos0),
    .cfg_dmrs_pos1(cfg_dmrs_pos1),
    .ref_rd_en(ref_rd_en),
    .ref_rd_addr(ref_rd_addr),
    .ref_rd_data(ref_rd_data),
    .ref_ok(ref_ok),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_all0(gold_bist_all0),
    .bist_all1(gold_bist_all1)
  );

  // GRID WRITER

  rgm_gridwriter u_gridwriter (
    .clk(clk_smp),
    .rst_n(smp_rst_n),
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
    .fe_energy(fe_energy),
    .fe_dmrs(fe_dmrs),
    .fe_sym_end(fe_sym_end),
    .fe_cand_valid(fe_cand_valid),
    .fe_cand(fe_cand),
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
    .gw_cell_valid(gw_cell_valid),
    .gw_cell_label(gw_cell_label),
    .gw_cell_new(gw_cell_new),
    .gw_cell_sym(),
    .gw_cell_prb(gw_cell_prb),
    .gw_cell_energy(gw_cell_energy),
    .gw_cell_cand(gw_cell_cand),
    .gw_cell_dmrs(),
    .gw_tag_valid(gw_tag_valid),
    .gw_tag_sym(gw_tag_sym),
    .gw_tag_prb(gw_tag_prb),
    .gw_tag_occ(gw_tag_occ),
    .gw_tag_cand(gw_tag_cand),
    .gw_tag_label(gw_tag_label),
    .gw_tag_energy(gw_tag_energy),
    .grid_rd_valid(grid_rd_valid),
    .grid_rd_data(grid_rd_data),
    .gw_bank_valid(gw_bank_valid),
    .gw_floor(gw_floor),
    .gw_counts_valid(gw_counts_valid),
    .gw_occ_dmrs(gw_occ_dmrs),
    .gw_match_dmrs(gw_match_dmrs),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_all0(gw_bist_all0),
    .bist_all1(gw_bist_all1)
  );

  // LABELER

  rgm_labeler u_labeler (
    .clk(clk_smp),
    .rst_n(smp_rst_n),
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
    .lab_find_err(lab_find_err),
    .lab_ovf(lab_ovf),
    .cl_mt_grant(cl_mt_grant),
    .cl_mt_rdata(cl_mt_rdata),
    .lab_fold_go(lab_fold_go),
    .lab_fold_half(lab_fold_half),
    .lab_fold_count(lab_fold_count),
    .lab_fold_ovf(lab_fold_ovf),
    .lab_fold_err(lab_fold_err),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_all0(lab_bist_all0),
    .bist_all1(lab_bist_all1)
  );

  // CLUSTERER

  rgm_clusterer u_clusterer (
    .clk(clk_smp),
    .rst_n(smp_rst_n),
    .gw_cell_valid(gw_cell_valid),
    .gw_cell_label(gw_cell_label),
    .gw_cell_new(gw_cell_new),
    .gw_cell_prb(gw_cell_prb),
    .gw_cell_energy(gw_cell_energy),
    .gw_cell_cand(gw_cell_cand),
    .fe_slot_start(fe_slot_start),
    .fe_slot_par(fe_slot_par),
    .lab_fold_go(lab_fold_go),
    .lab_fold_half(lab_fold_half),
    .lab_fold_count(lab_fold_count),
    .lab_fold_ovf(lab_fold_ovf),
    .lab_fold_err(lab_fold_err),
    .slot_ns(slot_ns),
    .geom_mu(geom_mu),
    .rec_ready(rec_ready),
    .cl_mt_grant(cl_mt_grant),
    .cl_mt_rdata(cl_mt_rdata),
    .rec_rd_en(rec_rd_en),
    .rec_rd_half(rec_rd_half),
    .rec_rd_label(rec_rd_label),
    .rec_rd_beat(rec_rd_beat),
    .rec_rd_word(rec_rd_word),
    .rec_valid(rec_valid),
    .rec_last(rec_last),
    .rec_data(rec_data),
    .cl_mt_req(cl_mt_req),
    .cl_mt_we(cl_mt_we),
    .cl_mt_addr(cl_mt_addr),
    .cl_mt_wdata(cl_mt_wdata),
    .rec_rd_done(rec_rd_done),
    .rec_rd_err(rec_rd_err),
    .rec_rd_data(rec_rd_data),
    .cl_half_readable(cl_half_readable),
    .cl_half_ns(cl_half_ns),
    .cl_half_mu(cl_half_mu),
    .cl_half_err(cl_half_err),
    .cl_half_ovf(cl_half_ovf),
    .cl_dropped(cl_dropped),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_all0(cl_bist_all0),
    .bist_all1(cl_bist_all1)
  );

  // NUMEROLOGY

  rgm_numerology u_numerology (
    .clk(clk_smp),
    .rst_n(smp_rst_n),
    .cfg_nprb30(cfg_nprb30),
    .cfg_nprb60(cfg_nprb60),
    .cfg_num_m(cfg_num_m),
    .cfg_num_k(cfg_num_k),
    .cfg_share_hi(cfg_share_hi),
    .cfg_share_lo(cfg_share_lo),
    .cfg_occ_tol(cfg_occ_tol),
    .cfg_num_timeout(cfg_num_timeout),
    .cfg_slot_set(cfg_slot_set),
    .cfg_slot_load(cfg_slot_load),
    .cfg_slot_len(cfg_slot_len),
    .cfg_override(cfg_override),
    .cfg_override_mu(cfg_override_mu),
    .cfg_apply(cfg_apply),
    .cfg_track_clear(cfg_track_clear),
    .fe_slot_start(fe_slot_start),
    .fe_slot_end(fe_slot_end),
    .fe_marker_err(fe_marker_err),
    .lab_find_err(lab_find_err),
    .gw_counts_valid(gw_counts_valid),
    .gw_occ_dmrs(gw_occ_dmrs),
    .gw_match_dmrs(gw_match_dmrs),
    .geom_mu(geom_mu),
    .geom_nprb(geom_nprb),
    .slot_ns(slot_ns),
    .next_ns(next_ns),
    .nsb_mu(nsb_mu),
    .nsb_switch(nsb_switch),
    .num_state(num_state),
    .num_occ(num_occ),
    .num_match(num_match)
  );

  // AHB SLAVE

  rgm_ahb #(
    .N_CAND(N_CAND)
  ) u_ahb (
    .hclk(hclk),
    .h_rst_n(bus_release_n),
    .h_link_rst_n(bus_rst_n),
    .h_first_cycle(bus_first_cycle),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hready_out(hreadyout),
    .hresp_out(hresp),
    .clk(clk_smp),
    .rst_n(smp_rst_n),
    .fe_slot_start(fe_slot_start),
    .slot_ns(slot_ns),
    .geom_mu(geom_mu),
    .num_state(num_state),
    .nsb_mu(nsb_mu),
    .gw_floor(gw_floor),
    .fe_marker_err(fe_marker_err),
    .lab_ovf(lab_ovf),
    .cl_dropped(cl_dropped),
    .lab_find_err(lab_find_err),
    .gw_bank_valid(gw_bank_valid),
    .cl_half_readable(cl_half_readable),
    .cl_half_ns(cl_half_ns),
    .cl_half_mu(cl_half_mu),
    .cl_half_err(cl_half_err),
    .cl_half_ovf(cl_half_ovf),
    .mbist_flags(mbist_flags),
    .mbist_done(mbist_done),
    .mbist_running(mbist_running),
    .num_occ(num_occ),
    .num_match(num_match),
    .grid_rd_en(grid_rd_en),
    .grid_rd_bank(grid_rd_bank),
    .grid_rd_index(grid_rd_index),
    .grid_rd_valid(grid_rd_valid),
    .grid_rd_data(grid_rd_data),
    .rec_rd_en(rec_rd_en),
    .rec_rd_half(rec_rd_half),
    .rec_rd_label(rec_rd_label),
    .rec_rd_beat(rec_rd_beat),
    .rec_rd_word(rec_rd_word),
    .rec_rd_done(rec_rd_done),
    .rec_rd_data(rec_rd_data),
    .rec_rd_err(rec_rd_err),
    .cfg_override(cfg_override),
    .cfg_override_mu(cfg_override_mu),
    .cfg_nprb30(cfg_nprb30),
    .cfg_nprb60(cfg_nprb60),
    .cfg_dmrs_pos0(cfg_dmrs_pos0),
    .cfg_dmrs_pos1(cfg_dmrs_pos1),
    .cfg_occ_thr(cfg_occ_thr),
    .cfg_corr_thr(cfg_corr_thr),
    .cfg_energy_shift(cfg_energy_shift),
    .cfg_nf_start(cfg_nf_start),
    .cfg_nf_ceil(cfg_nf_ceil),
    .cfg_nf_alpha(cfg_nf_alpha),
    .cfg_nf_lock_syms(cfg_nf_lock_syms),
    .cfg_nf_step(cfg_nf_step),
    .cfg_nid(cfg_nid),
    .cfg_num_m(cfg_num_m),
    .cfg_num_k(cfg_num_k),
    .cfg_share_hi(cfg_share_hi),
    .cfg_share_lo(cfg_share_lo),
    .cfg_occ_tol(cfg_occ_tol),
    .cfg_num_timeout(cfg_num_timeout),
    .cfg_slot_set(cfg_slot_set),
    .cfg_slot_load(cfg_slot_load),
    .cfg_slot_len(cfg_slot_len),
    .cfg_apply(cfg_apply),
    .cfg_track_clear(cfg_track_clear)
  );

  // MEMORY BIST

  assign bist_all0 = {cl_bist_all0, lab_bist_all0, gold_bist_all0, gw_bist_all0};
  assign bist_all1 = {cl_bist_all1, lab_bist_all1, gold_bist_all1, gw_bist_all1};

  rgm_mbist #(
    .N_CAND(N_CAND)
  ) u_mbist (
    .clk(clk_smp),
    .rst_n(smp_rst_n),
    .mbist_mode(tm_mbist_mode),
    .mbist_start_pin(mbist_start),
    .test_mode(tm_test_mode),
    .bist_all0(bist_all0),
    .bist_all1(bist_all1),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_flags(mbist_flags),
    .mbist_running(mbist_running)
  );

  // TAG PIPELINE
  // The gridwriter registers the tag at edge k+12; two slices (k+13, k+14) and the output register (k+15) give TAG_LAT 16 at the consumer.

  logic                tag_slice_valid [2];
  logic [TAG_BITS-1:0] tag_slice_payload [2];
  logic [TAG_BITS-1:0] tag_payload;

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      tag_slice_valid[0] <= 1'b0;
      tag_slice_valid[1] <= 1'b0;
      tag_valid <= 1'b0;
    end else begin
      tag_slice_valid[0] <= gw_tag_valid;
      tag_slice_valid[1] <= tag_slice_valid[0];
      tag_valid <= tag_slice_valid[1];
    end
  end

  // The gridwriter holds its tag fields between tags, so the payload slices need no load enable.
  always_ff @(posedge clk_smp) begin
    tag_slice_payload[0] <= {gw_tag_sym, gw_tag_prb, gw_tag_occ, gw_tag_cand, gw_tag_label, gw_tag_energy};
    tag_slice_payload[1] <= tag_slice_payload[0];
    tag_payload <= tag_slice_payload[1];
  end

  assign {tag_sym, tag_prb, tag_occ, tag_cand, tag_label, tag_energy} = tag_payload;

endmodule
