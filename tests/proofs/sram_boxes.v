// Port lists of the SRAM wrappers, read as black boxes so that a proof sees their outputs as free.
(* blackbox *)
module rgm_sram_1p_512x64 (
  input         clk,
  input         men,
  input         wen,
  input         ren,
  input  [8:0]  addr,
  input  [63:0] din,
  input  [63:0] bm,
  output [63:0] dout,
  input         bist_en,
  input         bist_we,
  input         bist_re,
  input  [8:0]  bist_addr,
  input         bist_data,
  output        bist_all0,
  output        bist_all1
);
endmodule

(* blackbox *)
module rgm_sram_2p_512x16 (
  input         clk,
  input         a_men,
  input         a_wen,
  input         a_ren,
  input  [8:0]  a_addr,
  input  [15:0] a_din,
  input  [15:0] a_bm,
  output [15:0] a_dout,
  input         b_men,
  input         b_wen,
  input         b_ren,
  input  [8:0]  b_addr,
  input  [15:0] b_din,
  input  [15:0] b_bm,
  output [15:0] b_dout,
  input         bist_en,
  input         bist_we,
  input         bist_re,
  input  [8:0]  bist_addr,
  input         bist_data,
  output        bist_all0,
  output        bist_all1
);
endmodule
