// ----------------------------------------------------------------------------
// mra_keystream.sv: keystream loading, reads and pulse signs
// ----------------------------------------------------------------------------
module mra_keystream #(
  parameter int TAPS = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ks_valid,
  output logic                  ks_ready,
  input  logic [8:0]            ks_addr,
  input  logic [63:0]           ks_data,
  input  logic                  round_busy_next,
  output logic [1:0]            mem_enable,
  output logic                  mem_write,
  output logic [7:0]            mem_addr,
  output logic [63:0]           mem_wdata,
  input  logic [63:0]           mem_rdata0,
  input  logic [63:0]           mem_rdata1,
  input  logic                  restart,
  input  logic                  act_valid,
  input  logic [3:0]            act_resp,
  input  logic                  nx_valid,
  input  logic [3:0]            nx_resp,
  input  logic                  more_slots,
  input  logic                  pulse,
  input  logic [10:0]           pulse_index,
  output logic [(TAPS+7)/8-1:0] sign,
  output logic [(TAPS+7)/8-1:0] load,
  output logic                  sign_valid,
  output logic                  primed
);

  localparam int GROUPS = (TAPS + 7) / 8;

  typedef enum logic [1:0] {
    KS_IDLE  = 2'd0,
    KS_READ0 = 2'd1,
    KS_WAIT0 = 2'd2,
    KS_RUN   = 2'd3
  } state_t;

  // ---------------------------------------------------------------------------
  // Keystream port and memory inputs
  // ---------------------------------------------------------------------------

  logic        ks_ready_q;
  logic        accept;
  logic [1:0]  mem_enable_q;
  logic        mem_write_q;
  logic [7:0]  mem_addr_q;
  logic [63:0] mem_wdata_q;
  logic        issue;
  logic [3:0]  issue_resp;
  logic [4:0]  issue_word;

  assign accept = ks_valid & ks_ready_q;

  // ready is low during reset and while a round is busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ks_ready_q <= 1'b0;
    end else begin
      ks_ready_q <= ~round_busy_next;
    end
  end

  // bank = responder % 2, row = responder / 2 * 32 + word
  // The SRAM controls take no reset, so a word accepted at the edge at which
  // a core reset takes effect is still written. Their inputs are idle from
  // that edge on.
  always_ff @(posedge clk) begin
    if (accept) begin
      mem_enable_q <= {ks_addr[5], ~ks_addr[5]};
      mem_write_q <= 1'b1;
    end else if (issue) begin
      mem_enable_q <= {issue_resp[0], ~issue_resp[0]};
      mem_write_q <= 1'b0;
    end else begin
      mem_enable_q <= 2'b00;
      mem_write_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      mem_addr_q <= {ks_addr[8:6], ks_addr[4:0]};
      mem_wdata_q <= ks_data;
    end else if (issue) begin
      mem_addr_q <= {issue_resp[3:1], issue_word};
    end
  end

  // ---------------------------------------------------------------------------
  // Word reads
  // ---------------------------------------------------------------------------

  state_t      state_q;
  logic [63:0] capture0_q;
  logic [63:0] capture1_q;
  logic [63:0] capture_word;
  logic        capture_bank_q;
  logic        capture_valid_q;
  logic        issue_stage1_q;
  logic        issue_stage2_q;
  logic        in_flight;
  logic        issue_first;
  logic        issue_run;
  logic        read_need_q;
  logic        read_next_slot_q;
  logic [4:0]  read_word_q;
  logic [3:0]  current_resp_q;
  logic        boundary;
  logic        final_pulse;
  logic [4:0]  new_word;
  logic        load_pending_q;
  logic        take_capture;

  // read data is registered with no logic in front
  always_ff @(posedge clk) begin
    capture0_q <= mem_rdata0;
    capture1_q <= mem_rdata1;
  end

  assign capture_word = capture_bank_q ? capture1_q : capture0_q;
  assign in_flight = issue_stage1_q | issue_stage2_q;
  assign issue_first = (state_q == KS_READ0) & ~in_flight;
  assign issue_run = (state_q == KS_RUN) & read_need_q & ~in_flight & ~capture_valid_q & (~read_next_slot_q | nx_valid);
  assign issue = issue_first | issue_run;
  assign issue_resp = issue_first ? act_resp : (read_next_slot_q ? nx_resp : current_resp_q);
  assign issue_word = issue_first ? 5'd0 : read_word_q;

  assign boundary = pulse & (pulse_index[5:0] == 6'd63);
  assign final_pulse = pulse_index[10:6] == 5'd31;
  assign new_word = pulse_index[10:6] + 5'd1;

  assign take_capture = capture_valid_q & ((state_q == KS_WAIT0) | ((state_q == KS_RUN) & (boundary | (load_pending_q & ~pulse))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_stage1_q <= 1'b0;
      issue_stage2_q <= 1'b0;
      capture_bank_q <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      issue_stage1_q <= issue;
      issue_stage2_q <= issue_stage1_q;
      if (issue) begin
        capture_bank_q <= issue_resp[0];
      end
      if (issue_stage2_q) begin
        capture_valid_q <= 1'b1;
      end else if (take_capture | issue | restart) begin
        capture_valid_q <= 1'b0;
      end
    end
  end

  // The next slot's first word is read during the slot's last 64 pulses,
  // once the next context has given its responder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= KS_IDLE;
      read_need_q <= 1'b0;
      read_next_slot_q <= 1'b0;
      read_word_q <= 5'd0;
      current_resp_q <= 4'd0;
    end else if (restart) begin
      state_q <= KS_IDLE;
      read_need_q <= 1'b0;
      read_next_slot_q <= 1'b0;
    end else begin
      case (state_q)
        KS_IDLE: begin
          if (act_valid) begin
            state_q <= KS_READ0;
          end
        end
        KS_READ0: begin
          if (~in_flight) begin
            state_q <= KS_WAIT0;
            current_resp_q <= act_resp;
          end
        end
        KS_WAIT0: begin
          if (capture_valid_q) begin
            state_q <= KS_RUN;
            read_need_q <= 1'b1;
            read_word_q <= 5'd1;
            read_next_slot_q <= 1'b0;
          end
        end
        default: begin
          if (issue_run) begin
            read_need_q <= 1'b0;
          end
          if (boundary & final_pulse & more_slots) begin
            current_resp_q <= nx_resp;
            read_need_q <= 1'b1;
            read_word_q <= 5'd1;
            read_next_slot_q <= 1'b0;
          end else if (boundary & final_pulse) begin
            state_q <= KS_IDLE;
            read_need_q <= 1'b0;
          end else if (boundary & (new_word == 5'd31)) begin
            read_need_q <= more_slots;
            read_word_q <= 5'd0;
            read_next_slot_q <= 1'b1;
          end else if (boundary) begin
            read_need_q <= 1'b1;
            read_word_q <= new_word + 5'd1;
            read_next_slot_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Sign sequence
  // ---------------------------------------------------------------------------

  logic [62:0] rest_q;
  logic        sign_valid_q;
  logic        first_load;
  logic        run_boundary;
  logic        run_shift;
  logic        late_load;
  logic        sign_update;
  logic        sign_next;
  logic        load_update;
  logic        load_next;

  assign first_load = ~restart & (state_q == KS_WAIT0) & capture_valid_q;
  assign run_boundary = ~restart & (state_q == KS_RUN) & boundary;
  assign run_shift = ~restart & (state_q == KS_RUN) & pulse & ~boundary;
  assign late_load = ~restart & (state_q == KS_RUN) & ~pulse & load_pending_q & capture_valid_q;
  assign sign_update = first_load | (run_boundary & capture_valid_q) | run_shift | late_load;
  assign sign_next = run_shift ? rest_q[0] : capture_word[0];
  assign load_update = first_load | run_boundary | run_shift;
  assign load_next = first_load | (run_boundary & final_pulse);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rest_q <= 63'd0;
      sign_valid_q <= 1'b0;
      load_pending_q <= 1'b0;
    end else if (restart) begin
      sign_valid_q <= 1'b0;
      load_pending_q <= 1'b0;
    end else if (first_load | late_load | (run_boundary & capture_valid_q)) begin
      rest_q <= capture_word[63:1];
      sign_valid_q <= 1'b1;
      load_pending_q <= 1'b0;
    end else if (run_boundary) begin
      sign_valid_q <= 1'b0;
      load_pending_q <= 1'b1;
    end else if (run_shift) begin
      rest_q <= rest_q >> 1;
    end
  end

  // Sign and load are registered one pulse ahead and copied for each group of
  // 8 taps. keep stops synthesis from merging the copies back into one.
  for (genvar g = 0; g < GROUPS; g++) begin : g_copy
    logic sign_q;
    logic load_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sign_q <= 1'b0;
        load_q <= 1'b0;
      end else begin
        if (sign_update) begin
          sign_q <= sign_next;
        end
        if (load_update) begin
          load_q <= load_next;
        end
      end
    end

    assign sign[g] = sign_q;
    assign load[g] = load_q;
  end

  assign ks_ready = ks_ready_q;
  assign mem_enable = mem_enable_q;
  assign mem_write = mem_write_q;
  assign mem_addr = mem_addr_q;
  assign mem_wdata = mem_wdata_q;
  assign sign_valid = sign_valid_q;
  assign primed = state_q == KS_RUN;

endmodule
