// Slot numbering, slot timer, numerology tracker and switch control.
module rgm_numerology (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [8:0] cfg_nprb30,
  input  logic [8:0] cfg_nprb60,
  input  logic [3:0] cfg_num_m,
  input  logic [3:0] cfg_num_k,
  input  logic [7:0] cfg_share_hi,
  input  logic [7:0] cfg_share_lo,
  input  logic [7:0] cfg_occ_tol,
  input  logic [7:0] cfg_num_timeout,
  input  logic [5:0] cfg_slot_set,
  input  logic       cfg_slot_load,
  input  logic [16:0] cfg_slot_len,
  input  logic       cfg_override,
  input  logic       cfg_override_mu,
  input  logic       cfg_apply,
  input  logic       cfg_track_clear,
  input  logic       fe_slot_start,
  input  logic       fe_slot_end,
  input  logic       fe_marker_err,
  input  logic       lab_find_err,
  input  logic       gw_counts_valid,
  input  logic [9:0] gw_occ_dmrs,
  input  logic [9:0] gw_match_dmrs,
  output logic       geom_mu,
  output logic [8:0] geom_nprb,
  output logic [5:0] slot_ns,
  output logic [5:0] next_ns,
  output logic       nsb_mu,
  output logic       nsb_switch,
  output logic [1:0] num_state,
  output logic [9:0] num_occ,
  output logic [9:0] num_match
);

  typedef enum logic [1:0] {
    UNARMED = 2'd0,
    ARMED = 2'd1,
    PROBATION = 2'd2
  } track_state_t;

  typedef enum logic [1:0] {
    SWITCH_IDLE = 2'd0,
    SWITCH_PENDING = 2'd1,
    SWITCH_SIGNALLED = 2'd2
  } switch_state_t;

  // SLOT NUMBER ARITHMETIC

  // (n_s + 1) mod the slots of a frame, also for a loaded value beyond the frame
  function automatic logic [5:0] ns_increment(input logic [5:0] ns, input logic mu);
    logic [6:0] step;
    logic [6:0] frame;
    step = {1'b0, ns} + 7'd1;
    frame = mu ? 7'd40 : 7'd20;
    for (int i = 0; i < 3; i++) begin
      if (step >= frame) begin
        step = step - frame;
      end
    end
    return step[5:0];
  endfunction

  // n_s of the slot after the geometry change, from the n_s x of the slot before it
  function automatic logic [5:0] ns_convert(input logic [5:0] ns, input logic mu);
    logic [5:0] step;
    step = ns_increment(ns, mu);
    return mu ? {1'b0, step[5:1]} : {step[4:0], 1'b0};
  endfunction

  logic          started;
  switch_state_t switch_state;
  switch_state_t switch_next;
  logic          geom_mu_next;
  logic          nsb_mu_next;
  logic          nsb_pulse;
  logic [1:0]    start_delay;
  logic          load_now;
  logic [5:0]    ns_held;
  logic [5:0]    ns_step;
  logic [5:0]    ns_next;
  logic          override_decide;
  logic          track_decide;
  logic          decide;

  logic [17:0]   slot_limit;
  logic [17:0]   slot_back;
  logic [17:0]   slot_timer;
  logic          timer_due;
  logic          timer_expired;
  logic [17:0]   limit_30khz;
  logic [17:0]   limit_sum;
  logic [17:0]   limit_now;
  logic [17:0]   back_now;

  logic          slot_open;
  logic          slot_error;
  logic          error_carry;
  logic          ended_error;
  logic          counts_pending;

  track_state_t  track_state;
  track_state_t  track_next;
  logic [3:0]    run_count;
  logic [3:0]    run_next;
  logic [4:0]    run_increment;
  logic [7:0]    timeout_count;
  logic [7:0]    timeout_next;
  logic [8:0]    timeout_increment;
  logic [9:0]    mean;
  logic [9:0]    mean_next;

  logic [1:0]    measure_phase;
  logic [2:0]    measure_bit;
  logic          measure_ready;
  logic          measure_eligible;
  logic [17:0]   product;
  logic [7:0]    product_factor;
  logic [9:0]    product_operand;
  logic [9:0]    mean_distance;
  logic          slot_matched;
  logic          share_low;
  logic          occ_held;
  logic          update_now;
  logic [9:0]    mean_step;
  logic signed [10:0] occ_signed;
  logic signed [10:0] mean_signed;
  logic signed [10:0] mean_difference;
  logic signed [10:0] mean_increment;
  logic [3:0]    end_num_m;
  logic [3:0]    end_num_k;
  logic [7:0]    end_share_hi;
  logic [7:0]    end_share_lo;
  logic [7:0]    end_occ_tol;
  logic [7:0]    end_num_timeout;
  logic          end_override;
  logic          measuring;
  logic          clear_owed;
  logic          clear_now;

  // SLOT TIMER

  // The timer holds the edges since the marker's input-register edge, which is
  // one edge before fe_slot_start, so it restarts at 2. timer_due is the
  // compare for the next edge, made a cycle early from limit - 2, so that no
  // compare lies before the timer's adders; a limit below 3 is outside the
  // register's range. The limit takes two edges after a change of SLOT_LEN
  // or mu, long before it can be reached.
  assign limit_30khz = {1'b0, cfg_slot_len} + {2'b0, cfg_slot_len[16:1]};
  assign limit_now = geom_mu ? {1'b0, limit_sum[17:1]} : limit_sum;
  assign back_now = geom_mu ? {2'b0, cfg_slot_len[16:1]} : {1'b0, cfg_slot_len};

  always_ff @(posedge clk) begin
    limit_sum <= limit_30khz;
    slot_limit <= limit_now - 18'd2;
    slot_back <= back_now - 18'd1;
  end

  assign timer_expired = started && !fe_slot_start && timer_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_timer <= 18'd0;
      timer_due <= 1'b0;
    end else if (fe_slot_start) begin
      slot_timer <= 18'd2;
      timer_due <= 1'b0;
    end else if (timer_expired) begin
      slot_timer <= slot_timer - slot_back;
      timer_due <= 1'b0;
    end else if (started) begin
      slot_timer <= slot_timer + 18'd1;
      timer_due <= slot_timer >= slot_limit;
    end
  end

  // SWITCH DECISION

  assign override_decide = fe_slot_end && cfg_override && (geom_mu != cfg_override_mu)
                           && (switch_state == SWITCH_IDLE);
  assign decide = override_decide || track_decide;

  // SLOT START

  // The AHB unit applies a commit, with its SLOT_SET load, in the second cycle
  // after fe_slot_start. The Gold generator and the clusterer take next_ns and
  // slot_ns in that cycle, so a load reaches them there through a bypass, and
  // the odd-slot test of a pending switch is made there on the loaded n_s.
  assign load_now = cfg_apply && cfg_slot_load;
  assign slot_ns = load_now ? cfg_slot_set : ns_held;
  assign ns_step = ns_increment(ns_held, geom_mu);
  assign nsb_pulse = start_delay[1] && (switch_state == SWITCH_PENDING) && (!geom_mu || slot_ns[0]);

  always_comb begin
    if ((switch_state == SWITCH_SIGNALLED) || nsb_pulse) begin
      next_ns = ns_convert(slot_ns, geom_mu);
    end else begin
      next_ns = ns_increment(slot_ns, geom_mu);
    end
  end

  always_comb begin
    switch_next = switch_state;
    geom_mu_next = geom_mu;
    nsb_mu_next = nsb_mu;
    ns_next = ns_held;

    if (decide && (switch_state == SWITCH_IDLE)) begin
      switch_next = SWITCH_PENDING;
    end
    if (nsb_pulse) begin
      switch_next = SWITCH_SIGNALLED;
      nsb_mu_next = !geom_mu;
    end

    if (fe_slot_start) begin
      if (!started) begin
        ns_next = 6'd0;
      end else if (switch_state == SWITCH_SIGNALLED) begin
        geom_mu_next = nsb_mu;
        ns_next = ns_convert(ns_held, geom_mu);
        switch_next = SWITCH_IDLE;
      end else begin
        ns_next = ns_step;
      end
    end else if (timer_expired) begin
      ns_next = ns_step;
    end

    if (load_now) begin
      ns_next = cfg_slot_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      start_delay <= 2'd0;
      switch_state <= SWITCH_IDLE;
      geom_mu <= 1'b0;
      nsb_mu <= 1'b0;
      nsb_switch <= 1'b0;
      ns_held <= 6'd0;
    end else begin
      started <= started || fe_slot_start;
      start_delay <= {start_delay[0], fe_slot_start};
      switch_state <= switch_next;
      geom_mu <= geom_mu_next;
      nsb_mu <= nsb_mu_next;
      nsb_switch <= nsb_pulse;
      ns_held <= ns_next;
    end
  end

  // GEOMETRY

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geom_nprb <= 9'd0;
    end else begin
      geom_nprb <= geom_mu ? cfg_nprb60 : cfg_nprb30;
    end
  end

  // SLOT ERROR FLAGS

  // A marker error on the edge of fe_slot_end belongs to the ending slot, one
  // between a slot end and the next slot start to the next slot. A find error
  // belongs to the ended slot until its counts have arrived, since labels
  // lag the PRBs by several cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open <= 1'b0;
      slot_error <= 1'b0;
      error_carry <= 1'b0;
      ended_error <= 1'b0;
      counts_pending <= 1'b0;
    end else begin
      if (fe_slot_start) begin
        slot_open <= 1'b1;
      end else if (fe_slot_end) begin
        slot_open <= 1'b0;
      end

      if (fe_slot_start) begin
        error_carry <= 1'b0;
      end else if (fe_marker_err && !slot_open && !fe_slot_end) begin
        error_carry <= 1'b1;
      end

      if (fe_slot_start) begin
        slot_error <= error_carry;
      end else if (slot_open && !fe_slot_end && (fe_marker_err || (lab_find_err && !counts_pending))) begin
        slot_error <= 1'b1;
      end

      if (fe_slot_end) begin
        ended_error <= slot_error || fe_marker_err || lab_find_err;
      end else if (lab_find_err && counts_pending) begin
        ended_error <= 1'b1;
      end

      if (fe_slot_end) begin
        counts_pending <= 1'b1;
      end else if (gw_counts_valid) begin
        counts_pending <= 1'b0;
      end
    end
  end

  // ENDED SLOT'S CONFIGURATION
  // A slot is counted under its own configuration. At fe_slot_end that is still the active one,
  // since a marker's configuration applies two edges after fe_slot_start, which never leads
  // fe_slot_end; the count itself ends some 40 edges later, after any marker.
  always_ff @(posedge clk) begin
    if (fe_slot_end) begin
      end_num_m <= cfg_num_m;
      end_num_k <= cfg_num_k;
      end_share_hi <= cfg_share_hi;
      end_share_lo <= cfg_share_lo;
      end_occ_tol <= cfg_occ_tol;
      end_num_timeout <= cfg_num_timeout;
      end_override <= cfg_override;
    end
  end

  // TRACKER MEASURES

  // The three products SHARE_HI x O, SHARE_LO x O and OCC_TOL x MEAN are made
  // one after the other by shift and add, nine cycles each, since a decision
  // has the whole gap before the next slot start.
  always_comb begin
    case (measure_phase)
      2'd1: product_factor = end_share_hi;
      2'd2: product_factor = end_share_lo;
      default: product_factor = end_occ_tol;
    endcase
    product_operand = (measure_phase == 2'd3) ? mean : num_occ;
  end

  assign mean_distance = (num_occ >= mean) ? num_occ - mean : mean - num_occ;
  assign occ_signed = {1'b0, num_occ};
  assign mean_signed = {1'b0, mean};
  assign mean_difference = occ_signed - mean_signed;
  assign mean_increment = mean_difference >>> 2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_phase <= 2'd0;
      measure_bit <= 3'd0;
      measure_ready <= 1'b0;
      update_now <= 1'b0;
      num_occ <= 10'd0;
      num_match <= 10'd0;
    end else begin
      update_now <= 1'b0;
      if (gw_counts_valid) begin
        num_occ <= gw_occ_dmrs;
        num_match <= gw_match_dmrs;
        measure_phase <= 2'd1;
        measure_bit <= 3'd7;
        measure_ready <= 1'b0;
      end else if (measure_ready) begin
        measure_ready <= 1'b0;
        measure_bit <= 3'd7;
        if (measure_phase == 2'd3) begin
          measure_phase <= 2'd0;
          update_now <= 1'b1;
        end else begin
          measure_phase <= measure_phase + 2'd1;
        end
      end else if (measure_phase != 2'd0) begin
        measure_bit <= measure_bit - 3'd1;
        measure_ready <= (measure_bit == 3'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gw_counts_valid) begin
      measure_eligible <= !ended_error && !end_override;
    end
    if (gw_counts_valid || measure_ready) begin
      product <= 18'd0;
    end else if (measure_phase != 2'd0) begin
      product <= {product[16:0], 1'b0} + (product_factor[measure_bit] ? {8'd0, product_operand} : 18'd0);
    end
    if (measure_ready) begin
      case (measure_phase)
        2'd1: slot_matched <= (num_occ != 10'd0) && ({num_match, 8'd0} >= product);
        2'd2: share_low <= (num_occ != 10'd0) && ({num_match, 8'd0} < product);
        default: begin
          occ_held <= {mean_distance, 8'd0} <= product;
          mean_step <= mean + mean_increment[9:0];
        end
      endcase
    end
  end

  // CLEAR AFTER THE COUNT
  // A return to UNARMED that the next slot's configuration asks for (override, or new IDs or DMRS
  // positions) waits until the ended slot has been counted, whatever the gap before its marker.
  assign measuring = fe_slot_end || counts_pending || gw_counts_valid || (measure_phase != 2'd0) || measure_ready;
  assign clear_now = (cfg_override || cfg_track_clear || clear_owed) && !measuring;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_owed <= 1'b0;
    end else if (clear_now) begin
      clear_owed <= 1'b0;
    end else if (cfg_track_clear) begin
      clear_owed <= 1'b1;
    end
  end

  // TRACKER STATE

  assign run_increment = {1'b0, run_count} + 5'd1;
  assign timeout_increment = {1'b0, timeout_count} + 9'd1;

  always_comb begin
    track_next = track_state;
    run_next = run_count;
    timeout_next = timeout_count;
    mean_next = mean;
    track_decide = 1'b0;

    // Slots from a decision until the geometry changes meet a switch that is not idle.
    if (update_now && measure_eligible && (switch_state == SWITCH_IDLE)) begin
      case (track_state)
        UNARMED: begin
          if (slot_matched) begin
            mean_next = (run_count == 4'd0) ? num_occ : mean_step;
            if (run_increment >= {1'b0, end_num_m}) begin
              track_next = ARMED;
              run_next = 4'd0;
            end else begin
              run_next = run_increment[3:0];
            end
          end else begin
            run_next = 4'd0;
          end
        end
        ARMED: begin
          if (slot_matched) begin
            mean_next = mean_step;
            run_next = 4'd0;
          end else if (share_low && occ_held) begin
            if (run_increment >= {1'b0, end_num_k}) begin
              track_decide = 1'b1;
              track_next = PROBATION;
              run_next = 4'd0;
              timeout_next = 8'd0;
            end else begin
              run_next = run_increment[3:0];
            end
          end else begin
            run_next = 4'd0;
          end
        end
        PROBATION: begin
          if (slot_matched) begin
            mean_next = (run_count == 4'd0) ? num_occ : mean_step;
            if (run_increment >= {1'b0, end_num_m}) begin
              track_next = ARMED;
              run_next = 4'd0;
            end else begin
              run_next = run_increment[3:0];
            end
          end else begin
            run_next = 4'd0;
          end
          // Arming on the same slot as the timeout wins.
          if (track_next == PROBATION) begin
            if (timeout_increment >= {1'b0, end_num_timeout}) begin
              track_decide = 1'b1;
              track_next = UNARMED;
              run_next = 4'd0;
              timeout_next = 8'd0;
            end else begin
              timeout_next = timeout_increment[7:0];
            end
          end
        end
        default: begin
          track_next = UNARMED;
          run_next = 4'd0;
        end
      endcase
    end

    if (clear_now) begin
      track_next = UNARMED;
      run_next = 4'd0;
      timeout_next = 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_state <= UNARMED;
      run_count <= 4'd0;
      timeout_count <= 8'd0;
      mean <= 10'd0;
    end else begin
      track_state <= track_next;
      run_count <= run_next;
      timeout_count <= timeout_next;
      mean <= mean_next;
    end
  end

  assign num_state = track_state;

endmodule
