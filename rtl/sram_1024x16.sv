// Single-port 1024x16 SRAM macro with test pins tied off
module sram_1024x16 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [9:0] addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata
);

  // A_DLY high as the datasheet asks; BIST port parked
  RM_IHPSG13_1P_1024x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({10{1'b0}}),
    .A_BIST_DIN  ({16{1'b0}}),
    .A_BIST_BM   ({16{1'b0}})
  );

endmodule
