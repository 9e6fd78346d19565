// Labels occupied cells as 4-connected regions through a union-find table in the merge table.
module rgm_labeler
  import rgm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_prb_start,
  input  logic [3:0]  fe_start_sym,
  input  logic [8:0]  fe_start_prb,
  input  logic        fe_slot_start,
  input  logic        fe_slot_par,
  input  logic        fe_slot_end,
  input  logic        fe_sym_end,
  input  logic        fe_marker_err,
  input  logic        gw_occ_valid,
  input  logic        gw_occ,
  input  logic        cl_mt_req,
  input  logic        cl_mt_we,
  input  logic [8:0]  cl_mt_addr,
  input  logic [15:0] cl_mt_wdata,
  output logic        lab_label_valid,
  output logic [8:0]  lab_label,
  output logic        lab_new,
  output logic        lab_find_err,
  output logic        lab_ovf,
  output logic        cl_mt_grant,
  output logic [15:0] cl_mt_rdata,
  output logic        lab_fold_go,
  output logic        lab_fold_half,
  output logic [8:0]  lab_fold_count,
  output logic        lab_fold_ovf,
  output logic        lab_fold_err,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic [1:0]  bist_all0,
  output logic [1:0]  bist_all1
);

  // Step values seen at the edges of the PRB schedule. A PRB's start is sampled at edge T;
  // the early context holds it from T to T+12 and the late context from T+12 to its writes.
  // A read issued at edge e is in the DOUT register after edge e+2 and is used at e+3.
  localparam logic [3:0] STEP_SLOT1 = 4'd2;
  localparam logic [3:0] STEP_SLOT2 = 4'd5;
  localparam logic [3:0] STEP_SLOT3 = 4'd8;
  localparam logic [3:0] STEP_HOP4_NEXT = 4'd10;
  localparam logic [3:0] STEP_HANDOVER = 4'd11;
  localparam logic [4:0] STEP_HOP5_NEXT = 5'd13;
  localparam logic [4:0] STEP_SLOT5 = 5'd14;
  localparam logic [4:0] STEP_OCC = 5'd15;
  localparam logic [4:0] STEP_WRITE_SOON = 5'd15;
  localparam logic [4:0] STEP_WRITE_NEXT = 5'd16;
  localparam logic [4:0] STEP_DECIDE = 5'd17;
  localparam logic [2:0] MODE_ROOT = 3'b001;
  localparam logic [2:0] MODE_FORWARD = 3'b010;
  localparam logic [2:0] MODE_READ = 3'b100;

  // MACRO PORTS
  logic        buffer_a_men;
  logic        buffer_a_ren;
  logic [8:0]  buffer_a_addr;
  logic [15:0] buffer_a_dout;
  logic        buffer_b_men;
  logic        buffer_b_wen;
  logic [8:0]  buffer_b_addr;
  logic [15:0] buffer_b_din;
  logic        buffer_b_loaded;
  logic        merge_a_men;
  logic        merge_a_wen;
  logic        merge_a_ren;
  logic [8:0]  merge_a_addr;
  logic [15:0] merge_a_din;
  logic [15:0] merge_a_bm;
  logic [15:0] merge_a_dout;
  logic        merge_b_men;
  logic        merge_b_wen;
  logic        merge_b_ren;
  logic [8:0]  merge_b_addr;
  logic [15:0] merge_b_din;
  logic [15:0] merge_b_bm;
  logic [15:0] merge_b_dout;

  // SLOT STATE
  logic        slot_active;
  logic        current_par;
  logic        pending_marker_error;
  logic [1:0]  fold_pending;
  logic [8:0]  next_label [2];
  logic [1:0]  overflow_used;
  logic [3:0]  overflow_last [2];
  logic [1:0]  slot_error;

  // SYMBOL EXTENT
  logic        track_valid;
  logic        track_par;
  logic [3:0]  track_sym;
  logic [8:0]  count_current;
  logic [8:0]  count_previous;

  // PREFETCH
  logic        prefetch_valid;
  logic [8:0]  prefetch_prb;
  logic        symbol_prefetch_pending;

  // EARLY CONTEXT
  logic        early_valid;
  logic [3:0]  early_step;
  logic        early_par;
  logic [3:0]  early_sym;
  logic [8:0]  early_prb;
  logic        early_chain;
  logic        early_fallback;
  logic        early_wait_buffer;
  logic        early_present;
  logic        early_search;
  logic        early_found;
  logic [7:0]  early_node;
  logic [2:0]  early_reads;
  logic [4:0]  early_read_age;
  logic [3:0]  early_root_last;

  // LATE CONTEXT
  logic        late_valid;
  logic [4:0]  late_step;
  logic        late_par;
  logic [3:0]  late_sym;
  logic [8:0]  late_prb;
  logic        late_present;
  logic        late_search;
  logic        late_found;
  logic [7:0]  late_node;
  logic [2:0]  late_reads;
  logic [4:0]  late_read_age;
  logic [3:0]  late_root_last;
  logic        late_complete;
  logic        late_occ;

  // WRITE STAGE
  logic        write_union;
  logic [7:0]  write_union_max;
  logic [7:0]  write_union_min;
  logic        write_symbol;
  logic        write_symbol_full;
  logic [7:0]  write_symbol_label;
  logic        write_buffer;
  logic [9:0]  write_buffer_word;

  // LEFT NEIGHBOUR AND LAST UNION
  logic        left_valid;
  logic        left_par;
  logic [3:0]  left_sym;
  logic [8:0]  left_prb;
  logic        left_occ;
  logic        left_overflow;
  logic [7:0]  left_label;
  logic        union_valid;
  logic        union_par;
  logic [7:0]  union_max;
  logic [7:0]  union_min;
  logic [4:0]  union_age;

  // FLATTENING
  logic [1:0]  flatten_pending;
  logic        flatten_run;
  logic        flatten_half;
  logic [8:0]  flatten_next;
  logic [8:0]  flatten_count;
  logic [2:0]  flatten_issued_valid;
  logic [7:0]  flatten_issued_label [3];
  logic [2:0]  flatten_read_valid;
  logic [7:0]  flatten_read_label [3];
  logic [7:0]  flatten_read_parent [3];
  logic [2:0]  flatten_read_mode [3];
  logic [7:0]  flatten_last_root;

  // START OF A PRB
  logic        merge_union_issue;
  logic        merge_symbol_issue;
  logic        start_sample;
  logic        start_chain;
  logic        start_use_prefetch;
  logic        start_new_symbol;
  logic        start_follows;
  logic [8:0]  count_current_now;
  logic [8:0]  count_previous_now;
  logic [8:0]  count_previous_start;
  logic        start_present;
  logic        start_issue;
  logic        buffer_write_issue;
  logic        write_matches_track;
  logic        write_matches_previous;
  logic [8:0]  write_count;

  assign start_sample = fe_prb_start;
  assign start_chain = fe_start_sym != 4'd0;
  assign start_use_prefetch = prefetch_valid && prefetch_prb == fe_start_prb;

  // symbol extent: PRBs of the previous symbol whose label buffer entry has been written
  assign write_count = late_prb + 9'd1;
  assign write_matches_track = track_valid && late_par == track_par && late_sym == track_sym;
  assign write_matches_previous = track_valid && late_par == track_par && late_sym + 4'd1 == track_sym;
  assign start_new_symbol = start_sample && (!track_valid || fe_slot_par != track_par || fe_start_sym != track_sym);
  assign start_follows = track_valid && fe_slot_par == track_par && fe_start_sym == track_sym + 4'd1;
  assign count_current_now = (buffer_write_issue && write_matches_track) ? write_count : count_current;

  always_comb begin
    count_previous_now = count_previous;
    if (buffer_write_issue && write_matches_previous) begin
      count_previous_now = write_count;
    end
    if (start_new_symbol) begin
      count_previous_now = start_follows ? count_current_now : 9'd0;
    end
  end

  // cell above from the prefetched label buffer word; a prefetched entry was written long
  // before, so the extent registers need no bypass of a write at this edge
  assign count_previous_start = start_new_symbol ? (start_follows ? count_current : 9'd0) : count_previous;
  assign start_present = buffer_a_dout[9] && !buffer_a_dout[8] && fe_start_prb < count_previous_start;
  assign start_issue = start_sample && start_chain && start_use_prefetch && start_present;

  // EARLY FIND
  logic        early_slot_edge;
  logic        early_buffer_edge;
  logic        early_hop_edge;
  logic [9:0]  buffer_word;
  logic        buffer_present;
  logic        early_issue_first;
  logic        early_hit;
  logic        early_issue_hop;
  logic        handover;
  logic        handover_hit;
  logic        handover_issue;
  logic        chain_a_issue;
  logic [8:0]  chain_a_addr;

  assign early_slot_edge = early_valid && !start_sample
                           && (early_step == STEP_SLOT1 || early_step == STEP_SLOT2 || early_step == STEP_SLOT3);
  assign early_buffer_edge = early_slot_edge && early_wait_buffer;
  assign early_hop_edge = early_slot_edge && early_search;

  // the last label buffer write is forwarded when its entry is the one read
  assign buffer_word = (buffer_b_loaded && buffer_b_addr == early_prb) ? buffer_b_din[9:0] : buffer_a_dout[9:0];
  assign buffer_present = buffer_word[9] && !buffer_word[8] && early_prb < count_previous;
  assign early_issue_first = early_buffer_edge && buffer_present;
  assign early_hit = merge_a_dout[7:0] == early_node;
  assign early_issue_hop = early_hop_edge && !early_hit;
  assign chain_a_issue = start_issue || early_issue_first || early_issue_hop;

  always_comb begin
    chain_a_addr = {early_par, merge_a_dout[7:0]};
    if (start_sample) begin
      chain_a_addr = {fe_slot_par, buffer_a_dout[7:0]};
    end else if (early_buffer_edge) begin
      chain_a_addr = {early_par, buffer_word[7:0]};
    end
  end

  assign handover = early_valid && early_step == STEP_HANDOVER;
  assign handover_hit = merge_a_dout[7:0] == early_node;
  assign handover_issue = handover && early_search && !handover_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      early_step <= 4'd0;
      early_wait_buffer <= 1'b0;
      early_present <= 1'b0;
      early_search <= 1'b0;
      early_found <= 1'b0;
    end else begin
      if (start_sample) begin
        early_valid <= 1'b1;
        early_step <= 4'd0;
        early_wait_buffer <= start_chain && !start_use_prefetch;
        early_present <= start_issue;
        early_search <= start_issue;
        early_found <= 1'b0;
      end else if (early_valid) begin
        early_step <= early_step + 4'd1;
        if (handover) begin
          early_valid <= 1'b0;
        end
        if (early_buffer_edge) begin
          early_wait_buffer <= 1'b0;
          early_present <= buffer_present;
          early_search <= buffer_present;
        end else if (early_hop_edge && early_hit) begin
          early_found <= 1'b1;
          early_search <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_sample) begin
      early_par <= fe_slot_par;
      early_sym <= fe_start_sym;
      early_prb <= fe_start_prb;
      early_chain <= start_chain;
      early_fallback <= start_chain && !start_use_prefetch;
      early_node <= buffer_a_dout[7:0];
      early_reads <= 3'd1;
      early_read_age <= 5'd0;
    end else begin
      early_read_age <= early_read_age + 5'd1;
      if (early_buffer_edge) begin
        early_node <= buffer_word[7:0];
        early_read_age <= 5'd0;
      end else if (early_hop_edge) begin
        if (early_hit) begin
          early_root_last <= merge_a_dout[15:12];
        end else begin
          early_node <= merge_a_dout[7:0];
          early_reads <= early_reads + 3'd1;
          early_read_age <= 5'd0;
        end
      end
    end
  end

  // LATE FIND
  logic        late_hop_edge;
  logic        late_hit;
  logic        late_issue_hop;
  logic        hop_b_issue;
  logic [8:0]  hop_b_addr;

  assign late_hop_edge = late_valid && late_step == STEP_SLOT5 && late_search;
  assign late_hit = merge_b_dout[7:0] == late_node;
  assign late_issue_hop = late_hop_edge && !late_hit;
  assign hop_b_issue = handover_issue || late_issue_hop;
  assign hop_b_addr = handover_issue ? {early_par, merge_a_dout[7:0]} : {late_par, merge_b_dout[7:0]};

  // DECISION
  logic        decide;
  logic        decide_complete;
  logic        up_found;
  logic [7:0]  up_root;
  logic [3:0]  up_root_last;
  logic        up_error;
  logic        up_stale;
  logic        up_ok;
  logic [7:0]  up_label;
  logic        left_ok;
  logic        label_from_left;
  logic        label_union;
  logic        label_from_up;
  logic        label_new_needed;
  logic        label_exhausted;
  logic        label_overflow;
  logic [7:0]  label_value;
  logic [7:0]  union_high;
  logic [7:0]  union_low;
  logic        up_symbol_move;
  logic        overflow_first;
  logic        overflow_move;

  assign decide = late_valid && late_step == STEP_DECIDE;
  assign decide_complete = decide && late_complete;
  assign up_found = late_found || (late_search && late_hit);
  assign up_root = late_node;
  assign up_root_last = late_found ? late_root_last : merge_b_dout[15:12];
  assign up_error = late_present && !up_found;

  // a root read before the previous PRB's union landed: that union's max now points at its min
  assign up_stale = union_valid && union_par == late_par && up_root == union_max && union_age <= late_read_age;
  assign up_ok = late_present && up_found;
  assign up_label = up_stale ? union_min : up_root;
  assign left_ok = left_valid && left_par == late_par && left_sym == late_sym && left_prb + 9'd1 == late_prb
                   && left_occ && !left_overflow;
  assign union_high = (left_label > up_label) ? left_label : up_label;
  assign union_low = (left_label > up_label) ? up_label : left_label;
  assign label_exhausted = next_label[late_par] == 9'd255;
  assign label_new_needed = !up_error && !left_ok && !up_ok;
  assign label_overflow = up_error || (label_new_needed && label_exhausted);
  assign label_union = !up_error && left_ok && up_ok && left_label != up_label;
  assign label_from_left = !up_error && left_ok && (!up_ok || left_label == up_label || left_label < up_label);
  assign label_from_up = !up_error && up_ok && !label_from_left;

  always_comb begin
    label_value = next_label[late_par][7:0];
    if (label_overflow) begin
      label_value = LABEL_OVF;
    end else if (label_from_left) begin
      label_value = left_label;
    end else if (label_from_up) begin
      label_value = up_label;
    end
  end

  // the root word read by the find gives sym_last; after a forwarded union it is not known
  assign up_symbol_move = label_from_up && (up_stale || up_root_last != late_sym);
  assign overflow_first = label_overflow && !overflow_used[late_par];
  assign overflow_move = label_overflow && overflow_used[late_par] && overflow_last[late_par] != late_sym;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
      late_step <= 5'd0;
      late_present <= 1'b0;
      late_search <= 1'b0;
      late_found <= 1'b0;
      late_complete <= 1'b0;
      write_union <= 1'b0;
      write_symbol <= 1'b0;
      write_buffer <= 1'b0;
    end else begin
      if (handover) begin
        late_valid <= 1'b1;
        late_step <= 5'd12;
        late_present <= early_present;
        late_search <= early_search && !handover_hit;
        late_found <= early_found || (early_search && handover_hit);
        late_complete <= 1'b0;
      end else if (late_valid) begin
        late_step <= late_step + 5'd1;
        if (late_hop_edge && late_hit) begin
          late_found <= 1'b1;
          late_search <= 1'b0;
        end
        if (late_step == STEP_OCC) begin
          late_complete <= gw_occ_valid;
        end
        if (decide) begin
          late_search <= 1'b0;
          write_union <= decide_complete && late_occ && label_union;
          write_symbol <= decide_complete && late_occ
                          && ((label_new_needed && !label_exhausted) || up_symbol_move
                              || overflow_first || overflow_move);
          write_buffer <= decide_complete;
          if (!decide_complete) begin
            late_valid <= 1'b0;
          end
        end else if (late_step > STEP_DECIDE) begin
          if (merge_union_issue) begin
            write_union <= 1'b0;
          end
          if (merge_symbol_issue) begin
            write_symbol <= 1'b0;
          end
          if (buffer_write_issue) begin
            write_buffer <= 1'b0;
            late_valid <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      late_par <= early_par;
      late_sym <= early_sym;
      late_prb <= early_prb;
      late_node <= handover_issue ? merge_a_dout[7:0] : early_node;
      late_reads <= handover_issue ? early_reads + 3'd1 : early_reads;
      late_read_age <= handover_issue ? 5'd0 : early_read_age + 5'd1;
      late_root_last <= (early_search && handover_hit) ? merge_a_dout[15:12] : early_root_last;
    end else begin
      late_read_age <= late_read_age + 5'd1;
      if (late_hop_edge) begin
        if (late_hit) begin
          late_root_last <= merge_b_dout[15:12];
        end else begin
          late_node <= merge_b_dout[7:0];
          late_reads <= late_reads + 3'd1;
          late_read_age <= 5'd0;
        end
      end
    end
    if (late_valid && late_step == STEP_OCC) begin
      late_occ <= gw_occ;
    end
    if (decide) begin
      write_union_max <= union_high;
      write_union_min <= union_low;
      write_symbol_full <= (label_new_needed && !label_exhausted) || overflow_first;
      write_symbol_label <= label_value;
      write_buffer_word <= late_occ ? {1'b1, label_overflow, label_value} : 10'd0;
    end
  end

  // OUTPUTS TO THE GRID WRITER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lab_label_valid <= 1'b0;
      lab_label <= 9'd0;
      lab_new <= 1'b0;
      lab_find_err <= 1'b0;
      lab_ovf <= 1'b0;
    end else begin
      lab_label_valid <= decide_complete;
      lab_label <= (decide_complete && late_occ) ? {label_overflow, label_value} : 9'd0;
      lab_new <= decide_complete && late_occ && ((label_new_needed && !label_exhausted) || overflow_first);
      lab_find_err <= decide_complete && late_occ && up_error;
      lab_ovf <= decide_complete && late_occ && label_overflow;
    end
  end

  // LEFT NEIGHBOUR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_valid <= 1'b0;
    end else if (decide_complete) begin
      left_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_complete) begin
      left_par <= late_par;
      left_sym <= late_sym;
      left_prb <= late_prb;
      left_occ <= late_occ;
      left_overflow <= label_overflow;
      left_label <= label_value;
    end
  end

  // WRITES OF A PRB
  // Port A carries the find reads and the PRB's writes; a find read has priority and a
  // write waits for the next free edge. The label buffer entry is written after the merge
  // words, so a find that sees the entry also sees the words.
  assign merge_union_issue = late_valid && late_step > STEP_DECIDE && write_union && !chain_a_issue;
  assign merge_symbol_issue = late_valid && late_step > STEP_DECIDE && write_symbol && !write_union && !chain_a_issue;
  assign buffer_write_issue = late_valid && late_step > STEP_DECIDE && write_buffer && !write_union && !write_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      union_valid <= 1'b0;
      union_age <= 5'd0;
    end else if (merge_union_issue) begin
      union_valid <= 1'b1;
      union_age <= 5'd0;
    end else if (union_age != 5'd31) begin
      union_age <= union_age + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_union_issue) begin
      union_par <= late_par;
      union_max <= write_union_max;
      union_min <= write_union_min;
    end
  end

  // SYMBOL EXTENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
      track_par <= 1'b0;
      track_sym <= 4'd0;
      count_current <= 9'd0;
      count_previous <= 9'd0;
    end else begin
      count_previous <= count_previous_now;
      if (start_new_symbol) begin
        track_valid <= 1'b1;
        track_par <= fe_slot_par;
        track_sym <= fe_start_sym;
        count_current <= 9'd0;
      end else begin
        count_current <= count_current_now;
      end
    end
  end

  // SLOT STATE
  logic        fold_ready [2];
  logic        fold_issue;
  logic        fold_issue_half;
  logic        abandon_issue;
  logic        new_half;

  assign new_half = fe_slot_par;
  assign abandon_issue = fe_slot_start && fold_pending[new_half];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      fold_ready[h] = fold_pending[h] && !flatten_pending[h] && !(flatten_run && flatten_half == 1'(h))
                      && !(early_valid && early_par == 1'(h)) && !(late_valid && late_par == 1'(h))
                      && !(fe_slot_start && new_half == 1'(h));
    end
  end

  assign fold_issue = !abandon_issue && (fold_ready[0] || fold_ready[1]);
  assign fold_issue_half = !fold_ready[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      current_par <= 1'b0;
      pending_marker_error <= 1'b0;
      fold_pending <= 2'b00;
      next_label[0] <= 9'd0;
      next_label[1] <= 9'd0;
      overflow_used <= 2'b00;
      overflow_last[0] <= 4'd0;
      overflow_last[1] <= 4'd0;
      slot_error <= 2'b00;
    end else begin
      if (decide_complete && late_occ) begin
        if (label_new_needed && !label_exhausted) begin
          next_label[late_par] <= next_label[late_par] + 9'd1;
        end
        if (label_overflow) begin
          overflow_used[late_par] <= 1'b1;
          overflow_last[late_par] <= late_sym;
        end
        if (up_error) begin
          slot_error[late_par] <= 1'b1;
        end
      end

      // a marker error belongs to the slot in progress, or to the next slot when none is
      if (fe_marker_err) begin
        if (slot_active) begin
          slot_error[current_par] <= 1'b1;
        end else if (!fe_slot_start) begin
          pending_marker_error <= 1'b1;
        end
      end

      if (fe_slot_end && slot_active) begin
        fold_pending[current_par] <= 1'b1;
        slot_active <= 1'b0;
      end

      if (fold_issue) begin
        fold_pending[fold_issue_half] <= 1'b0;
      end

      if (fe_slot_start) begin
        slot_active <= 1'b1;
        current_par <= new_half;
        fold_pending[new_half] <= 1'b0;
        next_label[new_half] <= 9'd0;
        overflow_used[new_half] <= 1'b0;
        slot_error[new_half] <= pending_marker_error || (fe_marker_err && !slot_active);
        pending_marker_error <= 1'b0;
      end
    end
  end

  // HAND-OVER TO THE CLUSTERER
  // A slot whose half is reused before its fold began is still handed over, so that the
  // clusterer counts its records as dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lab_fold_go <= 1'b0;
      lab_fold_half <= 1'b0;
      lab_fold_count <= 9'd0;
      lab_fold_ovf <= 1'b0;
      lab_fold_err <= 1'b0;
    end else begin
      lab_fold_go <= abandon_issue || fold_issue;
      if (abandon_issue) begin
        lab_fold_half <= new_half;
        lab_fold_count <= next_label[new_half];
        lab_fold_ovf <= overflow_used[new_half];
        lab_fold_err <= slot_error[new_half];
      end else if (fold_issue) begin
        lab_fold_half <= fold_issue_half;
        lab_fold_count <= next_label[fold_issue_half];
        lab_fold_ovf <= overflow_used[fold_issue_half];
        lab_fold_err <= slot_error[fold_issue_half];
      end
    end
  end

  // FLATTENING
  // One pass over a half's labels in increasing order, two cycles a label: read parent[x]
  // (F1), read parent[parent[x]] (F2), write parent[x] (F3, port B). It runs only while no
  // find reads port A, and stops when a find starts; an interrupted pass starts again.
  logic        flatten_choose;
  logic        flatten_start;
  logic        flatten_abort;
  logic        flatten_cancel;
  logic        flatten_a_clear_now;
  logic        flatten_a_clear_later;
  logic        flatten_issue;
  logic        flatten_read_edge;
  logic [7:0]  flatten_parent;
  logic [7:0]  flatten_read_x;
  logic [2:0]  flatten_mode;
  logic        flatten_second_issue;
  logic        flatten_write_edge;
  logic [7:0]  flatten_root;
  logic        flatten_write_issue;
  logic        flatten_busy;
  logic        flatten_done;
  logic        same_half_busy;

  assign flatten_choose = (flatten_pending[0] && fold_pending[0]) ? 1'b0
                          : (flatten_pending[1] && fold_pending[1]) ? 1'b1
                          : !flatten_pending[0];
  assign same_half_busy = (early_valid && early_par == flatten_choose) || (late_valid && late_par == flatten_choose);
  assign flatten_start = !flatten_run && (flatten_pending != 2'b00) && !start_sample && !bist_en
                         && !(early_valid && early_chain) && !same_half_busy
                         && !(fe_slot_start && new_half == flatten_choose);
  assign flatten_abort = flatten_run && start_sample && (start_chain || fe_slot_par == flatten_half);
  assign flatten_cancel = flatten_run && fe_slot_start && new_half == flatten_half;

  // port A free now and three edges on: no PRB write pending or due
  assign flatten_a_clear_now = !(late_valid && (write_union || write_symbol));
  assign flatten_a_clear_later = !(late_valid && (late_step == STEP_WRITE_SOON || late_step == STEP_WRITE_NEXT));
  assign flatten_issue = flatten_run && !flatten_abort && !flatten_cancel && !bist_en
                         && flatten_next != flatten_count && !(early_valid && early_chain)
                         && flatten_a_clear_now && flatten_a_clear_later
                         && !flatten_issued_valid[0] && !flatten_issued_valid[2];

  assign flatten_read_edge = flatten_issued_valid[2] && !flatten_abort && !flatten_cancel;
  assign flatten_parent = merge_a_dout[7:0];
  assign flatten_read_x = flatten_issued_label[2];

  always_comb begin
    flatten_mode = MODE_READ;
    if (flatten_parent == flatten_read_x) begin
      flatten_mode = MODE_ROOT;
    end else if (flatten_parent + 8'd1 == flatten_read_x) begin
      flatten_mode = MODE_FORWARD;
    end
  end

  // parent[x] = x-1 takes the root just found for x-1, whose write may not have landed
  assign flatten_second_issue = flatten_read_edge && flatten_mode == MODE_READ;
  assign flatten_write_edge = flatten_read_valid[2] && !flatten_abort && !flatten_cancel;

  always_comb begin
    flatten_root = merge_a_dout[7:0];
    if (flatten_read_mode[2] == MODE_ROOT) begin
      flatten_root = flatten_read_label[2];
    end else if (flatten_read_mode[2] == MODE_FORWARD) begin
      flatten_root = flatten_last_root;
    end
  end

  assign flatten_write_issue = flatten_write_edge && flatten_root != flatten_read_parent[2];
  assign flatten_busy = (flatten_issued_valid != 3'b000) || (flatten_read_valid != 3'b000);
  assign flatten_done = flatten_run && flatten_next == flatten_count && !flatten_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flatten_pending <= 2'b00;
      flatten_run <= 1'b0;
      flatten_half <= 1'b0;
      flatten_next <= 9'd0;
      flatten_count <= 9'd0;
      flatten_issued_valid <= 3'b000;
      flatten_read_valid <= 3'b000;
    end else begin
      flatten_issued_valid <= {flatten_issued_valid[1:0], flatten_issue};
      flatten_read_valid <= {flatten_read_valid[1] && !flatten_abort && !flatten_cancel,
                             flatten_read_valid[0] && !flatten_abort && !flatten_cancel,
                             flatten_read_edge};
      if (flatten_abort || flatten_cancel) begin
        flatten_issued_valid <= 3'b000;
      end
      if (flatten_issue) begin
        flatten_next <= flatten_next + 9'd1;
      end

      if (flatten_start) begin
        flatten_run <= 1'b1;
        flatten_half <= flatten_choose;
        flatten_next <= 9'd0;
        flatten_count <= next_label[flatten_choose];
        flatten_pending[flatten_choose] <= 1'b0;
      end else if (flatten_abort && !flatten_cancel) begin
        flatten_run <= 1'b0;
        flatten_pending[flatten_half] <= 1'b1;
      end else if (flatten_cancel || flatten_done) begin
        flatten_run <= 1'b0;
      end
      if ((fe_sym_end || fe_slot_end) && slot_active) begin
        flatten_pending[current_par] <= 1'b1;
      end
      if (fe_slot_start) begin
        flatten_pending[new_half] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    flatten_issued_label[0] <= flatten_next[7:0];
    flatten_issued_label[1] <= flatten_issued_label[0];
    flatten_issued_label[2] <= flatten_issued_label[1];
    flatten_read_label[0] <= flatten_read_x;
    flatten_read_label[1] <= flatten_read_label[0];
    flatten_read_label[2] <= flatten_read_label[1];
    flatten_read_parent[0] <= flatten_parent;
    flatten_read_parent[1] <= flatten_read_parent[0];
    flatten_read_parent[2] <= flatten_read_parent[1];
    flatten_read_mode[0] <= flatten_mode;
    flatten_read_mode[1] <= flatten_read_mode[0];
    flatten_read_mode[2] <= flatten_read_mode[1];
    if (flatten_write_edge) begin
      flatten_last_root <= flatten_root;
    end
  end

  // PREFETCH OF THE LABEL BUFFER
  // Each PRB of a symbol after the first reads the entry of the next PRB, and the end of a
  // symbol reads entry 0, so that a find can start at the PRB's first sampled edge.
  logic        buffer_fallback_read;
  logic        buffer_start_prefetch;
  logic        buffer_late_prefetch;
  logic        buffer_symbol_prefetch;
  logic [8:0]  buffer_read_addr;
  logic        buffer_read_want;
  logic        buffer_read_blocked;
  logic        buffer_read_issue;
  logic        buffer_prefetch_issue;

  assign buffer_fallback_read = start_sample && start_chain && !start_use_prefetch;
  assign buffer_start_prefetch = start_sample && start_chain && start_use_prefetch;
  assign buffer_late_prefetch = !start_sample && early_valid && early_step == 4'd0 && early_fallback;
  assign buffer_symbol_prefetch = !start_sample && symbol_prefetch_pending && !early_valid && !late_valid;

  always_comb begin
    buffer_read_addr = 9'd0;
    if (buffer_fallback_read) begin
      buffer_read_addr = fe_start_prb;
    end else if (buffer_start_prefetch) begin
      buffer_read_addr = fe_start_prb + 9'd1;
    end else if (buffer_late_prefetch) begin
      buffer_read_addr = early_prb + 9'd1;
    end
  end

  // never read and write one entry in one cycle
  assign buffer_read_want = buffer_fallback_read || buffer_start_prefetch || buffer_late_prefetch
                            || buffer_symbol_prefetch;
  assign buffer_read_blocked = buffer_write_issue && late_prb == buffer_read_addr;
  assign buffer_read_issue = buffer_read_want && !buffer_read_blocked && !bist_en;
  assign buffer_prefetch_issue = buffer_read_issue && !buffer_fallback_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
      prefetch_prb <= 9'd0;
      symbol_prefetch_pending <= 1'b0;
    end else begin
      if (buffer_prefetch_issue) begin
        prefetch_valid <= 1'b1;
        prefetch_prb <= buffer_read_addr;
      end else if (buffer_read_want || fe_sym_end || fe_slot_end || fe_slot_start || bist_en
                   || (buffer_write_issue && late_prb == prefetch_prb)) begin
        prefetch_valid <= 1'b0;
      end
      if (fe_sym_end && slot_active && !fe_slot_end) begin
        symbol_prefetch_pending <= 1'b1;
      end else if (buffer_symbol_prefetch || start_sample || fe_slot_start) begin
        symbol_prefetch_pending <= 1'b0;
      end
    end
  end

  // LABEL BUFFER PORTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_a_men <= 1'b0;
      buffer_a_ren <= 1'b0;
      buffer_b_men <= 1'b0;
      buffer_b_wen <= 1'b0;
      buffer_b_loaded <= 1'b0;
    end else begin
      buffer_a_men <= buffer_read_issue;
      buffer_a_ren <= buffer_read_issue;
      buffer_b_men <= buffer_write_issue && !bist_en;
      buffer_b_wen <= buffer_write_issue && !bist_en;
      if (buffer_write_issue) begin
        buffer_b_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_read_issue) begin
      buffer_a_addr <= buffer_read_addr;
    end
    if (buffer_write_issue) begin
      buffer_b_addr <= late_prb;
      buffer_b_din <= {6'd0, write_buffer_word};
    end
  end

  rgm_sram_2p_512x16 u_lbuf_mem (
    .clk(clk),
    .a_men(buffer_a_men),
    .a_wen(1'b0),
    .a_ren(buffer_a_ren),
    .a_addr(buffer_a_addr),
    .a_din(16'd0),
    .a_bm(16'd0),
    .a_dout(buffer_a_dout),
    .b_men(buffer_b_men),
    .b_wen(buffer_b_wen),
    .b_ren(1'b0),
    .b_addr(buffer_b_addr),
    .b_din(buffer_b_din),
    .b_bm(16'hFFFF),
    .b_dout(),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_all0(bist_all0[0]),
    .bist_all1(bist_all1[0])
  );

  // MERGE TABLE PORT A
  // Find reads, PRB writes, flattening reads, in that priority; the schedule keeps them apart.
  logic        merge_a_issue;
  logic        merge_a_write;
  logic [8:0]  merge_a_next_addr;
  logic [15:0] merge_a_next_din;
  logic [15:0] merge_a_next_bm;

  always_comb begin
    merge_a_issue = 1'b1;
    merge_a_write = 1'b0;
    merge_a_next_addr = chain_a_addr;
    merge_a_next_din = {8'd0, write_union_min};
    merge_a_next_bm = 16'h00FF;
    if (chain_a_issue) begin
      merge_a_next_addr = chain_a_addr;
    end else if (merge_union_issue) begin
      merge_a_write = 1'b1;
      merge_a_next_addr = {late_par, write_union_max};
    end else if (merge_symbol_issue) begin
      merge_a_write = 1'b1;
      merge_a_next_addr = {late_par, write_symbol_label};
      merge_a_next_din = {late_sym, late_sym, write_symbol_label};
      merge_a_next_bm = write_symbol_full ? 16'hFFFF : 16'hF000;
    end else if (flatten_second_issue) begin
      merge_a_next_addr = {flatten_half, flatten_parent};
    end else if (flatten_issue) begin
      merge_a_next_addr = {flatten_half, flatten_next[7:0]};
    end else begin
      merge_a_issue = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_a_men <= 1'b0;
      merge_a_wen <= 1'b0;
      merge_a_ren <= 1'b0;
    end else begin
      merge_a_men <= merge_a_issue && !bist_en;
      merge_a_wen <= merge_a_issue && merge_a_write && !bist_en;
      merge_a_ren <= merge_a_issue && !merge_a_write && !bist_en;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_a_issue) begin
      merge_a_addr <= merge_a_next_addr;
      merge_a_din <= merge_a_next_din;
      merge_a_bm <= merge_a_next_bm;
    end
  end

  // MERGE TABLE PORT B
  // Late find reads, flattening writes, then the clusterer. cl_mt_grant high in a cycle
  // means port B is free at the next edge: a request seen with it is taken at that edge,
  // and its read word is on cl_mt_rdata in the cycle after the second edge that follows.
  logic        merge_b_issue;
  logic        merge_b_write;
  logic        cluster_take;
  logic [8:0]  merge_b_next_addr;
  logic [15:0] merge_b_next_din;
  logic [15:0] merge_b_next_bm;
  logic        grant_next;

  assign cluster_take = cl_mt_req && cl_mt_grant;

  always_comb begin
    merge_b_issue = 1'b1;
    merge_b_write = 1'b0;
    merge_b_next_addr = hop_b_addr;
    merge_b_next_din = {8'd0, flatten_root};
    merge_b_next_bm = 16'h00FF;
    if (hop_b_issue) begin
      merge_b_next_addr = hop_b_addr;
    end else if (flatten_write_issue) begin
      merge_b_write = 1'b1;
      merge_b_next_addr = {flatten_half, flatten_read_label[2]};
    end else if (cluster_take) begin
      merge_b_write = cl_mt_we;
      merge_b_next_addr = cl_mt_addr;
      merge_b_next_din = cl_mt_wdata;
      merge_b_next_bm = 16'hFFFF;
    end else begin
      merge_b_issue = 1'b0;
    end
  end

  assign grant_next = !bist_en
                      && !(early_valid && early_search && early_step == STEP_HOP4_NEXT && !start_sample)
                      && !(late_valid && late_search && late_step == STEP_HOP5_NEXT)
                      && !(flatten_read_valid[1] && flatten_read_mode[1] != MODE_ROOT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_b_men <= 1'b0;
      merge_b_wen <= 1'b0;
      merge_b_ren <= 1'b0;
      cl_mt_grant <= 1'b0;
    end else begin
      merge_b_men <= merge_b_issue && !bist_en;
      merge_b_wen <= merge_b_issue && merge_b_write && !bist_en;
      merge_b_ren <= merge_b_issue && !merge_b_write && !bist_en;
      cl_mt_grant <= grant_next;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_b_issue) begin
      merge_b_addr <= merge_b_next_addr;
      merge_b_din <= merge_b_next_din;
      merge_b_bm <= merge_b_next_bm;
    end
  end

  assign cl_mt_rdata = merge_b_dout;

  rgm_sram_2p_512x16 u_merge_mem (
    .clk(clk),
    .a_men(merge_a_men),
    .a_wen(merge_a_wen),
    .a_ren(merge_a_ren),
    .a_addr(merge_a_addr),
    .a_din(merge_a_din),
    .a_bm(merge_a_bm),
    .a_dout(merge_a_dout),
    .b_men(merge_b_men),
    .b_wen(merge_b_wen),
    .b_ren(merge_b_ren),
    .b_addr(merge_b_addr),
    .b_din(merge_b_din),
    .b_bm(merge_b_bm),
    .b_dout(merge_b_dout),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_all0(bist_all0[1]),
    .bist_all1(bist_all1[1])
  );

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
  // The PRB schedule keeps the users of each port apart; these fire if it does not.
  a_port_a_chain_write: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(chain_a_issue && (flatten_issue || flatten_second_issue)));
  a_port_a_write_flatten: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !((merge_union_issue || merge_symbol_issue) && (flatten_issue || flatten_second_issue)));
  a_port_b_hop_flatten: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(hop_b_issue && (flatten_write_issue || cluster_take)));
  a_port_b_flatten_cluster: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(flatten_write_issue && cluster_take));
  a_late_free_at_handover: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(handover && late_valid));
  a_reads_bound: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(late_hop_edge && !late_hit && late_reads >= 3'd6));
  a_occ_timing: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(gw_occ_valid && !(late_valid && late_step == STEP_OCC)));

endmodule
