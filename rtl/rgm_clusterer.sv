// Keeps per-label statistics, folds each slot's labels into their roots and sends the records.
module rgm_clusterer
  import rgm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gw_cell_valid,
  input  logic [8:0]  gw_cell_label,
  input  logic        gw_cell_new,
  input  logic [8:0]  gw_cell_prb,
  input  logic [15:0] gw_cell_energy,
  input  logic [2:0]  gw_cell_cand,
  input  logic        fe_slot_start,
  input  logic        fe_slot_par,
  input  logic        lab_fold_go,
  input  logic        lab_fold_half,
  input  logic [8:0]  lab_fold_count,
  input  logic        lab_fold_ovf,
  input  logic        lab_fold_err,
  input  logic [5:0]  slot_ns,
  input  logic        geom_mu,
  input  logic        rec_ready,
  input  logic        cl_mt_grant,
  input  logic [15:0] cl_mt_rdata,
  input  logic        rec_rd_en,
  input  logic        rec_rd_half,
  input  logic [7:0]  rec_rd_label,
  input  logic        rec_rd_beat,
  input  logic        rec_rd_word,
  output logic        rec_valid,
  output logic        rec_last,
  output logic [63:0] rec_data,
  output logic        cl_mt_req,
  output logic        cl_mt_we,
  output logic [8:0]  cl_mt_addr,
  output logic [15:0] cl_mt_wdata,
  output logic        rec_rd_done,
  output logic        rec_rd_err,
  output logic [31:0] rec_rd_data,
  output logic [1:0]  cl_half_readable,
  output logic [11:0] cl_half_ns,
  output logic [1:0]  cl_half_mu,
  output logic [1:0]  cl_half_err,
  output logic [1:0]  cl_half_ovf,
  output logic        cl_dropped,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic [1:0]  bist_all0,
  output logic [1:0]  bist_all1
);

  localparam logic [1:0] HALF_EMPTY = 2'd0;
  localparam logic [1:0] HALF_FILLING = 2'd1;
  localparam logic [1:0] HALF_FOLDING = 2'd2;
  localparam logic [1:0] HALF_READABLE = 2'd3;
  localparam logic [2:0] ENGINE_IDLE = 3'd0;
  localparam logic [2:0] ENGINE_FOLD_LABEL = 3'd1;
  localparam logic [2:0] ENGINE_FOLD_ROOT = 3'd2;
  localparam logic [2:0] ENGINE_FOLD_WRITE = 3'd3;
  localparam logic [2:0] ENGINE_FOLD_DRAIN = 3'd4;
  localparam logic [2:0] ENGINE_EMIT = 3'd5;
  localparam logic [1:0] KIND_USER = 2'd0;
  localparam logic [1:0] KIND_MAP = 2'd1;
  localparam logic [1:0] KIND_EMPTY = 2'd2;
  localparam logic [1:0] KIND_NONE = 2'd3;

  // Statistics words of the interface specification: ST0 {prb_first, prb_last, vote_cand,
  // vote_count, 0}, ST1 {count, exp, mant}. A new label starts from the identity below.
  localparam logic [31:0] ST0_IDENTITY = {9'h1FF, 9'h000, CAND_NONE, 10'd0, 1'b0};
  localparam logic [31:0] ST1_IDENTITY = 32'd0;

  // FIELD ARITHMETIC
  function automatic logic [30:0] float_value(input logic [19:0] value);
    return {15'd0, value[15:0]} << value[19:16];
  endfunction

  function automatic logic [12:0] vote_merge(input logic [2:0] cand_a, input logic [9:0] count_a,
                                             input logic [2:0] cand_b, input logic [9:0] count_b);
    logic [12:0] result;
    if (cand_a == cand_b) begin
      result = {cand_a, count_a + count_b};
    end else if (count_a >= count_b) begin
      result = {cand_a, count_a - count_b};
    end else begin
      result = {cand_b, count_b - count_a};
    end
    return result;
  endfunction

  // MACRO PORTS
  logic        stats_a_men;
  logic        stats_a_wen;
  logic        stats_a_ren;
  logic [8:0]  stats_a_addr;
  logic [31:0] st0_a_din;
  logic [31:0] st1_a_din;
  logic [31:0] st0_a_dout;
  logic [31:0] st1_a_dout;
  logic        stats_b_men;
  logic        stats_b_wen;
  logic        stats_b_ren;
  logic [8:0]  stats_b_addr;
  logic [31:0] st0_b_din;
  logic [31:0] st1_b_din;
  logic [31:0] st0_b_dout;
  logic [31:0] st1_b_dout;

  // HALF STATE
  logic [1:0]  half_state [2];
  logic [5:0]  half_ns [2];
  logic [1:0]  half_mu;
  logic [1:0]  half_err;
  logic [1:0]  half_ovf;
  logic [8:0]  half_count [2];
  logic [1:0]  fold_queued;
  logic [1:0]  await_abandoned;
  logic [1:0]  latch_delay;
  logic [1:0]  latch_par;
  logic [9:0]  drop_left;

  // CELL PIPELINE
  logic [15:0] cell_par_delay;
  logic [2:0]  cell_valid;
  logic        cell_par;
  logic [7:0]  cell_label;
  logic        cell_new;
  logic [8:0]  cell_prb;
  logic [15:0] cell_energy;
  logic [2:0]  cell_cand;

  // COMBINE PIPELINE
  logic        stage1_valid;
  logic        stage1_fold;
  logic [8:0]  stage1_addr;
  logic [31:0] stage1_base_st0;
  logic [11:0] stage1_base_count;
  logic [30:0] stage1_base_value;
  logic [31:0] stage1_add_st0;
  logic [11:0] stage1_add_count;
  logic [30:0] stage1_add_value;
  logic        stage2_valid;
  logic        stage2_fold;
  logic [8:0]  stage2_addr;
  logic [8:0]  stage2_prb_first;
  logic [8:0]  stage2_prb_last;
  logic [12:0] stage2_vote;
  logic [11:0] stage2_count;
  logic [31:0] stage2_sum;
  logic        stage3_valid;
  logic        stage3_fold;
  logic [8:0]  stage3_addr;
  logic [8:0]  stage3_prb_first;
  logic [8:0]  stage3_prb_last;
  logic [12:0] stage3_vote;
  logic [11:0] stage3_count;
  logic        stage3_small;
  logic [4:0]  stage3_exp;
  logic [16:0] stage3_shifted;

  // ENGINE
  logic [2:0]  engine_state;
  logic        engine_half;
  logic [7:0]  engine_label;
  logic [8:0]  engine_count;
  logic        engine_ovf;
  logic [8:0]  engine_left;
  logic [31:0] fold_st0;
  logic [31:0] fold_st1;
  logic [3:0]  fold_sym_last;

  // PORT CHANNELS
  logic        engine_merge_need;
  logic        engine_merge_write;
  logic [8:0]  engine_merge_addr;
  logic [15:0] engine_merge_wdata;
  logic        engine_stats_need;
  logic [8:0]  engine_stats_addr;
  logic        engine_merge_done;
  logic        engine_stats_done;
  logic [15:0] engine_merge_word;
  logic [31:0] engine_st0_word;
  logic [31:0] engine_st1_word;
  logic        window_merge_need;
  logic        window_stats_need;
  logic [8:0]  window_addr;
  logic        window_merge_done;
  logic        window_stats_done;
  logic [15:0] window_merge_word;
  logic [31:0] window_st0_word;
  logic [31:0] window_st1_word;
  logic        request_window;
  logic [2:0]  merge_flight;
  logic [2:0]  merge_flight_window;
  logic [2:0]  stats_flight;
  logic [2:0]  stats_flight_window;

  // RECORD WINDOW
  logic        window_busy;
  logic        window_half;
  logic [7:0]  window_label;
  logic        window_beat;
  logic        window_word;

  // OUTPUT
  logic        rec_second;
  logic [63:0] rec_hold;
  logic        rec_hold_last;

  // RECORD ASSEMBLY
  function automatic logic [127:0] record_beats(input logic [1:0] kind, input logic [5:0] ns, input logic mu,
                                                input logic error, input logic overflow, input logic [7:0] label,
                                                input logic [15:0] merge_word, input logic [31:0] st0,
                                                input logic [31:0] st1);
    logic [63:0] beat0;
    logic [63:0] beat1;
    logic [2:0]  vote_out;
    beat0 = {kind, ns, mu, error, overflow, 53'd0};
    beat1 = 64'd0;
    vote_out = (st0[10:1] != 10'd0) ? st0[13:11] : CAND_NONE;
    if (kind == KIND_USER) begin
      beat0[52:0] = {label == LABEL_OVF, label, st0[31:23], st0[22:14], merge_word[11:8], merge_word[15:12],
                     vote_out, st1[31:20], 3'd0};
      beat1 = {st1[19:0], st0[10:1], 34'd0};
    end else if (kind == KIND_MAP) begin
      beat0[52:0] = {1'b0, label, 1'b0, merge_word[7:0], 35'd0};
    end
    return {beat0, beat1};
  endfunction

  // SLOT PARITY OF CELLS
  // A cell reaches this unit twelve cycles after its PRB's last element, so the last cells
  // of a slot ended early arrive after the next slot's start: the cell's half is the slot
  // parity of sixteen cycles before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_par_delay <= 16'd0;
    end else begin
      cell_par_delay <= {cell_par_delay[14:0], fe_slot_par};
    end
  end

  // CELL PIPELINE
  // Read at the edge after the cell, word in the DOUT register two edges later, combine in
  // four stages, write at the seventh edge: the next cell is at least twelve edges later, so
  // a label updated in consecutive PRBs reads its written value, and one register set holds
  // the cell's fields.
  logic        cell_read;
  logic        cell_enter;
  logic [31:0] cell_word0;
  logic [19:0] cell_base_energy;

  assign cell_read = gw_cell_valid && !gw_cell_new;
  assign cell_enter = cell_valid[2];
  assign cell_word0 = {cell_prb, cell_prb, cell_cand, 9'd0, cell_cand != CAND_NONE, 1'b0};
  assign cell_base_energy = cell_new ? 20'd0 : st1_a_dout[19:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= 3'b000;
    end else begin
      cell_valid <= {cell_valid[1:0], gw_cell_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (gw_cell_valid) begin
      cell_par <= cell_par_delay[15];
      cell_new <= gw_cell_new;
      cell_label <= gw_cell_label[7:0];
      cell_prb <= gw_cell_prb;
      cell_energy <= gw_cell_energy;
      cell_cand <= gw_cell_cand;
    end
  end

  // COMBINE PIPELINE
  // Stage 1 operands with the energies aligned to integers, stage 2 field merge and exact
  // energy sum, stage 3 leading one and shift, stage 4 rounding into the write registers.
  // A cell enters at its fixed edge; a fold step takes any other. The cell's word passes a
  // mux and a four-level shifter from the DOUT register to stage 1.
  logic        fold_enter;
  logic [4:0]  sum_msb;
  logic        sum_small;
  logic [17:0] round_sum;
  logic [4:0]  round_exp;
  logic [15:0] round_mant;
  logic [31:0] result_st0;
  logic [31:0] result_st1;

  always_comb begin
    sum_msb = 5'd16;
    for (int i = 16; i < 32; i++) begin
      if (stage2_sum[i]) begin
        sum_msb = 5'(i);
      end
    end
  end

  assign sum_small = stage2_sum[31:16] == 16'd0;
  assign round_sum = {1'b0, stage3_shifted} + 18'd1;

  // ties away from zero: add half a unit at the kept LSB, a carry past 16 bits renormalises
  always_comb begin
    round_exp = stage3_exp;
    round_mant = stage3_shifted[15:0];
    if (!stage3_small) begin
      round_mant = round_sum[16:1];
      if (round_sum[17]) begin
        round_mant = 16'h8000;
        round_exp = stage3_exp + 5'd1;
      end
      if (round_exp > 5'd15) begin
        round_mant = 16'hFFFF;
        round_exp = 5'd15;
      end
    end
  end

  assign result_st0 = {stage3_prb_first, stage3_prb_last, stage3_vote, 1'b0};
  assign result_st1 = {stage3_count, round_exp[3:0], round_mant};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= cell_enter || fold_enter;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_enter) begin
      stage1_fold <= 1'b0;
      stage1_addr <= {cell_par, cell_label};
      stage1_base_st0 <= cell_new ? ST0_IDENTITY : st0_a_dout;
      stage1_base_count <= cell_new ? ST1_IDENTITY[31:20] : st1_a_dout[31:20];
      stage1_base_value <= float_value(cell_base_energy);
      stage1_add_st0 <= cell_word0;
      stage1_add_count <= 12'd1;
      stage1_add_value <= {15'd0, cell_energy};
    end else begin
      stage1_fold <= 1'b1;
      stage1_addr <= {engine_half, engine_merge_word[7:0]};
      stage1_base_st0 <= engine_st0_word;
      stage1_base_count <= engine_st1_word[31:20];
      stage1_base_value <= float_value(engine_st1_word[19:0]);
      stage1_add_st0 <= fold_st0;
      stage1_add_count <= fold_st1[31:20];
      stage1_add_value <= float_value(fold_st1[19:0]);
    end
    stage2_fold <= stage1_fold;
    stage2_addr <= stage1_addr;
    stage2_prb_first <= (stage1_base_st0[31:23] < stage1_add_st0[31:23]) ? stage1_base_st0[31:23]
                        : stage1_add_st0[31:23];
    stage2_prb_last <= (stage1_base_st0[22:14] > stage1_add_st0[22:14]) ? stage1_base_st0[22:14]
                       : stage1_add_st0[22:14];
    stage2_vote <= vote_merge(stage1_base_st0[13:11], stage1_base_st0[10:1], stage1_add_st0[13:11],
                              stage1_add_st0[10:1]);
    stage2_count <= stage1_base_count + stage1_add_count;
    stage2_sum <= {1'b0, stage1_base_value} + {1'b0, stage1_add_value};
    stage3_fold <= stage2_fold;
    stage3_addr <= stage2_addr;
    stage3_prb_first <= stage2_prb_first;
    stage3_prb_last <= stage2_prb_last;
    stage3_vote <= stage2_vote;
    stage3_count <= stage2_count;
    stage3_small <= sum_small;
    stage3_exp <= sum_small ? 5'd0 : sum_msb - 5'd15;
    stage3_shifted <= sum_small ? {1'b0, stage2_sum[15:0]} : 17'(stage2_sum >> (sum_msb - 5'd16));
  end

  // STATS PORT A: CELLS
  logic cell_write;

  assign cell_write = stage3_valid && !stage3_fold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_a_men <= 1'b0;
      stats_a_wen <= 1'b0;
      stats_a_ren <= 1'b0;
    end else begin
      stats_a_men <= (cell_read || cell_write) && !bist_en;
      stats_a_wen <= cell_write && !bist_en;
      stats_a_ren <= cell_read && !cell_write && !bist_en;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_write) begin
      stats_a_addr <= stage3_addr;
      st0_a_din <= result_st0;
      st1_a_din <= result_st1;
    end else if (cell_read) begin
      stats_a_addr <= {cell_par_delay[15], gw_cell_label[7:0]};
    end
  end

  // STATS PORT B: FOLD WRITES, THEN RECORD WINDOW AND ENGINE READS
  logic fold_write;
  logic stats_read_window;
  logic stats_read_engine;
  logic stats_read;

  assign fold_write = stage3_valid && stage3_fold;
  assign stats_read_window = !fold_write && window_stats_need;
  assign stats_read_engine = !fold_write && !window_stats_need && engine_stats_need;
  assign stats_read = stats_read_window || stats_read_engine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_b_men <= 1'b0;
      stats_b_wen <= 1'b0;
      stats_b_ren <= 1'b0;
      stats_flight <= 3'b000;
    end else begin
      stats_b_men <= (fold_write || stats_read) && !bist_en;
      stats_b_wen <= fold_write && !bist_en;
      stats_b_ren <= stats_read && !bist_en;
      stats_flight <= {stats_flight[1:0], stats_read && !bist_en};
    end
  end

  always_ff @(posedge clk) begin
    stats_flight_window <= {stats_flight_window[1:0], stats_read_window};
    if (fold_write) begin
      stats_b_addr <= stage3_addr;
      st0_b_din <= result_st0;
      st1_b_din <= result_st1;
    end else if (stats_read) begin
      stats_b_addr <= stats_read_window ? window_addr : engine_stats_addr;
    end
  end

  rgm_sram_2p_512x32 u_st0_mem (
    .clk(clk),
    .a_men(stats_a_men),
    .a_wen(stats_a_wen),
    .a_ren(stats_a_ren),
    .a_addr(stats_a_addr),
    .a_din(st0_a_din),
    .a_bm(32'hFFFF_FFFF),
    .a_dout(st0_a_dout),
    .b_men(stats_b_men),
    .b_wen(stats_b_wen),
    .b_ren(stats_b_ren),
    .b_addr(stats_b_addr),
    .b_din(st0_b_din),
    .b_bm(32'hFFFF_FFFF),
    .b_dout(st0_b_dout),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_all0(bist_all0[0]),
    .bist_all1(bist_all1[0])
  );

  rgm_sram_2p_512x32 u_st1_mem (
    .clk(clk),
    .a_men(stats_a_men),
    .a_wen(stats_a_wen),
    .a_ren(stats_a_ren),
    .a_addr(stats_a_addr),
    .a_din(st1_a_din),
    .a_bm(32'hFFFF_FFFF),
    .a_dout(st1_a_dout),
    .b_men(stats_b_men),
    .b_wen(stats_b_wen),
    .b_ren(stats_b_ren),
    .b_addr(stats_b_addr),
    .b_din(st1_b_din),
    .b_bm(32'hFFFF_FFFF),
    .b_dout(st1_b_dout),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_all0(bist_all0[1]),
    .bist_all1(bist_all1[1])
  );

  // MERGE TABLE REQUESTS
  // One request register towards the labeler; the record window goes first. A request
  // taken at edge e has its word on cl_mt_rdata in the cycle after edge e+2.
  logic merge_take;
  logic merge_take_window;
  logic merge_take_engine;
  logic window_merge_after;
  logic engine_merge_after;

  assign merge_take = cl_mt_req && cl_mt_grant;
  assign merge_take_window = merge_take && request_window;
  assign merge_take_engine = merge_take && !request_window;
  assign window_merge_after = window_merge_need && !merge_take_window;
  assign engine_merge_after = engine_merge_need && !merge_take_engine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_mt_req <= 1'b0;
      cl_mt_we <= 1'b0;
      request_window <= 1'b0;
      merge_flight <= 3'b000;
    end else begin
      cl_mt_req <= window_merge_after || engine_merge_after;
      cl_mt_we <= !window_merge_after && engine_merge_write;
      request_window <= window_merge_after;
      merge_flight <= {merge_flight[1:0], merge_take && !cl_mt_we};
    end
  end

  always_ff @(posedge clk) begin
    merge_flight_window <= {merge_flight_window[1:0], request_window};
    cl_mt_addr <= window_merge_after ? window_addr : engine_merge_addr;
    cl_mt_wdata <= engine_merge_wdata;
  end

  // CAPTURE OF READ WORDS
  logic merge_arrive_engine;
  logic merge_arrive_window;
  logic stats_arrive_engine;
  logic stats_arrive_window;

  assign merge_arrive_engine = merge_flight[2] && !merge_flight_window[2];
  assign merge_arrive_window = merge_flight[2] && merge_flight_window[2];
  assign stats_arrive_engine = stats_flight[2] && !stats_flight_window[2];
  assign stats_arrive_window = stats_flight[2] && stats_flight_window[2];

  always_ff @(posedge clk) begin
    if (merge_arrive_engine) begin
      engine_merge_word <= cl_mt_rdata;
    end
    if (merge_arrive_window) begin
      window_merge_word <= cl_mt_rdata;
    end
    if (stats_arrive_engine) begin
      engine_st0_word <= st0_b_dout;
      engine_st1_word <= st1_b_dout;
    end
    if (stats_arrive_window) begin
      window_st0_word <= st0_b_dout;
      window_st1_word <= st1_b_dout;
    end
  end

  // HALF EVENTS
  logic        start_half;
  logic        start_drop_queued;
  logic        start_drop_engine;
  logic        go_same_edge;
  logic        go_abandoned;
  logic        go_accept;
  logic [8:0]  go_records;
  logic [8:0]  queued_records;
  logic [9:0]  drop_add;
  logic        engine_busy;
  logic        engine_start;
  logic        engine_pick;
  logic [1:0]  half_cell_busy;
  logic        fold_finish;

  assign start_half = fe_slot_par;
  assign engine_busy = engine_state != ENGINE_IDLE;
  assign go_same_edge = lab_fold_go && fe_slot_start && lab_fold_half == start_half;
  assign go_abandoned = lab_fold_go && !go_same_edge && await_abandoned[lab_fold_half];
  assign go_accept = lab_fold_go && !go_same_edge && !go_abandoned;
  assign go_records = (lab_fold_count == 9'd0 && !lab_fold_ovf) ? 9'd1 : lab_fold_count + {8'd0, lab_fold_ovf};
  assign queued_records = (half_count[start_half] == 9'd0 && !half_ovf[start_half])
                          ? 9'd1 : half_count[start_half] + {8'd0, half_ovf[start_half]};
  assign start_drop_queued = fe_slot_start && fold_queued[start_half];
  assign start_drop_engine = fe_slot_start && engine_busy && engine_half == start_half;

  always_comb begin
    drop_add = 10'd0;
    if (go_same_edge || go_abandoned) begin
      drop_add = drop_add + {1'b0, go_records};
    end
    if (start_drop_queued) begin
      drop_add = drop_add + {1'b0, queued_records};
    end
    if (start_drop_engine) begin
      drop_add = drop_add + {1'b0, engine_left};
    end
  end

  // a half's fold waits until no cell of that half is still in the cell pipeline
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_cell_busy[h] = (cell_valid != 3'b000 && cell_par == 1'(h))
                          || (stage1_valid && !stage1_fold && stage1_addr[8] == 1'(h))
                          || (stage2_valid && !stage2_fold && stage2_addr[8] == 1'(h))
                          || (stage3_valid && !stage3_fold && stage3_addr[8] == 1'(h));
    end
  end

  assign engine_pick = !(fold_queued[0] && !half_cell_busy[0]);
  assign engine_start = !engine_busy && !fe_slot_start
                        && ((fold_queued[0] && !half_cell_busy[0]) || (fold_queued[1] && !half_cell_busy[1]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_state[0] <= HALF_EMPTY;
      half_state[1] <= HALF_EMPTY;
      half_ns[0] <= 6'd0;
      half_ns[1] <= 6'd0;
      half_mu <= 2'b00;
      half_err <= 2'b00;
      half_ovf <= 2'b00;
      half_count[0] <= 9'd0;
      half_count[1] <= 9'd0;
      fold_queued <= 2'b00;
      await_abandoned <= 2'b00;
      latch_delay <= 2'b00;
      latch_par <= 2'b00;
      drop_left <= 10'd0;
    end else begin
      drop_left <= drop_left - {9'd0, drop_left != 10'd0} + drop_add;

      // n_s and mu of the new slot are taken two cycles after its start
      latch_delay <= {latch_delay[0], fe_slot_start};
      latch_par <= {latch_par[0], start_half};
      if (latch_delay[1]) begin
        half_ns[latch_par[1]] <= slot_ns;
        half_mu[latch_par[1]] <= geom_mu;
      end

      if (go_abandoned) begin
        await_abandoned[lab_fold_half] <= 1'b0;
      end
      if (go_accept) begin
        half_state[lab_fold_half] <= HALF_FOLDING;
        half_count[lab_fold_half] <= lab_fold_count;
        half_ovf[lab_fold_half] <= lab_fold_ovf;
        half_err[lab_fold_half] <= lab_fold_err;
        fold_queued[lab_fold_half] <= 1'b1;
      end
      if (engine_start) begin
        fold_queued[engine_pick] <= 1'b0;
      end
      if (fold_finish) begin
        half_state[engine_half] <= HALF_READABLE;
      end

      if (fe_slot_start) begin
        half_state[start_half] <= HALF_FILLING;
        half_err[start_half] <= 1'b0;
        half_ovf[start_half] <= 1'b0;
        fold_queued[start_half] <= 1'b0;
        await_abandoned[start_half] <= half_state[start_half] == HALF_FILLING && !go_same_edge;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_dropped <= 1'b0;
    end else begin
      cl_dropped <= drop_left != 10'd0;
    end
  end

  assign cl_half_readable = {half_state[1] == HALF_READABLE, half_state[0] == HALF_READABLE};
  assign cl_half_ns = {half_ns[1], half_ns[0]};
  assign cl_half_mu = half_mu;
  assign cl_half_err = half_err;
  assign cl_half_ovf = half_ovf;

  // ENGINE
  // Fold: for each label x in increasing order read its merge word and statistics; a label
  // whose parent is not itself is merged into the root r (read r, combine, write r). Emit:
  // read each label again and send its record; label 255 last; EMPTY for a slot without cells.
  logic        engine_fetched;
  logic        engine_is_root;
  logic        engine_last_label;
  logic        output_free;
  logic        emit_load;
  logic        emit_last;
  logic        fold_pipe_busy;
  logic [7:0]  engine_next_label;
  logic [1:0]  emit_kind;
  logic [127:0] emit_beats;

  assign engine_fetched = engine_merge_done && engine_stats_done;
  assign engine_is_root = engine_merge_word[7:0] == engine_label;
  assign engine_last_label = {1'b0, engine_label} + 9'd1 >= engine_count;
  assign fold_pipe_busy = (stage1_valid && stage1_fold) || (stage2_valid && stage2_fold)
                          || (stage3_valid && stage3_fold);
  assign fold_enter = engine_state == ENGINE_FOLD_ROOT && engine_fetched && !cell_enter;
  assign output_free = !rec_valid || (rec_second && rec_ready);
  assign fold_finish = engine_state == ENGINE_FOLD_DRAIN && !fold_pipe_busy && !engine_merge_need
                       && !start_drop_engine;
  assign emit_last = engine_label == LABEL_OVF || engine_count == 9'd0
                     || (engine_last_label && !engine_ovf);
  assign engine_next_label = engine_last_label ? LABEL_OVF : engine_label + 8'd1;
  assign emit_kind = (engine_count == 9'd0 && !engine_ovf) ? KIND_EMPTY : engine_is_root ? KIND_USER : KIND_MAP;
  assign emit_load = engine_state == ENGINE_EMIT && output_free && !start_drop_engine
                     && (engine_fetched || emit_kind == KIND_EMPTY);
  assign emit_beats = record_beats(emit_kind, half_ns[engine_half], half_mu[engine_half], half_err[engine_half],
                                   half_ovf[engine_half], engine_label, engine_merge_word, engine_st0_word,
                                   engine_st1_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      engine_half <= 1'b0;
      engine_label <= 8'd0;
      engine_count <= 9'd0;
      engine_ovf <= 1'b0;
      engine_left <= 9'd0;
      engine_merge_need <= 1'b0;
      engine_merge_write <= 1'b0;
      engine_stats_need <= 1'b0;
      engine_merge_done <= 1'b0;
      engine_stats_done <= 1'b0;
      engine_merge_addr <= 9'd0;
      engine_stats_addr <= 9'd0;
    end else begin
      if (merge_take_engine) begin
        engine_merge_need <= 1'b0;
      end
      if (stats_read_engine) begin
        engine_stats_need <= 1'b0;
      end
      if (merge_arrive_engine) begin
        engine_merge_done <= 1'b1;
      end
      if (stats_arrive_engine) begin
        engine_stats_done <= 1'b1;
      end

      if (start_drop_engine) begin
        engine_state <= ENGINE_IDLE;
        engine_merge_need <= 1'b0;
        engine_stats_need <= 1'b0;
      end else begin
        case (engine_state)
          ENGINE_IDLE: begin
            if (engine_start) begin
              engine_half <= engine_pick;
              engine_label <= 8'd0;
              engine_count <= half_count[engine_pick];
              engine_ovf <= half_ovf[engine_pick];
              engine_left <= (half_count[engine_pick] == 9'd0 && !half_ovf[engine_pick])
                             ? 9'd1 : half_count[engine_pick] + {8'd0, half_ovf[engine_pick]};
              engine_state <= (half_count[engine_pick] == 9'd0) ? ENGINE_FOLD_DRAIN : ENGINE_FOLD_LABEL;
              if (half_count[engine_pick] != 9'd0) begin
                engine_merge_need <= 1'b1;
                engine_merge_write <= 1'b0;
                engine_merge_addr <= {engine_pick, 8'd0};
                engine_stats_need <= 1'b1;
                engine_stats_addr <= {engine_pick, 8'd0};
                engine_merge_done <= 1'b0;
                engine_stats_done <= 1'b0;
              end
            end
          end
          ENGINE_FOLD_LABEL: begin
            if (engine_fetched) begin
              engine_merge_done <= 1'b0;
              engine_stats_done <= 1'b0;
              if (engine_is_root) begin
                if (engine_last_label) begin
                  engine_state <= ENGINE_FOLD_DRAIN;
                end else begin
                  engine_label <= engine_label + 8'd1;
                  engine_merge_need <= 1'b1;
                  engine_merge_write <= 1'b0;
                  engine_merge_addr <= {engine_half, engine_label + 8'd1};
                  engine_stats_need <= 1'b1;
                  engine_stats_addr <= {engine_half, engine_label + 8'd1};
                end
              end else begin
                engine_state <= ENGINE_FOLD_ROOT;
                engine_merge_need <= 1'b1;
                engine_merge_write <= 1'b0;
                engine_merge_addr <= {engine_half, engine_merge_word[7:0]};
                engine_stats_need <= 1'b1;
                engine_stats_addr <= {engine_half, engine_merge_word[7:0]};
              end
            end
          end
          ENGINE_FOLD_ROOT: begin
            if (fold_enter) begin
              engine_state <= ENGINE_FOLD_WRITE;
              engine_merge_done <= 1'b0;
              engine_stats_done <= 1'b0;
              engine_merge_need <= 1'b1;
              engine_merge_write <= 1'b1;
              engine_merge_addr <= {engine_half, engine_merge_word[7:0]};
            end
          end
          ENGINE_FOLD_WRITE: begin
            // the merge word of the root is written before the next label's reads are asked
            if (merge_take_engine) begin
              if (engine_last_label) begin
                engine_state <= ENGINE_FOLD_DRAIN;
              end else begin
                engine_state <= ENGINE_FOLD_LABEL;
                engine_label <= engine_label + 8'd1;
                engine_merge_need <= 1'b1;
                engine_merge_write <= 1'b0;
                engine_merge_addr <= {engine_half, engine_label + 8'd1};
                engine_stats_need <= 1'b1;
                engine_stats_addr <= {engine_half, engine_label + 8'd1};
              end
            end
          end
          ENGINE_FOLD_DRAIN: begin
            if (fold_finish) begin
              engine_state <= ENGINE_EMIT;
              engine_label <= (engine_count == 9'd0) ? LABEL_OVF : 8'd0;
              engine_merge_done <= 1'b0;
              engine_stats_done <= 1'b0;
              if (engine_count != 9'd0 || engine_ovf) begin
                engine_merge_need <= 1'b1;
                engine_merge_write <= 1'b0;
                engine_merge_addr <= {engine_half, (engine_count == 9'd0) ? LABEL_OVF : 8'd0};
                engine_stats_need <= 1'b1;
                engine_stats_addr <= {engine_half, (engine_count == 9'd0) ? LABEL_OVF : 8'd0};
              end
            end
          end
          ENGINE_EMIT: begin
            if (emit_load) begin
              engine_left <= engine_left - 9'd1;
              engine_merge_done <= 1'b0;
              engine_stats_done <= 1'b0;
              if (emit_last) begin
                engine_state <= ENGINE_IDLE;
              end else begin
                engine_label <= engine_next_label;
                engine_merge_need <= 1'b1;
                engine_merge_write <= 1'b0;
                engine_merge_addr <= {engine_half, engine_next_label};
                engine_stats_need <= 1'b1;
                engine_stats_addr <= {engine_half, engine_next_label};
              end
            end
          end
          default: begin
            engine_state <= ENGINE_IDLE;
          end
        endcase
      end
    end
  end

  // label x's statistics and sym_last are kept while its root is read
  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_FOLD_LABEL && engine_fetched) begin
      fold_st0 <= engine_st0_word;
      fold_st1 <= engine_st1_word;
      fold_sym_last <= engine_merge_word[15:12];
    end
    // a root is the lowest label of its region, allocated at its first cell in raster order,
    // so its sym_first is already the region's minimum; only sym_last is merged
    if (fold_enter) begin
      engine_merge_wdata <= {(engine_merge_word[15:12] > fold_sym_last) ? engine_merge_word[15:12] : fold_sym_last,
                          engine_merge_word[11:0]};
    end
  end

  // RECORD OUTPUT
  // Both beats are assembled before the first is offered; a beat holds until accepted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
      rec_second <= 1'b0;
      rec_data <= 64'd0;
    end else begin
      if (emit_load) begin
        rec_valid <= 1'b1;
        rec_second <= 1'b0;
        rec_last <= 1'b0;
        rec_data <= emit_beats[127:64];
      end else if (rec_valid && rec_ready) begin
        if (rec_second) begin
          rec_valid <= 1'b0;
          rec_second <= 1'b0;
          rec_last <= 1'b0;
        end else begin
          rec_second <= 1'b1;
          rec_last <= rec_hold_last;
          rec_data <= rec_hold;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit_load) begin
      rec_hold <= emit_beats[63:0];
      rec_hold_last <= emit_last;
    end
  end

  // RECORD WINDOW
  // ERROR for a half that is empty, filling or folding; NONE for a label not used; otherwise
  // the label's record as sent, read through the same ports as the engine.
  logic        window_used;
  logic        window_readable;
  logic        window_lost;
  logic        window_fetched;
  logic        window_is_root;
  logic [127:0] window_beats;
  logic [63:0] window_beat_data;

  assign window_readable = half_state[rec_rd_half] == HALF_READABLE;
  assign window_used = rec_rd_label == LABEL_OVF ? half_ovf[rec_rd_half]
                       : {1'b0, rec_rd_label} < half_count[rec_rd_half];
  assign window_lost = fe_slot_start && start_half == window_half;
  assign window_fetched = window_merge_done && window_stats_done;
  assign window_is_root = window_merge_word[7:0] == window_label;
  assign window_beats = record_beats(window_is_root ? KIND_USER : KIND_MAP, half_ns[window_half],
                                     half_mu[window_half], half_err[window_half], half_ovf[window_half],
                                     window_label, window_merge_word, window_st0_word, window_st1_word);
  assign window_beat_data = window_beat ? window_beats[63:0] : window_beats[127:64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_busy <= 1'b0;
      window_merge_need <= 1'b0;
      window_stats_need <= 1'b0;
      window_merge_done <= 1'b0;
      window_stats_done <= 1'b0;
      rec_rd_done <= 1'b0;
      rec_rd_err <= 1'b0;
      rec_rd_data <= 32'd0;
    end else begin
      rec_rd_done <= 1'b0;
      if (merge_take_window) begin
        window_merge_need <= 1'b0;
      end
      if (stats_read_window) begin
        window_stats_need <= 1'b0;
      end
      if (merge_arrive_window) begin
        window_merge_done <= 1'b1;
      end
      if (stats_arrive_window) begin
        window_stats_done <= 1'b1;
      end
      if (!window_busy && rec_rd_en) begin
        if (!window_readable || (fe_slot_start && start_half == rec_rd_half)) begin
          rec_rd_done <= 1'b1;
          rec_rd_err <= 1'b1;
          rec_rd_data <= 32'd0;
        end else if (!window_used) begin
          rec_rd_done <= 1'b1;
          rec_rd_err <= 1'b0;
          rec_rd_data <= (!rec_rd_beat && rec_rd_word) ? {KIND_NONE, 30'd0} : 32'd0;
        end else begin
          window_busy <= 1'b1;
          window_merge_need <= 1'b1;
          window_stats_need <= 1'b1;
          window_merge_done <= 1'b0;
          window_stats_done <= 1'b0;
        end
      end else if (window_busy && (window_lost || window_fetched)) begin
        window_busy <= 1'b0;
        window_merge_need <= 1'b0;
        window_stats_need <= 1'b0;
        rec_rd_done <= 1'b1;
        rec_rd_err <= window_lost;
        rec_rd_data <= window_lost ? 32'd0 : (window_word ? window_beat_data[63:32] : window_beat_data[31:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!window_busy && rec_rd_en) begin
      window_half <= rec_rd_half;
      window_label <= rec_rd_label;
      window_beat <= rec_rd_beat;
      window_word <= rec_rd_word;
      window_addr <= {rec_rd_half, rec_rd_label};
    end
  end

  // ASSERTION ENABLE
  // The checks start at the first reset: from power-up until then the flip-flops may hold any state.
  logic checks_on = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end else begin
      checks_on <= checks_on;
    end
  end

  // SCHEDULE ASSERTIONS
  a_cell_spacing: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(gw_cell_valid && (cell_valid != 3'b000)));
  a_stats_a_one_use: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(cell_read && cell_write));
  a_window_one_read: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(rec_rd_en && window_busy));

endmodule
