// Four-state reset check: after both resets are released, no control output is X or Z.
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

  // CLOCKS

  initial begin
    clk_smp = 1'b0;
    forever begin
      #(SMP_PERIOD_NS / 2.0);
      clk_smp = ~clk_smp;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET_NS);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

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

  // RUN

  initial begin
    checking = 1'b0;
    smp_samples = 0;
    hclk_samples = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_samples[i] = 0;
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
    hready = 1'b1;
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
    if (failures != 0) begin
      $error("RESET XCHECK FAIL: %0d of %0d control outputs unknown after reset", failures, CONTROLS);
    end else begin
      $display("RESET XCHECK PASS: %0d control outputs known over %0d clk_smp and %0d hclk samples", CONTROLS, smp_samples, hclk_samples);
    end
    $finish;
  end

endmodule
