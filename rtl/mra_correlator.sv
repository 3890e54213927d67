// ----------------------------------------------------------------------------
// mra_correlator.sv: tap accumulators and flush select
// ----------------------------------------------------------------------------
module mra_correlator #(
  parameter int TAPS = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      pulse,
  input  logic [(TAPS+7)/8-1:0]     sign,
  input  logic [(TAPS+7)/8-1:0]     load,
  input  logic [TAPS-1:0][4:0]      window_i,
  input  logic [TAPS-1:0][4:0]      window_q,
  input  logic                      flush_enable,
  input  logic [3:0]                flush_group,
  input  logic [3:0]                flush_context,
  output logic                      flush_valid,
  output logic [3:0]                flush_group_out,
  output logic [3:0][31:0]          flush_data,
  output logic                      cir_enable,
  output logic [7:0]                cir_addr,
  output logic [3:0][31:0]          cir_wdata
);

  localparam int GROUPS = (TAPS + 7) / 8;

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------

  logic [15:0]       acc_i [TAPS];
  logic [15:0]       acc_q [TAPS];
  logic [GROUPS-1:0] group_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    mra_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (pulse),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  // The first pulse of a slot loads, so the array needs no clear cycle.
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    localparam int G = k / 8;

    logic [4:0]  term_i;
    logic [4:0]  term_q;
    logic [15:0] base_i;
    logic [15:0] base_q;
    logic [15:0] acc_i_q;
    logic [15:0] acc_q_q;

    assign term_i = sign[G] ? -window_i[k] : window_i[k];
    assign term_q = sign[G] ? -window_q[k] : window_q[k];
    assign base_i = load[G] ? 16'd0 : acc_i_q;
    assign base_q = load[G] ? 16'd0 : acc_q_q;

    always_ff @(posedge group_clk[G]) begin
      acc_i_q <= base_i + {{11{term_i[4]}}, term_i};
      acc_q_q <= base_q + {{11{term_q[4]}}, term_q};
    end

    assign acc_i[k] = acc_i_q;
    assign acc_q[k] = acc_q_q;
  end

  // ---------------------------------------------------------------------------
  // Flush select, flush register and bank-side register
  // ---------------------------------------------------------------------------

  logic [3:0][31:0] flush_next;
  logic [3:0][31:0] flush_data_q;
  logic [3:0]       flush_group_q;
  logic             flush_valid_q;
  logic [3:0][31:0] bank_data_q;
  logic [7:0]       bank_addr_q;
  logic             bank_enable_q;
  logic             flush_clk;
  logic             bank_clk;

  // bank b takes tap 4 * group + b
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign flush_next[b] = {acc_q[{flush_group, 2'(b)}], acc_i[{flush_group, 2'(b)}]};
  end

  mra_clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (flush_enable),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  mra_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (flush_valid_q),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge flush_clk) begin
    flush_data_q <= flush_next;
    flush_group_q <= flush_group;
  end

  always_ff @(posedge bank_clk) begin
    bank_data_q <= flush_data_q;
    bank_addr_q <= {flush_context, flush_group_q};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_valid_q <= 1'b0;
    end else begin
      flush_valid_q <= flush_enable;
    end
  end

  // The bank enable takes no reset, so a flush write issued at the edge at
  // which a core reset takes effect is still performed.
  always_ff @(posedge clk) begin
    bank_enable_q <= flush_valid_q;
  end

  assign flush_valid = flush_valid_q;
  assign flush_group_out = flush_group_q;
  assign flush_data = flush_data_q;
  assign cir_enable = bank_enable_q;
  assign cir_addr = bank_addr_q;
  assign cir_wdata = bank_data_q;

endmodule
