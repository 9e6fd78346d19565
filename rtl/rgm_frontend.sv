// Input registers, stream tracking, PRB energy and candidate correlation.
module rgm_frontend #(
  parameter int N_CAND = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        re_valid,
  input  logic        re_sym_start,
  input  logic        re_slot_start,
  input  logic [15:0] re_a0_i,
  input  logic [15:0] re_a0_q,
  input  logic [15:0] re_a1_i,
  input  logic [15:0] re_a1_q,
  input  logic [8:0]  geom_nprb,
  input  logic [3:0]  cfg_dmrs_pos0,
  input  logic [3:0]  cfg_dmrs_pos1,
  input  logic [7:0]  cfg_corr_thr,
  input  logic [4:0]  cfg_energy_shift,
  input  logic        ref_ok,
  input  logic [63:0] ref_rd_data,
  output logic        ref_rd_en,
  output logic [10:0] ref_rd_addr,
  output logic        fe_slot_start,
  output logic        fe_slot_par,
  output logic        fe_slot_end,
  output logic        fe_sym_end,
  output logic        fe_marker_err,
  output logic        fe_prb_start,
  output logic [3:0]  fe_start_sym,
  output logic [8:0]  fe_start_prb,
  output logic        fe_prb_done,
  output logic [3:0]  fe_sym,
  output logic [8:0]  fe_prb,
  output logic [15:0] fe_energy,
  output logic        fe_dmrs,
  output logic        fe_last_in_symbol,
  output logic        fe_last_in_slot,
  output logic        fe_cand_valid,
  output logic [2:0]  fe_cand
);

  localparam int SQUARERS = (4 * N_CAND + 2) / 3;
  localparam int VALUES = 4 * N_CAND;
  localparam int HELD = VALUES - 2 * SQUARERS;
  localparam int HALF = (N_CAND + 1) / 2;
  localparam int LAST_WORD = rgm_pkg::REF_WORDS - 1;
  localparam logic [10:0] CAND_STRIDE = 11'(4 * rgm_pkg::REF_WORDS);
  localparam logic [10:0] SECOND_WORD_STEP = 11'(1 - (N_CAND - 1) * 4 * rgm_pkg::REF_WORDS);

  typedef enum logic [1:0] {
    PREFETCH_NONE,
    PREFETCH_RUN,
    PREFETCH_DONE
  } prefetch_state_t;

  // INPUT REGISTERS

  logic               in_valid;
  logic               in_sym;
  logic               in_slot;
  logic signed [15:0] in_i [2];
  logic signed [15:0] in_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sym <= 1'b0;
      in_slot <= 1'b0;
    end else begin
      in_valid <= re_valid;
      in_sym <= re_sym_start;
      in_slot <= re_slot_start;
    end
  end

  always_ff @(posedge clk) begin
    if (re_valid) begin
      in_i[0] <= re_a0_i;
      in_q[0] <= re_a0_q;
      in_i[1] <= re_a1_i;
      in_q[1] <= re_a1_q;
    end
  end

  // STREAM TRACKING

  logic       started;
  logic       slot_open;
  logic       sym_run;
  logic       dropping;
  logic [3:0] sym;
  logic [8:0] prb;
  logic [3:0] subcarrier;
  logic       slot_par;

  logic       el_slot;
  logic       el_sym;
  logic       el_plain;
  logic       sym_is_last;
  logic       new_symbol;
  logic       accept;
  logic       marker_error;
  logic       symbol_cut;
  logic       slot_cut;
  logic [3:0] pos_sym;
  logic [8:0] pos_prb;
  logic [3:0] pos_subcarrier;
  logic       prb_first;
  logic       prb_last;
  logic       symbol_done;
  logic       slot_done;

  assign el_slot = in_valid & in_sym & in_slot;
  assign el_sym = in_valid & in_sym & ~in_slot & started;
  assign el_plain = in_valid & ~in_sym & started;
  assign sym_is_last = sym == 4'd13;

  // a start that cuts symbol 13 short ends the slot and opens no symbol; later ones are dropped
  assign new_symbol = el_slot | (el_sym & (sym_run ? ~sym_is_last : (slot_open & ~dropping)));
  assign accept = new_symbol | (el_plain & sym_run);
  assign symbol_cut = (el_slot | el_sym) & started & sym_run;
  assign slot_cut = (el_slot & started & slot_open) | (el_sym & sym_run & sym_is_last);

  // one count per element, also when it breaks two rules
  assign marker_error = slot_cut | (el_sym & (sym_run | dropping | ~slot_open)) | (el_plain & ~sym_run & ~dropping);

  // Positions hold for accepted elements only. An accepted element with re_sym_start always
  // opens a symbol, so the marker register alone selects the first position.
  always_comb begin
    if (in_sym & in_slot) begin
      pos_sym = 4'd0;
    end else if (in_sym) begin
      pos_sym = sym + 4'd1;
    end else begin
      pos_sym = sym;
    end
  end

  assign prb_first = in_sym | (subcarrier == 4'd11);
  assign pos_subcarrier = prb_first ? 4'd0 : subcarrier + 4'd1;
  assign pos_prb = in_sym ? 9'd0 : (subcarrier == 4'd11 ? prb + 9'd1 : prb);
  assign prb_last = pos_subcarrier == 4'd11;
  assign symbol_done = prb_last & (pos_prb == geom_nprb - 9'd1);
  assign slot_done = symbol_done & (pos_sym == 4'd13);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      slot_open <= 1'b0;
      sym_run <= 1'b0;
      dropping <= 1'b0;
      slot_par <= 1'b0;
      sym <= 4'd0;
      prb <= 9'd0;
      subcarrier <= 4'd0;
    end else begin
      if (el_slot) begin
        started <= 1'b1;
        slot_open <= 1'b1;
        sym_run <= 1'b1;
        dropping <= 1'b0;
        slot_par <= started & ~slot_par;
      end else if (el_sym) begin
        if (sym_run & sym_is_last) begin
          slot_open <= 1'b0;
          sym_run <= 1'b0;
          dropping <= 1'b1;
        end else if (~sym_run & (dropping | ~slot_open)) begin
          dropping <= 1'b1;
        end else begin
          sym_run <= 1'b1;
        end
      end else if (accept & symbol_done) begin
        sym_run <= 1'b0;
        if (slot_done) begin
          slot_open <= 1'b0;
        end
      end

      if (accept) begin
        sym <= pos_sym;
        prb <= pos_prb;
        subcarrier <= pos_subcarrier;
      end
    end
  end

  // STREAM EVENTS

  logic [9:0] done_pipe;
  logic       ctx_last_symbol;
  logic       ctx_last_slot;
  logic       end_early;
  logic       end_given;

  // A slot marker one idle cycle or none after symbol 13 arrives while the slot's last PRB is
  // still in done_pipe[1:0]. The slot and symbol ends then go out with the marker's slot start,
  // as they do after two idle cycles, so that every unit closes the ended slot's half before the
  // new slot opens the other; the late end from done_pipe[2] is then left out.
  assign end_early = el_slot & ctx_last_slot & (done_pipe[0] | done_pipe[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_slot_start <= 1'b0;
      fe_prb_start <= 1'b0;
      fe_marker_err <= 1'b0;
      fe_sym_end <= 1'b0;
      fe_slot_end <= 1'b0;
      done_pipe <= '0;
      end_given <= 1'b0;
    end else begin
      fe_slot_start <= el_slot;
      fe_prb_start <= accept & prb_first;
      fe_marker_err <= marker_error;
      fe_sym_end <= symbol_cut | end_early | (done_pipe[2] & ctx_last_symbol & ~end_given);
      fe_slot_end <= slot_cut | end_early | (done_pipe[2] & ctx_last_slot & ~end_given);
      done_pipe <= {done_pipe[8:0], accept & prb_last};
      if (end_early) begin
        end_given <= 1'b1;
      end else if (done_pipe[2]) begin
        end_given <= 1'b0;
      end
    end
  end

  assign fe_slot_par = slot_par;
  assign fe_start_sym = sym;
  assign fe_start_prb = prb;
  assign fe_prb_done = done_pipe[3];
  assign fe_cand_valid = done_pipe[9];

  // PRB CONTEXT

  logic       ctx_corr;
  logic       ctx_ref_ok;
  logic [4:0] ctx_shift;
  logic [7:0] ctx_thr;
  logic       elem_corr;

  // configuration is read at the last element, before a following slot start can change it
  always_ff @(posedge clk) begin
    if (accept & prb_last) begin
      fe_sym <= pos_sym;
      fe_prb <= pos_prb;
      fe_dmrs <= (pos_sym == cfg_dmrs_pos0) | (pos_sym == cfg_dmrs_pos1);
      ctx_last_symbol <= symbol_done;
      ctx_last_slot <= slot_done;
      ctx_corr <= elem_corr;
      ctx_ref_ok <= ref_ok;
      ctx_shift <= cfg_energy_shift;
      ctx_thr <= cfg_corr_thr;
    end
  end

  assign fe_last_in_symbol = ctx_last_symbol;
  assign fe_last_in_slot = ctx_last_slot;

  // ENERGY

  logic [30:0] elem_square [4];
  logic [32:0] elem_energy;
  logic [35:0] prb_energy;
  logic [35:0] energy_shifted;
  logic [37:0] corr_limit;
  logic [1:0]  energy_valid;
  logic [1:0]  energy_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 2'b00;
    end else begin
      energy_valid <= {energy_valid[0], accept};
    end
  end

  always_ff @(posedge clk) begin
    energy_first <= {energy_first[0], prb_first};
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      elem_square[0] <= 31'(in_i[0] * in_i[0]);
      elem_square[1] <= 31'(in_q[0] * in_q[0]);
      elem_square[2] <= 31'(in_i[1] * in_i[1]);
      elem_square[3] <= 31'(in_q[1] * in_q[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (energy_valid[0]) begin
      elem_energy <= 33'(elem_square[0]) + 33'(elem_square[1]) + 33'(elem_square[2]) + 33'(elem_square[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (energy_valid[1]) begin
      prb_energy <= (energy_first[1] ? 36'd0 : prb_energy) + 36'(elem_energy);
    end
  end

  assign energy_shifted = prb_energy >> ctx_shift;

  always_ff @(posedge clk) begin
    if (done_pipe[2]) begin
      fe_energy <= (|energy_shifted[35:16]) ? 16'hFFFF : energy_shifted[15:0];
      corr_limit <= 38'(prb_energy[35:6]) * 38'(ctx_thr);
    end
  end

  // REFERENCE READ-AHEAD

  // A DMRS symbol's first two words are read when the symbol before it completes. Later words
  // are read as the pair index leaves each word. A symbol is correlated only when its first
  // element finds that read-ahead finished.
  prefetch_state_t prefetch_state;
  logic            prefetch_d;
  logic            sym_d;
  logic            sym_corr;
  logic [10:0]     pair;
  logic [10:0]     pair_used;
  logic            pair_step;
  logic [3:0]      next_sym;
  logic            next_pos0;
  logic            next_pos1;
  logic            prefetch_go;
  logic            cross_go;
  logic [5:0]      cross_word;
  logic [10:0]     job_base;
  logic            next_d;
  logic            job_go;
  logic            job_bank;

  assign next_sym = pos_sym + 4'd1;
  assign next_pos0 = next_sym == cfg_dmrs_pos0;
  assign next_pos1 = next_sym == cfg_dmrs_pos1;
  assign next_d = ~next_pos0;
  assign prefetch_go = accept & symbol_done & ~slot_done & (next_pos0 | next_pos1);

  assign elem_corr = new_symbol ? (~el_slot & (prefetch_state == PREFETCH_DONE)) : sym_corr;
  assign pair_step = accept & elem_corr & ~pos_subcarrier[0];
  assign pair_used = in_sym ? 11'd0 : pair;
  assign cross_word = pair_used[10:5] + 6'd2;
  assign cross_go = pair_step & (pair_used[4:0] == 5'd31) & (cross_word <= 6'(LAST_WORD));

  assign job_go = prefetch_go | cross_go;
  assign job_bank = prefetch_go ? 1'b0 : pair_used[5];

  always_comb begin
    if (prefetch_go) begin
      job_base = 11'(slot_par) * 11'd104 + 11'(next_d) * 11'd52;
    end else begin
      job_base = 11'(slot_par) * 11'd104 + 11'(sym_d) * 11'd52 + 11'(cross_word);
    end
  end

  logic            land_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_state <= PREFETCH_NONE;
      sym_corr <= 1'b0;
    end else begin
      if (in_valid & in_sym) begin
        prefetch_state <= PREFETCH_NONE;
      end else if (prefetch_go) begin
        prefetch_state <= PREFETCH_RUN;
      end else if (land_done & (prefetch_state == PREFETCH_RUN)) begin
        prefetch_state <= PREFETCH_DONE;
      end

      if (new_symbol) begin
        sym_corr <= elem_corr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_go) begin
      prefetch_d <= next_d;
    end
    if (new_symbol) begin
      sym_d <= prefetch_d;
    end
    if (pair_step) begin
      pair <= pair_used + 11'd1;
    end
  end

  // READ REQUESTS

  logic [2:0] request_cand;
  logic       request_bank;
  logic       request_prefetch;
  logic       request_second;
  logic       request_last;
  logic [2:0] land_valid;
  logic [2:0] land_cand [3];
  logic [2:0] land_bank;
  logic [2:0] land_last;

  assign request_last = request_prefetch & ~request_second & (request_cand == 3'(N_CAND - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_rd_en <= 1'b0;
      request_cand <= 3'd0;
      request_bank <= 1'b0;
      request_prefetch <= 1'b0;
      request_second <= 1'b0;
    end else if (job_go) begin
      ref_rd_en <= 1'b1;
      request_cand <= 3'd0;
      request_bank <= job_bank;
      request_prefetch <= prefetch_go;
      request_second <= prefetch_go;
    end else if (ref_rd_en) begin
      if (request_cand != 3'(N_CAND - 1)) begin
        request_cand <= request_cand + 3'd1;
      end else if (request_second) begin
        request_cand <= 3'd0;
        request_bank <= 1'b1;
        request_second <= 1'b0;
      end else begin
        ref_rd_en <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_go) begin
      ref_rd_addr <= job_base;
    end else if (ref_rd_en) begin
      if (request_cand != 3'(N_CAND - 1)) begin
        ref_rd_addr <= ref_rd_addr + CAND_STRIDE;
      end else begin
        ref_rd_addr <= ref_rd_addr + SECOND_WORD_STEP;
      end
    end
  end

  // a new job drops the words of the one it replaces
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_valid <= 3'b000;
      land_last <= 3'b000;
    end else if (job_go) begin
      land_valid <= 3'b000;
      land_last <= 3'b000;
    end else begin
      land_valid <= {land_valid[1:0], ref_rd_en};
      land_last <= {land_last[1:0], ref_rd_en & request_last};
    end
  end

  always_ff @(posedge clk) begin
    land_cand[0] <= request_cand;
    land_cand[1] <= land_cand[0];
    land_cand[2] <= land_cand[1];
    land_bank <= {land_bank[1:0], request_bank};
  end

  assign land_done = land_valid[2] & land_last[2];

  // REFERENCE BANKS

  // bank b of a candidate holds the word of the symbol's reference whose index has parity b
  logic [63:0] ref_bank [N_CAND][2];
  logic [1:0]  sign_ahead [N_CAND];
  logic [1:0]  sign [N_CAND];

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CAND; c++) begin
      if (land_valid[2] && land_cand[2] == 3'(c)) begin
        ref_bank[c][land_bank[2]] <= ref_rd_data;
      end
    end
  end

  // the pair of the next even element, looked up one cycle ahead
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CAND; c++) begin
      sign_ahead[c] <= ref_bank[c][pair[5]][{pair[4:0], 1'b0} +: 2];
    end
  end

  always_comb begin
    for (int c = 0; c < N_CAND; c++) begin
      sign[c] = in_sym ? ref_bank[c][0][1:0] : sign_ahead[c];
    end
  end

  // CORRELATION

  // value 4c + 2a + 0 is the real sum of candidate c and antenna a, 4c + 2a + 1 the imaginary one
  logic signed [20:0] corr_sum [VALUES];
  logic signed [20:0] iq_plus [2];
  logic signed [20:0] iq_minus [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      iq_plus[a] = 21'(in_i[a]) + 21'(in_q[a]);
      iq_minus[a] = 21'(in_i[a]) - 21'(in_q[a]);
    end
  end

  // y x conj(r) takes +-(I+Q) or +-(I-Q) on each part, chosen by the two reference bits
  logic [N_CAND-1:0] swap;
  logic [N_CAND-1:0] re_negate;
  logic [N_CAND-1:0] im_negate;

  always_comb begin
    for (int c = 0; c < N_CAND; c++) begin
      swap[c] = sign[c][0] ^ sign[c][1];
      re_negate[c] = sign[c][0];
      im_negate[c] = ~sign[c][1];
    end
  end

  always_ff @(posedge clk) begin
    if (pair_step) begin
      for (int c = 0; c < N_CAND; c++) begin
        for (int a = 0; a < 2; a++) begin
          corr_sum[4 * c + 2 * a] <= (prb_first ? 21'sd0 : corr_sum[4 * c + 2 * a])
                                   + ((swap[c] ? iq_minus[a] : iq_plus[a]) ^ {21{re_negate[c]}})
                                   + 21'(re_negate[c]);
          corr_sum[4 * c + 2 * a + 1] <= (prb_first ? 21'sd0 : corr_sum[4 * c + 2 * a + 1])
                                       + ((swap[c] ? iq_plus[a] : iq_minus[a]) ^ {21{im_negate[c]}})
                                       + 21'(im_negate[c]);
        end
      end
    end
  end

  // MAGNITUDE

  // Value q is squared by squarer q mod SQUARERS in pass q / SQUARERS. Passes 0 and 1 read the
  // sums while the next PRB's first even element has not yet replaced them; pass 2 reads a copy.
  logic               corr_done;
  logic [5:0]         mag_step;
  logic signed [15:0] square_in [SQUARERS];
  logic signed [15:0] held_value [HELD];
  logic [30:0]        square [SQUARERS];
  logic [33:0]        metric [N_CAND];

  assign corr_done = accept & elem_corr & prb_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_step <= '0;
    end else begin
      mag_step <= {mag_step[4:0], corr_done};
    end
  end

  for (genvar s = 0; s < SQUARERS; s++) begin : g_square
    logic signed [15:0] third_value;

    // squarers without a third value hold their operand in pass 2
    if (s < HELD) begin : g_held
      assign third_value = held_value[s];
    end else begin : g_idle
      assign third_value = square_in[s];
    end

    always_ff @(posedge clk) begin
      if (corr_done) begin
        square_in[s] <= corr_sum[s][20:5];
      end else if (mag_step[0]) begin
        square_in[s] <= corr_sum[SQUARERS + s][20:5];
      end else if (mag_step[1]) begin
        square_in[s] <= third_value;
      end
    end

    always_ff @(posedge clk) begin
      if (mag_step[0] | mag_step[1] | mag_step[2]) begin
        square[s] <= 31'(square_in[s] * square_in[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (corr_done) begin
      for (int h = 0; h < HELD; h++) begin
        held_value[h] <= corr_sum[2 * SQUARERS + h][20:5];
      end
    end
  end

  // A candidate whose four squares come in one pass takes their sum; one whose squares are
  // split between two passes adds the second part to the first.
  for (genvar c = 0; c < N_CAND; c++) begin : g_metric
    localparam int FIRST = 4 * c / SQUARERS;
    localparam int LAST = (4 * c + 3) / SQUARERS;
    logic [33:0] first_sum;
    logic [33:0] last_sum;

    always_comb begin
      first_sum = 34'd0;
      last_sum = 34'd0;
      for (int i = 0; i < 4; i++) begin
        if ((4 * c + i) / SQUARERS == FIRST) begin
          first_sum = first_sum + 34'(square[(4 * c + i) % SQUARERS]);
        end else begin
          last_sum = last_sum + 34'(square[(4 * c + i) % SQUARERS]);
        end
      end
    end

    if (FIRST == LAST) begin : g_whole
      always_ff @(posedge clk) begin
        if (mag_step[1 + FIRST]) begin
          metric[c] <= first_sum;
        end
      end
    end else begin : g_split
      always_ff @(posedge clk) begin
        if (mag_step[1 + FIRST]) begin
          metric[c] <= first_sum;
        end else if (mag_step[1 + LAST]) begin
          metric[c] <= metric[c] + last_sum;
        end
      end
    end
  end

  // BEST CANDIDATE

  logic [33:0] pair_metric [HALF];
  logic [2:0]  pair_index [HALF];
  logic [33:0] best_metric;
  logic [2:0]  best_index;
  logic [33:0] scan_metric;
  logic [2:0]  scan_index;
  logic        corr_pass;

  // a later candidate wins only when strictly larger, so ties go to the lowest index
  for (genvar h = 0; h < HALF; h++) begin : g_pair
    if (2 * h + 1 < N_CAND) begin : g_two
      always_ff @(posedge clk) begin
        if (mag_step[4]) begin
          if (metric[2 * h + 1] > metric[2 * h]) begin
            pair_metric[h] <= metric[2 * h + 1];
            pair_index[h] <= 3'(2 * h + 1);
          end else begin
            pair_metric[h] <= metric[2 * h];
            pair_index[h] <= 3'(2 * h);
          end
        end
      end
    end else begin : g_one
      always_ff @(posedge clk) begin
        if (mag_step[4]) begin
          pair_metric[h] <= metric[2 * h];
          pair_index[h] <= 3'(2 * h);
        end
      end
    end
  end

  always_comb begin
    scan_metric = pair_metric[0];
    scan_index = pair_index[0];
    for (int h = 1; h < HALF; h++) begin
      if (pair_metric[h] > scan_metric) begin
        scan_metric = pair_metric[h];
        scan_index = pair_index[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mag_step[5]) begin
      best_metric <= scan_metric;
      best_index <= scan_index;
    end
  end

  always_ff @(posedge clk) begin
    if (done_pipe[7]) begin
      corr_pass <= {best_metric, 8'd0} > {4'd0, corr_limit};
    end
    if (done_pipe[8]) begin
      fe_cand <= (ctx_corr & ctx_ref_ok & corr_pass) ? best_index : rgm_pkg::CAND_NONE;
    end
  end

endmodule
