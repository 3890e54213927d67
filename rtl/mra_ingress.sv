// ----------------------------------------------------------------------------
// mra_ingress.sv: sample bus capture and slot time hold
// ----------------------------------------------------------------------------
module mra_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic [79:0] smp_data,
  input  logic        smp_slot,
  input  logic [39:0] smp_time,
  output logic        beat_valid,
  output logic [80:0] beat,
  output logic [39:0] held_slot_time
);

  logic [79:0] data_q;
  logic [39:0] time_q;
  logic        slot_q;
  logic        valid_q;
  logic [39:0] held_time_q;
  logic [79:0] mapped;

  // pin capture
  always_ff @(posedge clk) begin
    data_q <= smp_data;
    time_q <= smp_time;
  end

  // beats are dropped while the core is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      slot_q <= smp_slot;
      valid_q <= ~core_in_reset;
    end
  end

  // slot time hold
  always_ff @(posedge clk) begin
    if (valid_q & slot_q) begin
      held_time_q <= time_q;
    end
  end

  // code -16 becomes -15
  for (genvar s = 0; s < 16; s++) begin : g_component
    assign mapped[s*5 +: 5] = (data_q[s*5 +: 5] == 5'b10000) ? 5'b10001 : data_q[s*5 +: 5];
  end

  assign beat_valid = valid_q;
  assign beat = {slot_q, mapped};
  assign held_slot_time = held_time_q;

endmodule
