// ----------------------------------------------------------------------------
// hist_sram_2p.sv : two-port 512x32 SRAM wrapper
// ----------------------------------------------------------------------------
module hist_sram_2p (
  input  logic        clk,

  // Port A, read only
  input  logic        a_read,
  input  logic [8:0]  a_addr,
  output logic [31:0] a_rdata,

  // Port B, write only, bit mask set means written
  input  logic        b_write,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  input  logic [31:0] b_mask
);

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  // Both ports have no conflict handling: port A returns undefined data for a
  // word that port B writes on the same edge, so callers must not use it.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_read),
    .A_WEN       (1'b0),
    .A_REN       (a_read),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_write),
    .B_WEN       (b_write),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (b_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
