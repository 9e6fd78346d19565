// Self-checking top-level testbench of the Holyoke-RGM mapper against the reference model's vectors.
`timescale 1ns / 1ps

module holyoke_rgm_tb;

  // CONSTANTS

  // Interface specification, sections Parameters, Clocks and resets, Statistics and records
  localparam int  TAG_LAT = 16;
  localparam int  NSB_DELAY = 5;               // nsb_switch leaves its register at marker edge j+4
  localparam int  RECORD_BOUND_CYCLES = 8192;
  localparam real DEFAULT_PERIOD_NS = 8.138;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam int  SYNC_STAGES = 2;
  localparam int  SMP_RELEASE_CYCLES = 20;
  localparam int  BUS_RELEASE_CYCLES = 8;
  localparam int  SMP_FIRST_EDGE = SYNC_STAGES + SMP_RELEASE_CYCLES;   // edge r + 22 is the first that takes inputs
  localparam int  BUS_FIRST_EDGE = SYNC_STAGES + BUS_RELEASE_CYCLES;   // edge r + 10 is the first that serves a transfer
  localparam int  RESET_MIN_PULSE_PS = 170;
  localparam int  MBIST_WORDS = 512;
  localparam int  MARCH_OPERATIONS = 10;

  // Bench timing
  localparam real HCLK_OFFSET_NS = 3.1;        // hclk phase walks against clk_smp from this offset
  localparam real DRIVE_SKEW_NS = 1.0;         // inputs change this long after their rising edge
  localparam real MIN_PERIOD_NS = 4.0;
  localparam int  POR_HCLK_CYCLES = 10;
  localparam int  RESET_SETTLE_CYCLES = 4;
  localparam int  POR_SMP_CYCLES = 64;         // clk_smp cycles of the power-on reset and its release, rounded up
  localparam real POWER_UP_FALL_NS = 1.0;      // +power_up: both resets fall here, before the first edge of either clock
  localparam real POWER_UP_TEST_NS = 0.5;      // +power_up: test_mode stays high this long after the fall

  // Limits of the watchdogs
  localparam int  AHB_WAIT_LIMIT = 1000;
  localparam int  END_LIMIT_CYCLES = 32768;
  localparam int  QUIET_CYCLES = 256;
  localparam int  MBIST_START_CYCLES = 8;
  localparam int  MBIST_FALL_CYCLES = 16;
  localparam int  MBIST_LIMIT_CYCLES = 16384;
  localparam longint WATCHDOG_MARGIN_CYCLES = longint'(POR_SMP_CYCLES) + longint'(END_LIMIT_CYCLES) + longint'(QUIET_CYCLES);
  localparam longint RELEASE_BLANK_CYCLES = longint'(SMP_FIRST_EDGE) + longint'(RESET_SETTLE_CYCLES) - 1;

  // AHB-Lite encodings
  localparam logic [1:0]  HTRANS_IDLE = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0]  HSIZE_WORD = 3'b010;
  localparam logic [15:0] CONFIG_LAST_ADDRESS = 16'h004C;
  localparam logic [15:0] COMMIT_ADDRESS = 16'h0008;
  localparam logic [15:0] MBIST_STATUS_ADDRESS = 16'h00A0;

  // Expected AHB answers
  localparam int  EXPECT_WRITE = 0;
  localparam int  EXPECT_READ = 1;
  localparam int  EXPECT_ERROR = 2;
  localparam int  EXPECT_EITHER = 3;
  localparam int  EXPECT_POLL = 4;

  localparam int  MBIST_MARKER = -1;           // stream marker set by the bench when March C- has ended
  localparam int  RNG_SEED = 7321;

  // PORTS OF THE DESIGN

  logic         clk_smp = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic         re_valid = 1'b0;
  logic         re_sym_start = 1'b0;
  logic         re_slot_start = 1'b0;
  logic [15:0]  re_a0_i = '0;
  logic [15:0]  re_a0_q = '0;
  logic [15:0]  re_a1_i = '0;
  logic [15:0]  re_a1_q = '0;
  logic         nsb_mu;
  logic         nsb_switch;

  logic         tag_valid;
  logic [3:0]   tag_sym;
  logic [8:0]   tag_prb;
  logic         tag_occ;
  logic [2:0]   tag_cand;
  logic [8:0]   tag_label;
  logic [15:0]  tag_energy;
  logic         rec_valid;
  logic         rec_last;
  logic [63:0]  rec_data;
  logic         rec_ready = 1'b1;

  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = HTRANS_IDLE;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = HSIZE_WORD;
  logic [2:0]   hburst = 3'b000;
  logic [3:0]   hprot = 4'b0011;
  logic         hmastlock = 1'b0;
  logic         hready;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         mbist_en = 1'b0;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  // Single slave on the bus
  assign hready = hreadyout;

  // DESIGN UNDER TEST

  holyoke_rgm dut (
    .clk_smp       (clk_smp),
    .rst_n         (rst_n),
    .re_valid      (re_valid),
    .re_sym_start  (re_sym_start),
    .re_slot_start (re_slot_start),
    .re_a0_i       (re_a0_i),
    .re_a0_q       (re_a0_q),
    .re_a1_i       (re_a1_i),
    .re_a1_q       (re_a1_q),
    .nsb_mu        (nsb_mu),
    .nsb_switch    (nsb_switch),
    .tag_valid     (tag_valid),
    .tag_sym       (tag_sym),
    .tag_prb       (tag_prb),
    .tag_occ       (tag_occ),
    .tag_cand      (tag_cand),
    .tag_label     (tag_label),
    .tag_energy    (tag_energy),
    .rec_valid     (rec_valid),
    .rec_last      (rec_last),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hmastlock     (hmastlock),
    .hready        (hready),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // VECTOR ENTRIES

  typedef struct {
    byte          command;
    logic [3:0]   flags;
    logic [15:0]  a0_i;
    logic [15:0]  a0_q;
    logic [15:0]  a1_i;
    logic [15:0]  a1_q;
    int           count;
    int           delay_ps;
    int           length_ps;
    int           line;
  } stim_entry_t;

  typedef struct {
    byte          command;
    logic [15:0]  address;
    logic [31:0]  data;
    logic [31:0]  mask;
    logic [2:0]   size;
    bit           write;
    int           count;
    int           delay_ps;
    int           length_ps;
    int           resume;
    bit           victim;      // Q: the next line is a transfer that may start before hresetn falls
    int           low_min;     // T: bounds on the next transfer's cycles with hreadyout low
    int           low_max;
    int           line;
  } ahb_entry_t;

  typedef struct {
    bit           is_reset;
    logic [3:0]   sym;
    logic [8:0]   prb;
    logic         occ;
    logic [2:0]   cand;
    logic [8:0]   label;
    logic [15:0]  energy;
    int           line;
  } tag_entry_t;

  typedef struct {
    bit           is_reset;
    logic [63:0]  beat0;
    logic [63:0]  beat1;
    logic         last;
    int           line;
  } record_entry_t;

  typedef struct {
    int           slot;
    logic         mu;
    int           line;
  } nsb_entry_t;

  typedef struct {
    longint       taken_edge;
    int           line;
  } prb_end_t;

  // A reset pulse timed in ps from the vector line that asks for it
  typedef struct {
    realtime      line_time;
    longint       line_edge;
    int           delay_ps;
    int           length_ps;
    int           edges;       // edge r counted from line_edge, or -1 where the vectors do not know it
    int           resume;      // hresetn: edge r + resume takes the next address phase
    int           line;
    string        source;
  } pulse_t;

  typedef struct {
    bit           valid;
    bit           write;
    logic [15:0]  address;
    logic [31:0]  data;
    logic [31:0]  mask;
    logic [2:0]   size;
    int           expect_kind;
    int           count;
    int           line;
    int           waits;
    int           low;         // cycles with hreadyout low, the first of an ERROR included
    bit           bounded;
    int           low_min;
    int           low_max;
    bit           error_first;
  } ahb_transfer_t;

  // RUN STATE

  // Every variable starts defined, so that a random start of the bench's variables changes nothing
  string            test_name;
  string            vector_dir;
  bit               mbist_run = 0;
  bit               vectors_loaded = 0;
  bit               por_done = 0;
  bit               bench_failed = 0;
  bit               streaming_run = 0;
  bit               ready_held_run = 0;
  bit               running_start = 0;      // +start=running: no power-on reset, the vectors' first resets act on the start state
  bit               power_up_start = 0;     // +power_up: both resets fall at POWER_UP_FALL_NS, with test_mode high

  stim_entry_t      stim_entries[$];
  ahb_entry_t       ahb_entries[$];
  tag_entry_t       tag_expected[$];
  record_entry_t    record_expected[$];
  nsb_entry_t       nsb_expected[$];
  logic [14:0]      mbist_flags_expected = '0;

  prb_end_t         tag_due[$];             // flagged PRB ends whose tag has not come
  longint           slot_last_edges[$];     // flagged slot ends whose last record beat has not come
  longint           slot_marker_edges[$];   // every slot marker of the run, in order
  bit               stream_marker[int];

  real              smp_half_ns = 0.0;
  longint           smp_edge = 0;           // rising edges of clk_smp so far
  longint           hclk_edge = 0;          // rising edges of hclk so far
  longint           blank_until_edge = 64'h7FFF_FFFF_FFFF_FFFF;
  longint           watchdog_edge = 0;
  int               stim_index = 0;
  int               elements_driven = 0;
  int               sample_resets_done = 0;
  int               bus_resets_done = 0;
  pulse_t           sample_pulses[$];
  pulse_t           bus_pulses[$];
  int               sample_pulses_posted = 0;
  int               bus_pulses_posted = 0;
  bit               stream_at_end = 0;
  int               rec_ready_mode = 0;

  // Output monitors
  int               record_beat = 0;
  bit               record_holding = 0;
  logic [63:0]      record_held_data = '0;
  logic             record_held_last = '0;
  logic             nsb_mu_reference = '0;
  bit               nsb_previous_switch = 0;
  bit               monitor_blanked = 0;
  bit               mbist_started = 0;
  bit               mbist_finished = 0;

  // Outputs between valid cycles (interface specification, sections Tags and Statistics and records)
  logic [41:0]      tag_held = '0;          // fields that tag_valid low must show
  bit               tag_held_from_model = 0; // 1: the last expected tag's fields; 0: taken at the first judged cycle
  bit               tag_held_known = 0;
  int               tag_held_line = 0;
  logic [63:0]      record_idle_data = '0;  // rec_data between records: the last second beat, 0 after a reset
  int               record_idle_line = 0;

  // Figures
  int               tags_seen = 0;
  int               tag_latency_min = 0;
  int               tag_latency_max = 0;
  int               missed_prbs = 0;
  int               tags_dropped = 0;
  int               records_dropped = 0;
  int               beats_seen = 0;
  int               record_slots_measured = 0;
  int               record_latency_worst = 0;
  int               nsb_pulses_seen = 0;
  int               nsb_delay_max = 0;
  int               ahb_transfers_done = 0;
  int               ahb_transfers_cut = 0;
  int               mbist_cycles = 0;

  // AHB master
  ahb_transfer_t    ahb_address;
  ahb_transfer_t    ahb_data;
  int               ahb_next = 0;
  int               ahb_idle_left = 0;
  bit               ahb_idle_selected = 0;
  int               ahb_reset_left = 0;
  longint           ahb_resume_edge = 0;    // first hclk edge that may take an address phase after an hclk reset
  bit               bus_reset_acted = 0;    // AHB outputs are judged once an hclk reset has acted
  bit               bus_in_reset = 0;       // hresetn low
  bit               bus_cut_pending = 0;    // hresetn fell: the transfers on the bus are abandoned at the next edge
  longint           bus_fall_edge = 0;
  bit               bus_pulse_armed = 0;    // an ahb.txt pulse has not fallen yet
  bit               bus_victim_open = 0;    // the transfer after that pulse may still start
  longint           ahb_data_edge = 0;      // hclk edge that took the address phase of the transfer in its data phase
  bit               ahb_bound_pending = 0;  // a T line waits for its transfer
  int               ahb_bound_min = 0;
  int               ahb_bound_max = 0;
  int               ahb_bound_line = 0;
  bit               ahb_poll_active = 0;
  bit               ahb_poll_retry = 0;
  int               ahb_poll_tries = 0;
  ahb_transfer_t    ahb_poll_transfer;
  bit               ahb_done = 0;
  string            ahb_waiting_for;
  logic             ahb_sampled_ready = '0;
  logic             ahb_sampled_resp = '0;
  logic [31:0]      ahb_sampled_rdata = '0;
  logic [31:0]      hrdata_held = '0;       // hrdata outside a read's data phase: the last read's, 0 after hresetn
  string            hrdata_held_from = "hresetn";

  string            tokens[$];

  // FAILURE REPORTING

  function automatic void print_figures();
    $display("RUN %s: %0d tags, %0d record beats, %0d nsb pulses, %0d AHB transfers (%0d cut by hresetn), %0d rst_n and %0d hresetn resets, %0d tags and %0d records dropped at resets, %0d clk_smp cycles",
             test_name, tags_seen, beats_seen, nsb_pulses_seen, ahb_transfers_done, ahb_transfers_cut, sample_resets_done,
             bus_resets_done, tags_dropped, records_dropped, smp_edge);
    if (nsb_pulses_seen > 0)
      $display("nsb_switch pulses came at most %0d cycles after their slot markers", nsb_delay_max);
    if (!streaming_run)
      return;
    if (tags_seen > 0)
      $display("FIGURE tag_latency_cycles %0d", tag_latency_max);
    else
      $display("tag_latency_cycles not measured: no tag came in this run");
    if (!ready_held_run)
      $display("record_latency_cycles not measured: rec_ready is not held high in this run");
    else if (record_slots_measured == 0)
      $display("record_latency_cycles not measured: no slot's last record came in this run");
    else
      $display("FIGURE record_latency_cycles %0d", record_latency_worst);
    $display("FIGURE missed_prbs %0d", missed_prbs);
  endfunction

  // The first $error ends a run in Verilator, so BENCH FAIL is printed just before it
  function automatic void fail(input string check, input string detail);
    if (bench_failed)
      return;
    bench_failed = 1'b1;
    if (vectors_loaded)
      print_figures();
    $display("BENCH FAIL");
    $error("%s check failed: test %s, %s", check, test_name, detail);
    $finish;
  endfunction

  function automatic string tag_text(input logic [3:0] sym, input logic [8:0] prb, input logic occ,
                                     input logic [2:0] cand, input logic [8:0] label, input logic [15:0] energy);
    return $sformatf("T %h %h %h %h %h %h", sym, prb, occ, cand, label, energy);
  endfunction

  // String literals of different lengths in a ?: would be padded to one width
  function automatic string choose(input bit condition, input string when_true, input string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  function automatic string ahb_line_text(input int line);
    if (line == 0)
      return "the bench's MBIST status read";
    return $sformatf("ahb.txt line %0d", line);
  endfunction

  // VECTOR FILES

  // Splits a line at blanks, so that the command letter is the first token
  function automatic void split_tokens(input string line);
    int start;
    tokens.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      byte character;
      bit blank;
      character = (i < line.len()) ? line.getc(i) : 8'h20;
      blank = (character == 8'h20) || (character == 8'h09) || (character == 8'h0A) || (character == 8'h0D);
      if (!blank && start < 0)
        start = i;
      if (blank && start >= 0) begin
        tokens.push_back(line.substr(start, i - 1));
        start = -1;
      end
    end
  endfunction

  function automatic bit hex_token(input string token, input int width, output logic [63:0] value);
    value = '0;
    if (token.len() == 0 || token.len() > 16)
      return 1'b0;
    for (int i = 0; i < token.len(); i++) begin
      int character;
      int digit;
      character = int'(token.getc(i));
      if (character >= "0" && character <= "9")
        digit = character - "0";
      else if (character >= "a" && character <= "f")
        digit = character - "a" + 10;
      else if (character >= "A" && character <= "F")
        digit = character - "A" + 10;
      else
        return 1'b0;
      value = {value[59:0], digit[3:0]};
    end
    if (width < 64 && (value >> width) != 0)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit decimal_token(input string token, output int value);
    value = 0;
    if (token.len() == 0 || token.len() > 9)
      return 1'b0;
    for (int i = 0; i < token.len(); i++) begin
      int character;
      character = int'(token.getc(i));
      if (character < "0" || character > "9")
        return 1'b0;
      value = value * 10 + (character - "0");
    end
    return 1'b1;
  endfunction

  function automatic void vector_error(input string file_name, input int line, input string text, input string reason);
    while (text.len() > 0 && (text.getc(text.len() - 1) == 8'h0A || text.getc(text.len() - 1) == 8'h0D))
      text = text.substr(0, text.len() - 2);
    fail("vector file", $sformatf("%s%s line %0d '%s': %s", vector_dir, file_name, line, text, reason));
  endfunction

  // Reads hex tokens 1 to widths.size() into values, after checking the token count
  function automatic bit hex_fields(input string file_name, input int line, input string text,
                                    input int widths[$], output logic [63:0] values[$]);
    logic [63:0] value;
    values.delete();
    if (tokens.size() != widths.size() + 1) begin
      vector_error(file_name, line, text, $sformatf("%0d fields, expected %0d", tokens.size() - 1, widths.size()));
      return 1'b0;
    end
    for (int i = 0; i < widths.size(); i++) begin
      if (!hex_token(tokens[i + 1], widths[i], value)) begin
        vector_error(file_name, line, text, $sformatf("field %0d is not a hex number of %0d bits", i + 1, widths[i]));
        return 1'b0;
      end
      values.push_back(value);
    end
    return 1'b1;
  endfunction

  // Verification document, section Vector files: counts of stim.txt are decimal, those of ahb.txt hex
  function automatic bit count_field(input string file_name, input int line, input string text, input bit is_hex, output int value);
    logic [63:0] hex_value;
    value = 0;
    if (tokens.size() != 2) begin
      vector_error(file_name, line, text, "expected one count");
      return 1'b0;
    end
    if (is_hex) begin
      if (!hex_token(tokens[1], 31, hex_value)) begin
        vector_error(file_name, line, text, "the count is not a hex number");
        return 1'b0;
      end
      value = int'(hex_value[30:0]);
    end else if (!decimal_token(tokens[1], value)) begin
      vector_error(file_name, line, text, "the count is not a decimal number");
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int open_vectors(input string file_name);
    int descriptor;
    descriptor = $fopen({vector_dir, file_name}, "r");
    if (descriptor == 0)
      fail("vector file", $sformatf("cannot open %s%s", vector_dir, file_name));
    return descriptor;
  endfunction

  // Decimal fields of a reset pulse: delay and length in ps, then edge r and the resume edge where the line has them
  function automatic bit pulse_fields(input string file_name, input int line, input string text, input int fields,
                                      output int delay_ps, output int length_ps, output int edges, output logic [63:0] more[$]);
    int value;
    delay_ps = 0;
    length_ps = 0;
    edges = -1;
    more.delete();
    if (tokens.size() != fields + 1) begin
      vector_error(file_name, line, text, $sformatf("%0d fields, expected %0d decimal numbers", tokens.size() - 1, fields));
      return 1'b0;
    end
    for (int i = 1; i <= fields; i++) begin
      if (!decimal_token(tokens[i], value)) begin
        vector_error(file_name, line, text, $sformatf("field %0d is not a decimal number", i));
        return 1'b0;
      end
      if (i == 1)
        delay_ps = value;
      else if (i == 2)
        length_ps = value;
      else if (i == 3)
        edges = value;
      else
        more.push_back(64'(value));
    end
    // Interface specification, section Clocks and resets: a pulse down to the RESET_B minimum width resets its domain
    if (length_ps < RESET_MIN_PULSE_PS) begin
      vector_error(file_name, line, text, $sformatf("reset pulse shorter than the %0d ps minimum", RESET_MIN_PULSE_PS));
      return 1'b0;
    end
    if (fields > 2 && edges < 1) begin
      vector_error(file_name, line, text, "edge r comes at least one edge after the line");
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Stream commands, one clk_smp cycle each for E, n cycles for I and R, none for Y, M, Q, H and D
  function automatic void load_stim();
    int          descriptor;
    string       text;
    int          line;
    bit          ended;
    longint      cycles;
    logic [63:0] values[$];
    descriptor = open_vectors("stim.txt");
    if (descriptor == 0)
      return;
    line = 0;
    ended = 1'b0;
    cycles = 0;
    while ($fgets(text, descriptor) > 0) begin
      stim_entry_t entry;
      line++;
      split_tokens(text);
      if (tokens.size() == 0)
        continue;
      if (ended) begin
        vector_error("stim.txt", line, text, "line after D");
        return;
      end
      entry = '{default: '0};
      entry.line = line;
      if (tokens[0] == "E") begin
        if (!hex_fields("stim.txt", line, text, '{4, 16, 16, 16, 16}, values))
          return;
        entry.command = "E";
        entry.flags = values[0][3:0];
        entry.a0_i = values[1][15:0];
        entry.a0_q = values[2][15:0];
        entry.a1_i = values[3][15:0];
        entry.a1_q = values[4][15:0];
        cycles += 1;
        streaming_run = 1'b1;
      end else if (tokens[0] == "N") begin
        if (!hex_fields("stim.txt", line, text, '{2, 16, 16, 16, 16}, values))
          return;
        entry.command = "N";
        entry.flags = {2'b00, values[0][1:0]};
        entry.a0_i = values[1][15:0];
        entry.a0_q = values[2][15:0];
        entry.a1_i = values[3][15:0];
        entry.a1_q = values[4][15:0];
        cycles += 1;
      end else if (tokens[0] == "I" || tokens[0] == "R" || tokens[0] == "Y" || tokens[0] == "M" || tokens[0] == "B") begin
        if (!count_field("stim.txt", line, text, 1'b0, entry.count))
          return;
        entry.command = tokens[0].getc(0);
        if (entry.command == "Y" && entry.count > 2) begin
          vector_error("stim.txt", line, text, "rec_ready mode is 0, 1 or 2");
          return;
        end
        if (entry.command == "R" && entry.count == 0) begin
          vector_error("stim.txt", line, text, "rst_n is held low for at least one cycle");
          return;
        end
        // Interface specification, section Test modes: the mbist run drives mbist_start itself
        if (entry.command == "B" && (mbist_run || entry.count == 0)) begin
          vector_error("stim.txt", line, text, "mbist_start is pulsed only in runs with mbist_en low, for at least one cycle");
          return;
        end
        if (entry.command == "Y" && entry.count != 0)
          ready_held_run = 1'b0;
        if (entry.command == "I" || entry.command == "R" || entry.command == "B")
          cycles += longint'(entry.count);
      end else if (tokens[0] == "Q" || tokens[0] == "H") begin
        if (!pulse_fields("stim.txt", line, text, (tokens[0] == "Q") ? 3 : 2, entry.delay_ps, entry.length_ps, entry.count, values))
          return;
        entry.command = tokens[0].getc(0);
      end else if (tokens[0] == "D") begin
        if (tokens.size() != 1) begin
          vector_error("stim.txt", line, text, "D takes no field");
          return;
        end
        entry.command = "D";
        ended = 1'b1;
      end else begin
        vector_error("stim.txt", line, text, "unknown command");
        return;
      end
      stim_entries.push_back(entry);
    end
    $fclose(descriptor);
    if (!ended) begin
      fail("vector file", $sformatf("%sstim.txt has no closing D line", vector_dir));
      return;
    end
    watchdog_edge = cycles;
  endfunction

  // AHB commands, executed on hclk
  function automatic void load_ahb();
    int          descriptor;
    string       text;
    int          line;
    longint      idle_hclk;
    logic [63:0] values[$];
    descriptor = open_vectors("ahb.txt");
    if (descriptor == 0)
      return;
    line = 0;
    idle_hclk = 0;
    while ($fgets(text, descriptor) > 0) begin
      ahb_entry_t entry;
      line++;
      split_tokens(text);
      if (tokens.size() == 0)
        continue;
      entry = '{default: '0};
      entry.line = line;
      entry.command = tokens[0].getc(0);
      if (tokens[0] == "W") begin
        // Verification document, section Vector files: an optional answer kind as for R
        entry.count = 0;
        if (tokens.size() == 4) begin
          if (!decimal_token(tokens[3], entry.count) || entry.count > 2) begin
            vector_error("ahb.txt", line, text, "the answer kind is 0, 1 or 2");
            return;
          end
          tokens.pop_back();
        end
        if (!hex_fields("ahb.txt", line, text, '{16, 32}, values))
          return;
        entry.address = values[0][15:0];
        entry.data = values[1][31:0];
        entry.write = 1'b1;
      end else if (tokens[0] == "A") begin
        if (!count_field("ahb.txt", line, text, 1'b1, entry.count))
          return;
        if (longint'(entry.count) > idle_hclk)
          idle_hclk = longint'(entry.count);
      end else if (tokens[0] == "T") begin
        if (!hex_fields("ahb.txt", line, text, '{16, 16}, values))
          return;
        entry.low_min = int'(values[0][15:0]);
        entry.low_max = int'(values[1][15:0]);
        if (entry.low_min > entry.low_max) begin
          vector_error("ahb.txt", line, text, "the least count of cycles with hreadyout low exceeds the most");
          return;
        end
      end else if (tokens[0] == "R" || tokens[0] == "P") begin
        if (tokens.size() != 5) begin
          vector_error("ahb.txt", line, text, "expected address, data, mask and a decimal count");
          return;
        end
        if (!decimal_token(tokens[4], entry.count)) begin
          vector_error("ahb.txt", line, text, "the last field is not a decimal number");
          return;
        end
        tokens.pop_back();
        if (!hex_fields("ahb.txt", line, text, '{16, 32, 32}, values))
          return;
        entry.address = values[0][15:0];
        entry.data = values[1][31:0];
        entry.mask = values[2][31:0];
        if (entry.command == "R" && entry.count > 2) begin
          vector_error("ahb.txt", line, text, "the answer kind is 0, 1 or 2");
          return;
        end
        if (entry.command == "P" && entry.count < 1) begin
          vector_error("ahb.txt", line, text, "a poll needs at least one try");
          return;
        end
      end else if (tokens[0] == "E") begin
        // Interface specification, section AHB-Lite slave: only 32-bit transfers are accepted
        if (!hex_fields("ahb.txt", line, text, '{16, 32, 3, 1}, values))
          return;
        entry.address = values[0][15:0];
        entry.data = values[1][31:0];
        entry.size = values[2][2:0];
        entry.write = values[3][0];
        if (entry.size == HSIZE_WORD) begin
          vector_error("ahb.txt", line, text, "hsize 2 is a 32-bit transfer, which answers OKAY");
          return;
        end
      end else if (tokens[0] == "S" || tokens[0] == "I" || tokens[0] == "H") begin
        if (!count_field("ahb.txt", line, text, 1'b1, entry.count))
          return;
        if (entry.command == "H" && entry.count == 0) begin
          vector_error("ahb.txt", line, text, "hresetn is held low for at least one cycle");
          return;
        end
        if (entry.command == "H")
          idle_hclk += longint'(entry.count) + longint'(BUS_FIRST_EDGE);
        else if (entry.command != "S")
          idle_hclk += longint'(entry.count);
      end else if (tokens[0] == "Q") begin
        if (!pulse_fields("ahb.txt", line, text, 5, entry.delay_ps, entry.length_ps, entry.count, values))
          return;
        entry.resume = int'(values[0]);
        entry.victim = values[1][0];
        if (entry.resume < 1 || values[1] > 1) begin
          vector_error("ahb.txt", line, text, "the next transfer comes at least one edge after edge r, and the victim flag is 0 or 1");
          return;
        end
        idle_hclk += longint'(entry.count) + longint'(entry.resume);
      end else begin
        vector_error("ahb.txt", line, text, "unknown command");
        return;
      end
      ahb_entries.push_back(entry);
    end
    $fclose(descriptor);
    // The AHB thread may outlast the stream by its own idle and reset cycles
    if (longint'(real'(idle_hclk) * HCLK_PERIOD_NS / (2.0 * smp_half_ns)) > watchdog_edge)
      watchdog_edge = longint'(real'(idle_hclk) * HCLK_PERIOD_NS / (2.0 * smp_half_ns));
  endfunction

  function automatic void load_tags();
    int          descriptor;
    string       text;
    int          line;
    logic [63:0] values[$];
    descriptor = open_vectors("tags.txt");
    if (descriptor == 0)
      return;
    line = 0;
    while ($fgets(text, descriptor) > 0) begin
      tag_entry_t entry;
      line++;
      split_tokens(text);
      if (tokens.size() == 0)
        continue;
      entry = '{default: '0};
      entry.line = line;
      if (tokens[0] == "X" && tokens.size() == 1) begin
        entry.is_reset = 1'b1;
      end else if (tokens[0] == "T") begin
        if (!hex_fields("tags.txt", line, text, '{4, 9, 1, 3, 9, 16}, values))
          return;
        entry.sym = values[0][3:0];
        entry.prb = values[1][8:0];
        entry.occ = values[2][0];
        entry.cand = values[3][2:0];
        entry.label = values[4][8:0];
        entry.energy = values[5][15:0];
      end else begin
        vector_error("tags.txt", line, text, "expected T with six fields or X alone");
        return;
      end
      tag_expected.push_back(entry);
    end
    $fclose(descriptor);
  endfunction

  function automatic void load_records();
    int          descriptor;
    string       text;
    int          line;
    logic [63:0] values[$];
    descriptor = open_vectors("recs.txt");
    if (descriptor == 0)
      return;
    line = 0;
    while ($fgets(text, descriptor) > 0) begin
      record_entry_t entry;
      line++;
      split_tokens(text);
      if (tokens.size() == 0)
        continue;
      entry = '{default: '0};
      entry.line = line;
      if (tokens[0] == "X" && tokens.size() == 1) begin
        entry.is_reset = 1'b1;
      end else if (tokens[0] == "C") begin
        if (!hex_fields("recs.txt", line, text, '{64, 64, 1}, values))
          return;
        entry.beat0 = values[0];
        entry.beat1 = values[1];
        entry.last = values[2][0];
      end else begin
        vector_error("recs.txt", line, text, "expected C with three fields or X alone");
        return;
      end
      record_expected.push_back(entry);
    end
    $fclose(descriptor);
  endfunction

  function automatic void load_nsb();
    int          descriptor;
    string       text;
    int          line;
    nsb_entry_t  entry;
    descriptor = open_vectors("nsb.txt");
    if (descriptor == 0)
      return;
    line = 0;
    while ($fgets(text, descriptor) > 0) begin
      line++;
      split_tokens(text);
      if (tokens.size() == 0)
        continue;
      entry.line = line;
      if (tokens.size() != 3 || tokens[0] != "N" || !decimal_token(tokens[1], entry.slot) || !(tokens[2] == "0" || tokens[2] == "1")) begin
        vector_error("nsb.txt", line, text, "expected N, a decimal slot marker count and mu 0 or 1");
        return;
      end
      entry.mu = (tokens[2] == "1");
      if (nsb_expected.size() > 0 && entry.slot <= nsb_expected[nsb_expected.size() - 1].slot) begin
        vector_error("nsb.txt", line, text, "slot marker counts must increase");
        return;
      end
      nsb_expected.push_back(entry);
    end
    $fclose(descriptor);
  endfunction

  // One line F flags fail: the 15 flags of status MBIST and mbist_fail, in hex
  function automatic void load_mbist();
    int          descriptor;
    string       text;
    int          line;
    int          lines_read;
    logic [63:0] values[$];
    ahb_entry_t  entry;
    descriptor = open_vectors("mbist.txt");
    if (descriptor == 0)
      return;
    line = 0;
    lines_read = 0;
    while ($fgets(text, descriptor) > 0) begin
      line++;
      split_tokens(text);
      if (tokens.size() == 0)
        continue;
      if (lines_read > 0 || tokens[0] != "F") begin
        vector_error("mbist.txt", line, text, "expected one line F flags fail");
        return;
      end
      if (!hex_fields("mbist.txt", line, text, '{15, 1}, values))
        return;
      mbist_flags_expected = values[0][14:0];
      if (values[1][0] != (|mbist_flags_expected)) begin
        vector_error("mbist.txt", line, text, "mbist_fail is the OR of the flags");
        return;
      end
      lines_read++;
    end
    $fclose(descriptor);
    if (lines_read == 0) begin
      fail("vector file", $sformatf("%smbist.txt holds no flags", vector_dir));
      return;
    end

    // Status MBIST after March C-: the flags, done set, running clear
    entry = '{default: '0};
    entry.command = "S";
    entry.count = MBIST_MARKER;
    ahb_entries.push_back(entry);
    entry.command = "R";
    entry.address = MBIST_STATUS_ADDRESS;
    entry.data = {14'd0, 1'b0, 1'b1, 1'b0, mbist_flags_expected};
    entry.mask = 32'h0003_7FFF;
    entry.count = 0;
    ahb_entries.push_back(entry);
  endfunction

  initial begin : load_vectors
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "(none)";
      fail("plusargs", "no +test=NAME given");
    end
    vector_dir = {"build/vectors/", test_name, "/"};
    mbist_run = (test_name == "mbist");
    mbist_en = mbist_run;
    ready_held_run = 1'b1;
    // The reset length check needs the clock source's period
    wait (smp_half_ns > 0.0);
    if (!bench_failed)
      load_stim();
    if (!bench_failed)
      load_ahb();
    if (!bench_failed)
      load_tags();
    if (!bench_failed)
      load_records();
    if (!bench_failed)
      load_nsb();
    if (!bench_failed && mbist_run)
      load_mbist();
    if (!bench_failed) begin
      watchdog_edge += WATCHDOG_MARGIN_CYCLES;
      if (mbist_run)
        watchdog_edge += longint'(MBIST_LIMIT_CYCLES);
      $display("test %s: %0d stream lines, %0d AHB lines, %0d tag lines, %0d record lines, %0d nsb lines, watchdog at clk_smp edge %0d",
               test_name, stim_entries.size(), ahb_entries.size(), tag_expected.size(), record_expected.size(),
               nsb_expected.size(), watchdog_edge);
      vectors_loaded = 1'b1;
    end
  end

  // CLOCKS

  initial begin : clk_smp_source
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = DEFAULT_PERIOD_NS;
    smp_half_ns = period_ns / 2.0;
    if (period_ns < MIN_PERIOD_NS)
      fail("plusargs", $sformatf("+period_ns=%f is below the bench's %f ns", period_ns, MIN_PERIOD_NS));
    forever begin
      #(smp_half_ns);
      smp_edge = smp_edge + 1;
      clk_smp = 1'b1;
      #(smp_half_ns);
      clk_smp = 1'b0;
    end
  end

  initial begin : hclk_source
    #(HCLK_OFFSET_NS);
    forever begin
      hclk_edge = hclk_edge + 1;
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  // POWER-ON RESET

  // Both domains start in reset, so that no output is judged before reset has acted. With +start=running both
  // pins start high, and no output is judged before the first reset of its domain from the vectors. Those resets
  // come before the first clock edges, so that no edge meets an unknown domain reset in a four-state run.
  // With +power_up, for runs from a random start state, both pins start high and fall at POWER_UP_FALL_NS. An
  // asynchronous reset that is low from time 0 gives an RTL flip-flop no reset event, and one behind a closed
  // clock gate would keep its start state. The reset's length from the fall on is the same.
  // The domain resets come from the synchronisers' last flip-flops, which may start low and then never fall in
  // RTL simulation. test_mode is therefore held high until POWER_UP_TEST_NS after the fall, so that the pins
  // reach the domain resets through the bypass. No clock edge comes while it is high.
  initial begin : power_on_reset
    string start_mode;
    blank_until_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    if ($value$plusargs("start=%s", start_mode)) begin
      if (start_mode != "running")
        fail("plusargs", $sformatf("+start=%s, expected +start=running", start_mode));
      running_start = 1'b1;
    end
    if ($test$plusargs("power_up")) begin
      if (running_start)
        fail("plusargs", "+power_up and +start=running together");
      power_up_start = 1'b1;
    end
    if (running_start) begin
      rst_n = 1'b1;
      hresetn = 1'b1;
      $display("power-on with rst_n and hresetn high on the start state of the flip-flops, until the vectors' first resets");
      por_done = 1'b1;
    end else begin
      if (power_up_start) begin
        rst_n = 1'b1;
        hresetn = 1'b1;
        test_mode = 1'b1;
        #(POWER_UP_FALL_NS);
      end
      rst_n = 1'b0;
      hresetn = 1'b0;
      if (power_up_start) begin
        #(POWER_UP_TEST_NS);
        test_mode = 1'b0;
        if (smp_edge > 0 || hclk_edge > 0)
          fail("plusargs", $sformatf("+power_up: a clock edge came before test_mode fell at %0.3f ns",
                                     POWER_UP_FALL_NS + POWER_UP_TEST_NS));
        $display("power-up: rst_n and hresetn fall at %0.3f ns, test_mode high until %0.3f ns", POWER_UP_FALL_NS,
                 POWER_UP_FALL_NS + POWER_UP_TEST_NS);
      end
      repeat (POR_HCLK_CYCLES) @(posedge hclk);
      #(DRIVE_SKEW_NS);
      hresetn = 1'b1;
      ahb_resume_edge = hclk_edge + 1 + longint'(BUS_FIRST_EDGE);
      bus_reset_acted = 1'b1;
      @(posedge clk_smp);
      #(DRIVE_SKEW_NS);
      rst_n = 1'b1;
      blank_until_edge = smp_edge + RELEASE_BLANK_CYCLES;
      // Each domain's reset also crosses to the other domain through its own synchroniser
      wait (smp_edge > blank_until_edge);
      repeat (SYNC_STAGES + 2) @(posedge hclk);
      por_done = 1'b1;
    end
  end

  // STREAM THREAD

  // Inputs change DRIVE_SKEW_NS after a rising edge and are taken at the next one
  task automatic next_smp_cycle();
    @(posedge clk_smp);
    #(DRIVE_SKEW_NS);
  endtask

  task automatic drive_element(input stim_entry_t entry);
    longint taken_edge;
    re_valid = 1'b1;
    re_sym_start = entry.flags[0];
    re_slot_start = entry.flags[1];
    re_a0_i = entry.a0_i;
    re_a0_q = entry.a0_q;
    re_a1_i = entry.a1_i;
    re_a1_q = entry.a1_q;
    taken_edge = smp_edge + 1;
    elements_driven++;
    if (entry.flags[2])
      tag_due.push_back('{taken_edge, entry.line});
    if (entry.flags[3])
      slot_last_edges.push_back(taken_edge);
    if (entry.flags[1])
      slot_marker_edges.push_back(taken_edge);
    next_smp_cycle();
    // The data buses keep their last element while re_valid is low
    re_valid = 1'b0;
    re_sym_start = 1'b0;
    re_slot_start = 1'b0;
  endtask

  // Interface specification, section Ports: the markers count only with re_valid, and the data buses are taken with it
  task automatic drive_invalid(input stim_entry_t entry);
    re_valid = 1'b0;
    re_sym_start = entry.flags[0];
    re_slot_start = entry.flags[1];
    re_a0_i = entry.a0_i;
    re_a0_q = entry.a0_q;
    re_a1_i = entry.a1_i;
    re_a1_q = entry.a1_q;
    next_smp_cycle();
    re_sym_start = 1'b0;
    re_slot_start = 1'b0;
  endtask

  // Interface specification, section Test modes: with mbist_en low an mbist_start edge starts nothing
  task automatic pulse_mbist_start(input stim_entry_t entry);
    $display("stim.txt line %0d: mbist_start high for %0d cycles from clk_smp edge %0d with mbist_en low", entry.line, entry.count, smp_edge + 1);
    mbist_start = 1'b1;
    repeat (entry.count) next_smp_cycle();
    mbist_start = 1'b0;
  endtask

  // Expectations before the X of this reset are dropped: tags and records in flight are lost
  function automatic void drop_before_reset(input int line);
    // A reset before the first element has nothing to drop, and its X is optional
    if (elements_driven == 0) begin
      if (tag_expected.size() > 0 && tag_expected[0].is_reset)
        void'(tag_expected.pop_front());
      if (record_expected.size() > 0 && record_expected[0].is_reset)
        void'(record_expected.pop_front());
      return;
    end
    while (tag_expected.size() > 0 && !tag_expected[0].is_reset) begin
      void'(tag_expected.pop_front());
      tags_dropped++;
    end
    if (tag_expected.size() == 0) begin
      fail("reset", $sformatf("stim.txt line %0d: R with no X left in tags.txt", line));
      return;
    end
    void'(tag_expected.pop_front());
    while (record_expected.size() > 0 && !record_expected[0].is_reset) begin
      void'(record_expected.pop_front());
      records_dropped++;
    end
    if (record_expected.size() == 0) begin
      fail("reset", $sformatf("stim.txt line %0d: R with no X left in recs.txt", line));
      return;
    end
    void'(record_expected.pop_front());
    tag_due.delete();
    slot_last_edges.delete();
    record_beat = 0;
    record_holding = 1'b0;
  endfunction

  task automatic reset_sample_domain(input stim_entry_t entry);
    int tags_before;
    int records_before;
    rst_n = 1'b0;
    blank_until_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    tags_before = tags_dropped;
    records_before = records_dropped;
    drop_before_reset(entry.line);
    // rec_data resets to 0; the tag fields keep values that the specification leaves open
    record_idle_data = '0;
    record_idle_line = 0;
    tag_held_known = 1'b0;
    $display("stim.txt line %0d: rst_n low for %0d cycles from clk_smp edge %0d, %0d tags and %0d records dropped",
             entry.line, entry.count, smp_edge + 1, tags_dropped - tags_before, records_dropped - records_before);
    repeat (entry.count) next_smp_cycle();
    rst_n = 1'b1;
    blank_until_edge = smp_edge + RELEASE_BLANK_CYCLES;
    sample_resets_done++;
  endtask

  // RESET PULSES

  function automatic pulse_t pulse_of(input int delay_ps, input int length_ps, input int edges, input int resume,
                                      input longint line_edge, input int line, input string file_name);
    pulse_t pulse;
    pulse.line_time = $realtime;
    pulse.line_edge = line_edge;
    pulse.delay_ps = delay_ps;
    pulse.length_ps = length_ps;
    pulse.edges = edges;
    pulse.resume = resume;
    pulse.line = line;
    pulse.source = $sformatf("%s line %0d", file_name, line);
    return pulse;
  endfunction

  // A pin change at the very time of an edge of its clock would race it in a simulation without delays
  function automatic void check_pin_time(input string pin, input string source, input real offset_ns);
    longint time_ps;
    longint phase_ps;
    longint half_ps;
    time_ps = longint'($realtime * 1000.0 + 0.5);
    half_ps = (pin == "rst_n") ? longint'(smp_half_ns * 1000.0 + 0.5) : longint'(HCLK_PERIOD_NS * 500.0 + 0.5);
    phase_ps = (time_ps - longint'(offset_ns * 1000.0 + 0.5)) % half_ps;
    if (phase_ps == 0)
      fail("reset pulse", $sformatf("%s: %s changes at %0d ps, on an edge of its clock", source, pin, time_ps));
  endfunction

  // What the AHB master has on the bus, for the log of a reset
  function automatic string bus_text();
    if (ahb_data.valid)
      return $sformatf("%s in its data phase, hclk cycle %0d after its address phase", ahb_line_text(ahb_data.line),
                       hclk_edge - ahb_data_edge);
    if (ahb_address.valid)
      return $sformatf("%s driven, before its address phase", ahb_line_text(ahb_address.line));
    return "no transfer";
  endfunction

  // rst_n low for a time in ps: expectations are dropped at the fall, and the outputs are judged again from
  // the domain's release after edge r + SMP_FIRST_EDGE - 1
  initial begin : sample_pulse_driver
    pulse_t pulse;
    int     taken;
    longint first_edge;
    longint release_edge;
    int     tags_before;
    int     records_before;
    string  on_bus;
    taken = 0;
    forever begin
      wait (sample_pulses_posted > taken);
      pulse = sample_pulses.pop_front();
      taken++;
      if (pulse.line_time + real'(pulse.delay_ps) / 1000.0 < $realtime) begin
        fail("reset pulse", $sformatf("%s: rst_n pulse starts while the one before it runs", pulse.source));
        break;
      end
      #(pulse.line_time + real'(pulse.delay_ps) / 1000.0 - $realtime);
      check_pin_time("rst_n", pulse.source, smp_half_ns);
      rst_n = 1'b0;
      blank_until_edge = 64'h7FFF_FFFF_FFFF_FFFF;
      first_edge = smp_edge + 1;
      tags_before = tags_dropped;
      records_before = records_dropped;
      drop_before_reset(pulse.line);
      record_idle_data = '0;
      record_idle_line = 0;
      tag_held_known = 1'b0;
      sample_resets_done++;
      on_bus = bus_text();
      #(real'(pulse.length_ps) / 1000.0);
      check_pin_time("rst_n", pulse.source, smp_half_ns);
      rst_n = 1'b1;
      release_edge = smp_edge + 1;
      $display("%s: rst_n low for %0d ps before clk_smp edges %0d to %0d, edge r %0d; %s; %0d tags and %0d records dropped",
               pulse.source, pulse.length_ps, first_edge, release_edge - 1, release_edge, on_bus,
               tags_dropped - tags_before, records_dropped - records_before);
      if (release_edge - pulse.line_edge != longint'(pulse.edges))
        fail("reset pulse", $sformatf("%s: edge r is clk_smp edge %0d, %0d after the line's edge %0d; the vectors expect %0d",
                                      pulse.source, release_edge, release_edge - pulse.line_edge, pulse.line_edge, pulse.edges));
      blank_until_edge = release_edge + RELEASE_BLANK_CYCLES - 1;
    end
  end

  // hresetn low for a time in ps: the AHB master abandons what is on the bus at the next edge and starts its next
  // transfer at edge r + resume
  initial begin : bus_pulse_driver
    pulse_t pulse;
    int     taken;
    longint release_edge;
    taken = 0;
    forever begin
      wait (bus_pulses_posted > taken);
      pulse = bus_pulses.pop_front();
      taken++;
      if (pulse.line_time + real'(pulse.delay_ps) / 1000.0 < $realtime) begin
        fail("reset pulse", $sformatf("%s: hresetn pulse starts while the one before it runs", pulse.source));
        break;
      end
      #(pulse.line_time + real'(pulse.delay_ps) / 1000.0 - $realtime);
      check_pin_time("hresetn", pulse.source, HCLK_OFFSET_NS);
      hresetn = 1'b0;
      bus_in_reset = 1'b1;
      bus_cut_pending = 1'b1;
      bus_fall_edge = hclk_edge;
      bus_pulse_armed = 1'b0;
      bus_reset_acted = 1'b1;
      bus_resets_done++;
      hrdata_held = '0;
      hrdata_held_from = $sformatf("the hresetn pulse of %s", pulse.source);
      $display("%s: hresetn falls after hclk edge %0d, %s", pulse.source, hclk_edge, bus_text());
      #(real'(pulse.length_ps) / 1000.0);
      check_pin_time("hresetn", pulse.source, HCLK_OFFSET_NS);
      hresetn = 1'b1;
      release_edge = hclk_edge + 1;
      $display("%s: hresetn low for %0d ps, edge r is hclk edge %0d; next transfer at edge %0d", pulse.source, pulse.length_ps,
               release_edge, release_edge + longint'(pulse.resume));
      if (pulse.edges >= 0 && release_edge - pulse.line_edge != longint'(pulse.edges))
        fail("reset pulse", $sformatf("%s: edge r is hclk edge %0d, %0d after the line's edge %0d; the vectors expect %0d",
                                      pulse.source, release_edge, release_edge - pulse.line_edge, pulse.line_edge, pulse.edges));
      ahb_resume_edge = release_edge + longint'(pulse.resume);
      bus_in_reset = 1'b0;
    end
  end

  // Interface specification, section Test modes: March C- on every macro
  task automatic run_mbist(input int pass);
    longint start_edge;
    bit     done_fell;
    bit     done_rose;
    start_edge = smp_edge + 1;
    mbist_started = 1'b1;
    mbist_start = 1'b1;
    done_fell = 1'b0;
    done_rose = 1'b0;
    for (int cycle = 0; cycle < MBIST_LIMIT_CYCLES && !done_rose; cycle++) begin
      next_smp_cycle();
      if (cycle == MBIST_START_CYCLES - 1)
        mbist_start = 1'b0;
      if ($isunknown({mbist_done, mbist_fail})) begin
        fail("MBIST", $sformatf("clk_smp edge %0d: mbist_done %b mbist_fail %b", smp_edge, mbist_done, mbist_fail));
        return;
      end
      if (mbist_done == 1'b0)
        done_fell = 1'b1;
      else if (done_fell)
        done_rose = 1'b1;
      else if (cycle >= MBIST_FALL_CYCLES) begin
        fail("MBIST", $sformatf("pass %0d: mbist_done still high %0d cycles after the mbist_start edge at clk_smp edge %0d", pass, cycle, start_edge));
        return;
      end
    end
    if (!done_rose) begin
      fail("MBIST", $sformatf("pass %0d: mbist_done did not rise within %0d cycles of the mbist_start edge at clk_smp edge %0d", pass, MBIST_LIMIT_CYCLES, start_edge));
      return;
    end
    mbist_cycles = int'(smp_edge - start_edge);
    if (mbist_cycles < MBIST_WORDS * MARCH_OPERATIONS) begin
      fail("MBIST", $sformatf("pass %0d: mbist_done rose %0d cycles after the start; March C- on 512 words needs at least %0d", pass, mbist_cycles, MBIST_WORDS * MARCH_OPERATIONS));
      return;
    end
    if (mbist_fail !== (|mbist_flags_expected)) begin
      fail("MBIST", $sformatf("pass %0d, clk_smp edge %0d: mbist_fail expected %b, got %b (mbist.txt flags %h)", pass, smp_edge, |mbist_flags_expected, mbist_fail, mbist_flags_expected));
      return;
    end
    $display("March C- pass %0d took %0d clk_smp cycles", pass, mbist_cycles);
  endtask

  // March C- starts once the first reset of stim.txt has settled, and runs beside the stream.
  // It runs twice, so that mbist_done is seen to hold until the next start and to fall then.
  initial begin : mbist_sequence
    wait (vectors_loaded && por_done);
    if (mbist_run) begin
      wait ((sample_resets_done > 0 && smp_edge > blank_until_edge) || stream_at_end);
      next_smp_cycle();
      run_mbist(1);
      for (int cycle = 0; cycle < MBIST_FALL_CYCLES && !bench_failed; cycle++) begin
        next_smp_cycle();
        if (mbist_done !== 1'b1 || mbist_fail !== (|mbist_flags_expected))
          fail("MBIST", $sformatf("clk_smp edge %0d: between passes mbist_done %b mbist_fail %b, expected 1 and %b until the next start",
                                  smp_edge, mbist_done, mbist_fail, |mbist_flags_expected));
      end
      if (!bench_failed)
        run_mbist(2);
      if (!bench_failed) begin
        mbist_finished = 1'b1;
        stream_marker[MBIST_MARKER] = 1'b1;
      end
    end
  end

  function automatic bit all_expected_came();
    return tag_expected.size() == 0 && tag_due.size() == 0 && record_expected.size() == 0 && record_beat == 0
           && nsb_expected.size() == 0 && ahb_done && (!mbist_run || mbist_finished);
  endfunction

  task automatic finish_run(input stim_entry_t entry);
    int tags_pending;
    stream_at_end = 1'b1;
    foreach (tag_expected[i]) begin
      if (tag_expected[i].is_reset) begin
        fail("end of run", $sformatf("tags.txt line %0d: X with no R left in stim.txt", tag_expected[i].line));
        return;
      end
    end
    foreach (record_expected[i]) begin
      if (record_expected[i].is_reset) begin
        fail("end of run", $sformatf("recs.txt line %0d: X with no R left in stim.txt", record_expected[i].line));
        return;
      end
    end
    tags_pending = tag_due.size();
    if (tag_expected.size() > tags_pending) begin
      fail("end of run", $sformatf("stim.txt line %0d (D): tags.txt line %0d and %0d more expected tags have no flagged PRB left in stim.txt",
                                  entry.line, tag_expected[tags_pending].line, tag_expected.size() - tags_pending - 1));
      return;
    end
    if (nsb_expected.size() > 0 && nsb_expected[0].slot >= slot_marker_edges.size()) begin
      fail("end of run", $sformatf("nsb.txt line %0d: pulse after slot marker %0d expected, but the run drove %0d slot markers",
                                  nsb_expected[0].line, nsb_expected[0].slot, slot_marker_edges.size()));
      return;
    end
    // The watchdog ends this wait if an expected output never comes
    while (!all_expected_came() && !bench_failed)
      next_smp_cycle();
    repeat (QUIET_CYCLES) next_smp_cycle();
    if (bench_failed)
      return;
    print_figures();
    $display("BENCH PASS");
    $finish;
  endtask

  // With +start=running the first lines run at time 0, half a period before the first clk_smp edge
  initial begin : stream_thread
    wait (vectors_loaded && por_done);
    if (!running_start) begin
      @(posedge clk_smp);
      #(DRIVE_SKEW_NS);
    end
    for (int i = 0; i < stim_entries.size() && !bench_failed; i++) begin
      stim_index = i;
      case (stim_entries[i].command)
        "E": drive_element(stim_entries[i]);
        "N": drive_invalid(stim_entries[i]);
        "B": pulse_mbist_start(stim_entries[i]);
        "I": repeat (stim_entries[i].count) next_smp_cycle();
        "R": reset_sample_domain(stim_entries[i]);
        "Q": begin
          sample_pulses.push_back(pulse_of(stim_entries[i].delay_ps, stim_entries[i].length_ps, stim_entries[i].count, 0, smp_edge,
                                           stim_entries[i].line, "stim.txt"));
          sample_pulses_posted++;
        end
        "H": begin
          bus_pulses.push_back(pulse_of(stim_entries[i].delay_ps, stim_entries[i].length_ps, -1, BUS_FIRST_EDGE, hclk_edge,
                                        stim_entries[i].line, "stim.txt"));
          bus_pulses_posted++;
        end
        "Y": rec_ready_mode = stim_entries[i].count;
        "M": stream_marker[stim_entries[i].count] = 1'b1;
        "D": finish_run(stim_entries[i]);
        default: fail("stream", $sformatf("stim.txt line %0d: no action for this command", stim_entries[i].line));
      endcase
    end
  end

  // REC_READY

  // Random mode draws from $urandom of this process, seeded once
  initial begin : rec_ready_driver
    logic [31:0] random_bits;
    void'($urandom(RNG_SEED));
    forever begin
      @(posedge clk_smp);
      #(DRIVE_SKEW_NS);
      random_bits = $urandom;
      case (rec_ready_mode)
        0: rec_ready = 1'b1;
        1: rec_ready = random_bits[7];
        default: rec_ready = 1'b0;
      endcase
    end
  end

  // OUTPUT MONITORS

  // Interface specification, section Tags: with tag_valid low the fields hold the last tag's; after a reset of
  // the sample domain, or before the first tag, they hold values that the specification leaves open
  function automatic void check_tag_held(input longint sample_edge);
    logic [41:0] fields;
    fields = {tag_sym, tag_prb, tag_occ, tag_cand, tag_label, tag_energy};
    if (!tag_held_known) begin
      tag_held = fields;
      tag_held_from_model = 1'b0;
      tag_held_known = 1'b1;
      return;
    end
    if (fields !== tag_held)
      fail("tag hold", $sformatf("clk_smp edge %0d: tag_valid low, fields changed from %s (%s) to %s", sample_edge,
                                 tag_text(tag_held[41:38], tag_held[37:29], tag_held[28], tag_held[27:25], tag_held[24:16], tag_held[15:0]),
                                 choose(tag_held_from_model, $sformatf("last tag, tags.txt line %0d", tag_held_line), "held since the reset"),
                                 tag_text(tag_sym, tag_prb, tag_occ, tag_cand, tag_label, tag_energy)));
  endfunction

  // Outputs are sampled at the falling edge: the values that the next rising edge takes
  function automatic void check_tag(input longint sample_edge);
    tag_entry_t expected;
    prb_end_t   due;
    int         latency;
    string      got;
    if ($isunknown(tag_valid)) begin
      fail("tag", $sformatf("clk_smp edge %0d: tag_valid is unknown", sample_edge));
      return;
    end
    if (!tag_valid) begin
      check_tag_held(sample_edge);
      if (bench_failed)
        return;
      if (tag_due.size() > 0 && tag_due[0].taken_edge + longint'(TAG_LAT) <= sample_edge) begin
        missed_prbs++;
        if (tag_expected.size() > 0 && !tag_expected[0].is_reset)
          fail("tag latency", $sformatf("clk_smp edge %0d, tag %0d: no tag, expected %s (tags.txt line %0d) TAG_LAT after the PRB's last element (stim.txt line %0d, edge %0d)",
                                        sample_edge, tags_seen, tag_text(tag_expected[0].sym, tag_expected[0].prb, tag_expected[0].occ, tag_expected[0].cand,
                                        tag_expected[0].label, tag_expected[0].energy), tag_expected[0].line, tag_due[0].line, tag_due[0].taken_edge));
        else
          fail("tag latency", $sformatf("clk_smp edge %0d, tag %0d: no tag TAG_LAT after the PRB's last element (stim.txt line %0d, edge %0d), and tags.txt has no tag left before a reset",
                                        sample_edge, tags_seen, tag_due[0].line, tag_due[0].taken_edge));
      end
      return;
    end
    got = tag_text(tag_sym, tag_prb, tag_occ, tag_cand, tag_label, tag_energy);
    if (tag_due.size() == 0) begin
      fail("tag", $sformatf("clk_smp edge %0d, tag %0d: unexpected tag %s, no flagged PRB end is pending", sample_edge, tags_seen, got));
      return;
    end
    due = tag_due.pop_front();
    latency = int'(sample_edge - due.taken_edge);
    if (latency != TAG_LAT) begin
      missed_prbs++;
      fail("tag latency", $sformatf("clk_smp edge %0d, tag %0d: tag %s came %0d cycles after the PRB's last element (stim.txt line %0d, edge %0d), expected %0d",
                                    sample_edge, tags_seen, got, latency, due.line, due.taken_edge, TAG_LAT));
      return;
    end
    if (tag_expected.size() == 0 || tag_expected[0].is_reset) begin
      fail("tag", $sformatf("clk_smp edge %0d, tag %0d: unexpected tag %s, tags.txt expects %s", sample_edge, tags_seen, got,
                            choose(tag_expected.size() == 0, "no more tags", "a reset (X) first")));
      return;
    end
    expected = tag_expected.pop_front();
    if (tag_sym !== expected.sym || tag_prb !== expected.prb || tag_occ !== expected.occ || tag_cand !== expected.cand
        || tag_label !== expected.label || tag_energy !== expected.energy) begin
      fail("tag", $sformatf("clk_smp edge %0d, tag %0d (tags.txt line %0d, PRB end at stim.txt line %0d): expected %s, got %s",
                            sample_edge, tags_seen, expected.line, due.line,
                            tag_text(expected.sym, expected.prb, expected.occ, expected.cand, expected.label, expected.energy), got));
      return;
    end
    tag_held = {expected.sym, expected.prb, expected.occ, expected.cand, expected.label, expected.energy};
    tag_held_from_model = 1'b1;
    tag_held_known = 1'b1;
    tag_held_line = expected.line;
    if (tags_seen == 0 || latency < tag_latency_min)
      tag_latency_min = latency;
    if (tags_seen == 0 || latency > tag_latency_max)
      tag_latency_max = latency;
    tags_seen++;
  endfunction

  function automatic void check_record(input longint sample_edge);
    record_entry_t expected;
    logic [63:0]   expected_data;
    logic          expected_last;
    longint        slot_last_edge;
    int            latency;
    if ($isunknown(rec_valid)) begin
      fail("record", $sformatf("clk_smp edge %0d: rec_valid is unknown", sample_edge));
      return;
    end
    if (record_holding) begin
      if (!rec_valid) begin
        fail("record hold", $sformatf("clk_smp edge %0d, beat %0d: rec_valid fell before the beat %h was accepted", sample_edge, beats_seen, record_held_data));
        return;
      end
      if (rec_data !== record_held_data || rec_last !== record_held_last) begin
        fail("record hold", $sformatf("clk_smp edge %0d, beat %0d: beat changed while rec_valid high and rec_ready low: held %h last %b, now %h last %b",
                                      sample_edge, beats_seen, record_held_data, record_held_last, rec_data, rec_last));
        return;
      end
    end
    record_holding = 1'b0;
    // Interface specification, section Statistics and records: between records rec_last is low and rec_data
    // holds the last record's second beat, 0 after a reset of the sample domain
    if (!rec_valid) begin
      if (rec_last !== 1'b0 || rec_data !== record_idle_data)
        fail("record idle", $sformatf("clk_smp edge %0d: rec_valid low with rec_data %h rec_last %b, expected %h (%s) and 0", sample_edge,
                                      rec_data, rec_last, record_idle_data,
                                      choose(record_idle_line == 0, "no record since the reset", $sformatf("second beat of recs.txt line %0d", record_idle_line))));
      return;
    end
    if (!rec_ready) begin
      record_holding = 1'b1;
      record_held_data = rec_data;
      record_held_last = rec_last;
      return;
    end

    // Beat accepted at this edge
    if (record_expected.size() == 0 || record_expected[0].is_reset) begin
      fail("record", $sformatf("clk_smp edge %0d, beat %0d: unexpected beat %h last %b, recs.txt expects %s", sample_edge, beats_seen, rec_data, rec_last,
                               choose(record_expected.size() == 0, "no more records", "a reset (X) first")));
      return;
    end
    expected = record_expected[0];
    expected_data = (record_beat == 0) ? expected.beat0 : expected.beat1;
    expected_last = (record_beat == 0) ? 1'b0 : expected.last;
    if (rec_data !== expected_data || rec_last !== expected_last) begin
      fail("record", $sformatf("clk_smp edge %0d, beat %0d (recs.txt line %0d, beat %0d): expected %h last %b, got %h last %b",
                               sample_edge, beats_seen, expected.line, record_beat, expected_data, expected_last, rec_data, rec_last));
      return;
    end
    beats_seen++;
    if (record_beat == 0) begin
      record_beat = 1;
      return;
    end
    record_beat = 0;
    record_idle_data = expected.beat1;
    record_idle_line = expected.line;
    void'(record_expected.pop_front());
    if (!rec_last)
      return;

    // Interface specification, section Statistics and records: delivery bound
    if (slot_last_edges.size() == 0) begin
      if (ready_held_run)
        fail("record latency", $sformatf("clk_smp edge %0d: slot's last beat (recs.txt line %0d) with no slot end flagged in stim.txt", sample_edge, expected.line));
      return;
    end
    slot_last_edge = slot_last_edges.pop_front();
    latency = int'(sample_edge - slot_last_edge);
    if (!ready_held_run)
      return;
    if (latency > RECORD_BOUND_CYCLES) begin
      fail("record latency", $sformatf("clk_smp edge %0d: slot's last beat (recs.txt line %0d) came %0d cycles after the slot's last element at edge %0d, bound %0d",
                                       sample_edge, expected.line, latency, slot_last_edge, RECORD_BOUND_CYCLES));
      return;
    end
    if (latency > record_latency_worst)
      record_latency_worst = latency;
    record_slots_measured++;
  endfunction

  function automatic int markers_before(input longint sample_edge);
    int count;
    count = slot_marker_edges.size();
    while (count > 0 && slot_marker_edges[count - 1] >= sample_edge)
      count--;
    return count;
  endfunction

  function automatic void check_nsb(input longint sample_edge);
    nsb_entry_t expected;
    int         slot;
    int         delay;
    if ($isunknown({nsb_switch, nsb_mu})) begin
      fail("nsb", $sformatf("clk_smp edge %0d: nsb_switch %b nsb_mu %b", sample_edge, nsb_switch, nsb_mu));
      return;
    end
    if (!nsb_switch) begin
      nsb_previous_switch = 1'b0;
      if (nsb_mu !== nsb_mu_reference) begin
        fail("nsb", $sformatf("clk_smp edge %0d: nsb_mu changed to %b without an nsb_switch pulse", sample_edge, nsb_mu));
        return;
      end
      if (nsb_expected.size() > 0 && nsb_expected[0].slot < slot_marker_edges.size()
          && sample_edge >= slot_marker_edges[nsb_expected[0].slot] + longint'(NSB_DELAY)) begin
        fail("nsb", $sformatf("clk_smp edge %0d: no nsb_switch pulse %0d cycles after slot marker %0d (edge %0d), expected by nsb.txt line %0d",
                              sample_edge, NSB_DELAY, nsb_expected[0].slot, slot_marker_edges[nsb_expected[0].slot], nsb_expected[0].line));
      end
      return;
    end
    if (nsb_previous_switch) begin
      fail("nsb", $sformatf("clk_smp edge %0d: nsb_switch high for more than one cycle", sample_edge));
      return;
    end
    nsb_previous_switch = 1'b1;
    slot = markers_before(sample_edge) - 1;
    if (nsb_expected.size() == 0) begin
      fail("nsb", $sformatf("clk_smp edge %0d: unexpected nsb_switch pulse after slot marker %0d, nsb.txt expects no more pulses", sample_edge, slot));
      return;
    end
    if (nsb_expected[0].slot != slot) begin
      fail("nsb", $sformatf("clk_smp edge %0d: unexpected nsb_switch pulse after slot marker %0d, nsb.txt expects the next after slot marker %0d (line %0d)",
                            sample_edge, slot, nsb_expected[0].slot, nsb_expected[0].line));
      return;
    end
    expected = nsb_expected.pop_front();
    delay = int'(sample_edge - slot_marker_edges[slot]);
    if (delay != NSB_DELAY) begin
      fail("nsb", $sformatf("clk_smp edge %0d: nsb_switch pulse %0d cycles after slot marker %0d, expected %0d (nsb.txt line %0d)", sample_edge, delay, slot, NSB_DELAY, expected.line));
      return;
    end
    if (nsb_mu !== expected.mu) begin
      fail("nsb", $sformatf("clk_smp edge %0d: nsb_switch pulse after slot marker %0d with nsb_mu %b, expected %b (nsb.txt line %0d)", sample_edge, slot, nsb_mu, expected.mu, expected.line));
      return;
    end
    nsb_mu_reference = nsb_mu;
    nsb_pulses_seen++;
    if (delay > nsb_delay_max)
      nsb_delay_max = delay;
  endfunction

  function automatic void check_mbist_hold(input longint sample_edge);
    // Interface specification, section Test modes: March C- starts only with mbist_en high, so mbist_done never rises without it
    if (!mbist_run) begin
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
        fail("MBIST", $sformatf("clk_smp edge %0d: mbist_en low, yet mbist_done %b mbist_fail %b, expected 0 and 0", sample_edge, mbist_done, mbist_fail));
      return;
    end
    // before the first start both are low; mbist_done is checked in each pass by run_mbist;
    // mbist_fail, the OR of sticky flags, stays low through a pass in which no macro fails
    if (!mbist_started) begin
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
        fail("MBIST", $sformatf("clk_smp edge %0d: before the first mbist_start, mbist_done %b mbist_fail %b, expected 0 and 0", sample_edge, mbist_done, mbist_fail));
      return;
    end
    if (!mbist_finished) begin
      if (mbist_flags_expected == '0 && mbist_fail !== 1'b0)
        fail("MBIST", $sformatf("clk_smp edge %0d: mbist_fail %b during March C-, and mbist.txt expects no failing macro", sample_edge, mbist_fail));
      return;
    end
    if (mbist_done !== 1'b1 || mbist_fail !== (|mbist_flags_expected))
      fail("MBIST", $sformatf("clk_smp edge %0d: after March C- mbist_done %b mbist_fail %b, expected 1 and %b until the next start",
                              sample_edge, mbist_done, mbist_fail, |mbist_flags_expected));
  endfunction

  function automatic string pending_text();
    string text;
    string ahb_place;
    ahb_place = "the end";
    if (ahb_next < ahb_entries.size())
      ahb_place = ahb_line_text(ahb_entries[ahb_next].line);
    text = $sformatf("stream at stim.txt line %0d%s; AHB master at %s%s; still expected: %0d tag(s), %0d record(s), %0d nsb pulse(s)",
                     stim_entries[stim_index].line, choose(stream_at_end, " (D)", ""), ahb_place, ahb_waiting_for,
                     tag_expected.size(), record_expected.size(), nsb_expected.size());
    if (tag_expected.size() > 0)
      text = {text, $sformatf(", next tag at tags.txt line %0d", tag_expected[0].line)};
    if (record_expected.size() > 0)
      text = {text, $sformatf(", next record at recs.txt line %0d beat %0d", record_expected[0].line, record_beat)};
    if (nsb_expected.size() > 0)
      text = {text, $sformatf(", next pulse at nsb.txt line %0d", nsb_expected[0].line)};
    if (mbist_run && !mbist_finished)
      text = {text, ", March C- result"};
    return text;
  endfunction

  always @(negedge clk_smp) begin : output_monitor
    longint sample_edge;
    sample_edge = smp_edge + 1;
    if (vectors_loaded && !bench_failed) begin
      if (sample_edge > watchdog_edge)
        fail("watchdog", $sformatf("clk_smp edge %0d reached the run's limit; %s", sample_edge, pending_text()));
      // Interface specification, section Clocks and resets: outputs are not judged in a reset and its release
      if (rst_n !== 1'b1 || sample_edge <= blank_until_edge) begin
        monitor_blanked = 1'b1;
        record_holding = 1'b0;
        nsb_previous_switch = 1'b0;
      end else begin
        if (monitor_blanked) begin
          nsb_mu_reference = nsb_mu;
          monitor_blanked = 1'b0;
        end
        check_tag(sample_edge);
        if (!bench_failed)
          check_record(sample_edge);
        if (!bench_failed)
          check_nsb(sample_edge);
        if (!bench_failed)
          check_mbist_hold(sample_edge);
      end
    end
  end

  // AHB-LITE MASTER

  function automatic ahb_transfer_t ahb_transfer(input ahb_entry_t entry, input int expect_kind);
    ahb_transfer_t transfer;
    transfer = '{default: '0};
    transfer.valid = 1'b1;
    transfer.write = entry.write;
    transfer.size = (entry.command == "E") ? entry.size : HSIZE_WORD;
    transfer.address = entry.address;
    transfer.data = entry.data;
    transfer.mask = entry.mask;
    transfer.expect_kind = expect_kind;
    transfer.count = entry.count;
    transfer.line = entry.line;
    return transfer;
  endfunction

  // Transfers on the bus when hresetn falls are abandoned, not checked
  function automatic void ahb_abandon();
    if (ahb_data.valid) begin
      $display("%s: transfer cut by hresetn at hclk edge %0d, not checked", ahb_line_text(ahb_data.line), hclk_edge);
      ahb_transfers_cut++;
    end
    if (ahb_address.valid) begin
      $display("%s: transfer cut by hresetn before its address phase, not checked", ahb_line_text(ahb_address.line));
      ahb_transfers_cut++;
    end
    ahb_data.valid = 1'b0;
    ahb_address.valid = 1'b0;
    ahb_poll_active = 1'b0;
    ahb_poll_retry = 1'b0;
  endfunction

  function automatic bit is_transfer(input byte command);
    return command == "W" || command == "E" || command == "R" || command == "P";
  endfunction

  // Decides the address phase that the next rising edge of hclk takes
  function automatic void ahb_schedule();
    ahb_entry_t entry;
    // Interface specification, section Clocks and resets: the hclk domain serves edge r + BUS_FIRST_EDGE first
    if (ahb_reset_left > 0 || bus_in_reset || bus_cut_pending || hclk_edge + 1 < ahb_resume_edge || ahb_address.valid)
      return;
    if (ahb_poll_active) begin
      if (ahb_poll_retry) begin
        ahb_address = ahb_poll_transfer;
        ahb_poll_retry = 1'b0;
      end
      return;
    end
    if (ahb_idle_left > 0)
      return;
    ahb_idle_selected = 1'b0;
    ahb_waiting_for = "";
    while (!ahb_address.valid && !ahb_poll_active && ahb_idle_left == 0 && ahb_reset_left == 0 && ahb_next < ahb_entries.size()) begin
      entry = ahb_entries[ahb_next];
      // After a pulse line only its victim, the next line, runs before hresetn falls
      if (bus_pulse_armed) begin
        if (!bus_victim_open) begin
          ahb_waiting_for = " (waiting for hresetn to fall)";
          return;
        end
        if (!is_transfer(entry.command)) begin
          fail("AHB", $sformatf("%s: the victim of a pulse is a transfer", ahb_line_text(entry.line)));
          return;
        end
        bus_victim_open = 1'b0;
      end
      if (!bus_reset_acted && entry.command != "S" && entry.command != "I" && entry.command != "H" && entry.command != "Q"
          && entry.command != "A" && entry.command != "T") begin
        fail("AHB", $sformatf("%s: transfer before the first hclk reset, with +start=running", ahb_line_text(entry.line)));
        return;
      end
      if (ahb_bound_pending && !is_transfer(entry.command) && entry.command != "A") begin
        fail("AHB", $sformatf("ahb.txt line %0d: T is followed by a line other than a transfer", ahb_bound_line));
        return;
      end
      case (entry.command)
        "W": ahb_address = ahb_transfer(entry, (entry.count == 0) ? EXPECT_WRITE : (entry.count == 1) ? EXPECT_ERROR : EXPECT_EITHER);
        "E": ahb_address = ahb_transfer(entry, EXPECT_ERROR);
        "R": ahb_address = ahb_transfer(entry, (entry.count == 0) ? EXPECT_READ : (entry.count == 1) ? EXPECT_ERROR : EXPECT_EITHER);
        "P": begin
          ahb_poll_transfer = ahb_transfer(entry, EXPECT_POLL);
          ahb_address = ahb_poll_transfer;
          ahb_poll_active = 1'b1;
          ahb_poll_tries = 1;
        end
        "I": begin
          ahb_idle_left = entry.count;
          ahb_idle_selected = 1'b1;
        end
        "A": begin
          // The master's clock: the next address phase is sampled at this hclk edge
          if (hclk_edge + 1 < longint'(entry.count)) begin
            ahb_waiting_for = $sformatf(" (waiting for hclk edge %0d)", entry.count);
            return;
          end
          if (hclk_edge + 1 > longint'(entry.count)) begin
            fail("AHB", $sformatf("%s: address phase at hclk edge %0d asked, the thread is at edge %0d", ahb_line_text(entry.line),
                                  entry.count, hclk_edge + 1));
            return;
          end
        end
        "T": begin
          ahb_bound_pending = 1'b1;
          ahb_bound_min = entry.low_min;
          ahb_bound_max = entry.low_max;
          ahb_bound_line = entry.line;
        end
        "S": begin
          if (!stream_marker.exists(entry.count)) begin
            ahb_waiting_for = $sformatf(" (waiting for stream marker %0d)", entry.count);
            return;
          end
        end
        "H": begin
          // Interface specification, section Clocks and resets: a transfer in progress is abandoned
          ahb_abandon();
          $display("%s: hresetn low for %0d cycles from hclk edge %0d", ahb_line_text(entry.line), entry.count, hclk_edge + 1);
          hresetn = 1'b0;
          bus_in_reset = 1'b1;
          bus_reset_acted = 1'b1;
          bus_resets_done++;
          ahb_reset_left = entry.count;
          hrdata_held = '0;
          hrdata_held_from = $sformatf("the hresetn of %s", ahb_line_text(entry.line));
        end
        "Q": begin
          // A pulse is timed from an idle bus
          if (ahb_data.valid) begin
            ahb_waiting_for = " (waiting for the data phase before a pulse)";
            return;
          end
          bus_pulses.push_back(pulse_of(entry.delay_ps, entry.length_ps, entry.count, entry.resume, hclk_edge, entry.line, "ahb.txt"));
          bus_pulses_posted++;
          bus_pulse_armed = 1'b1;
          bus_victim_open = entry.victim;
        end
        default: fail("AHB", $sformatf("%s: no action for this command", ahb_line_text(entry.line)));
      endcase
      ahb_next++;
      if (ahb_bound_pending && ahb_address.valid) begin
        ahb_address.bounded = 1'b1;
        ahb_address.low_min = ahb_bound_min;
        ahb_address.low_max = ahb_bound_max;
        ahb_bound_pending = 1'b0;
      end
    end
    if (ahb_next >= ahb_entries.size() && !ahb_address.valid && !ahb_poll_active && ahb_idle_left == 0 && ahb_reset_left == 0
        && !bus_pulse_armed && !bus_in_reset)
      ahb_done = !ahb_data.valid;
  endfunction

  function automatic void ahb_drive();
    htrans = ahb_address.valid ? HTRANS_NONSEQ : HTRANS_IDLE;
    hsel = ahb_address.valid || (ahb_idle_left > 0 && ahb_idle_selected);
    haddr = ahb_address.valid ? ahb_address.address : 16'h0000;
    hwrite = ahb_address.valid && ahb_address.write;
    hsize = ahb_address.valid ? ahb_address.size : HSIZE_WORD;
    // A slave that takes hwdata in the address phase sees the inverted word
    if (ahb_data.valid && ahb_data.write)
      hwdata = ahb_data.data;
    else if (ahb_address.valid && ahb_address.write)
      hwdata = ~ahb_address.data;
    else
      hwdata = 32'h0000_0000;
  endfunction

  function automatic void ahb_complete(input ahb_transfer_t transfer, input logic is_error, input logic [31:0] rdata);
    bit    data_matches;
    string where;
    data_matches = ((rdata & transfer.mask) === transfer.data);
    where = $sformatf("hclk edge %0d, %s (%s %h, hsize %0d)", hclk_edge, ahb_line_text(transfer.line), choose(transfer.write, "write", "read"),
                      transfer.address, transfer.size);
    ahb_transfers_done++;
    // Interface specification, section AHB-Lite slave: configuration registers answer with no wait state
    if (!transfer.write && transfer.address <= CONFIG_LAST_ADDRESS && transfer.waits > 0) begin
      fail("AHB wait states", $sformatf("%s: configuration read took %0d wait states, expected none", where, transfer.waits));
      return;
    end
    // Interface specification, section Clocks and resets, Wait states: a COMMIT write always has at least one
    if (transfer.write && transfer.address == COMMIT_ADDRESS && transfer.size == HSIZE_WORD && transfer.low == 0) begin
      fail("AHB wait states", $sformatf("%s: COMMIT answered %s with no wait state", where, choose(is_error, "ERROR", "OKAY")));
      return;
    end
    if (transfer.bounded) begin
      $display("AHB WAITS %s: %0d cycles with hreadyout low, %s, bound %0d to %0d", ahb_line_text(transfer.line), transfer.low,
               choose(is_error, "ERROR", "OKAY"), transfer.low_min, transfer.low_max);
      if (transfer.low < transfer.low_min || transfer.low > transfer.low_max) begin
        fail("AHB wait states", $sformatf("%s: %0d cycles with hreadyout low, answered %s; expected %0d to %0d", where, transfer.low,
                                          choose(is_error, "ERROR", "OKAY"), transfer.low_min, transfer.low_max));
        return;
      end
    end
    case (transfer.expect_kind)
      EXPECT_WRITE: begin
        if (is_error)
          fail("AHB response", $sformatf("%s: expected OKAY, got ERROR", where));
      end
      EXPECT_READ: begin
        if (is_error)
          fail("AHB response", $sformatf("%s: expected OKAY with data %h under mask %h, got ERROR", where, transfer.data, transfer.mask));
        else if (!data_matches)
          fail("AHB read data", $sformatf("%s: expected %h under mask %h, got %h", where, transfer.data, transfer.mask, rdata));
      end
      EXPECT_ERROR: begin
        if (!is_error)
          fail("AHB response", $sformatf("%s: expected ERROR, got OKAY with data %h", where, rdata));
      end
      EXPECT_EITHER: begin
        if (!is_error && !transfer.write && !data_matches)
          fail("AHB read data", $sformatf("%s: expected ERROR or %h under mask %h, got OKAY with %h", where, transfer.data, transfer.mask, rdata));
      end
      default: begin
        if (!is_error && data_matches) begin
          ahb_poll_active = 1'b0;
        end else if (ahb_poll_tries < transfer.count) begin
          ahb_poll_tries++;
          ahb_poll_retry = 1'b1;
        end else begin
          fail("AHB poll", $sformatf("%s: no OKAY with %h under mask %h in %0d tries, last answer %s %h", where, transfer.data, transfer.mask,
                                     transfer.count, choose(is_error, "ERROR", "OKAY"), rdata));
        end
      end
    endcase
  endfunction

  // Takes the outcome of the rising edge of hclk that has just passed
  function automatic void ahb_resolve();
    if (ahb_reset_left > 0) begin
      ahb_reset_left--;
      if (ahb_reset_left == 0) begin
        hresetn = 1'b1;
        bus_in_reset = 1'b0;
        ahb_resume_edge = hclk_edge + 1 + longint'(BUS_FIRST_EDGE);
      end
      return;
    end
    // The first edge after hresetn fell ends what was on the bus; the values sampled before it predate the reset
    if (bus_cut_pending && bus_fall_edge < hclk_edge) begin
      ahb_abandon();
      bus_cut_pending = 1'b0;
      return;
    end
    if (bus_in_reset || bus_cut_pending || !bus_reset_acted)
      return;
    if ($isunknown({ahb_sampled_ready, ahb_sampled_resp})) begin
      fail("AHB protocol", $sformatf("hclk edge %0d: hreadyout %b hresp %b", hclk_edge, ahb_sampled_ready, ahb_sampled_resp));
      return;
    end
    // hrdata changes only in a read's data phase, and an hclk reset clears it
    if ((!ahb_data.valid || ahb_data.write) && ahb_sampled_rdata !== hrdata_held) begin
      fail("AHB hrdata hold", $sformatf("hclk edge %0d: hrdata %h outside a read's data phase, expected %h held from %s", hclk_edge,
                                        ahb_sampled_rdata, hrdata_held, hrdata_held_from));
      return;
    end
    if (!ahb_data.valid) begin
      if (!ahb_sampled_ready || ahb_sampled_resp)
        fail("AHB protocol", $sformatf("hclk edge %0d: no transfer in its data phase, yet hreadyout %b hresp %b; an idle bus gets a zero-wait OKAY",
                                       hclk_edge, ahb_sampled_ready, ahb_sampled_resp));
    end else if (!ahb_sampled_ready) begin
      ahb_data.low++;
      // AMBA 3 AHB-Lite: ERROR takes two cycles, the first with hreadyout low
      if (ahb_sampled_resp) begin
        if (ahb_data.error_first)
          fail("AHB protocol", $sformatf("hclk edge %0d, %s: ERROR with hreadyout low for a second cycle", hclk_edge, ahb_line_text(ahb_data.line)));
        ahb_data.error_first = 1'b1;
      end else begin
        if (ahb_data.error_first)
          fail("AHB protocol", $sformatf("hclk edge %0d, %s: hresp fell in the second cycle of an ERROR", hclk_edge, ahb_line_text(ahb_data.line)));
        ahb_data.waits++;
        if (ahb_data.waits > AHB_WAIT_LIMIT)
          fail("watchdog", $sformatf("hclk edge %0d, %s: data phase of address %h waited more than %0d hclk cycles", hclk_edge,
                                     ahb_line_text(ahb_data.line), ahb_data.address, AHB_WAIT_LIMIT));
      end
    end else begin
      if (ahb_sampled_resp && !ahb_data.error_first)
        fail("AHB protocol", $sformatf("hclk edge %0d, %s: one-cycle ERROR, its first cycle must have hreadyout low", hclk_edge, ahb_line_text(ahb_data.line)));
      else if (!ahb_sampled_resp && ahb_data.error_first)
        fail("AHB protocol", $sformatf("hclk edge %0d, %s: hresp fell in the second cycle of an ERROR", hclk_edge, ahb_line_text(ahb_data.line)));
      else begin
        ahb_complete(ahb_data, ahb_sampled_resp, ahb_sampled_rdata);
        if (!ahb_data.write) begin
          hrdata_held = ahb_sampled_rdata;
          hrdata_held_from = ahb_line_text(ahb_data.line);
        end
      end
    end
    if (ahb_sampled_ready) begin
      ahb_data = ahb_address;
      ahb_data_edge = hclk_edge;
      ahb_address.valid = 1'b0;
    end
    if (ahb_idle_left > 0)
      ahb_idle_left--;
  endfunction

  initial begin : ahb_master
    ahb_address = '{default: '0};
    ahb_data = '{default: '0};
    wait (vectors_loaded && por_done);
    @(posedge hclk);
    #(DRIVE_SKEW_NS);
    while (!bench_failed) begin
      ahb_schedule();
      ahb_drive();
      @(negedge hclk);
      ahb_sampled_ready = hreadyout;
      ahb_sampled_resp = hresp;
      ahb_sampled_rdata = hrdata;
      // Interface specification, section Clocks and resets: a slave in reset answers as idle
      if (hresetn === 1'b0 && {hreadyout, hresp, hrdata} !== {1'b1, 1'b0, 32'd0})
        fail("AHB reset outputs", $sformatf("hclk cycle after edge %0d, hresetn low: hreadyout %b hresp %b hrdata %h, expected 1, 0 and 0",
                                            hclk_edge, hreadyout, hresp, hrdata));
      @(posedge hclk);
      #(DRIVE_SKEW_NS);
      ahb_resolve();
    end
  end

endmodule
