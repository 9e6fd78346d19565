// Proof that the AHB slave's response_error inverted on entering the grid read state changes no bus response.
module grid_read_error_proof (
  input logic        rst_n,
  input logic        hresetn,
  input logic        hclk_go,
  input logic        smp_go,
  input logic        hsel,
  input logic [15:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic        hready,
  input logic [31:0] hwdata,
  input logic        fe_slot_start,
  input logic        fe_slot_par,
  input logic        fe_slot_end,
  input logic [1:0]  cl_half_readable,
  input logic        rec_rd_done,
  input logic        rec_rd_err,
  input logic [31:0] rec_rd_data
);

  localparam logic [1:0] SAMPLE_DECODE = 2'd1;
  localparam logic [1:0] SAMPLE_GRID = 2'd2;
  localparam logic [1:0] SAMPLE_RECORD = 2'd3;
  localparam logic [2:0] BUS_READ_WAIT = 3'd2;

  logic        clk_smp;
  logic        hclk;
  logic [2:0]  bus_count;
  logic        smp_rst_n;
  logic        bus_rst_n;
  logic        bus_release_n;
  logic        bus_first_cycle;
  logic        grid_rd_en;
  logic        grid_rd_bank;
  logic [11:0] grid_rd_index;
  logic        grid_rd_valid;
  logic [31:0] grid_rd_data;
  logic [1:0]  gw_bank_valid;
  logic [1:0]  sample_state;
  logic [2:0]  bus_state;
  logic        bus_running;
  logic        sample_grid;
  logic        sample_record;
  logic        grid_refused;
  logic        read_done;
  logic        response_error;
  logic        read_error;
  logic        mutant_error;
  logic        mutant_read_error;
  logic        grid_answer;

  // CLOCKS
  // Interface specification, section Clocks and resets: clk_smp 8.138 ns, hclk 20 ns, asynchronous.
  // One step is half a clk_smp period (4.069 ns), so clk_smp toggles at every step. hclk rises 4 or
  // 5 steps after its last rise (16.3 to 20.3 ns), which places each 20 ns edge on the step before
  // it from any phase, and also lets hclk run faster than specified.
`ifdef FREE_CLOCKS
  localparam logic [2:0] BUS_MIN = 3'd2;
  localparam logic [2:0] BUS_MAX = 3'd7;
`else
  localparam logic [2:0] BUS_MIN = 3'd4;
  localparam logic [2:0] BUS_MAX = 3'd5;
`endif

  // FREE_CLOCKS lets clk_smp pause and hclk run two to seven steps a period
  always_ff @($global_clock) begin
`ifdef FREE_CLOCKS
    if (smp_go) begin
      clk_smp <= !clk_smp;
    end
`else
    clk_smp <= !clk_smp;
`endif
    if (bus_count + 3'd1 >= BUS_MIN && (hclk_go || bus_count + 3'd1 == BUS_MAX)) begin
      bus_count <= 3'd0;
    end else if (bus_count != 3'd7) begin
      bus_count <= bus_count + 3'd1;
    end
  end

  assign hclk = bus_count < BUS_MIN / 3'd2;

  // RESET SYNCHRONISERS
  // as at the top, out of test mode; the script elaborates the sample domain's with RELEASE_CYCLES 20
  rgm_reset_sync_20 u_smp_reset_sync (
    .clk(clk_smp),
    .arst_n(rst_n),
    .test_mode(1'b0),
    .rst_n(smp_rst_n),
    .release_n(),
    .first_cycle()
  );

  rgm_reset_sync u_bus_reset_sync (
    .clk(hclk),
    .arst_n(hresetn),
    .test_mode(1'b0),
    .rst_n(bus_rst_n),
    .release_n(bus_release_n),
    .first_cycle(bus_first_cycle)
  );

  // AHB SLAVE
  rgm_ahb u_ahb (
    .hclk(hclk),
    .h_rst_n(bus_release_n),
    .h_link_rst_n(bus_rst_n),
    .h_first_cycle(bus_first_cycle),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(3'd0),
    .hprot(4'd0),
    .hmastlock(1'b0),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(),
    .hready_out(),
    .hresp_out(),
    .clk(clk_smp),
    .rst_n(smp_rst_n),
    .fe_slot_start(fe_slot_start),
    .slot_ns(6'd0),
    .geom_mu(1'b0),
    .num_state(2'd0),
    .nsb_mu(1'b0),
    .gw_floor(16'd0),
    .fe_marker_err(1'b0),
    .lab_ovf(1'b0),
    .cl_dropped(1'b0),
    .lab_find_err(1'b0),
    .gw_bank_valid(gw_bank_valid),
    .cl_half_readable(cl_half_readable),
    .cl_half_ns(12'd0),
    .cl_half_mu(2'd0),
    .cl_half_err(2'd0),
    .cl_half_ovf(2'd0),
    .mbist_flags(15'd0),
    .mbist_done(1'b0),
    .mbist_running(1'b0),
    .num_occ(10'd0),
    .num_match(10'd0),
    .grid_rd_en(grid_rd_en),
    .grid_rd_bank(grid_rd_bank),
    .grid_rd_index(grid_rd_index),
    .grid_rd_valid(grid_rd_valid),
    .grid_rd_data(grid_rd_data),
    .rec_rd_en(),
    .rec_rd_half(),
    .rec_rd_label(),
    .rec_rd_beat(),
    .rec_rd_word(),
    .rec_rd_done(rec_rd_done),
    .rec_rd_data(rec_rd_data),
    .rec_rd_err(rec_rd_err),
    .cfg_override(),
    .cfg_override_mu(),
    .cfg_nprb30(),
    .cfg_nprb60(),
    .cfg_dmrs_pos0(),
    .cfg_dmrs_pos1(),
    .cfg_occ_thr(),
    .cfg_corr_thr(),
    .cfg_energy_shift(),
    .cfg_nf_start(),
    .cfg_nf_ceil(),
    .cfg_nf_alpha(),
    .cfg_nf_lock_syms(),
    .cfg_nf_step(),
    .cfg_nid(),
    .cfg_num_m(),
    .cfg_num_k(),
    .cfg_share_hi(),
    .cfg_share_lo(),
    .cfg_occ_tol(),
    .cfg_num_timeout(),
    .cfg_slot_set(),
    .cfg_slot_load(),
    .cfg_slot_len(),
    .cfg_apply(),
    .cfg_track_clear(),
    .sample_state(sample_state),
    .bus_state(bus_state),
    .bus_running(bus_running),
    .sample_grid(sample_grid),
    .sample_record(sample_record),
    .grid_refused(grid_refused),
    .read_done(read_done),
    .response_error(response_error),
    .read_error(read_error)
  );

  // GRID WRITER
  // its read pipeline answers a grid read; the bank state follows free slot events
  rgm_gridwriter u_gridwriter (
    .clk(clk_smp),
    .rst_n(smp_rst_n),
    .cfg_occ_thr(8'd0),
    .cfg_nf_start(16'd0),
    .cfg_nf_ceil(16'd0),
    .cfg_nf_alpha(4'd0),
    .cfg_nf_lock_syms(8'd0),
    .cfg_nf_step(16'd0),
    .fe_slot_start(fe_slot_start),
    .fe_slot_par(fe_slot_par),
    .fe_slot_end(fe_slot_end),
    .fe_prb_done(1'b0),
    .fe_sym(4'd0),
    .fe_prb(9'd0),
    .fe_energy(16'd0),
    .fe_dmrs(1'b0),
    .fe_sym_end(1'b0),
    .fe_cand_valid(1'b0),
    .fe_cand(3'd0),
    .lab_label_valid(1'b0),
    .lab_label(9'd0),
    .lab_new(1'b0),
    .geom_mu(1'b0),
    .ref_ok(1'b0),
    .grid_rd_en(grid_rd_en),
    .grid_rd_bank(grid_rd_bank),
    .grid_rd_index(grid_rd_index),
    .gw_occ_valid(),
    .gw_occ(),
    .gw_cell_valid(),
    .gw_cell_label(),
    .gw_cell_new(),
    .gw_cell_sym(),
    .gw_cell_prb(),
    .gw_cell_energy(),
    .gw_cell_cand(),
    .gw_cell_dmrs(),
    .gw_tag_valid(),
    .gw_tag_sym(),
    .gw_tag_prb(),
    .gw_tag_occ(),
    .gw_tag_cand(),
    .gw_tag_label(),
    .gw_tag_energy(),
    .grid_rd_valid(grid_rd_valid),
    .grid_rd_data(grid_rd_data),
    .gw_bank_valid(gw_bank_valid),
    .gw_floor(),
    .gw_counts_valid(),
    .gw_occ_dmrs(),
    .gw_match_dmrs(),
    .bist_en(1'b0),
    .bist_we(1'b0),
    .bist_re(1'b0),
    .bist_addr(9'd0),
    .bist_data(1'b0),
    .bist_all0(),
    .bist_all1()
  );

  // MUTANT
  // response_error and read_error as the mutant has them: the decode that starts a grid read
  // inverts the held value instead of keeping it
  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      mutant_error <= 1'b1;
    end else begin
      case (sample_state)
        SAMPLE_DECODE: begin
          if (bus_running) begin
            if (sample_grid && grid_refused) begin
              mutant_error <= 1'b1;
            end else if (sample_grid) begin
              mutant_error <= !mutant_error;
            end else if (!sample_record) begin
              mutant_error <= 1'b0;
            end
          end
        end
        SAMPLE_GRID: begin
          if (grid_rd_valid) begin
            mutant_error <= 1'b0;
          end
        end
        SAMPLE_RECORD: begin
          if (rec_rd_done) begin
            mutant_error <= rec_rd_err;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge hclk or negedge bus_release_n) begin
    if (!bus_release_n) begin
      mutant_read_error <= 1'b0;
    end else if (bus_state == BUS_READ_WAIT && read_done) begin
      mutant_read_error <= mutant_error;
    end
  end

  // PROPERTY
  // The bus side reads response_error only into read_error, so equal read_error gives equal
  // hresp, hreadyout and hrdata. Both resets are low at the first step, as at power-up.
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
      assume (!hresetn);
      assume (bus_count < BUS_MAX);
    end else begin
      assert (read_error == mutant_read_error);
    end
  end

  // REACH
  // a grid read's answer taken by the bus side, and the mutant's window while the bus side waits
  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      grid_answer <= 1'b0;
    end else if (sample_state == SAMPLE_DECODE) begin
      grid_answer <= 1'b0;
    end else if (sample_state == SAMPLE_GRID && grid_rd_valid) begin
      grid_answer <= 1'b1;
    end
  end

  always @* begin
    if (!$initstate) begin
      cover (bus_state == BUS_READ_WAIT && read_done && grid_answer && hclk && !response_error);
      cover (bus_state == BUS_READ_WAIT && mutant_error != response_error);
    end
  end

endmodule
