// ----------------------------------------------------------------------------
// mra_regs_tb.sv: unit testbench of the mra_regs event counters
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module mra_regs_tb;

  localparam logic [11:0] ADDR_STALL_COUNT  = 12'h005;
  localparam logic [11:0] ADDR_PULSE_COUNT  = 12'h006;
  localparam logic [11:0] ADDR_RECORD_DROPS = 12'h007;

  // A register access is answered in the cycle after it is taken
  localparam int RESPONSE_CYCLES = 8;
  localparam int WATCHDOG_CYCLES = 400000;

  // 2^16 + 4 events wrap RECORD_DROPS and carry STALL_COUNT into bit 16
  localparam int WRAP_CYCLES = 65540;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  real  period = 7.512;
  logic clk    = 1'b0;
  logic rst_n  = 1'b0;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) period = value;
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic             request_valid = 1'b0;
  logic             request_write = 1'b0;
  logic [11:0]      request_addr  = '0;
  logic [31:0]      request_wdata = '0;
  logic             response_done;
  logic [31:0]      response_rdata;
  logic             round_busy_next;
  logic             round_start;
  logic [3:0]       round_last;
  logic             stall       = 1'b0;
  logic             pulse       = 1'b0;
  logic             record_drop = 1'b0;
  logic             wb_grant;
  logic             ctx_enable;
  logic             ctx_write;
  logic [5:0]       ctx_addr;
  logic [63:0]      ctx_wdata;
  logic [63:0]      ctx_wmask;
  logic [39:0]      ctx_data;
  logic             cir_read;
  logic [7:0]       cir_read_addr;
  logic [3:0][31:0] cir_rdata = '0;

  mra_regs dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .response_done   (response_done),
    .response_rdata  (response_rdata),
    .round_busy_next (round_busy_next),
    .round_start     (round_start),
    .round_last      (round_last),
    .round_done      (1'b0),
    .slot            (4'd0),
    .fifo_overflow   (1'b0),
    .slot_abort      (1'b0),
    .strobe_error    (1'b0),
    .swap_done       (1'b0),
    .swap_length     (8'd0),
    .stall           (stall),
    .pulse           (pulse),
    .record_drop     (record_drop),
    .prefetch_req    (1'b0),
    .prefetch_addr   (6'd0),
    .wb_req          (1'b0),
    .wb_addr         (6'd0),
    .wb_data         (64'd0),
    .wb_grant        (wb_grant),
    .ctx_enable      (ctx_enable),
    .ctx_write       (ctx_write),
    .ctx_addr        (ctx_addr),
    .ctx_wdata       (ctx_wdata),
    .ctx_wmask       (ctx_wmask),
    .ctx_rdata       (64'd0),
    .ctx_data        (ctx_data),
    .cir_read        (cir_read),
    .cir_read_addr   (cir_read_addr),
    .cir_rdata       (cir_rdata),
    .cir_write       (1'b0),
    .cir_write_addr  (8'd0)
  );

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL at %t: %s", $realtime, message);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  // Density of each event in sixteenths of the cycles; 16 is every cycle
  int          stall_density = 0;
  int          pulse_density = 0;
  int          drop_density  = 0;
  logic [31:0] event_state   = 32'h1;

  // Inputs change at the falling edge and are taken at the rising one
  always @(negedge clk) begin
    event_state = xorshift(event_state);
    stall       = rst_n && int'(event_state[3:0]) < stall_density;
    pulse       = rst_n && int'(event_state[7:4]) < pulse_density;
    record_drop = rst_n && int'(event_state[11:8]) < drop_density;
  end

  // --------------------------------------------------------------------------
  // Expected counters
  // --------------------------------------------------------------------------

  logic [31:0] stall_expected = '0;
  logic [31:0] pulse_expected = '0;
  logic [15:0] drops_expected = '0;
  int          drops_since    = 0;
  bit          request_first  = 1'b0;
  logic [31:0] read_expected  = '0;

  function automatic logic [31:0] counter_value(input logic [11:0] address);
    case (address)
      ADDR_STALL_COUNT:  return stall_expected;
      ADDR_PULSE_COUNT:  return pulse_expected;
      ADDR_RECORD_DROPS: return {16'd0, drops_expected};
      default:           return '0;
    endcase
  endfunction

  // A read returns the value before the cycle in which the access is taken,
  // and a clear in that cycle wins over a count.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_expected = '0;
      pulse_expected = '0;
      drops_expected = '0;
      drops_since    = 0;
      request_first  = 1'b0;
    end else begin
      bit clear_stall;
      bit clear_pulse;
      bit clear_drops;
      clear_stall = request_first && request_write && request_addr == ADDR_STALL_COUNT;
      clear_pulse = request_first && request_write && request_addr == ADDR_PULSE_COUNT;
      clear_drops = request_first && request_write && request_addr == ADDR_RECORD_DROPS;
      if (request_first) read_expected = counter_value(request_addr);
      request_first = 1'b0;
      if (clear_stall) stall_expected = '0;
      else if (stall) stall_expected = stall_expected + 32'd1;
      if (clear_pulse) pulse_expected = '0;
      else if (pulse) pulse_expected = pulse_expected + 32'd1;
      if (clear_drops) begin
        drops_expected = '0;
        drops_since    = 0;
      end else if (record_drop) begin
        drops_expected = drops_expected + 16'd1;
        drops_since++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register access, held until answered as the host port's core side does
  // --------------------------------------------------------------------------

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int cycles;
    @(negedge clk);
    request_valid = 1'b1;
    request_write = write;
    request_addr  = address;
    request_wdata = data;
    request_first = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
      if (cycles > RESPONSE_CYCLES) begin
        fail($sformatf("no response %0d cycles after an access to %03h", cycles, address));
        break;
      end
    end while (response_done !== 1'b1);
    request_valid = 1'b0;
    request_write = 1'b0;
    @(negedge clk);

    // read data follows the done flag by one cycle
    if (!write && response_rdata !== read_expected)
      fail($sformatf("read of %03h gave %0d, expected %0d", address, response_rdata, read_expected));
  endtask

  task automatic read_counters();
    access(1'b0, ADDR_STALL_COUNT, '0);
    access(1'b0, ADDR_PULSE_COUNT, '0);
    access(1'b0, ADDR_RECORD_DROPS, '0);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  logic [31:0] pattern_state = 32'h1;
  int          seed          = 1;

  task automatic random_phase(input int accesses);
    logic [11:0] address;
    for (int n = 0; n < accesses; n++) begin
      pattern_state = xorshift(pattern_state);
      address = 12'(ADDR_STALL_COUNT + pattern_state[1:0] % 3);
      access(pattern_state[6:2] == 5'd0, address, xorshift(pattern_state));
      repeat (int'(pattern_state[12:8])) @(negedge clk);
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    event_state   = 32'(seed) * 32'h9E3779B9 | 32'h1;
    pattern_state = event_state ^ 32'h5BD1E995;
    $display("mra_regs_tb: seed %0d, clk %.4f ns", seed, period);

    // reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    read_counters();

    // sparse, dense and continuous events, with clears among the reads
    stall_density = 3;
    pulse_density = 9;
    drop_density  = 1;
    random_phase(200);
    stall_density = 12;
    pulse_density = 16;
    drop_density  = 8;
    random_phase(200);

    // counters past every bit of RECORD_DROPS, and its wrap
    access(1'b1, ADDR_STALL_COUNT, 32'hFFFF_FFFF);
    access(1'b1, ADDR_RECORD_DROPS, 32'h0000_0000);
    stall_density = 16;
    pulse_density = 16;
    drop_density  = 16;
    for (int block = 0; block < WRAP_CYCLES / 1024; block++) begin
      repeat (1024) @(negedge clk);
      read_counters();
    end
    repeat (WRAP_CYCLES % 1024) @(negedge clk);
    read_counters();
    stall_density = 0;
    pulse_density = 0;
    drop_density  = 0;
    @(negedge clk);
    read_counters();
    if (drops_since < WRAP_CYCLES || stall_expected < 32'(WRAP_CYCLES))
      fail($sformatf("the wrap phase counted only %0d drops and %0d stalls", drops_since, stall_expected));

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail("watchdog expired");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
