// Four-state reset check: after both resets are released, no control output is X or Z, and each domain leaves reset at its edge.
`timescale 1ns / 1ps

module reset_xcheck_tb;

  // CONSTANTS

  // Interface specification, section Clocks and resets
  localparam real SMP_PERIOD_NS = 8.138;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real HCLK_OFFSET_NS = 3.1;
  // both resets held long, so that the check starts from a settled release in either release
  localparam int  RESET_HCLK_CYCLES = 16;
  // samples on each clock after both resets are released
  localparam int  CHECK_SMP_CYCLES = 512;
  localparam int  CHECK_HCLK_CYCLES = 208;

  // edge times in ps, as the clock processes below place them
  localparam longint SMP_HALF_PS = longint'(SMP_PERIOD_NS * 500.0);
  localparam longint HCLK_HALF_PS = longint'(HCLK_PERIOD_NS * 500.0);
  localparam longint HCLK_OFFSET_PS = longint'(HCLK_OFFSET_NS * 1000.0);

  // Release edges after edge r of the domain's clock (interface specification, section Clocks and resets)
  localparam int BUS_SIDE_EDGES = 1;       // bus side out of reset after r+1
  localparam int CROSSING_END_EDGES = 9;   // crossing end out of reset after r+9
  localparam int SAMPLE_EDGES = 21;        // sample domain out of reset after r+21
  localparam int COMMIT_SEND_K = CROSSING_END_EDGES + 1;   // a COMMIT at r+k waits max(1, 10 - k)
  localparam int STATUS_WAITS_MAX = 7;     // status read away from hresetn
  localparam int FALL_VIEW_EDGES = 4;      // sample reset seen from edge f+4
  localparam int RISE_VIEW_REFUSED = 2;    // refused up to edge h+2
  localparam int RISE_VIEW_SERVED = 4;     // served from edge h+4

  localparam int N_CAND = 4;                          // the top's default
  localparam logic [31:0] ID_VALUE = 32'h52474D00 + N_CAND;
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_COMMIT = 16'h0008;
  localparam logic [15:0] ADDRESS_SLOT = 16'h0080;
  localparam logic [15:0] ADDRESS_MARKER_ERRORS = 16'h0090;

  localparam real DRIVE_DELAY_NS = 1.0;    // inputs change this long after their clock edge
  localparam real RST_N_DELAY_NS = 2.0;    // rst_n rises this long after a clk_smp edge
  localparam int  HRESETN_LOW_CYCLES = 6;
  localparam int  RST_N_LOW_CYCLES = 12;   // hclk cycles from the fall before a release is sought
  localparam int  MAX_WAITS = 40;          // a transfer still waiting then is a miss
  localparam int  COMMIT_K [2] = '{2, 8};  // address edges r+k of the COMMITs after hresetn
  localparam int  COUNT_READ_GAP = 20;     // hclk cycles from the served status read to the MARKER_ERRORS read
  // hclk cycles between sequences, longer than a commit's round trip, so that no commit is on its way at the next
  localparam int  SEQUENCE_GAP = 12;
  localparam longint EDGE_MARGIN_PS = 1000;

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

  // the block is the only slave, so hready follows hreadyout once the bench drives transfers
  logic hready_follows;
  assign hready = hready_follows ? hreadyout : 1'b1;

  // CLOCKS
  // each process counts its rising edges before it makes them, so a process woken by an edge reads that edge's number

  longint smp_edges;
  longint hclk_edges;

  initial begin
    clk_smp = 1'b0;
    smp_edges = 0;
    forever begin
      #(SMP_PERIOD_NS / 2.0);
      if (!clk_smp) smp_edges++;
      clk_smp = ~clk_smp;
    end
  end

  initial begin
    hclk = 1'b0;
    hclk_edges = 0;
    #(HCLK_OFFSET_NS);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      if (!hclk) hclk_edges++;
      hclk = ~hclk;
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint smp_edge_ps(longint number);
    return (2 * number - 1) * SMP_HALF_PS;
  endfunction

  function automatic longint hclk_edge_ps(longint number);
    return HCLK_OFFSET_PS + (2 * number - 1) * HCLK_HALF_PS;
  endfunction

  // first hclk edge strictly after time_ps
  function automatic longint hclk_edge_after(longint time_ps);
    return (time_ps - HCLK_OFFSET_PS + HCLK_HALF_PS) / (2 * HCLK_HALF_PS) + 1;
  endfunction

  // CONTROL OUTPUTS
  // sideband, tag and record valids, AHB handshake, BIST flags, and the scan outputs, driven low in the RTL (interface
  // specification, section Ports)

  localparam int CONTROLS = 17;
  logic [CONTROLS-1:0] controls;
  assign controls = {nsb_mu, nsb_switch, tag_valid, rec_valid, rec_last, hreadyout, hresp, mbist_done, mbist_fail, scan_out};

  function automatic string control_name(int index);
    string names [CONTROLS];
    names = '{"scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]",
              "mbist_fail", "mbist_done", "hresp", "hreadyout", "rec_last", "rec_valid", "tag_valid", "nsb_switch", "nsb_mu"};
    return names[index];
  endfunction

  // CHECK
  // every control output is sampled at each falling edge of both clocks from the release of the later reset

  logic checking;
  int smp_samples;
  int hclk_samples;
  int unknown_samples [CONTROLS];
  int failures;

  task automatic sample(string clock_name);
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i])) begin
        unknown_samples[i]++;
        if (unknown_samples[i] == 1) begin
          $display("reset_xcheck_tb: %s is %b at %0t ps (%s)", control_name(i), controls[i], $time, clock_name);
        end
      end
    end
  endtask

  always @(negedge clk_smp) begin
    if (checking) begin
      smp_samples++;
      sample("clk_smp");
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_samples++;
      sample("hclk");
    end
  end

  // RELEASE CHECKS
  // each observation is exact under the specification with these clock phases; a bound is checked only where the
  // specification gives no exact figure

  localparam int RELEASE_CHECKS = 4;
  localparam int BUS_SIDE = 0;
  localparam int CROSSING_END = 1;
  localparam int SAMPLE_VIEW = 2;
  localparam int SAMPLE_INPUT = 3;

  string release_names [RELEASE_CHECKS] = '{"hclk bus side", "hclk crossing end", "sample domain seen from hclk",
                                            "sample domain input"};
  int release_observations [RELEASE_CHECKS];
  int release_misses [RELEASE_CHECKS];

  task automatic observe(int check, bit match, string what);
    release_observations[check]++;
    if (!match) begin
      release_misses[check]++;
      $display("reset_xcheck_tb: RELEASE %s: %s", release_names[check], what);
    end
  endtask

  // AHB MASTER

  typedef struct {
    bit          taken;
    int          waits;
    logic        ready;
    logic        resp;
    logic [31:0] data;
    longint      end_edge;
  } response_t;

  // returns DRIVE_DELAY_NS after hclk edge `number`; on_time is 0 when that edge has passed
  task automatic hclk_after(longint number, output bit on_time);
    on_time = hclk_edges <= number;
    while (hclk_edges < number) @(posedge hclk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic smp_after(longint number, output bit on_time);
    on_time = smp_edges <= number;
    while (smp_edges < number) @(posedge clk_smp);
    #(DRIVE_DELAY_NS);
  endtask

  // single transfer, its address phase sampled at hclk edge address_edge; returns before the edge that ends it
  task automatic transfer(longint address_edge, logic write, logic [15:0] address, logic [31:0] data,
                          output response_t response);
    bit on_time;
    response = '{taken: 1'b0, waits: 0, ready: 1'bx, resp: 1'bx, data: 'x, end_edge: 0};
    hclk_after(address_edge - 1, on_time);
    // outputs come from flops only, so hreadyout is settled from DRIVE_DELAY_NS after an edge to the next edge
    response.taken = on_time && hreadyout === 1'b1 && hclk_edges == address_edge - 1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : '0;
    forever begin
      @(negedge hclk);
      if (hreadyout !== 1'b0 || response.waits == MAX_WAITS) break;
      response.waits++;
    end
    response.ready = hreadyout;
    response.resp = hresp;
    response.data = hrdata;
    response.end_edge = hclk_edges + 1;
  endtask

  function automatic string describe(response_t response);
    if (!response.taken) begin
      return "address phase not taken at its edge";
    end
    return $sformatf("%0d wait states, hreadyout %b, hresp %b, hrdata %h, ended at hclk edge %0d", response.waits,
                     response.ready, response.resp, response.data, response.end_edge);
  endfunction

  // exact wait states, ended by OKAY or by the second cycle of an ERROR
  task automatic expect_response(int check, string what, response_t response, int waits, logic resp, longint end_edge);
    bit match;
    match = response.taken && response.waits == waits && response.ready === 1'b1 && response.resp === resp
            && response.end_edge == end_edge;
    observe(check, match, $sformatf("%s: %s; expected %0d wait states, %s, ended at hclk edge %0d", what,
                                    describe(response), waits, resp ? "ERROR" : "OKAY", end_edge));
  endtask

  // served with the ID value away from a reset, which also leaves hrdata non-zero for the next pulse
  task automatic id_read(longint address_edge, output response_t response);
    transfer(address_edge, 1'b0, ADDRESS_ID, '0, response);
    expect_response(BUS_SIDE, "ID read away from reset", response, 0, 1'b0, address_edge + 1);
    observe(BUS_SIDE, response.data === ID_VALUE, $sformatf("ID read away from reset: hrdata %h, expected %h",
                                                            response.data, ID_VALUE));
  endtask

  // RESET PULSES

  // hresetn falls after an hclk edge and rises DRIVE_DELAY_NS after a later one, so edge r is the next
  task automatic hresetn_pulse(output longint r);
    bit on_time;
    hclk_after(hclk_edges + 1, on_time);
    hresetn = 1'b0;
    hclk_after(hclk_edges + HRESETN_LOW_CYCLES, on_time);
    // outputs of a slave in reset; the read before the pulse left hrdata non-zero
    observe(BUS_SIDE, hreadyout === 1'b1 && hresp === 1'b0 && hrdata === 32'd0,
            $sformatf("in reset at %0d ps: hreadyout %b, hresp %b, hrdata %h; expected 1, 0, 0", now_ps(), hreadyout,
                      hresp, hrdata));
    hresetn = 1'b1;
    r = hclk_edges + 1;
    $display("release: hresetn rises at %0d ps, r is hclk edge %0d at %0d ps", now_ps(), r, hclk_edge_ps(r));
  endtask

  // rst_n falls after an hclk edge, so that edge is f
  task automatic rst_n_fall(output longint f);
    bit on_time;
    hclk_after(hclk_edges + 1, on_time);
    rst_n = 1'b0;
    f = hclk_edges;
    $display("release: rst_n falls at %0d ps, f+1 is hclk edge %0d", now_ps(), f + 1);
  endtask

  // rst_n rises RST_N_DELAY_NS after a clk_smp edge, chosen so that an hclk edge falls between edges r+20 and r+21: a
  // sample domain that left reset one clk_smp edge early would then be seen running one hclk edge early
  task automatic rst_n_rise(output longint r, output longint h);
    longint hclk_edge;
    longint release_ps;
    r = smp_edges + 2;
    forever begin
      hclk_edge = hclk_edge_after(smp_edge_ps(r + SAMPLE_EDGES - 1) + EDGE_MARGIN_PS);
      if (hclk_edge_ps(hclk_edge) < smp_edge_ps(r + SAMPLE_EDGES) - EDGE_MARGIN_PS) break;
      r++;
    end
    while (smp_edges < r - 1) @(posedge clk_smp);
    #(RST_N_DELAY_NS);
    release_ps = now_ps();
    rst_n = 1'b1;
    h = hclk_edge_after(smp_edge_ps(r + SAMPLE_EDGES)) - 1;
    $display("release: rst_n rises at %0d ps, r is clk_smp edge %0d at %0d ps, edge r+%0d at %0d ps, h+1 is hclk edge %0d at %0d ps",
             release_ps, r, smp_edge_ps(r), SAMPLE_EDGES, smp_edge_ps(r + SAMPLE_EDGES), h + 1, hclk_edge_ps(h + 1));
  endtask

  // ELEMENT INPUT
  // a slot start sampled at clk_smp edge `number` and a symbol start at the next: a marker error once a slot is open

  task automatic send_markers(longint number);
    bit on_time;
    bit all_on_time;
    smp_after(number - 1, all_on_time);
    re_valid = 1'b1;
    re_sym_start = 1'b1;
    re_slot_start = 1'b1;
    smp_after(number, on_time);
    all_on_time &= on_time;
    re_slot_start = 1'b0;
    smp_after(number + 1, on_time);
    all_on_time &= on_time;
    re_valid = 1'b0;
    re_sym_start = 1'b0;
    observe(SAMPLE_INPUT, all_on_time, $sformatf("markers for clk_smp edge %0d driven late", number));
  endtask

  // SAMPLE RESET SEQUENCE
  // the status read at f+4 is refused, rst_n rises, the markers go in at slot_offset after r, the status reads at h+2 and
  // h+4 are refused and served, and MARKER_ERRORS then holds marker_errors

  task automatic sample_reset(int slot_offset, int marker_errors);
    longint f;
    longint r;
    longint h;
    response_t response;
    bit on_time;

    rst_n_fall(f);
    transfer(f + FALL_VIEW_EDGES, 1'b0, ADDRESS_SLOT, '0, response);
    expect_response(SAMPLE_VIEW, "SLOT read at f+4", response, 1, 1'b1, f + FALL_VIEW_EDGES + 2);
    hclk_after(f + RST_N_LOW_CYCLES, on_time);
    rst_n_rise(r, h);

    fork
      send_markers(r + slot_offset);
      begin
        transfer(h + RISE_VIEW_REFUSED, 1'b0, ADDRESS_SLOT, '0, response);
        expect_response(SAMPLE_VIEW, "SLOT read at h+2", response, 1, 1'b1, h + RISE_VIEW_REFUSED + 2);
        transfer(h + RISE_VIEW_SERVED, 1'b0, ADDRESS_SLOT, '0, response);
        observe(SAMPLE_VIEW, response.taken && response.waits <= STATUS_WAITS_MAX && response.ready === 1'b1
                             && response.resp === 1'b0 && !$isunknown(response.data),
                $sformatf("SLOT read at h+4: %s; expected OKAY with a known value after at most %0d wait states",
                          describe(response), STATUS_WAITS_MAX));
        transfer(response.end_edge + COUNT_READ_GAP, 1'b0, ADDRESS_MARKER_ERRORS, '0, response);
        observe(SAMPLE_INPUT, response.taken && response.ready === 1'b1 && response.resp === 1'b0
                              && response.data[15:0] === 16'(marker_errors),
                $sformatf("MARKER_ERRORS with the slot start at r+%0d: %s; expected OKAY with %0d", slot_offset,
                          describe(response), marker_errors));
      end
    join
  endtask

  // RUN

  response_t response;
  longint r;
  bit on_time;
  int release_failures;

  initial begin
    checking = 1'b0;
    smp_samples = 0;
    hclk_samples = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_samples[i] = 0;
    end
    for (int i = 0; i < RELEASE_CHECKS; i++) begin
      release_observations[i] = 0;
      release_misses[i] = 0;
    end

    // func mode (Test modes table); every input at a known value from time 0
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    mbist_start = 1'b0;
    re_valid = 1'b0;
    re_sym_start = 1'b0;
    re_slot_start = 1'b0;
    re_a0_i = '0;
    re_a0_q = '0;
    re_a1_i = '0;
    re_a1_q = '0;
    rec_ready = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = '0;
    hprot = 4'd3;
    hmastlock = 1'b0;
    hready_follows = 1'b0;
    hwdata = '0;

    // both resets applied with the clocks running, then released apart: rst_n first, hresetn later
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    #(1.0);
    rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    #(1.0);
    hresetn = 1'b1;
    checking = 1'b1;

    fork
      repeat (CHECK_SMP_CYCLES) @(posedge clk_smp);
      repeat (CHECK_HCLK_CYCLES) @(posedge hclk);
    join
    #(1.0);
    checking = 1'b0;

    // HCLK BUS SIDE
    // a transfer at r+1 ends in two ERROR cycles and holds hready low at r+2, so the served one at r+2 has a pulse of
    // its own
    hready_follows = 1'b1;
    id_read(hclk_edges + 2, response);
    hresetn_pulse(r);
    transfer(r + BUS_SIDE_EDGES, 1'b0, ADDRESS_ID, '0, response);
    expect_response(BUS_SIDE, "ID read at r+1", response, 1, 1'b1, r + BUS_SIDE_EDGES + 2);

    id_read(response.end_edge + SEQUENCE_GAP, response);
    hresetn_pulse(r);
    transfer(r + BUS_SIDE_EDGES + 1, 1'b0, ADDRESS_ID, '0, response);
    expect_response(BUS_SIDE, "ID read at r+2", response, 0, 1'b0, r + BUS_SIDE_EDGES + 2);
    observe(BUS_SIDE, response.data === ID_VALUE, $sformatf("ID read at r+2: hrdata %h, expected %h", response.data, ID_VALUE));

    // HCLK CROSSING END
    // a COMMIT at r+k waits until the crossing end leaves reset after r+9 and is sent at r+10
    foreach (COMMIT_K[i]) begin
      id_read(response.end_edge + SEQUENCE_GAP, response);
      hresetn_pulse(r);
      transfer(r + COMMIT_K[i], 1'b1, ADDRESS_COMMIT, 32'd1, response);
      expect_response(CROSSING_END, $sformatf("COMMIT at r+%0d", COMMIT_K[i]), response, COMMIT_SEND_K - COMMIT_K[i], 1'b0,
                      r + COMMIT_SEND_K + 1);
    end

    // SAMPLE DOMAIN
    // the slot start at r+21 is dropped with the element after it; the one at r+22 opens a slot that the next element
    // cuts with one marker error
    hclk_after(response.end_edge + SEQUENCE_GAP, on_time);
    sample_reset(SAMPLE_EDGES, 0);
    hclk_after(hclk_edges + SEQUENCE_GAP, on_time);
    sample_reset(SAMPLE_EDGES + 1, 1);
    hready_follows = 1'b0;
    #(1.0);

    // VERDICT
    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_samples[i] != 0) begin
        failures++;
        $display("OUTPUT %s: FAIL, X or Z in %0d samples", control_name(i), unknown_samples[i]);
      end else begin
        $display("OUTPUT %s: PASS", control_name(i));
      end
    end
    if (smp_samples < CHECK_SMP_CYCLES || hclk_samples < CHECK_HCLK_CYCLES) begin
      failures++;
      $display("reset_xcheck_tb: only %0d clk_smp and %0d hclk samples", smp_samples, hclk_samples);
    end
    release_failures = 0;
    for (int i = 0; i < RELEASE_CHECKS; i++) begin
      if (release_observations[i] == 0 || release_misses[i] != 0) begin
        release_failures++;
        $display("RELEASE %s: FAIL, %0d of %0d observations differ", release_names[i], release_misses[i],
                 release_observations[i]);
      end else begin
        $display("RELEASE %s: PASS, %0d observations", release_names[i], release_observations[i]);
      end
    end
    if (failures != 0 || release_failures != 0) begin
      $error("RESET XCHECK FAIL: %0d of %0d control outputs unknown after reset, %0d of %0d release checks failed", failures,
             CONTROLS, release_failures, RELEASE_CHECKS);
    end else begin
      $display("RESET XCHECK PASS: %0d control outputs known over %0d clk_smp and %0d hclk samples, %0d release checks",
               CONTROLS, smp_samples, hclk_samples, RELEASE_CHECKS);
    end
    $finish;
  end

endmodule
