// ----------------------------------------------------------------------------
// mra_host_if.sv: four-phase host port and request crossing
// ----------------------------------------------------------------------------
module mra_host_if (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        core_in_reset,
  input  logic        host_req,
  output logic        host_ack,
  input  logic        host_we,
  input  logic [11:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        host_in_reset,
  output logic        request_valid,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        response_done,
  input  logic [31:0] response_rdata
);

  // ---------------------------------------------------------------------------
  // Host side
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    H_IDLE = 2'd0,
    H_WAIT = 2'd1,
    H_ACK  = 2'd2,
    H_DROP = 2'd3
  } host_state_t;

  host_state_t host_state_q;
  logic        req_q;
  logic        req_level_q;
  logic        ack_level_host;
  logic        host_ack_q;
  logic [31:0] host_rdata_q;
  logic        held_we_q;
  logic [11:0] held_addr_q;
  logic [31:0] held_wdata_q;
  logic        ack_level_q;
  logic        start;

  mra_sync u_ack_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (ack_level_q),
    .q     (ack_level_host)
  );

  assign start = (host_state_q == H_IDLE) & req_q & ~ack_level_host & ~core_in_reset;

  // While the core is in reset the handshake is cleared and no request is
  // taken. An acknowledged request first waits for the host to drop it.
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_state_q <= H_IDLE;
      req_q <= 1'b0;
      req_level_q <= 1'b0;
      host_ack_q <= 1'b0;
      host_rdata_q <= 32'd0;
    end else begin
      req_q <= host_req;
      if (core_in_reset) begin
        req_level_q <= 1'b0;
        host_ack_q <= 1'b0;
        if ((host_state_q != H_ACK) | ~req_q) begin
          host_state_q <= H_IDLE;
        end
      end else begin
        case (host_state_q)
          H_IDLE: begin
            if (start) begin
              host_state_q <= H_WAIT;
              req_level_q <= 1'b1;
            end
          end
          H_WAIT: begin
            if (ack_level_host) begin
              host_state_q <= H_ACK;
              host_ack_q <= 1'b1;
              host_rdata_q <= response_rdata;
            end
          end
          H_ACK: begin
            if (~req_q) begin
              host_state_q <= H_DROP;
              req_level_q <= 1'b0;
              host_ack_q <= 1'b0;
            end
          end
          default: begin
            if (~ack_level_host) begin
              host_state_q <= H_IDLE;
            end
          end
        endcase
      end
    end
  end

  // address and data held for the core, no reset
  always_ff @(posedge host_clk) begin
    if (start) begin
      held_we_q <= host_we;
      held_addr_q <= host_addr;
      held_wdata_q <= host_wdata;
    end
  end

  assign host_ack = host_ack_q;
  assign host_rdata = host_rdata_q;

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    C_IDLE = 2'd0,
    C_BUSY = 2'd1,
    C_DONE = 2'd2
  } core_state_t;

  core_state_t core_state_q;
  logic        req_level_core;
  logic        take;
  logic        core_we_q;
  logic [11:0] core_addr_q;
  logic [31:0] core_wdata_q;

  mra_sync u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_level_q),
    .q     (req_level_core)
  );

  assign take = (core_state_q == C_IDLE) & req_level_core & ~host_in_reset;

  // The held request is registered in core_clk before it is decoded, so the
  // crossing ends on these flops and its bound carries no logic.
  always_ff @(posedge core_clk) begin
    if (take) begin
      core_we_q <= held_we_q;
      core_addr_q <= held_addr_q;
      core_wdata_q <= held_wdata_q;
    end
  end

  // An access that has begun completes during a host reset, without an
  // acknowledge.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state_q <= C_IDLE;
      ack_level_q <= 1'b0;
    end else begin
      case (core_state_q)
        C_BUSY: begin
          if (response_done) begin
            if (host_in_reset) begin
              core_state_q <= C_IDLE;
            end else begin
              core_state_q <= C_DONE;
            end
            ack_level_q <= ~host_in_reset;
          end
        end
        C_DONE: begin
          if (~req_level_core | host_in_reset) begin
            core_state_q <= C_IDLE;
            ack_level_q <= 1'b0;
          end
        end
        default: begin
          if (take) begin
            core_state_q <= C_BUSY;
          end
        end
      endcase
    end
  end

  assign request_valid = core_state_q == C_BUSY;
  assign request_write = core_we_q;
  assign request_addr = core_addr_q;
  assign request_wdata = core_wdata_q;

endmodule
