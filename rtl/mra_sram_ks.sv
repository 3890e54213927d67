// ----------------------------------------------------------------------------
// mra_sram_ks.sv: keystream bank, 256 x 64 single port
// ----------------------------------------------------------------------------
module mra_sram_ks (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic memory_enable;
  logic read_enable;

  // enables held low in shift mode
  assign memory_enable = enable & ~test_mode;
  assign read_enable = ~write;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
