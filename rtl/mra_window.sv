// ----------------------------------------------------------------------------
// mra_window.sv: sample line and pulse window select
// ----------------------------------------------------------------------------
module mra_window #(
  parameter int TAPS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 abort,
  input  logic                 round_start,
  input  logic                 more_slots,
  input  logic                 ready,
  input  logic [5:0]           window_offset,
  input  logic                 swap_busy,
  input  logic                 sign_valid,
  input  logic                 beat_valid,
  input  logic [80:0]          beat,
  input  logic [39:0]          held_slot_time,
  output logic                 consume,
  output logic                 pulse,
  output logic                 last_pulse,
  output logic [10:0]          pulse_index,
  output logic                 slot_active,
  output logic [39:0]          slot_time,
  output logic [TAPS-1:0][4:0] window_i,
  output logic [TAPS-1:0][4:0] window_q,
  output logic                 strobe_error,
  output logic                 slot_abort,
  output logic                 stall
);

  localparam int          LINE_BEATS   = (TAPS + 14) / 8;
  localparam int          LINE_SAMPLES = LINE_BEATS * 8;
  localparam int          INDEX_WIDTH  = $clog2(LINE_SAMPLES);
  localparam logic [3:0]  LINE_SHORT   = 4'(LINE_BEATS - 1);
  localparam logic [10:0] FINAL_PULSE  = 11'd2047;

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAIT = 2'd1,
    FILL = 2'd2
  } mode_t;

  mode_t       mode_q;
  logic [3:0]  have_q;
  logic        full_q;
  logic [2:0]  skip_q;
  logic [10:0] pulse_index_q;
  logic [39:0] slot_time_q;
  logic [LINE_BEATS-1:0][79:0] line_q;
  logic        line_clk;
  logic        strobe;
  logic [2:0]  coarse;
  logic [2:0]  fine;
  logic        accept;
  logic        skipping;
  logic        fill_take;
  logic        insert;

  // ---------------------------------------------------------------------------
  // Slot control
  // ---------------------------------------------------------------------------

  assign strobe = beat[80];
  assign coarse = window_offset[5:3];
  assign fine = window_offset[2:0];
  assign slot_active = mode_q == FILL;
  // An abort outranks the pulse of its cycle in every unit, so a last pulse
  // that meets an abort starts no swap and writes no record.
  assign pulse = slot_active & full_q & ~swap_busy & sign_valid & ~abort;
  assign last_pulse = pulse & (pulse_index_q == FINAL_PULSE);
  assign accept = (mode_q == WAIT) & beat_valid & strobe & ready;
  assign skipping = skip_q != 3'd0;
  // The last pulse reads no beat, so the beat after the slot's last needed
  // one is judged as a strobe or a gap beat in the waiting state.
  assign fill_take = slot_active & beat_valid & (skipping | ~full_q | (pulse & ~last_pulse));
  assign insert = (accept & (coarse == 3'd0)) | (fill_take & ~skipping);

  // A strobe beat waits at the FIFO head until the slot's context and first
  // keystream word are in place, so no strobe is lost to the swap.
  always_comb begin
    case (mode_q)
      WAIT: consume = beat_valid & (~strobe | ready);
      FILL: consume = fill_take;
      default: consume = beat_valid;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= IDLE;
      have_q <= 4'd0;
      full_q <= 1'b0;
      skip_q <= 3'd0;
      pulse_index_q <= 11'd0;
    end else if (abort) begin
      if (slot_active | round_start) begin
        mode_q <= WAIT;
      end
      have_q <= 4'd0;
      full_q <= 1'b0;
      skip_q <= 3'd0;
      pulse_index_q <= 11'd0;
    end else if (round_start) begin
      mode_q <= WAIT;
    end else if (accept) begin
      mode_q <= FILL;
      have_q <= (coarse == 3'd0) ? 4'd1 : 4'd0;
      full_q <= 1'b0;
      skip_q <= (coarse == 3'd0) ? 3'd0 : coarse - 3'd1;
      pulse_index_q <= 11'd0;
    end else if (slot_active) begin
      if (beat_valid & skipping) begin
        skip_q <= skip_q - 3'd1;
      end
      if (last_pulse) begin
        if (more_slots) begin
          mode_q <= WAIT;
        end else begin
          mode_q <= IDLE;
        end
        have_q <= 4'd0;
        full_q <= 1'b0;
        pulse_index_q <= 11'd0;
      end else begin
        if (pulse) begin
          pulse_index_q <= pulse_index_q + 11'd1;
        end
        if (insert & ~pulse) begin
          have_q <= have_q + 4'd1;
          full_q <= have_q == LINE_SHORT;
        end else if (pulse & ~insert) begin
          have_q <= LINE_SHORT;
          full_q <= 1'b0;
        end
      end
    end
  end

  // slot time, taken when the accepted strobe leaves the FIFO
  always_ff @(posedge clk) begin
    if (accept) begin
      slot_time_q <= held_slot_time;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample line
  // ---------------------------------------------------------------------------

  mra_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (insert),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    for (int b = 0; b < LINE_BEATS - 1; b++) begin
      line_q[b] <= line_q[b+1];
    end
    line_q[LINE_BEATS-1] <= beat[79:0];
  end

  // ---------------------------------------------------------------------------
  // Window select
  // ---------------------------------------------------------------------------

  logic [4:0] line_i [LINE_SAMPLES];
  logic [4:0] line_q_sample [LINE_SAMPLES];

  for (genvar s = 0; s < LINE_SAMPLES; s++) begin : g_sample
    assign line_i[s] = line_q[s/8][(s%8)*10+5 +: 5];
    assign line_q_sample[s] = line_q[s/8][(s%8)*10 +: 5];
  end

  // The fine offset selects among 8 samples for every tap bit, about 2,000
  // select inputs in all. It is copied for each group of 4 taps, a cycle
  // after the active context changes. A strobe is accepted only after that
  // change and the line then refills, so the copy is current at least 6
  // cycles before the slot's first pulse. keep stops synthesis from merging
  // the copies back into one.
  for (genvar g = 0; g < TAPS / 4; g++) begin : g_fine
    logic [2:0] fine_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fine_q <= 3'd0;
      end else begin
        fine_q <= fine;
      end
    end

    for (genvar t = 0; t < 4; t++) begin : g_tap
      assign window_i[4*g+t] = line_i[INDEX_WIDTH'(4*g+t) + INDEX_WIDTH'(fine_q)];
      assign window_q[4*g+t] = line_q_sample[INDEX_WIDTH'(4*g+t) + INDEX_WIDTH'(fine_q)];
    end
  end

  // ---------------------------------------------------------------------------
  // Events and outputs
  // ---------------------------------------------------------------------------

  assign strobe_error = fill_take & strobe;
  assign slot_abort = abort & slot_active;
  assign stall = slot_active & full_q & ~swap_busy & ~sign_valid;
  assign pulse_index = pulse_index_q;
  assign slot_time = slot_time_q;

endmodule
