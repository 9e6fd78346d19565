// AHB-Lite slave with configuration, status, read windows and the crossings between hclk and clk_smp.
module rgm_ahb #(
  parameter int N_CAND = 4
) (
  input  logic                  hclk,
  input  logic                  h_rst_n,
  input  logic                  h_link_rst_n,
  input  logic                  h_first_cycle,
  input  logic                  hsel,
  input  logic [15:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [2:0]            hburst,
  input  logic [3:0]            hprot,
  input  logic                  hmastlock,
  input  logic                  hready,
  input  logic [31:0]           hwdata,
  output logic [31:0]           hrdata,
  output logic                  hready_out,
  output logic                  hresp_out,

  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  fe_slot_start,
  input  logic [5:0]            slot_ns,
  input  logic                  geom_mu,
  input  logic [1:0]            num_state,
  input  logic                  nsb_mu,
  input  logic [15:0]           gw_floor,
  input  logic                  fe_marker_err,
  input  logic                  lab_ovf,
  input  logic                  cl_dropped,
  input  logic                  lab_find_err,
  input  logic [1:0]            gw_bank_valid,
  input  logic [1:0]            cl_half_readable,
  input  logic [11:0]           cl_half_ns,
  input  logic [1:0]            cl_half_mu,
  input  logic [1:0]            cl_half_err,
  input  logic [1:0]            cl_half_ovf,
  input  logic [14:0]           mbist_flags,
  input  logic                  mbist_done,
  input  logic                  mbist_running,
  input  logic [9:0]            num_occ,
  input  logic [9:0]            num_match,

  output logic                  grid_rd_en,
  output logic                  grid_rd_bank,
  output logic [11:0]           grid_rd_index,
  input  logic                  grid_rd_valid,
  input  logic [31:0]           grid_rd_data,
  output logic                  rec_rd_en,
  output logic                  rec_rd_half,
  output logic [7:0]            rec_rd_label,
  output logic                  rec_rd_beat,
  output logic                  rec_rd_word,
  input  logic                  rec_rd_done,
  input  logic [31:0]           rec_rd_data,
  input  logic                  rec_rd_err,

  output logic                  cfg_override,
  output logic                  cfg_override_mu,
  output logic [8:0]            cfg_nprb30,
  output logic [8:0]            cfg_nprb60,
  output logic [3:0]            cfg_dmrs_pos0,
  output logic [3:0]            cfg_dmrs_pos1,
  output logic [7:0]            cfg_occ_thr,
  output logic [7:0]            cfg_corr_thr,
  output logic [4:0]            cfg_energy_shift,
  output logic [15:0]           cfg_nf_start,
  output logic [15:0]           cfg_nf_ceil,
  output logic [3:0]            cfg_nf_alpha,
  output logic [7:0]            cfg_nf_lock_syms,
  output logic [15:0]           cfg_nf_step,
  output logic [16*N_CAND-1:0]  cfg_nid,
  output logic [3:0]            cfg_num_m,
  output logic [3:0]            cfg_num_k,
  output logic [7:0]            cfg_share_hi,
  output logic [7:0]            cfg_share_lo,
  output logic [7:0]            cfg_occ_tol,
  output logic [7:0]            cfg_num_timeout,
  output logic [5:0]            cfg_slot_set,
  output logic                  cfg_slot_load,
  output logic [16:0]           cfg_slot_len,
  output logic                  cfg_apply,
  output logic                  cfg_track_clear
);

  // CONFIGURATION BANK

  typedef struct packed {
    logic                 host_override;
    logic                 host_override_mu;
    logic [8:0]           nprb30;
    logic [8:0]           nprb60;
    logic [3:0]           dmrs_pos0;
    logic [3:0]           dmrs_pos1;
    logic [7:0]           occ_thr;
    logic [7:0]           corr_thr;
    logic [4:0]           energy_shift;
    logic [15:0]          nf_start;
    logic [15:0]          nf_ceil;
    logic [3:0]           nf_alpha;
    logic [7:0]           nf_lock_syms;
    logic [15:0]          nf_step;
    logic [16*N_CAND-1:0] nid;
    logic [3:0]           num_m;
    logic [3:0]           num_k;
    logic [7:0]           share_hi;
    logic [7:0]           share_lo;
    logic [7:0]           occ_tol;
    logic [7:0]           num_timeout;
    logic [5:0]           slot_set;
    logic [16:0]          slot_len;
  } config_t;

  // Reset values of the interface specification, section AHB-Lite slave
  localparam config_t CONFIG_RESET = '{
    host_override:    1'b0,
    host_override_mu: 1'b0,
    nprb30:           9'd273,
    nprb60:           9'd135,
    dmrs_pos0:        4'd2,
    dmrs_pos1:        4'd11,
    occ_thr:          8'h40,
    corr_thr:         8'h30,
    energy_shift:     5'd16,
    nf_start:         16'h0100,
    nf_ceil:          16'hFFFF,
    nf_alpha:         4'd3,
    nf_lock_syms:     8'd14,
    nf_step:          16'h0040,
    nid:              '0,
    num_m:            4'd4,
    num_k:            4'd3,
    share_hi:         8'hC0,
    share_lo:         8'h40,
    occ_tol:          8'h40,
    num_timeout:      8'h10,
    slot_set:         6'd0,
    slot_len:         17'hF000
  };

  localparam logic [31:0] ID_VALUE = 32'h52474D00 + 32'(N_CAND);

  // Word index haddr[7:2] of each register
  localparam logic [5:0] INDEX_ID          = 6'h00;
  localparam logic [5:0] INDEX_CTRL        = 6'h01;
  localparam logic [5:0] INDEX_COMMIT      = 6'h02;
  localparam logic [5:0] INDEX_NPRB        = 6'h03;
  localparam logic [5:0] INDEX_DMRS        = 6'h04;
  localparam logic [5:0] INDEX_THR         = 6'h05;
  localparam logic [5:0] INDEX_NF_LIMITS   = 6'h06;
  localparam logic [5:0] INDEX_NF_CFG      = 6'h07;
  localparam logic [5:0] INDEX_NID         = 6'h08;
  localparam logic [5:0] INDEX_NUM_CFG     = 6'h10;
  localparam logic [5:0] INDEX_NUM_TIMEOUT = 6'h11;
  localparam logic [5:0] INDEX_SLOT_SET    = 6'h12;
  localparam logic [5:0] INDEX_SLOT_LEN    = 6'h13;
  localparam logic [5:0] INDEX_STATUS_LAST = 6'h29;

  // An hclk reset can tear the staging bank while it is copied; bus_running falls within three clk_smp edges of that reset,
  // so a copy waits four edges before it may apply, and bus_running low discards it
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_WRITE_WAIT,
    BUS_READ_WAIT,
    BUS_READ_TAKE,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND,
    BUS_READ_HOLD
  } bus_state_t;

  typedef enum logic [1:0] {
    SAMPLE_IDLE,
    SAMPLE_DECODE,
    SAMPLE_GRID,
    SAMPLE_RECORD
  } sample_state_t;

  // hclk side
  logic          hreadyout;
  logic          hresp;
  logic          early_transfer;
  logic          early_error;
  logic          link_ready;
  logic          commit_write;
  logic          sample_running;
  logic          commit_ack_synced;
  logic          read_ack_synced;
  bus_state_t    bus_state;
  config_t       stage;
  config_t       stage_next;
  logic          stage_slot_load;
  logic          stage_slot_load_next;
  logic          commit_req;
  logic          commit_busy;
  logic          commit_load;
  logic          read_req;
  logic [15:2]   request_address;
  logic          read_error;
  logic          write_pending;
  logic [5:0]    write_index;
  logic          transfer;
  logic          size_ok;
  logic          region_registers;
  logic          region_record;
  logic          region_grid;
  logic          status_address;
  logic          config_index;
  logic          config_write;
  logic          crossing_read;
  logic          write_now;
  logic          commit_send;
  logic          write_stall;
  logic          read_done;
  logic [31:0]   register_value;
  logic [31:0]   read_value;

  // clk_smp side
  logic          bus_running;
  logic          commit_req_synced;
  logic          read_req_synced;
  logic          commit_ack;
  logic          commit_new;
  config_t       pending;
  logic          pending_valid;
  logic          pending_ready;
  logic          pending_load;
  logic [2:0]    pending_settle;
  logic          slot_started;
  logic          apply_now;
  logic          track_change;
  config_t       active;
  sample_state_t sample_state;
  logic          read_seen;
  logic          read_ack;
  logic          read_new;
  logic [15:2]   sample_address;
  logic          sample_grid;
  logic          sample_record;
  logic          grid_refused;
  logic [31:0]   response_data;
  logic          response_error;
  logic [1:0]    grid_readable;
  logic [31:0]   status_word;
  logic [15:0]   marker_errors;
  logic [15:0]   overflow_cells;
  logic [15:0]   dropped_records;
  logic [15:0]   find_errors;

  // RESET CROSSINGS
  // Neither synchroniser is reset by its own domain, so that each shows the other reset in the first cycle after its own reset ends.

  rgm_sync u_sample_running_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(sample_running)
  );

  rgm_sync u_bus_running_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(h_link_rst_n),
    .q(bus_running)
  );

  // TOGGLE SYNCHRONISERS

  rgm_sync u_commit_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(commit_req),
    .q(commit_req_synced)
  );

  rgm_sync u_read_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(read_req),
    .q(read_req_synced)
  );

  rgm_sync u_commit_ack_sync (
    .clk(hclk),
    .rst_n(h_link_rst_n),
    .d(commit_ack),
    .q(commit_ack_synced)
  );

  rgm_sync u_read_ack_sync (
    .clk(hclk),
    .rst_n(h_link_rst_n),
    .d(read_ack),
    .q(read_ack_synced)
  );

  // ADDRESS PHASE DECODE

  assign transfer = hsel & hready & htrans[1];
  assign size_ok = hsize == 3'd2;
  assign region_registers = haddr[15:8] == 8'h00;
  assign region_record = haddr[15:13] == 3'b001;
  assign region_grid = haddr[15];
  assign status_address = region_registers & haddr[7] & ~haddr[6] & (haddr[7:2] <= INDEX_STATUS_LAST);
  assign crossing_read = ~hwrite & (status_address | region_record | region_grid);

  // Writable registers
  always_comb begin
    case (haddr[7:2])
      INDEX_CTRL,
      INDEX_COMMIT,
      INDEX_NPRB,
      INDEX_DMRS,
      INDEX_THR,
      INDEX_NF_LIMITS,
      INDEX_NF_CFG,
      INDEX_NUM_CFG,
      INDEX_NUM_TIMEOUT,
      INDEX_SLOT_SET,
      INDEX_SLOT_LEN: config_index = 1'b1;
      default:        config_index = 1'b0;
    endcase
    for (int c = 0; c < N_CAND; c++) begin
      if (haddr[7:2] == INDEX_NID + 6'(c)) begin
        config_index = 1'b1;
      end
    end
  end

  assign config_write = hwrite & region_registers & config_index;

  // DATA PHASE WRITE

  assign write_now = write_pending & hreadyout;
  assign commit_write = hwrite & region_registers & (haddr[7:2] == INDEX_COMMIT);

  // The crossing end leaves reset after the bus side; its reset doubles as its ready flag
  assign link_ready = h_link_rst_n;

  // A COMMIT is sent from its wait state, where its data is known and a refusal can still end in ERROR
  assign commit_send = (bus_state == BUS_WRITE_WAIT) & (write_index == INDEX_COMMIT) & hwdata[0] & sample_running & link_ready
                       & ~commit_busy;

  // Staging writes wait while a commit is in flight, and also when one leaves at this edge
  assign write_stall = commit_busy | commit_send;

  always_comb begin
    stage_next = stage;
    stage_slot_load_next = stage_slot_load;
    if (commit_send) begin
      stage_slot_load_next = 1'b0;
    end
    if (write_now) begin
      case (write_index)
        INDEX_CTRL: begin
          stage_next.host_override = hwdata[0];
          stage_next.host_override_mu = hwdata[1];
        end
        INDEX_NPRB: begin
          stage_next.nprb30 = hwdata[8:0];
          stage_next.nprb60 = hwdata[24:16];
        end
        INDEX_DMRS: begin
          stage_next.dmrs_pos0 = hwdata[3:0];
          stage_next.dmrs_pos1 = hwdata[11:8];
        end
        INDEX_THR: begin
          stage_next.occ_thr = hwdata[7:0];
          stage_next.corr_thr = hwdata[15:8];
          stage_next.energy_shift = hwdata[20:16];
        end
        INDEX_NF_LIMITS: begin
          stage_next.nf_start = hwdata[15:0];
          stage_next.nf_ceil = hwdata[31:16];
        end
        INDEX_NF_CFG: begin
          stage_next.nf_alpha = hwdata[3:0];
          stage_next.nf_lock_syms = hwdata[15:8];
          stage_next.nf_step = hwdata[31:16];
        end
        INDEX_NUM_CFG: begin
          stage_next.num_m = hwdata[3:0];
          stage_next.num_k = hwdata[7:4];
          stage_next.share_hi = hwdata[15:8];
          stage_next.share_lo = hwdata[23:16];
          stage_next.occ_tol = hwdata[31:24];
        end
        INDEX_NUM_TIMEOUT: begin
          stage_next.num_timeout = hwdata[7:0];
        end
        INDEX_SLOT_SET: begin
          stage_next.slot_set = hwdata[5:0];
          stage_slot_load_next = hwdata[8];
        end
        INDEX_SLOT_LEN: begin
          stage_next.slot_len = hwdata[16:0];
        end
        default: begin
        end
      endcase
      for (int c = 0; c < N_CAND; c++) begin
        if (write_index == INDEX_NID + 6'(c)) begin
          stage_next.nid[16*c +: 16] = hwdata[15:0];
        end
      end
    end
  end

  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      stage <= CONFIG_RESET;
      stage_slot_load <= 1'b0;
    end else begin
      stage <= stage_next;
      stage_slot_load <= stage_slot_load_next;
    end
  end

  // REGISTER READ
  // Read from the next staging values, so that a read right after a write returns the written value.

  always_comb begin
    case (haddr[7:2])
      INDEX_ID:          register_value = ID_VALUE;
      INDEX_CTRL:        register_value = {30'd0, stage_next.host_override_mu, stage_next.host_override};
      INDEX_NPRB:        register_value = {7'd0, stage_next.nprb60, 7'd0, stage_next.nprb30};
      INDEX_DMRS:        register_value = {20'd0, stage_next.dmrs_pos1, 4'd0, stage_next.dmrs_pos0};
      INDEX_THR:         register_value = {11'd0, stage_next.energy_shift, stage_next.corr_thr, stage_next.occ_thr};
      INDEX_NF_LIMITS:   register_value = {stage_next.nf_ceil, stage_next.nf_start};
      INDEX_NF_CFG:      register_value = {stage_next.nf_step, stage_next.nf_lock_syms, 4'd0, stage_next.nf_alpha};
      INDEX_NUM_CFG:     register_value = {stage_next.occ_tol, stage_next.share_lo, stage_next.share_hi, stage_next.num_k, stage_next.num_m};
      INDEX_NUM_TIMEOUT: register_value = {24'd0, stage_next.num_timeout};
      INDEX_SLOT_SET:    register_value = {23'd0, stage_slot_load_next, 2'd0, stage_next.slot_set};
      INDEX_SLOT_LEN:    register_value = {15'd0, stage_next.slot_len};
      default:           register_value = 32'd0;
    endcase
    for (int c = 0; c < N_CAND; c++) begin
      if (haddr[7:2] == INDEX_NID + 6'(c)) begin
        register_value = {16'd0, stage_next.nid[16*c +: 16]};
      end
    end
  end

  // Unmapped addresses read 0
  assign read_value = region_registers ? register_value : 32'd0;

  // COMMIT REQUEST

  always_ff @(posedge hclk or negedge h_link_rst_n) begin
    if (!h_link_rst_n) begin
      commit_req <= 1'b0;
      commit_busy <= 1'b0;
      commit_load <= 1'b0;
    end else if (!sample_running) begin
      commit_req <= 1'b0;
      commit_busy <= 1'b0;
    end else if (commit_send) begin
      commit_req <= ~commit_req;
      commit_busy <= 1'b1;
      commit_load <= stage_slot_load;
    end else if (commit_ack_synced == commit_req) begin
      commit_busy <= 1'b0;
    end
  end

  // BUS STATE
  // A sample reset clears read_ack and sets response_error; the clear of read_req below then ends a waiting read with ERROR.
  // read_error is used one cycle after it is taken, since a sample reset can set response_error at that edge.

  assign read_done = read_ack_synced == read_req;

  // READ REQUEST
  // toggled when a crossing read is sent: from idle, or from its hold once the crossing end is out of reset

  always_ff @(posedge hclk or negedge h_link_rst_n) begin
    if (!h_link_rst_n) begin
      read_req <= 1'b0;
    end else if (!sample_running) begin
      read_req <= 1'b0;
    end else if ((bus_state == BUS_IDLE || bus_state == BUS_ERROR_SECOND) && transfer && size_ok && crossing_read && link_ready
                 && !early_error) begin
      read_req <= ~read_req;
    end else if (bus_state == BUS_READ_HOLD && link_ready) begin
      read_req <= ~read_req;
    end
  end

  // TRANSFER AT THE FIRST EDGE
  // A transfer sampled while the bus side is still in reset, at the edge before first_cycle, gets ERROR.
  // early_transfer has no reset, since it must hold that edge's sample; first_cycle is low in reset.

  always_ff @(posedge hclk) begin
    early_transfer <= transfer;
  end

  assign early_error = h_first_cycle & early_transfer;
  assign hready_out = hreadyout & ~early_error;
  assign hresp_out = hresp | early_error;

  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      bus_state <= BUS_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      request_address <= '0;
      read_error <= 1'b0;
      write_pending <= 1'b0;
      write_index <= 6'd0;
    end else begin
      if (write_now) begin
        write_pending <= 1'b0;
      end
      case (bus_state)
        BUS_IDLE,
        BUS_ERROR_SECOND: begin
          if (transfer && !size_ok) begin
            bus_state <= BUS_ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (transfer && hwrite) begin
            write_pending <= config_write;
            write_index <= haddr[7:2];
            hresp <= 1'b0;
            if (commit_write || (config_write && write_stall)) begin
              bus_state <= BUS_WRITE_WAIT;
              hreadyout <= 1'b0;
            end else begin
              bus_state <= BUS_IDLE;
              hreadyout <= 1'b1;
            end
          end else if (transfer && crossing_read && !sample_running) begin
            bus_state <= BUS_ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (transfer && crossing_read) begin
            bus_state <= link_ready ? BUS_READ_WAIT : BUS_READ_HOLD;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
            request_address <= haddr[15:2];
          end else if (transfer) begin
            bus_state <= BUS_IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            hrdata <= read_value;
          end else begin
            bus_state <= BUS_IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end
        BUS_WRITE_WAIT: begin
          if (write_index != INDEX_COMMIT || !hwdata[0]) begin
            if (!commit_busy) begin
              bus_state <= BUS_IDLE;
              hreadyout <= 1'b1;
            end
          end else if (!sample_running) begin
            bus_state <= BUS_ERROR_FIRST;
            hresp <= 1'b1;
          end else if (commit_send) begin
            bus_state <= BUS_IDLE;
            hreadyout <= 1'b1;
          end
        end
        BUS_READ_HOLD: begin
          if (!sample_running) begin
            bus_state <= BUS_ERROR_FIRST;
            hresp <= 1'b1;
          end else if (link_ready) begin
            bus_state <= BUS_READ_WAIT;
          end
        end
        BUS_READ_WAIT: begin
          if (read_done) begin
            bus_state <= BUS_READ_TAKE;
            hrdata <= response_data;
            read_error <= response_error;
          end
        end
        BUS_READ_TAKE: begin
          if (read_error) begin
            bus_state <= BUS_ERROR_FIRST;
            hresp <= 1'b1;
          end else begin
            bus_state <= BUS_IDLE;
            hreadyout <= 1'b1;
          end
        end
        BUS_ERROR_FIRST: begin
          bus_state <= BUS_ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        default: begin
          bus_state <= BUS_IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
        end
      endcase
      // second cycle of the ERROR for a transfer at the first edge
      if (early_error) begin
        bus_state <= BUS_ERROR_SECOND;
        hreadyout <= 1'b1;
        hresp <= 1'b1;
      end
    end
  end

  // COMMIT COPY
  // The staging bank and commit_load are held while the commit is in flight; commit_ack returns the request value once they are copied.

  assign commit_new = commit_req_synced != commit_ack;
  assign apply_now = slot_started & pending_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
      pending_valid <= 1'b0;
      pending_ready <= 1'b0;
      pending_load <= 1'b0;
      pending_settle <= 3'd0;
    end else if (!bus_running) begin
      commit_ack <= 1'b0;
      pending_valid <= 1'b0;
      pending_ready <= 1'b0;
      pending_load <= 1'b0;
      pending_settle <= 3'd0;
    end else if (commit_new) begin
      commit_ack <= commit_req_synced;
      pending_valid <= 1'b1;
      pending_ready <= 1'b0;
      pending_load <= commit_load | (pending_load & ~apply_now);
      pending_settle <= SETTLE_CYCLES;
    end else if (apply_now) begin
      pending_valid <= 1'b0;
      pending_ready <= 1'b0;
      pending_load <= 1'b0;
    end else begin
      pending_ready <= pending_valid & (pending_settle <= 3'd1);
      if (pending_settle != 3'd0) begin
        pending_settle <= pending_settle - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_new) begin
      pending <= stage;
    end
  end

  // APPLY AT SLOT START
  // fe_slot_start is registered first, so that the decision and its fanout to the active bank start from local registers;
  // the active values and the cfg pulses change in the second cycle after fe_slot_start.

  assign track_change = (pending.nid != active.nid) | (pending.dmrs_pos0 != active.dmrs_pos0) | (pending.dmrs_pos1 != active.dmrs_pos1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= CONFIG_RESET;
      slot_started <= 1'b0;
      cfg_apply <= 1'b0;
      cfg_track_clear <= 1'b0;
      cfg_slot_load <= 1'b0;
    end else begin
      slot_started <= fe_slot_start;
      cfg_apply <= apply_now;
      cfg_track_clear <= apply_now & track_change;
      cfg_slot_load <= apply_now & pending_load;
      if (apply_now) begin
        active <= pending;
      end
    end
  end

  assign cfg_override = active.host_override;
  assign cfg_override_mu = active.host_override_mu;
  assign cfg_nprb30 = active.nprb30;
  assign cfg_nprb60 = active.nprb60;
  assign cfg_dmrs_pos0 = active.dmrs_pos0;
  assign cfg_dmrs_pos1 = active.dmrs_pos1;
  assign cfg_occ_thr = active.occ_thr;
  assign cfg_corr_thr = active.corr_thr;
  assign cfg_energy_shift = active.energy_shift;
  assign cfg_nf_start = active.nf_start;
  assign cfg_nf_ceil = active.nf_ceil;
  assign cfg_nf_alpha = active.nf_alpha;
  assign cfg_nf_lock_syms = active.nf_lock_syms;
  assign cfg_nf_step = active.nf_step;
  assign cfg_nid = active.nid;
  assign cfg_num_m = active.num_m;
  assign cfg_num_k = active.num_k;
  assign cfg_share_hi = active.share_hi;
  assign cfg_share_lo = active.share_lo;
  assign cfg_occ_tol = active.occ_tol;
  assign cfg_num_timeout = active.num_timeout;
  assign cfg_slot_set = active.slot_set;
  assign cfg_slot_len = active.slot_len;

  // STATUS COUNTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_errors <= 16'd0;
      overflow_cells <= 16'd0;
      dropped_records <= 16'd0;
      find_errors <= 16'd0;
    end else begin
      if (fe_marker_err && marker_errors != 16'hFFFF) begin
        marker_errors <= marker_errors + 16'd1;
      end
      if (lab_ovf && overflow_cells != 16'hFFFF) begin
        overflow_cells <= overflow_cells + 16'd1;
      end
      if (cl_dropped && dropped_records != 16'hFFFF) begin
        dropped_records <= dropped_records + 16'd1;
      end
      if (lab_find_err && find_errors != 16'hFFFF) begin
        find_errors <= find_errors + 16'd1;
      end
    end
  end

  // STATUS WORDS
  // The crossing sends only status addresses 0x080 to 0x0A4, so haddr[5:2] selects the word.

  assign grid_readable = gw_bank_valid;

  always_comb begin
    case (sample_address[5:2])
      4'd0:    status_word = {22'd0, nsb_mu, num_state, geom_mu, slot_ns};
      4'd1:    status_word = {21'd0, cl_half_ovf[0], cl_half_err[0], cl_half_readable[0], grid_readable[0], cl_half_mu[0], cl_half_ns[5:0]};
      4'd2:    status_word = {21'd0, cl_half_ovf[1], cl_half_err[1], cl_half_readable[1], grid_readable[1], cl_half_mu[1], cl_half_ns[11:6]};
      4'd3:    status_word = {16'd0, gw_floor};
      4'd4:    status_word = {16'd0, marker_errors};
      4'd5:    status_word = {16'd0, overflow_cells};
      4'd6:    status_word = {16'd0, dropped_records};
      4'd7:    status_word = {16'd0, find_errors};
      4'd8:    status_word = {14'd0, mbist_running, mbist_done, 1'b0, mbist_flags};
      4'd9:    status_word = {6'd0, num_match, 6'd0, num_occ};
      default: status_word = 32'd0;
    endcase
  end

  // READ SERVICE

  assign read_new = (read_req_synced != read_seen) & (sample_state == SAMPLE_IDLE);
  assign sample_grid = sample_address[15];
  assign sample_record = sample_address[15:13] == 3'b001;
  assign grid_refused = ~gw_bank_valid[sample_address[14]];

  assign grid_rd_bank = sample_address[14];
  assign grid_rd_index = sample_address[13:2];
  assign rec_rd_half = sample_address[12];
  assign rec_rd_label = sample_address[11:4];
  assign rec_rd_beat = sample_address[3];
  assign rec_rd_word = sample_address[2];

  // Reset, so that the read-port addresses are known from reset on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_address <= '0;
    end else if (read_new) begin
      sample_address <= request_address;
    end
  end

  // response_error resets to 1: an acknowledge that a sample reset clears is then answered with ERROR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_state <= SAMPLE_IDLE;
      read_seen <= 1'b0;
      read_ack <= 1'b0;
      response_error <= 1'b1;
      grid_rd_en <= 1'b0;
      rec_rd_en <= 1'b0;
    end else begin
      grid_rd_en <= 1'b0;
      rec_rd_en <= 1'b0;
      case (sample_state)
        SAMPLE_IDLE: begin
          if (read_new) begin
            sample_state <= SAMPLE_DECODE;
            read_seen <= read_req_synced;
          end
        end
        SAMPLE_DECODE: begin
          if (!bus_running) begin
            sample_state <= SAMPLE_IDLE;
          end else if (sample_grid && grid_refused) begin
            sample_state <= SAMPLE_IDLE;
            response_error <= 1'b1;
            read_ack <= read_seen;
          end else if (sample_grid) begin
            sample_state <= SAMPLE_GRID;
            grid_rd_en <= 1'b1;
          end else if (sample_record) begin
            sample_state <= SAMPLE_RECORD;
            rec_rd_en <= 1'b1;
          end else begin
            sample_state <= SAMPLE_IDLE;
            response_error <= 1'b0;
            read_ack <= read_seen;
          end
        end
        SAMPLE_GRID: begin
          if (grid_rd_valid) begin
            sample_state <= SAMPLE_IDLE;
            response_error <= 1'b0;
            read_ack <= read_seen;
          end
        end
        default: begin
          if (rec_rd_done) begin
            sample_state <= SAMPLE_IDLE;
            response_error <= rec_rd_err;
            read_ack <= read_seen;
          end
        end
      endcase
      // A read port answers within 16 cycles (131 ns), inside the 9 hclk cycles (180 ns) of the shortest hclk reset,
      // so the answer to a request that an hclk reset abandons arrives while this clear holds
      if (!bus_running) begin
        read_seen <= 1'b0;
        read_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_state == SAMPLE_DECODE) begin
      response_data <= status_word;
    end else if (sample_state == SAMPLE_GRID && grid_rd_valid) begin
      response_data <= grid_rd_data;
    end else if (sample_state == SAMPLE_RECORD && rec_rd_done) begin
      response_data <= rec_rd_data;
    end
  end

endmodule
