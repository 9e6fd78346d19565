// Single-port 512x64 SRAM with its read register and BIST stimulus registers.
module rgm_sram_1p_512x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_all0,
  output logic        bist_all1
);

  logic [63:0] macro_dout;
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_we_q;
  logic        bist_re_q;
  logic [8:0]  bist_addr_q;
  logic        bist_data_q;

  // BIST stimulus registered at the macro
  always_ff @(posedge clk) begin
    bist_en_q <= bist_en;
    bist_men_q <= bist_we | bist_re;
    bist_we_q <= bist_we;
    bist_re_q <= bist_re;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en_q),
    .A_BIST_MEN(bist_men_q),
    .A_BIST_WEN(bist_we_q),
    .A_BIST_REN(bist_re_q),
    .A_BIST_ADDR(bist_addr_q),
    .A_BIST_DIN({64{bist_data_q}}),
    .A_BIST_BM({64{1'b1}})
  );

  // read register: no logic between the macro and this flop
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

  always_ff @(posedge clk) begin
    bist_all0 <= ~|dout;
    bist_all1 <= &dout;
  end

endmodule
