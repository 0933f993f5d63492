// ============================================================================
// ulsc_sram_512x64.sv  512 x 64 single-port SRAM wrapper
// ============================================================================

module ulsc_sram_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic read;

  assign read = enable & ~write;

  // BIST port off; its inputs share the functional nets, so that no tie cell is needed for each pin
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (enable),
    .A_BIST_WEN  (write),
    .A_BIST_REN  (read),
    .A_BIST_ADDR (address),
    .A_BIST_DIN  (wdata),
    .A_BIST_BM   (wmask)
  );

endmodule
