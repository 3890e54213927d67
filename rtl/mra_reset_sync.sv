// ----------------------------------------------------------------------------
// mra_reset_sync.sv: reset synchronizer, assertion and release on edges
// ----------------------------------------------------------------------------
module mra_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // The pin is sampled for both edges, so the domain's clears change only
  // on a clock edge and never tear a flop, an SRAM control or a crossing
  // that samples them in the middle of a cycle.
  always_ff @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
  end

  // shift mode takes the pin so that the chains control every reset
  assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule
