// Two-port 512x16 SRAM with its read registers and BIST stimulus registers.
module rgm_sram_2p_512x16 (
  input  logic        clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [8:0]  a_addr,
  input  logic [15:0] a_din,
  input  logic [15:0] a_bm,
  output logic [15:0] a_dout,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  input  logic [15:0] b_din,
  input  logic [15:0] b_bm,
  output logic [15:0] b_dout,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_all0,
  output logic        bist_all1
);

  logic [15:0] macro_a_dout;
  logic [15:0] macro_b_dout;
  logic        bist_en_q;
  logic        bist_we_q;
  logic        bist_re_q;
  logic [8:0]  bist_addr_q;
  logic        bist_data_q;

  // BIST stimulus registered at the macro
  always_ff @(posedge clk) begin
    bist_en_q <= bist_en;
    bist_we_q <= bist_we;
    bist_re_q <= bist_re;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // BIST writes through port A and reads through port B
  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(macro_a_dout),
    .A_BM(a_bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en_q),
    .A_BIST_MEN(bist_we_q),
    .A_BIST_WEN(bist_we_q),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(bist_addr_q),
    .A_BIST_DIN({16{bist_data_q}}),
    .A_BIST_BM({16{1'b1}}),
    .B_CLK(clk),
    .B_MEN(b_men),
    .B_WEN(b_wen),
    .B_REN(b_ren),
    .B_ADDR(b_addr),
    .B_DIN(b_din),
    .B_DLY(1'b1),
    .B_DOUT(macro_b_dout),
    .B_BM(b_bm),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en_q),
    .B_BIST_MEN(bist_re_q),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_re_q),
    .B_BIST_ADDR(bist_addr_q),
    .B_BIST_DIN({16{1'b0}}),
    .B_BIST_BM({16{1'b0}})
  );

  // read registers: no logic between the macro and these flops
  always_ff @(posedge clk) begin
    a_dout <= macro_a_dout;
    b_dout <= macro_b_dout;
  end

  always_ff @(posedge clk) begin
    bist_all0 <= ~|b_dout;
    bist_all1 <= &b_dout;
  end

endmodule
