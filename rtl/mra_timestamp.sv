// ----------------------------------------------------------------------------
// mra_timestamp.sv: first crossing, interpolation and slot record
// ----------------------------------------------------------------------------
module mra_timestamp #(
  parameter int TAPS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [39:0]      slot_time,
  input  logic [39:0]      offset,
  input  logic [31:0]      drift,
  input  logic [15:0]      threshold,
  input  logic [5:0]       window_offset,
  input  logic [3:0]       slot_context,
  input  logic             last_slot,
  input  logic             flush_valid,
  input  logic [3:0]       flush_group,
  input  logic [3:0][31:0] flush_data,
  output logic             wb_req,
  output logic [5:0]       wb_addr,
  output logic [63:0]      wb_data,
  input  logic             wb_grant,
  output logic             record_push,
  output logic [63:0]      record,
  output logic             round_done
);

  localparam logic [3:0] LAST_GROUP = 4'(TAPS / 4 - 1);

  // ---------------------------------------------------------------------------
  // Operand copy
  // ---------------------------------------------------------------------------

  logic        operand_clk;
  logic [39:0] slot_time_q;
  logic [39:0] offset_q;
  logic [31:0] drift_q;
  logic [15:0] threshold_q;
  logic [5:0]  window_offset_q;
  logic [3:0]  slot_context_q;
  logic        last_slot_q;

  // A late crossing finishes after the next slot has started, so the slot's
  // operands are copied here in swap cycle 1.
  mra_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    slot_time_q <= slot_time;
    offset_q <= offset;
    drift_q <= drift;
    threshold_q <= threshold;
    window_offset_q <= window_offset;
    slot_context_q <= slot_context;
    last_slot_q <= last_slot;
  end

  // ---------------------------------------------------------------------------
  // Base time and offset write-back
  // ---------------------------------------------------------------------------

  logic        base_step_q;
  logic [39:0] base_q;
  logic [39:0] new_offset_q;
  logic        wb_req_q;
  logic        wb_done_q;

  always_ff @(posedge clk) begin
    if (base_step_q) begin
      base_q <= slot_time_q - offset_q;
      new_offset_q <= offset_q + {{8{drift_q[31]}}, drift_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_step_q <= 1'b0;
      wb_req_q <= 1'b0;
      wb_done_q <= 1'b0;
    end else begin
      base_step_q <= load;
      if (load) begin
        wb_done_q <= 1'b0;
      end else if (wb_req_q & wb_grant) begin
        wb_done_q <= 1'b1;
      end
      if (base_step_q) begin
        wb_req_q <= 1'b1;
      end else if (wb_grant) begin
        wb_req_q <= 1'b0;
      end
    end
  end

  assign wb_req = wb_req_q;
  assign wb_addr = {slot_context_q, 2'd0};
  assign wb_data = {24'd0, new_offset_q};

  // ---------------------------------------------------------------------------
  // Magnitude
  // ---------------------------------------------------------------------------

  logic [3:0][15:0] magnitude;
  logic [3:0][15:0] mag_q;
  logic        mag_valid_q;
  logic [3:0]  mag_group_q;

  for (genvar b = 0; b < 4; b++) begin : g_magnitude
    logic [15:0] abs_i;
    logic [15:0] abs_q;

    assign abs_i = flush_data[b][15] ? -flush_data[b][15:0] : flush_data[b][15:0];
    assign abs_q = flush_data[b][31] ? -flush_data[b][31:16] : flush_data[b][31:16];
    assign magnitude[b] = abs_i + abs_q;
  end

  always_ff @(posedge clk) begin
    if (flush_valid) begin
      mag_q <= magnitude;
      mag_group_q <= flush_group;
    end
  end

  // ---------------------------------------------------------------------------
  // First crossing
  // ---------------------------------------------------------------------------

  logic [3:0]  hit;
  logic [1:0]  hit_index;
  logic        found_q;
  logic [5:0]  crossing_tap_q;
  logic [15:0] mag_hit_q;
  logic [15:0] mag_before_q;
  logic [15:0] mag_last_q;
  logic        div_start_q;

  for (genvar b = 0; b < 4; b++) begin : g_hit
    assign hit[b] = mag_q[b] > threshold_q;
  end

  always_comb begin
    casez (hit)
      4'b???1: hit_index = 2'd0;
      4'b??10: hit_index = 2'd1;
      4'b?100: hit_index = 2'd2;
      default: hit_index = 2'd3;
    endcase
  end

  // m[-1] is 0, so the last magnitude starts at 0 for every slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid_q <= 1'b0;
      found_q <= 1'b0;
      crossing_tap_q <= 6'd0;
      mag_hit_q <= 16'd0;
      mag_before_q <= 16'd0;
      mag_last_q <= 16'd0;
      div_start_q <= 1'b0;
    end else begin
      mag_valid_q <= flush_valid;
      div_start_q <= mag_valid_q & (mag_group_q == LAST_GROUP);
      if (load) begin
        found_q <= 1'b0;
        crossing_tap_q <= 6'd0;
        mag_hit_q <= 16'd0;
        mag_before_q <= 16'd0;
        mag_last_q <= 16'd0;
      end else if (mag_valid_q) begin
        mag_last_q <= mag_q[3];
        if (~found_q & (hit != 4'd0)) begin
          found_q <= 1'b1;
          crossing_tap_q <= {mag_group_q, hit_index};
          mag_hit_q <= mag_q[hit_index];
          mag_before_q <= (hit_index == 2'd0) ? mag_last_q : mag_q[hit_index - 2'd1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Interpolation, 6-bit restoring division
  // ---------------------------------------------------------------------------

  logic [15:0] remainder_q;
  logic [15:0] divisor_q;
  logic [5:0]  quotient_q;
  logic [2:0]  div_count_q;
  logic [7:0]  tap_time_q;
  logic [16:0] remainder_shift;
  logic [17:0] difference;
  logic        time_step_q;
  logic        push_step_q;
  logic [39:0] time_q;

  assign remainder_shift = {remainder_q, 1'b0};
  assign difference = {1'b0, remainder_shift} - {2'd0, divisor_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder_q <= 16'd0;
      divisor_q <= 16'd0;
      quotient_q <= 6'd0;
      div_count_q <= 3'd0;
      tap_time_q <= 8'd0;
      time_step_q <= 1'b0;
      push_step_q <= 1'b0;
    end else begin
      time_step_q <= div_count_q == 3'd1;
      push_step_q <= time_step_q;
      if (div_start_q) begin
        remainder_q <= threshold_q - mag_before_q;
        divisor_q <= mag_hit_q - mag_before_q;
        quotient_q <= 6'd0;
        div_count_q <= 3'd6;
        tap_time_q <= {2'd0, window_offset_q} + {2'd0, crossing_tap_q} - 8'd1;
      end else if (div_count_q != 3'd0) begin
        div_count_q <= div_count_q - 3'd1;
        if (difference[17]) begin
          remainder_q <= remainder_shift[15:0];
          quotient_q <= {quotient_q[4:0], 1'b0};
        end else begin
          remainder_q <= difference[15:0];
          quotient_q <= {quotient_q[4:0], 1'b1};
        end
      end
    end
  end

  // time = slot_time + 64 * (w + k - 1) + fraction - offset
  always_ff @(posedge clk) begin
    if (time_step_q) begin
      time_q <= base_q + {{26{tap_time_q[7]}}, tap_time_q, quotient_q};
    end
  end

  // ---------------------------------------------------------------------------
  // Record
  // ---------------------------------------------------------------------------

  logic [39:0] record_time;
  logic [5:0]  record_tap;
  logic [5:0]  record_fraction;
  logic        record_done_q;
  logic        reported_q;

  assign record_time = found_q ? time_q : 40'd0;
  assign record_tap = found_q ? crossing_tap_q : 6'd0;
  assign record_fraction = found_q ? quotient_q : 6'd0;
  assign record_push = push_step_q;
  assign record = {6'd0, record_fraction, slot_context_q, 1'b0, found_q, record_tap, record_time};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_done_q <= 1'b0;
      reported_q <= 1'b0;
    end else if (load) begin
      record_done_q <= 1'b0;
      reported_q <= 1'b0;
    end else begin
      if (push_step_q) begin
        record_done_q <= 1'b1;
      end
      if (record_done_q & wb_done_q) begin
        reported_q <= 1'b1;
      end
    end
  end

  // the round ends once the last slot's record and write-back are both done
  assign round_done = record_done_q & wb_done_q & ~reported_q & last_slot_q;

endmodule
