// Noise floor, occupancy, cell and tag assembly, and the grid store.
module rgm_gridwriter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  cfg_occ_thr,
  input  logic [15:0] cfg_nf_start,
  input  logic [15:0] cfg_nf_ceil,
  input  logic [3:0]  cfg_nf_alpha,
  input  logic [7:0]  cfg_nf_lock_syms,
  input  logic [15:0] cfg_nf_step,
  input  logic        fe_slot_start,
  input  logic        fe_slot_par,
  input  logic        fe_slot_end,
  input  logic        fe_sym_end,
  input  logic        fe_prb_done,
  input  logic [3:0]  fe_sym,
  input  logic [8:0]  fe_prb,
  input  logic [15:0] fe_energy,
  input  logic        fe_dmrs,
  input  logic        fe_cand_valid,
  input  logic [2:0]  fe_cand,
  input  logic        lab_label_valid,
  input  logic [8:0]  lab_label,
  input  logic        lab_new,
  input  logic        geom_mu,
  input  logic        ref_ok,
  input  logic        grid_rd_en,
  input  logic        grid_rd_bank,
  input  logic [11:0] grid_rd_index,
  output logic        gw_occ_valid,
  output logic        gw_occ,
  output logic        gw_cell_valid,
  output logic [8:0]  gw_cell_label,
  output logic        gw_cell_new,
  output logic [3:0]  gw_cell_sym,
  output logic [8:0]  gw_cell_prb,
  output logic [15:0] gw_cell_energy,
  output logic [2:0]  gw_cell_cand,
  output logic        gw_cell_dmrs,
  output logic        gw_tag_valid,
  output logic [3:0]  gw_tag_sym,
  output logic [8:0]  gw_tag_prb,
  output logic        gw_tag_occ,
  output logic [2:0]  gw_tag_cand,
  output logic [8:0]  gw_tag_label,
  output logic [15:0] gw_tag_energy,
  output logic        grid_rd_valid,
  output logic [31:0] grid_rd_data,
  output logic [1:0]  gw_bank_valid,
  output logic [15:0] gw_floor,
  output logic        gw_counts_valid,
  output logic [9:0]  gw_occ_dmrs,
  output logic [9:0]  gw_match_dmrs,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic [7:0]  bist_all0,
  output logic [7:0]  bist_all1
);

  import rgm_pkg::*;

  localparam int SYMBOLS = 14;

  // Two radix-4 digits of T = floor(sum / U): the remainder stays below U.
  function automatic logic [24:0] divide_step(input logic [8:0] remainder, input logic [15:0] quotient,
                                              input logic [8:0] divisor, input logic [10:0] divisor_triple);
    logic [10:0] trial;
    logic [11:0] less_one;
    logic [11:0] less_two;
    logic [11:0] less_three;
    logic [1:0]  digit;
    for (int i = 0; i < 2; i++) begin
      trial = {remainder, quotient[15:14]};
      less_one = {1'b0, trial} - {3'd0, divisor};
      less_two = {1'b0, trial} - {2'd0, divisor, 1'b0};
      less_three = {1'b0, trial} - {1'b0, divisor_triple};
      if (!less_three[11]) begin
        digit = 2'd3;
        remainder = less_three[8:0];
      end else if (!less_two[11]) begin
        digit = 2'd2;
        remainder = less_two[8:0];
      end else if (!less_one[11]) begin
        digit = 2'd1;
        remainder = less_one[8:0];
      end else begin
        digit = 2'd0;
        remainder = trial[8:0];
      end
      quotient = {quotient[13:0], digit};
    end
    return {remainder, quotient};
  endfunction

  // SLOT BEGIN

  // The slot's bank, mu, ref_ok and OCC_THR are taken four edges after
  // fe_slot_start, when the geometry and the configuration have settled. The
  // PRBs of a slot that a marker ended reach the hold registers at most two
  // edges after fe_slot_start, so they still see the old slot's values.
  logic [3:0]  begin_delay;
  logic [3:0]  begin_parity;
  logic        begin_now;
  logic        begin_bank;
  logic        fill_bank;
  logic [1:0]  bank_mu;
  logic [1:0]  bank_ref_ok;
  logic [1:0]  bank_filling;
  logic [7:0]  slot_occ_thr;
  logic        floor_loaded;

  assign begin_now = begin_delay[3];
  assign begin_bank = begin_parity[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      begin_delay <= 4'd0;
    end else begin
      begin_delay <= {begin_delay[2:0], fe_slot_start};
    end
  end

  always_ff @(posedge clk) begin
    begin_parity <= {begin_parity[2:0], fe_slot_par};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      bank_mu <= 2'd0;
      bank_ref_ok <= 2'd0;
      slot_occ_thr <= 8'd0;
    end else if (begin_now) begin
      fill_bank <= begin_bank;
      slot_occ_thr <= cfg_occ_thr;
      bank_mu[begin_bank] <= geom_mu;
      bank_ref_ok[begin_bank] <= ref_ok;
    end
  end

  // PRB HOLD

  // PRBs complete at least 12 edges apart, so one set of registers holds the
  // PRB from fe_prb_done until its cell is written.
  logic [6:0]  prb_stage;
  logic [3:0]  prb_sym;
  logic [8:0]  prb_index;
  logic [15:0] prb_energy;
  logic        prb_dmrs;
  logic        prb_bank;
  logic [8:0]  prb_label;
  logic        prb_new;
  logic [2:0]  prb_cand;
  logic [11:0] cell_index;
  logic        assemble;

  assign assemble = prb_stage[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prb_stage <= 7'd0;
    end else begin
      prb_stage <= {prb_stage[5:0], fe_prb_done};
    end
  end

  always_ff @(posedge clk) begin
    if (fe_prb_done) begin
      prb_sym <= fe_sym;
      prb_index <= fe_prb;
      prb_energy <= fe_energy;
      prb_dmrs <= fe_dmrs;
      prb_bank <= fill_bank;
    end
    if (lab_label_valid) begin
      prb_label <= lab_label;
      prb_new <= lab_new;
    end
    if (fe_cand_valid) begin
      prb_cand <= fe_cand;
    end
    if (prb_stage[0]) begin
      cell_index <= {prb_sym, 8'd0} + {4'd0, prb_sym, 4'd0} + {8'd0, prb_sym} + {3'd0, prb_index};
    end
  end

  // OCCUPANCY

  logic [15:0] floor_value;
  logic [19:0] threshold_low;
  logic [19:0] threshold_high;
  logic [23:0] occ_threshold;

  // OCC_THR x F in two stages, two edges behind F
  always_ff @(posedge clk) begin
    threshold_low <= slot_occ_thr[3:0] * floor_value;
    threshold_high <= slot_occ_thr[7:4] * floor_value;
    occ_threshold <= {4'd0, threshold_low} + {threshold_high, 4'd0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gw_occ_valid <= 1'b0;
      gw_occ <= 1'b0;
    end else begin
      gw_occ_valid <= prb_stage[0];
      if (prb_stage[0]) begin
        gw_occ <= {4'd0, prb_energy, 4'd0} > occ_threshold;
      end
    end
  end

  // FLOOR STATISTICS

  // Every symbol starts at PRB 0, so PRB 0 restarts the sums. 3U is counted
  // beside U, so that no adder lies before the divider.
  logic [24:0] unocc_sum;
  logic [8:0]  unocc_count;
  logic [10:0] unocc_triple;
  logic [15:0] energy_min;
  logic        symbol_has_prb;

  always_ff @(posedge clk) begin
    if (gw_occ_valid) begin
      if (prb_index == 9'd0) begin
        unocc_sum <= gw_occ ? 25'd0 : {9'd0, prb_energy};
        unocc_count <= gw_occ ? 9'd0 : 9'd1;
        unocc_triple <= gw_occ ? 11'd0 : 11'd3;
        energy_min <= prb_energy;
      end else begin
        if (!gw_occ) begin
          unocc_sum <= unocc_sum + {9'd0, prb_energy};
          unocc_count <= unocc_count + 9'd1;
          unocc_triple <= unocc_triple + 11'd3;
        end
        if (prb_energy < energy_min) begin
          energy_min <= prb_energy;
        end
      end
    end
  end

  // FLOOR UPDATE

  // fe_sym_end comes with the last PRB of a complete symbol, or up to two edges
  // before the last complete PRB of a symbol that a marker cut short, so the
  // sums are final five cycles after it. A cut symbol with a complete PRB
  // updates F too. The next symbol's first fe_prb_done can follow fe_sym_end by
  // 14 cycles, and its threshold is ready then: seven edges for the update
  // and two for the threshold.
  logic [4:0]         sym_end_delay;
  logic               update_go;
  logic [6:0]         update_stage;
  logic [3:0]         nf_alpha;
  logic [7:0]         nf_lock_syms;
  logic [15:0]        nf_step;
  logic [15:0]        nf_ceil;
  logic [8:0]         divide_remainder;
  logic [15:0]        divide_quotient;
  logic [24:0]        divide_next;
  logic               any_unoccupied;
  logic signed [17:0] floor_delta;
  logic signed [17:0] floor_difference;
  logic [16:0]        floor_locked;
  logic [16:0]        floor_stepped;
  logic [16:0]        floor_raw;
  logic [17:0]        floor_sum;
  logic [15:0]        floor_limited;
  logic [7:0]         busy_count;
  logic [8:0]         busy_increment;
  logic [7:0]         busy_next;

  assign update_go = sym_end_delay[4] && symbol_has_prb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_end_delay <= 5'd0;
      update_stage <= 7'd0;
      symbol_has_prb <= 1'b0;
    end else begin
      sym_end_delay <= {sym_end_delay[3:0], fe_sym_end};
      update_stage <= {update_stage[5:0], update_go};
      if (update_go) begin
        symbol_has_prb <= 1'b0;
      end else if (gw_occ_valid) begin
        symbol_has_prb <= 1'b1;
      end
    end
  end

  // the symbol's own configuration, before a slot start that cut it changes it
  always_ff @(posedge clk) begin
    if (fe_sym_end) begin
      nf_alpha <= cfg_nf_alpha;
      nf_lock_syms <= cfg_nf_lock_syms;
      nf_step <= cfg_nf_step;
      nf_ceil <= cfg_nf_ceil;
    end
  end

  // T < 2^16 because no PRB energy exceeds 65535, so the remainder starts from
  // the top nine bits of the sum.
  assign divide_next = update_go ? divide_step(unocc_sum[24:16], unocc_sum[15:0], unocc_count, unocc_triple)
                                 : divide_step(divide_remainder, divide_quotient, unocc_count, unocc_triple);
  assign floor_difference = {2'd0, divide_quotient} - {2'd0, floor_value};
  assign floor_stepped = {1'b0, floor_value} + {1'b0, nf_step};
  assign floor_sum = {2'd0, floor_value} + floor_delta;
  assign floor_limited = (floor_raw > {1'b0, nf_ceil}) ? nf_ceil : floor_raw[15:0];
  assign busy_increment = {1'b0, busy_count} + 9'd1;
  assign busy_next = busy_increment[8] ? 8'd255 : busy_increment[7:0];

  always_ff @(posedge clk) begin
    if (update_go || (update_stage[2:0] != 3'd0)) begin
      divide_remainder <= divide_next[24:16];
      divide_quotient <= divide_next[15:0];
    end
    if (update_go) begin
      any_unoccupied <= unocc_count != 9'd0;
    end

    // D >>> NF_ALPHA, and for a symbol without unoccupied PRBs min(F + NF_STEP, Emin)
    if (update_stage[3]) begin
      floor_delta <= floor_difference >>> nf_alpha;
      floor_locked <= (floor_stepped > {1'b0, energy_min}) ? {1'b0, energy_min} : floor_stepped;
    end

    if (update_stage[4]) begin
      if (any_unoccupied) begin
        if (!floor_delta[17] && (floor_delta[16:0] > {1'b0, nf_step})) begin
          floor_raw <= floor_stepped;
        end else begin
          floor_raw <= floor_sum[16:0];
        end
      end else if ((busy_next >= nf_lock_syms) && (floor_locked > {1'b0, floor_value})) begin
        floor_raw <= floor_locked;
      end else begin
        floor_raw <= {1'b0, floor_value};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_value <= 16'd0;
      floor_loaded <= 1'b0;
      busy_count <= 8'd0;
    end else begin
      if (!floor_loaded) begin
        floor_value <= cfg_nf_start;
        if (begin_now) begin
          floor_loaded <= 1'b1;
        end
      end
      if (update_stage[5]) begin
        floor_value <= (floor_limited == 16'd0) ? 16'd1 : floor_limited;
        busy_count <= any_unoccupied ? 8'd0 : busy_next;
      end
    end
  end

  assign gw_floor = floor_value;

  // CELL AND TAG

  logic [8:0]  cell_label;
  logic [31:0] cell_word;

  assign cell_label = gw_occ ? prb_label : 9'd0;
  assign cell_word = {gw_occ, prb_cand, cell_label, prb_energy, bank_mu[prb_bank],
                      bank_ref_ok[prb_bank], prb_dmrs};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gw_cell_valid <= 1'b0;
      gw_tag_valid <= 1'b0;
    end else begin
      gw_cell_valid <= assemble && gw_occ;
      gw_tag_valid <= assemble;
    end
  end

  // A cell leaves only when occupied, so it shares the tag's registers.
  assign gw_cell_label = gw_tag_label;
  assign gw_cell_sym = gw_tag_sym;
  assign gw_cell_prb = gw_tag_prb;
  assign gw_cell_energy = gw_tag_energy;
  assign gw_cell_cand = gw_tag_cand;

  always_ff @(posedge clk) begin
    if (assemble) begin
      gw_cell_new <= prb_new;
      gw_cell_dmrs <= prb_dmrs;
      gw_tag_sym <= prb_sym;
      gw_tag_prb <= prb_index;
      gw_tag_occ <= gw_occ;
      gw_tag_cand <= prb_cand;
      gw_tag_label <= cell_label;
      gw_tag_energy <= prb_energy;
    end
  end

  // SLOT COUNTS

  logic [9:0]  count_occ;
  logic [9:0]  count_match;
  logic        count_occ_add;
  logic        count_match_add;
  logic [10:0] end_delay;
  logic [10:0] end_parity;
  logic        end_now;
  logic        end_bank;
  logic        ending_bank;

  assign count_occ_add = assemble && gw_occ && prb_dmrs;
  assign count_match_add = count_occ_add && (prb_cand != CAND_NONE);
  assign end_now = end_delay[10];
  assign end_bank = end_parity[10];
  assign ending_bank = fe_slot_start ? !fe_slot_par : fe_slot_par;

  // Counts and bank leave 12 edges after fe_slot_end, after the slot's last
  // cell even when a marker ended the slot with PRBs still in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_delay <= 11'd0;
      count_occ <= 10'd0;
      count_match <= 10'd0;
      gw_counts_valid <= 1'b0;
      gw_occ_dmrs <= 10'd0;
      gw_match_dmrs <= 10'd0;
    end else begin
      end_delay <= {end_delay[9:0], fe_slot_end};
      gw_counts_valid <= end_now;
      if (end_now) begin
        gw_occ_dmrs <= count_occ;
        gw_match_dmrs <= count_match;
        count_occ <= {9'd0, count_occ_add};
        count_match <= {9'd0, count_match_add};
      end else begin
        count_occ <= count_occ + {9'd0, count_occ_add};
        count_match <= count_match + {9'd0, count_match_add};
      end
    end
  end

  always_ff @(posedge clk) begin
    end_parity <= {end_parity[9:0], ending_bank};
  end

  // BANK STATE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_filling <= 2'd0;
      gw_bank_valid <= 2'd0;
    end else begin
      if (fe_slot_end) begin
        bank_filling[ending_bank] <= 1'b0;
      end
      if (fe_slot_start) begin
        bank_filling[fe_slot_par] <= 1'b1;
        gw_bank_valid[fe_slot_par] <= 1'b0;
      end
      if (end_now && !bank_filling[end_bank]) begin
        gw_bank_valid[end_bank] <= 1'b1;
      end
    end
  end

  // CELLS WRITTEN

  // A marker can cut a symbol short, so each symbol keeps the number of its
  // PRBs written; every other cell of the bank reads as 0.
  logic [8:0]  symbol_count [2][SYMBOLS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SYMBOLS; s++) begin
      if (begin_now) begin
        symbol_count[begin_bank][s] <= 9'd0;
      end
      if (assemble && (prb_sym == 4'(s))) begin
        symbol_count[prb_bank][s] <= prb_index + 9'd1;
      end
    end
  end

  // GRID STORE PORTS

  logic [7:0]  mem_men;
  logic [1:0]  mem_wen;
  logic [1:0]  mem_ren;
  logic [8:0]  mem_addr [2];
  logic [31:0] mem_din;
  logic        mem_bm_low;
  logic        mem_bm_high;
  logic [63:0] mem_dout [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= 8'd0;
      mem_wen <= 2'd0;
      mem_ren <= 2'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (assemble && (prb_bank == 1'(b))) begin
          for (int c = 0; c < 4; c++) begin
            mem_men[4 * b + c] <= (cell_index[11:10] == 2'(c));
          end
          mem_wen[b] <= 1'b1;
          mem_ren[b] <= 1'b0;
        end else if (grid_rd_en && (grid_rd_bank == 1'(b))) begin
          for (int c = 0; c < 4; c++) begin
            mem_men[4 * b + c] <= (grid_rd_index[11:10] == 2'(c));
          end
          mem_wen[b] <= 1'b0;
          mem_ren[b] <= 1'b1;
        end else begin
          for (int c = 0; c < 4; c++) begin
            mem_men[4 * b + c] <= 1'b0;
          end
          mem_wen[b] <= 1'b0;
          mem_ren[b] <= 1'b0;
        end
      end
    end
  end

  // Only one bank is written at a time, so the banks share data and mask.
  always_ff @(posedge clk) begin
    if (assemble) begin
      mem_din <= cell_word;
      mem_bm_low <= !cell_index[0];
      mem_bm_high <= cell_index[0];
    end
    for (int b = 0; b < 2; b++) begin
      if (assemble && (prb_bank == 1'(b))) begin
        mem_addr[b] <= cell_index[9:1];
      end else if (grid_rd_en && (grid_rd_bank == 1'(b))) begin
        mem_addr[b] <= grid_rd_index[9:1];
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_grid
    rgm_sram_1p_512x64 u_mem (
      .clk(clk),
      .men(mem_men[b]),
      .wen(mem_wen[b / 4]),
      .ren(mem_ren[b / 4]),
      .addr(mem_addr[b / 4]),
      .din({mem_din, mem_din}),
      .bm({{32{mem_bm_high}}, {32{mem_bm_low}}}),
      .dout(mem_dout[b]),
      .bist_en(bist_en),
      .bist_we(bist_we),
      .bist_re(bist_re),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_all0(bist_all0[b]),
      .bist_all1(bist_all1[b])
    );
  end

  // GRID READ

  logic        read_stage1;
  logic        read_bank1;
  logic [11:0] read_index1;
  logic        read_stage2;
  logic        read_bank2;
  logic [1:0]  read_column2;
  logic        read_half2;
  logic [11:0] read_index2;
  logic [SYMBOLS-1:0] read_symbol2;
  logic        read_stage3;
  logic [2:0]  read_macro3;
  logic        read_half3;
  logic        read_written3;
  logic [SYMBOLS:0] symbol_above;
  logic [11:0] symbol_base;
  logic [8:0]  symbol_written;
  logic [11:0] read_offset;
  logic [63:0] read_word;

  // symbol_above[s]: the index lies at or beyond the start of symbol s
  always_comb begin
    for (int s = 0; s <= SYMBOLS; s++) begin
      symbol_above[s] = read_index1 >= 12'(s * GRID_STRIDE);
    end
  end

  always_comb begin
    symbol_base = 12'd0;
    symbol_written = 9'd0;
    for (int s = 0; s < SYMBOLS; s++) begin
      symbol_base = symbol_base | (read_symbol2[s] ? 12'(s * GRID_STRIDE) : 12'd0);
      symbol_written = symbol_written | (read_symbol2[s] ? symbol_count[read_bank2][s] : 9'd0);
    end
  end

  assign read_offset = read_index2 - symbol_base;
  assign read_word = mem_dout[read_macro3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_stage3 <= 1'b0;
      grid_rd_valid <= 1'b0;
    end else begin
      read_stage1 <= grid_rd_en;
      read_stage2 <= read_stage1;
      read_stage3 <= read_stage2;
      grid_rd_valid <= read_stage3;
    end
  end

  always_ff @(posedge clk) begin
    read_bank1 <= grid_rd_bank;
    read_index1 <= grid_rd_index;
    read_bank2 <= read_bank1;
    read_column2 <= read_index1[11:10];
    read_half2 <= read_index1[0];
    read_index2 <= read_index1;
    for (int s = 0; s < SYMBOLS; s++) begin
      read_symbol2[s] <= symbol_above[s] && !symbol_above[s + 1];
    end
    read_macro3 <= {read_bank2, read_column2};
    read_half3 <= read_half2;
    read_written3 <= read_offset < {3'd0, symbol_written};
    if (read_stage3) begin
      grid_rd_data <= read_written3 ? (read_half3 ? read_word[63:32] : read_word[31:0]) : 32'd0;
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

  // CONTRACT CHECKS

  // PRBs at least 12 edges apart, and none decided before the floor and its threshold are new
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) fe_prb_done |-> (prb_stage[5:0] == 6'd0));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) fe_prb_done |-> !(update_go || (update_stage != 7'd0)));

  // label at k+9 for an occupied PRB and candidate at k+10 for every PRB
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (prb_stage[4] && gw_occ) |-> lab_label_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) prb_stage[5] |-> fe_cand_valid);

  // a grid read never meets a cell write in one bank
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(assemble && grid_rd_en && (grid_rd_bank == prb_bank)));

endmodule
