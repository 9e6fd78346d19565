// Scan flush: every chain holds its flops in the chain list's order and shifts a known stream to its scan_out in exactly its length in cycles.
`timescale 1ns / 1ps

module scan_flush_tb;

  // CONSTANTS

  // Interface specification, section Test modes: scan shift at 25 MHz on both clocks
  localparam real PERIOD_NS = 40.0;
  localparam int  CHAINS = 8;
  // 0011 repeated over this many cycles beyond the chain's length, then the walking one
  localparam int  PATTERN_EXTRA_CYCLES = 64;
  // zeros on each side of the walking one
  localparam int  WALK_GUARD_CYCLES = 16;

  // PORTS

  logic        clk_smp;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;
  logic        re_valid;
  logic        re_sym_start;
  logic        re_slot_start;
  logic [15:0] re_a0_i;
  logic [15:0] re_a0_q;
  logic [15:0] re_a1_i;
  logic [15:0] re_a1_q;
  logic        nsb_mu;
  logic        nsb_switch;
  logic        tag_valid;
  logic [3:0]  tag_sym;
  logic [8:0]  tag_prb;
  logic        tag_occ;
  logic [2:0]  tag_cand;
  logic [8:0]  tag_label;
  logic [15:0] tag_energy;
  logic        rec_valid;
  logic        rec_last;
  logic [63:0] rec_data;
  logic        rec_ready;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic        hready;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        mbist_en;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_fail;

  holyoke_rgm dut (.*);

  // CHAIN TAPS
  // TAP_CHAIN_LENGTH, TAP_MAX_LENGTH, tap_q and tap_name, written by the runner from the chain list
  `include "scan_chain_taps.svh"

  // CLOCKS
  // both clocks in phase; each chain stays on one clock (plan, section Test)

  initial begin
    clk_smp = 1'b0;
    hclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk_smp = ~clk_smp;
      hclk = ~hclk;
    end
  end

  // ORDER CODES
  // A flop's code is its chain and position. Pass k loads bit k of every code, and the last pass the complement of
  // bit 0, so every flop holds a 0 and a 1 once, and no two flops hold the same bits.

  localparam int POSITION_BITS = $clog2(TAP_MAX_LENGTH);
  localparam int CODE_BITS = $clog2(CHAINS) + POSITION_BITS;
  localparam int ORDER_PASSES = CODE_BITS + 1;

  function automatic logic [ORDER_PASSES-1:0] order_code(int chain, int position);
    logic [CODE_BITS-1:0] code;
    code = CODE_BITS'((chain << POSITION_BITS) | position);
    return {~code[0], code};
  endfunction

  // STREAMS
  // bit n of chain c enters before rising edge n+1 and must leave scan_out[c] between rising edges n+length and n+length+1

  int length [CHAINS];
  int walk_start [CHAINS];
  int stream_end [CHAINS];

  function automatic logic stream_bit(int chain, int cycle);
    int pattern_end;
    pattern_end = length[chain] + PATTERN_EXTRA_CYCLES;
    if (cycle < pattern_end) begin
      return ((cycle % 4) >= 2) ? 1'b1 : 1'b0;
    end
    return (cycle == walk_start[chain]) ? 1'b1 : 1'b0;
  endfunction

  // RUN

  int checked [CHAINS];
  int errors [CHAINS];
  int ones_seen [CHAINS];
  int misplaced [CHAINS];
  logic [ORDER_PASSES-1:0] held [CHAINS][TAP_MAX_LENGTH];
  logic [ORDER_PASSES-1:0] expected_code;
  logic [ORDER_PASSES-1:0] held_code;
  int position;
  int cycles;
  int failures;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = TAP_CHAIN_LENGTH[c];
      if (length[c] < 1) begin
        $fatal(1, "scan_flush_tb: chain %0d has length %0d", c, length[c]);
      end
      walk_start[c] = length[c] + PATTERN_EXTRA_CYCLES + WALK_GUARD_CYCLES;
      stream_end[c] = walk_start[c] + WALK_GUARD_CYCLES + 1;
      checked[c] = 0;
      errors[c] = 0;
      ones_seen[c] = 0;
      misplaced[c] = 0;
    end
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (stream_end[c] + length[c] > cycles) begin
        cycles = stream_end[c] + length[c];
      end
    end

    // shift mode (Test modes table); resets held inactive, since test_mode takes them straight to the flip-flops
    test_mode = 1'b1;
    scan_en = 1'b1;
    mbist_en = 1'b0;
    mbist_start = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    re_valid = 1'b0;
    re_sym_start = 1'b0;
    re_slot_start = 1'b0;
    re_a0_i = '0;
    re_a0_q = '0;
    re_a1_i = '0;
    re_a1_q = '0;
    rec_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = '0;
    hwrite = 1'b0;
    hsize = '0;
    hburst = '0;
    hprot = '0;
    hmastlock = 1'b0;
    hready = 1'b1;
    hwdata = '0;
    scan_in = '0;

    // ORDER
    // Each pass shifts TAP_MAX_LENGTH bits into every chain, the first for its last position, and reads every
    // flop's Q at the falling edge after the last shift. Bits for positions past a chain's end fall out unread.
    for (int pass = 0; pass < ORDER_PASSES; pass++) begin
      for (int n = 0; n < TAP_MAX_LENGTH; n++) begin
        @(negedge clk_smp);
        position = TAP_MAX_LENGTH - 1 - n;
        for (int c = 0; c < CHAINS; c++) begin
          expected_code = order_code(c, position);
          scan_in[c] = (position < length[c]) ? expected_code[pass] : 1'b0;
        end
      end
      @(negedge clk_smp);
      for (int c = 0; c < CHAINS; c++) begin
        for (int p = 0; p < length[c]; p++) begin
          held[c][p][pass] = tap_q[c][p];
        end
      end
    end

    // a flop whose bits are another flop's code is named with the place that its bits belong to
    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < length[c]; p++) begin
        expected_code = order_code(c, p);
        held_code = held[c][p];
        if (held_code !== expected_code) begin
          misplaced[c]++;
          if (misplaced[c] <= 4) begin
            if (!$isunknown(held_code) && held_code[ORDER_PASSES-1] == ~held_code[0] &&
                int'(held_code[CODE_BITS-1:POSITION_BITS]) < CHAINS &&
                int'(held_code[POSITION_BITS-1:0]) < length[int'(held_code[CODE_BITS-1:POSITION_BITS])]) begin
              $display("scan_flush_tb: chain %0d position %0d %s holds the bits of chain %0d position %0d", c, p, tap_name[c][p],
                       int'(held_code[CODE_BITS-1:POSITION_BITS]), int'(held_code[POSITION_BITS-1:0]));
            end else begin
              $display("scan_flush_tb: chain %0d position %0d %s holds %b, expected %b", c, p, tap_name[c][p], held_code, expected_code);
            end
          end
        end
      end
    end

    // FLUSH
    // cycle n: drive bit n and sample scan_out at the falling edge after rising edge n
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk_smp);
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= length[c] && n - length[c] < stream_end[c]) begin
          checked[c]++;
          if (scan_out[c] !== stream_bit(c, n - length[c])) begin
            errors[c]++;
            if (errors[c] <= 4) begin
              $display("scan_flush_tb: chain %0d cycle %0d: scan_out %b, expected %b", c, n, scan_out[c], stream_bit(c, n - length[c]));
            end
          end
          if (n - length[c] >= length[c] + PATTERN_EXTRA_CYCLES && scan_out[c] === 1'b1) begin
            ones_seen[c]++;
          end
        end
        scan_in[c] = (n < stream_end[c]) ? stream_bit(c, n) : 1'b0;
      end
    end

    // VERDICT
    // a chain passes with every flop holding its own code, every bit of its stream seen at its length, and the walking
    // one seen once
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (misplaced[c] != 0) begin
        $display("CHAIN %0d order: FAIL, %0d of %0d flops do not hold their position's bits", c, misplaced[c], length[c]);
      end else begin
        $display("CHAIN %0d order: PASS, %0d flops hold their position's bits over %0d passes", c, length[c], ORDER_PASSES);
      end
      if (errors[c] != 0 || checked[c] != stream_end[c] || ones_seen[c] != 1) begin
        $display("CHAIN %0d length %0d: FAIL, %0d of %0d bits wrong, walking one seen %0d times", c, length[c], errors[c], checked[c], ones_seen[c]);
      end else begin
        $display("CHAIN %0d length %0d: PASS, %0d bits checked, walking one seen once", c, length[c], checked[c]);
      end
      if (misplaced[c] != 0 || errors[c] != 0 || checked[c] != stream_end[c] || ones_seen[c] != 1) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN FLUSH PASS: %0d chains in order and flushed", CHAINS);
    end
    $finish;
  end

endmodule
