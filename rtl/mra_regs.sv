// ----------------------------------------------------------------------------
// mra_regs.sv: registers, counters and host access to memories
// ----------------------------------------------------------------------------
module mra_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request_valid,
  input  logic             request_write,
  input  logic [11:0]      request_addr,
  input  logic [31:0]      request_wdata,
  output logic             response_done,
  output logic [31:0]      response_rdata,
  output logic             round_busy_next,
  output logic             round_start,
  output logic [3:0]       round_last,
  input  logic             round_done,
  input  logic [3:0]       slot,
  input  logic             fifo_overflow,
  input  logic             slot_abort,
  input  logic             strobe_error,
  input  logic             swap_done,
  input  logic [7:0]       swap_length,
  input  logic             stall,
  input  logic             pulse,
  input  logic             record_drop,
  input  logic             prefetch_req,
  input  logic [5:0]       prefetch_addr,
  input  logic             wb_req,
  input  logic [5:0]       wb_addr,
  input  logic [63:0]      wb_data,
  output logic             wb_grant,
  output logic             ctx_enable,
  output logic             ctx_write,
  output logic [5:0]       ctx_addr,
  output logic [63:0]      ctx_wdata,
  output logic [63:0]      ctx_wmask,
  input  logic [63:0]      ctx_rdata,
  output logic [39:0]      ctx_data,
  output logic             cir_read,
  output logic [7:0]       cir_read_addr,
  input  logic [3:0][31:0] cir_rdata,
  input  logic             cir_write,
  input  logic [7:0]       cir_write_addr
);

  localparam logic [11:0] ADDR_CTRL         = 12'h000;
  localparam logic [11:0] ADDR_ROUND_LEN    = 12'h001;
  localparam logic [11:0] ADDR_STATUS       = 12'h002;
  localparam logic [11:0] ADDR_SWAP_MAX     = 12'h004;
  localparam logic [11:0] ADDR_STALL_COUNT  = 12'h005;
  localparam logic [11:0] ADDR_PULSE_COUNT  = 12'h006;
  localparam logic [11:0] ADDR_RECORD_DROPS = 12'h007;

  typedef enum logic [3:0] {
    A_IDLE        = 4'd0,
    A_CTX         = 4'd1,
    A_CTX_ACCESS  = 4'd2,
    A_CTX_CAPTURE = 4'd3,
    A_CTX_DATA    = 4'd4,
    A_CIR_ACCESS  = 4'd5,
    A_CIR_CAPTURE = 4'd6,
    A_CIR_DATA    = 4'd7,
    A_DROP        = 4'd8
  } access_state_t;

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  access_state_t access_state_q;
  logic          new_request;
  logic          reg_space;
  logic          ctx_space;
  logic          cir_space;
  logic          reg_write;
  logic          busy_q;
  logic          ctx_write_error;
  logic          host_grant;
  logic          collide;
  logic          cir_read_q;
  logic [7:0]    cir_read_addr_q;

  assign new_request = (access_state_q == A_IDLE) & request_valid;
  assign reg_space = request_addr[11:3] == 9'd0;
  assign ctx_space = request_addr[11:7] == 5'b00010;
  assign cir_space = request_addr[11:10] == 2'b01;
  assign reg_write = new_request & request_write & reg_space;
  assign ctx_write_error = new_request & request_write & ctx_space & busy_q;
  assign host_grant = (access_state_q == A_CTX) & ~prefetch_req & ~wb_req;
  assign collide = cir_read_q & cir_write & (cir_write_addr == cir_read_addr_q);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [3:0]  last_q;
  logic [3:0]  status_q;
  logic [3:0]  status_set;
  logic [3:0]  status_clear;
  logic [7:0]  swap_max_q;
  logic [31:0] stall_count_q;
  logic [31:0] pulse_count_q;
  logic [15:0] record_drops_q;
  logic [31:0] reg_rdata;

  assign round_start = reg_write & (request_addr == ADDR_CTRL) & request_wdata[0] & ~busy_q;
  assign round_busy_next = round_start | (busy_q & ~round_done);
  assign status_set = {strobe_error, slot_abort, ctx_write_error, fifo_overflow};
  assign status_clear = (reg_write & (request_addr == ADDR_STATUS)) ? request_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      last_q <= 4'd15;
      status_q <= 4'd0;
    end else begin
      busy_q <= round_busy_next;
      if (reg_write & (request_addr == ADDR_ROUND_LEN) & ~busy_q) begin
        last_q <= request_wdata[3:0];
      end
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  // a clear by the host wins over a count in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_max_q <= 8'd0;
      stall_count_q <= 32'd0;
      pulse_count_q <= 32'd0;
      record_drops_q <= 16'd0;
    end else begin
      if (reg_write & (request_addr == ADDR_SWAP_MAX)) begin
        swap_max_q <= 8'd0;
      end else if (swap_done & (swap_length > swap_max_q)) begin
        swap_max_q <= swap_length;
      end
      if (reg_write & (request_addr == ADDR_STALL_COUNT)) begin
        stall_count_q <= 32'd0;
      end else if (stall) begin
        stall_count_q <= stall_count_q + 32'd1;
      end
      if (reg_write & (request_addr == ADDR_PULSE_COUNT)) begin
        pulse_count_q <= 32'd0;
      end else if (pulse) begin
        pulse_count_q <= pulse_count_q + 32'd1;
      end
      if (reg_write & (request_addr == ADDR_RECORD_DROPS)) begin
        record_drops_q <= 16'd0;
      end else if (record_drop) begin
        record_drops_q <= record_drops_q + 16'd1;
      end
    end
  end

  always_comb begin
    case (request_addr[2:0])
      3'd0: reg_rdata = {31'd0, busy_q};
      3'd1: reg_rdata = {28'd0, last_q};
      3'd2: reg_rdata = {28'd0, status_q};
      3'd3: reg_rdata = {28'd0, slot};
      3'd4: reg_rdata = {24'd0, swap_max_q};
      3'd5: reg_rdata = stall_count_q;
      3'd6: reg_rdata = pulse_count_q;
      default: reg_rdata = {16'd0, record_drops_q};
    endcase
  end

  assign round_last = last_q;

  // ---------------------------------------------------------------------------
  // Context memory port
  // ---------------------------------------------------------------------------

  logic        ctx_enable_q;
  logic        ctx_write_q;
  logic [5:0]  ctx_addr_q;
  logic [63:0] ctx_wdata_q;
  logic [63:0] ctx_wmask_q;
  logic [63:0] ctx_capture_q;

  // prefetch first, then write-back, then the host
  assign wb_grant = wb_req & ~prefetch_req;

  // The SRAM controls take no reset, so an access issued at the edge at
  // which a core reset takes effect is still performed.
  always_ff @(posedge clk) begin
    ctx_enable_q <= prefetch_req | wb_req | host_grant;
    ctx_write_q <= ~prefetch_req & (wb_req | (host_grant & request_write));
  end

  always_ff @(posedge clk) begin
    if (prefetch_req) begin
      ctx_addr_q <= prefetch_addr;
    end else if (wb_req) begin
      ctx_addr_q <= wb_addr;
      ctx_wdata_q <= wb_data;
      ctx_wmask_q <= {64{1'b1}};
    end else if (host_grant) begin
      ctx_addr_q <= request_addr[6:1];
      ctx_wdata_q <= {request_wdata, request_wdata};
      ctx_wmask_q <= request_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  // read data is registered with no logic in front
  always_ff @(posedge clk) begin
    ctx_capture_q <= ctx_rdata;
  end

  assign ctx_enable = ctx_enable_q;
  assign ctx_write = ctx_write_q;
  assign ctx_addr = ctx_addr_q;
  assign ctx_wdata = ctx_wdata_q;
  assign ctx_wmask = ctx_wmask_q;
  assign ctx_data = ctx_capture_q[39:0];

  // ---------------------------------------------------------------------------
  // CIR read port
  // ---------------------------------------------------------------------------

  logic [1:0]       cir_bank_q;
  logic [3:0][31:0] cir_capture_q;

  always_ff @(posedge clk) begin
    cir_capture_q <= cir_rdata;
  end

  always_ff @(posedge clk) begin
    if (new_request) begin
      cir_read_addr_q <= request_addr[9:2];
      cir_bank_q <= request_addr[1:0];
    end
  end

  // A read that meets a flush write of the same word repeats in the next
  // cycle, which returns the new word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cir_read_q <= 1'b0;
    end else if (new_request) begin
      cir_read_q <= cir_space & ~request_write;
    end else if (access_state_q == A_CIR_ACCESS) begin
      cir_read_q <= collide;
    end
  end

  assign cir_read = cir_read_q;
  assign cir_read_addr = cir_read_addr_q;

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  logic        response_done_q;
  logic [31:0] response_word_q;
  logic [31:0] response_rdata_q;
  logic        response_load;
  logic [31:0] response_word;
  logic [31:0] ctx_half;

  assign ctx_half = request_addr[0] ? ctx_capture_q[63:32] : ctx_capture_q[31:0];

  // response of each access
  always_comb begin
    response_load = 1'b0;
    response_word = (reg_space & ~request_write) ? reg_rdata : 32'd0;
    case (access_state_q)
      A_IDLE: begin
        response_load = new_request & ~(cir_space & ~request_write) & ~(ctx_space & ~(request_write & busy_q));
      end
      A_CTX: begin
        response_load = host_grant & request_write;
      end
      A_CTX_DATA: begin
        response_load = 1'b1;
        response_word = ctx_half;
      end
      A_CIR_DATA: begin
        response_load = 1'b1;
        response_word = cir_capture_q[cir_bank_q];
      end
      default: begin
        response_load = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state_q <= A_IDLE;
      response_done_q <= 1'b0;
    end else begin
      response_done_q <= response_load;
      case (access_state_q)
        A_IDLE: begin
          if (new_request & cir_space & ~request_write) begin
            access_state_q <= A_CIR_ACCESS;
          end else if (new_request & ctx_space & ~(request_write & busy_q)) begin
            access_state_q <= A_CTX;
          end else if (new_request) begin
            access_state_q <= A_DROP;
          end
        end
        A_CTX: begin
          if (host_grant & request_write) begin
            access_state_q <= A_DROP;
          end else if (host_grant) begin
            access_state_q <= A_CTX_ACCESS;
          end
        end
        A_CTX_ACCESS: begin
          access_state_q <= A_CTX_CAPTURE;
        end
        A_CTX_CAPTURE: begin
          access_state_q <= A_CTX_DATA;
        end
        A_CTX_DATA: begin
          access_state_q <= A_DROP;
        end
        A_CIR_ACCESS: begin
          if (~collide) begin
            access_state_q <= A_CIR_CAPTURE;
          end
        end
        A_CIR_CAPTURE: begin
          access_state_q <= A_CIR_DATA;
        end
        A_CIR_DATA: begin
          access_state_q <= A_DROP;
        end
        default: begin
          if (~request_valid) begin
            access_state_q <= A_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_word_q <= 32'd0;
    end else begin
      response_word_q <= response_word;
    end
  end

  // Read data has no reset. It crosses to host_clk behind the acknowledge
  // level and must hold while a core reset clears that level. It loads one
  // cycle after the access, from flops that the reset clears, so no clear
  // reaches it through logic in the cycle after the reset takes effect.
  always_ff @(posedge clk) begin
    if (response_done_q) begin
      response_rdata_q <= response_word_q;
    end
  end

  assign response_done = response_done_q;
  assign response_rdata = response_rdata_q;

endmodule
