// Gold sequence generator and reference store.
module rgm_gold #(
  parameter int N_CAND = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        fe_slot_start,
  input  logic                        fe_slot_par,
  input  logic [5:0]                  next_ns,
  input  logic [16*N_CAND-1:0]        cfg_nid,
  input  logic [3:0]                  cfg_dmrs_pos0,
  input  logic [3:0]                  cfg_dmrs_pos1,
  input  logic                        ref_rd_en,
  input  logic [10:0]                 ref_rd_addr,
  output logic [63:0]                 ref_rd_data,
  output logic                        ref_ok,
  input  logic                        bist_en,
  input  logic                        bist_we,
  input  logic                        bist_re,
  input  logic [8:0]                  bist_addr,
  input  logic                        bist_data,
  output logic [rgm_pkg::n_rs(N_CAND)-1:0] bist_all0,
  output logic [rgm_pkg::n_rs(N_CAND)-1:0] bist_all1
);

  localparam int N_RS = rgm_pkg::n_rs(N_CAND);
  localparam int SEQUENCES = 2 * N_CAND;
  localparam int LAST_WORD = rgm_pkg::REF_WORDS - 1;
  localparam int SLOT_MIN = 1024;
  localparam int GOLD_NC = 1600;  // TS 38.211 section 5.2.1

  // Row i of the matrix selects the bits of c_init whose sum is x2(GOLD_NC + i). Each entry of
  // the window is the coefficient vector of one x2 output over the 31 initial bits.
  function automatic logic [30:0][30:0] x2_skip_matrix();
    logic [30:0][30:0] window;
    for (int i = 0; i < 31; i++) begin
      window[i] = 31'(1) << i;
    end
    for (int n = 0; n < GOLD_NC; n++) begin
      window = {window[0] ^ window[1] ^ window[2] ^ window[3], window[30:1]};
    end
    return window;
  endfunction

  // x1 starts from x1(0) = 1 and zeros, so its state after GOLD_NC steps is a constant
  function automatic logic [30:0] x1_skip_state();
    logic [30:0] window;
    window = 31'd1;
    for (int n = 0; n < GOLD_NC; n++) begin
      window = {window[0] ^ window[3], window[30:1]};
    end
    return window;
  endfunction

  // 64 steps of each register: entry i is x(n + i) for the first index n of a word
  function automatic logic [94:0] x1_run(input logic [30:0] state);
    logic [94:0] run;
    run[30:0] = state;
    for (int i = 31; i < 95; i++) begin
      run[i] = run[i - 28] ^ run[i - 31];
    end
    return run;
  endfunction

  function automatic logic [94:0] x2_run(input logic [30:0] state);
    logic [94:0] run;
    run[30:0] = state;
    for (int i = 31; i < 95; i++) begin
      run[i] = run[i - 28] ^ run[i - 29] ^ run[i - 30] ^ run[i - 31];
    end
    return run;
  endfunction

  localparam logic [30:0][30:0] X2_SKIP = x2_skip_matrix();
  localparam logic [30:0] X1_SKIP = x1_skip_state();

  typedef enum logic [2:0] {
    FILL_WAIT,
    FILL_SELECT,
    FILL_MULTIPLY,
    FILL_LOAD,
    FILL_RUN
  } fill_phase_t;

  // SLOT LENGTH AND REFERENCE VALIDITY

  logic        started;
  logic [10:0] slot_cycles;
  logic        slot_long;

  // at a slot start slot_cycles holds the length of the slot before, counted up to SLOT_MIN
  assign slot_long = slot_cycles == 11'(SLOT_MIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      slot_cycles <= 11'd0;
      ref_ok <= 1'b0;
    end else if (fe_slot_start) begin
      started <= 1'b1;
      slot_cycles <= 11'd1;
      ref_ok <= started & slot_long;
    end else if (!slot_long) begin
      slot_cycles <= slot_cycles + 11'd1;
    end
  end

  // FILL CONTROL

  fill_phase_t                      fill_phase;
  logic                             fill_active;
  logic                             fill_par;
  logic [$clog2(SEQUENCES)-1:0]     sequence_index;
  logic [5:0]                       word;
  logic [10:0]                      write_addr;
  logic                             gen_step;
  logic                             write_go;
  logic [2:0]                       seq_cand;
  logic                             seq_d;

  assign seq_cand = 3'(sequence_index >> 1);
  assign seq_d = sequence_index[0];
  assign write_go = fill_active & (fill_phase == FILL_RUN) & ~ref_rd_en;
  assign gen_step = fill_active & ((fill_phase != FILL_RUN) | ~ref_rd_en);

  // A slot start restarts the fill for the new next slot, dropping one not finished. The wait
  // phase covers the two cycles in which the slot's configuration and next_ns may still change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_phase <= FILL_WAIT;
      fill_par <= 1'b0;
      sequence_index <= '0;
      word <= 6'd0;
    end else if (fe_slot_start) begin
      fill_active <= 1'b1;
      fill_phase <= FILL_WAIT;
      fill_par <= ~fe_slot_par;
      sequence_index <= '0;
    end else if (gen_step) begin
      case (fill_phase)
        FILL_WAIT: fill_phase <= FILL_SELECT;
        FILL_SELECT: fill_phase <= FILL_MULTIPLY;
        FILL_MULTIPLY: fill_phase <= FILL_LOAD;
        FILL_LOAD: begin
          fill_phase <= FILL_RUN;
          word <= 6'd0;
        end
        default: begin
          word <= word + 6'd1;
          if (word == 6'(LAST_WORD)) begin
            fill_phase <= FILL_SELECT;
            if (sequence_index == ($clog2(SEQUENCES))'(SEQUENCES - 1)) begin
              fill_active <= 1'b0;
            end else begin
              sequence_index <= sequence_index + 1'b1;
            end
          end
        end
      endcase
    end
  end

  // word address ((c * 2 + parity) * 2 + d) * 52 + w
  always_ff @(posedge clk) begin
    if (gen_step) begin
      if (fill_phase == FILL_LOAD) begin
        write_addr <= 11'(seq_cand) * 11'(4 * rgm_pkg::REF_WORDS) + 11'(fill_par) * 11'(2 * rgm_pkg::REF_WORDS)
                    + 11'(seq_d) * 11'(rgm_pkg::REF_WORDS);
      end else if (fill_phase == FILL_RUN) begin
        write_addr <= write_addr + 11'd1;
      end
    end
  end

  // GOLD GENERATOR

  logic        gen_clk;
  logic [9:0]  seq_a;
  logic [15:0] seq_nid;
  logic [15:0] cand_nid;
  logic [30:0] c_init;
  logic [30:0] x1;
  logic [30:0] x2;
  logic [94:0] x1_ext;
  logic [94:0] x2_ext;
  logic [63:0] gold_word;
  logic [30:0] x2_start;
  logic [3:0]  seq_l;
  logic [13:0] seq_product;

  rgm_clock_gate u_gen_gate (
    .clk(clk),
    .enable(gen_step),
    .test_enable(test_mode),
    .gclk(gen_clk)
  );

  assign seq_l = seq_d ? cfg_dmrs_pos1 : cfg_dmrs_pos0;

  // c_init = (2^17 (14 n_s + l + 1)(2 NID + 1) + 2 NID) mod 2^31: the product lands above bit 16
  // and only its low 14 bits survive, so the sum is a concatenation
  assign seq_product = 14'(seq_a * {seq_nid[12:0], 1'b1});

  always_comb begin
    cand_nid = cfg_nid[15:0];
    for (int c = 1; c < N_CAND; c++) begin
      if (seq_cand == 3'(c)) begin
        cand_nid = cfg_nid[16 * c +: 16];
      end
    end
  end

  always_ff @(posedge gen_clk) begin
    seq_a <= 10'(next_ns) * 10'd14 + 10'(seq_l) + 10'd1;
    seq_nid <= cand_nid;
    c_init <= {seq_product, seq_nid, 1'b0};
  end

  always_comb begin
    for (int i = 0; i < 31; i++) begin
      x2_start[i] = ^(c_init & X2_SKIP[i]);
    end
  end

  // 64 sequence bits a cycle
  assign x1_ext = x1_run(x1);
  assign x2_ext = x2_run(x2);
  assign gold_word = x1_ext[63:0] ^ x2_ext[63:0];

  always_ff @(posedge gen_clk) begin
    if (fill_phase == FILL_LOAD) begin
      x1 <= X1_SKIP;
      x2 <= x2_start;
    end else begin
      x1 <= x1_ext[94:64];
      x2 <= x2_ext[94:64];
    end
  end

  // REFERENCE STORE

  logic [63:0] store_dout [N_RS];
  logic [1:0]  read_macro [3];

  for (genvar r = 0; r < N_RS; r++) begin : g_rs
    logic       read_hit;
    logic       write_hit;
    logic       mem_en;
    logic       mem_read;
    logic       mem_write;
    logic [8:0] mem_addr;
    logic [63:0] mem_din;

    // reads have priority; a fill word waits while the front end reads
    assign read_hit = ref_rd_en & (ref_rd_addr[10:9] == 2'(r));
    assign write_hit = write_go & (write_addr[10:9] == 2'(r));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_en <= 1'b0;
        mem_read <= 1'b0;
        mem_write <= 1'b0;
      end else begin
        mem_en <= read_hit | write_hit;
        mem_read <= read_hit;
        mem_write <= write_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (read_hit) begin
        mem_addr <= ref_rd_addr[8:0];
      end else if (write_hit) begin
        mem_addr <= write_addr[8:0];
      end
      if (write_hit) begin
        mem_din <= gold_word;
      end
    end

    rgm_sram_1p_512x64 u_mem (
      .clk(clk),
      .men(mem_en),
      .wen(mem_write),
      .ren(mem_read),
      .addr(mem_addr),
      .din(mem_din),
      .bm({64{1'b1}}),
      .dout(store_dout[r]),
      .bist_en(bist_en),
      .bist_we(bist_we),
      .bist_re(bist_re),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_all0(bist_all0[r]),
      .bist_all1(bist_all1[r])
    );
  end

  // READ DATA

  // the macro of a read follows it to the read register, three edges after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_macro[0] <= 2'd0;
      read_macro[1] <= 2'd0;
      read_macro[2] <= 2'd0;
    end else begin
      if (ref_rd_en) begin
        read_macro[0] <= ref_rd_addr[10:9];
      end
      read_macro[1] <= read_macro[0];
      read_macro[2] <= read_macro[1];
    end
  end

  always_comb begin
    ref_rd_data = store_dout[0];
    for (int r = 1; r < N_RS; r++) begin
      if (read_macro[2] == 2'(r)) begin
        ref_rd_data = store_dout[r];
      end
    end
  end

endmodule
