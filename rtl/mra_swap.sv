// ----------------------------------------------------------------------------
// mra_swap.sv: slot sequencer, context prefetch and flush control
// ----------------------------------------------------------------------------
module mra_swap #(
  parameter int TAPS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        round_start,
  input  logic [3:0]  round_last,
  input  logic        last_pulse,
  input  logic [4:0]  pulse_word,
  input  logic        slot_active,
  output logic        prefetch_req,
  output logic [5:0]  prefetch_addr,
  input  logic [39:0] ctx_data,
  output logic        act_valid,
  output logic [39:0] act_offset,
  output logic [31:0] act_drift,
  output logic [15:0] act_threshold,
  output logic [5:0]  act_window,
  output logic [3:0]  act_resp,
  output logic [3:0]  act_context,
  output logic        nx_valid,
  output logic [3:0]  nx_resp,
  output logic        more_slots,
  output logic        swap_busy,
  output logic        flush_enable,
  output logic [3:0]  flush_group,
  output logic [3:0]  flush_context,
  output logic        ts_load,
  output logic        swap_done,
  output logic [7:0]  swap_length
);

  localparam logic [3:0] LAST_GROUP  = 4'(TAPS / 4 - 1);
  localparam logic [4:0] SWAP_CYCLES = 5'(TAPS / 4 + 6);

  // ---------------------------------------------------------------------------
  // Swap counter and flush sequence
  // ---------------------------------------------------------------------------

  logic [4:0] swap_count_q;
  logic       swap_busy_q;
  logic       flush_enable_q;
  logic [3:0] flush_group_q;
  logic [3:0] flush_context_q;
  logic [3:0] act_context_q;

  // Cycle 1 is the cycle after the last pulse. The swap is busy up to cycle
  // 21, so that a pulse of the next slot can be taken in cycle 22.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_count_q <= 5'd0;
      swap_busy_q <= 1'b0;
    end else if (last_pulse) begin
      swap_count_q <= 5'd1;
      swap_busy_q <= 1'b1;
    end else if (swap_busy_q & (swap_count_q == SWAP_CYCLES - 5'd1)) begin
      swap_count_q <= 5'd0;
      swap_busy_q <= 1'b0;
    end else if (swap_busy_q) begin
      swap_count_q <= swap_count_q + 5'd1;
    end
  end

  // one group of 4 taps per cycle, cycles 1 to 16
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_enable_q <= 1'b0;
      flush_group_q <= 4'd0;
      flush_context_q <= 4'd0;
    end else if (last_pulse) begin
      flush_enable_q <= 1'b1;
      flush_group_q <= 4'd0;
      flush_context_q <= act_context_q;
    end else if (flush_enable_q) begin
      flush_enable_q <= flush_group_q != LAST_GROUP;
      flush_group_q <= flush_group_q + 4'd1;
    end
  end

  assign swap_busy = swap_busy_q;
  assign swap_done = swap_busy_q & (swap_count_q == SWAP_CYCLES - 5'd1);
  assign swap_length = {3'd0, swap_count_q} + 8'd1;
  assign ts_load = swap_busy_q & (swap_count_q == 5'd1);
  assign flush_enable = flush_enable_q;
  assign flush_group = flush_group_q;
  assign flush_context = flush_context_q;

  // ---------------------------------------------------------------------------
  // Context prefetch
  // ---------------------------------------------------------------------------

  logic       prefetch_busy_q;
  logic       prefetch_req_q;
  logic [1:0] prefetch_word_q;
  logic [3:0] prefetch_context_q;
  logic       prefetch_start;
  logic [2:0] tag_valid_q;
  logic [2:0][1:0] tag_word_q;
  logic       nx_valid_q;
  logic [39:0] nx_offset_q;
  logic [31:0] nx_drift_q;
  logic [15:0] nx_threshold_q;
  logic [5:0]  nx_window_q;
  logic [3:0]  nx_resp_q;
  logic [3:0]  nx_context_q;
  logic        act_valid_q;
  logic        transfer;

  assign more_slots = act_context_q != round_last;
  assign prefetch_start = round_start | (slot_active & (pulse_word == 5'd31) & more_slots & ~nx_valid_q & ~prefetch_busy_q);

  // words 0 to 2 of the next context, one read per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_busy_q <= 1'b0;
      prefetch_req_q <= 1'b0;
      prefetch_word_q <= 2'd0;
      prefetch_context_q <= 4'd0;
    end else if (prefetch_start) begin
      prefetch_busy_q <= 1'b1;
      prefetch_req_q <= 1'b1;
      prefetch_word_q <= 2'd0;
      prefetch_context_q <= round_start ? 4'd0 : act_context_q + 4'd1;
    end else begin
      if (prefetch_req_q) begin
        prefetch_req_q <= prefetch_word_q != 2'd2;
        prefetch_word_q <= prefetch_word_q + 2'd1;
      end
      if (tag_valid_q[2] & (tag_word_q[2] == 2'd2)) begin
        prefetch_busy_q <= 1'b0;
      end
    end
  end

  // The read word is in the capture register three cycles after the request:
  // arbitration register, memory access, capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= 3'd0;
      tag_word_q[0] <= 2'd0;
      tag_word_q[1] <= 2'd0;
      tag_word_q[2] <= 2'd0;
    end else begin
      tag_valid_q <= {tag_valid_q[1:0], prefetch_req_q};
      tag_word_q[0] <= prefetch_word_q;
      tag_word_q[1] <= tag_word_q[0];
      tag_word_q[2] <= tag_word_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid_q[2] & (tag_word_q[2] == 2'd0)) begin
      nx_offset_q <= ctx_data[39:0];
    end
    if (tag_valid_q[2] & (tag_word_q[2] == 2'd1)) begin
      nx_drift_q <= ctx_data[31:0];
    end
    if (tag_valid_q[2] & (tag_word_q[2] == 2'd2)) begin
      nx_threshold_q <= ctx_data[15:0];
      nx_window_q <= ctx_data[21:16];
      nx_resp_q <= ctx_data[27:24];
    end
    if (prefetch_start) begin
      nx_context_q <= round_start ? 4'd0 : act_context_q + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Active context
  // ---------------------------------------------------------------------------

  logic        act_clk;
  logic [39:0] act_offset_q;
  logic [31:0] act_drift_q;
  logic [15:0] act_threshold_q;
  logic [5:0]  act_window_q;
  logic [3:0]  act_resp_q;

  // The next context takes over in swap cycle 1, in the same edge at which the
  // timestamp unit copies the finished slot's operands.
  assign transfer = ~act_valid_q & nx_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nx_valid_q <= 1'b0;
      act_valid_q <= 1'b0;
      act_context_q <= 4'd0;
    end else if (round_start) begin
      nx_valid_q <= 1'b0;
      act_valid_q <= 1'b0;
      act_context_q <= 4'd0;
    end else begin
      if (transfer) begin
        nx_valid_q <= 1'b0;
      end else if (tag_valid_q[2] & (tag_word_q[2] == 2'd2)) begin
        nx_valid_q <= 1'b1;
      end
      if (last_pulse) begin
        act_valid_q <= 1'b0;
      end else if (transfer) begin
        act_valid_q <= 1'b1;
      end
      if (transfer) begin
        act_context_q <= nx_context_q;
      end
    end
  end

  mra_clock_gate u_act_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (act_clk)
  );

  always_ff @(posedge act_clk) begin
    act_offset_q <= nx_offset_q;
    act_drift_q <= nx_drift_q;
    act_threshold_q <= nx_threshold_q;
    act_window_q <= nx_window_q;
    act_resp_q <= nx_resp_q;
  end

  assign prefetch_req = prefetch_req_q;
  assign prefetch_addr = {prefetch_context_q, prefetch_word_q};
  assign act_valid = act_valid_q;
  assign act_offset = act_offset_q;
  assign act_drift = act_drift_q;
  assign act_threshold = act_threshold_q;
  assign act_window = act_window_q;
  assign act_resp = act_resp_q;
  assign act_context = act_context_q;
  assign nx_valid = nx_valid_q;
  assign nx_resp = nx_resp_q;

endmodule
