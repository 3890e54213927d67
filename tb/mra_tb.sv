// ----------------------------------------------------------------------------
// mra_tb.sv: self-checking top-level testbench of mra
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module mra_tb;

  // Tap count of the build, equal to the default of mra's TAPS parameter
  localparam int TAPS = 48;

  // --------------------------------------------------------------------------
  // Case file layout and operation codes (model/mra_cases.py)
  // --------------------------------------------------------------------------

  localparam logic [63:0] MAGIC        = 64'h4D52410000000001;
  localparam int          SEED_BASE    = 'h0010;
  localparam int          STREAM_BASE  = 'h0040;
  localparam int          RECORD_BASE  = 'h0240;
  localparam int          OP_BASE      = 'h0400;
  localparam int          VECTOR_WORDS = 'h10000;
  localparam int          RECORD_MAX   = 160;

  localparam int OP_KS_LOAD    = 'h01;
  localparam int OP_KS_WORD    = 'h02;
  localparam int OP_KS_ATTEMPT = 'h03;
  localparam int OP_KS_BG      = 'h04;
  localparam int OP_KS_JOIN    = 'h05;
  localparam int OP_KS_STREAM  = 'h06;
  localparam int OP_KS_RESET   = 'h07;
  localparam int OP_HOST_WRITE = 'h10;
  localparam int OP_HOST_READ  = 'h11;
  localparam int OP_HOST_READ2 = 'h12;
  localparam int OP_HOST_BG    = 'h13;
  localparam int OP_HOST_JOIN  = 'h14;
  localparam int OP_CHECK_CIR  = 'h15;
  localparam int OP_FIGURE     = 'h16;
  localparam int OP_ARM        = 'h17;
  localparam int OP_WAIT_IDLE  = 'h18;
  localparam int OP_READ_ACKED = 'h19;
  localparam int OP_WAIT_REQ   = 'h1A;
  localparam int OP_SEG        = 'h20;
  localparam int OP_WAIT_BEAT  = 'h21;
  localparam int OP_WAIT_PS    = 'h22;
  localparam int OP_SMP_PERIOD = 'h23;
  localparam int OP_WAIT_DRAIN = 'h24;
  localparam int OP_RESET_ON   = 'h30;
  localparam int OP_RESET_OFF  = 'h31;
  localparam int OP_RES_MODE   = 'h40;
  localparam int OP_RECORDS    = 'h41;
  localparam int OP_MARK       = 'h42;
  localparam int OP_OUTCOME    = 'h43;
  localparam int OP_TALLY      = 'h44;
  localparam int OP_RECORD_WIN = 'h45;
  localparam int OP_TEST_MODE  = 'h50;
  localparam int OP_SCAN_RESET = 'h51;
  localparam int OP_END        = 'h7F;

  // Port timing: inputs change this long after the clock edge
  localparam real CORE_SKEW = 1.0;
  localparam real SMP_SKEW  = 1.5;
  localparam real HOST_SKEW = 2.0;

  localparam real SMP_PERIOD  = 8.0128;
  localparam real HOST_PERIOD = 16.0256;
  localparam real SCAN_PERIOD = 40.0;

  // After a core reset the acknowledge also waits for the reset synchronizers
  // of both sides, so the host_ack bound is extended by HOST_SYNC_CYCLES.
  localparam int HOST_ACK_CYCLES  = 16;
  localparam int HOST_SYNC_CYCLES = 6;
  localparam int KS_READY_CYCLES  = 64;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  real core_period = 7.512;
  real smp_period  = SMP_PERIOD;

  logic core_clk = 1'b0;
  logic smp_clk  = 1'b0;
  logic host_clk = 1'b0;
  logic scan_clk = 1'b0;

  logic core_rst_n = 1'b0;
  logic smp_rst_n  = 1'b0;
  logic host_rst_n = 1'b0;

  // A stopped clock halts low
  bit functional_clocks = 1'b1;
  bit scan_running      = 1'b0;

  initial begin
    #1.1;
    forever begin
      #(core_period / 2.0);
      if (functional_clocks || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin
    #2.9;
    forever begin
      #(smp_period / 2.0);
      if (functional_clocks || smp_clk) smp_clk = ~smp_clk;
    end
  end

  initial begin
    #5.3;
    forever begin
      #(HOST_PERIOD / 2.0);
      if (functional_clocks || host_clk) host_clk = ~host_clk;
    end
  end

  initial begin
    #7.7;
    forever begin
      #(SCAN_PERIOD / 2.0);
      if (scan_running || scan_clk) scan_clk = ~scan_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;

  logic [79:0] smp_data = '0;
  logic        smp_slot = 1'b0;
  logic [39:0] smp_time = '0;

  logic        ks_valid = 1'b0;
  logic        ks_ready;
  logic [8:0]  ks_addr  = '0;
  logic [63:0] ks_data  = '0;

  logic        host_req   = 1'b0;
  logic        host_ack;
  logic        host_we    = 1'b0;
  logic [11:0] host_addr  = '0;
  logic [31:0] host_wdata = '0;
  logic [31:0] host_rdata;

  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;

  // Port clocks: test_mode puts scan_clk at every clock root
  logic core_port_clk;
  logic host_port_clk;

  assign core_port_clk = test_mode ? scan_clk : core_clk;
  assign host_port_clk = test_mode ? scan_clk : host_clk;

  mra dut (
    .core_clk   (core_clk),
    .smp_clk    (smp_clk),
    .host_clk   (host_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .smp_rst_n  (smp_rst_n),
    .host_rst_n (host_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp_data   (smp_data),
    .smp_slot   (smp_slot),
    .smp_time   (smp_time),
    .ks_valid   (ks_valid),
    .ks_ready   (ks_ready),
    .ks_addr    (ks_addr),
    .ks_data    (ks_data),
    .host_req   (host_req),
    .host_ack   (host_ack),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_rdata (host_rdata),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data)
  );

  // --------------------------------------------------------------------------
  // Case file and errors
  // --------------------------------------------------------------------------

  logic [63:0] vector [VECTOR_WORDS];
  logic [63:0] keystream [16][32];
  string       test_name;
  int          errors    = 0;
  bit          loaded    = 1'b0;
  bit          checks_on = 1'b0;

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
  // Sample bus
  // --------------------------------------------------------------------------

  int          queue_stream [$];
  int          queue_length [$];
  int          queue_after [$];
  int          queue_release [$];

  int          segment_stream          = 0;
  int          segment_length          = 0;
  logic [31:0] segment_state           = '0;
  bit          segment_busy            = 1'b0;
  int          played_segment          = -1;
  int          played_beat             = -1;
  int          segment_start [int];
  longint      beat_clock              = 0;
  logic [31:0] free_state              = 32'h1;
  int          smp_releases            = 0;
  int          smp_edges_after_release = 0;

  function automatic int shape_tap(input int stream, input int tap, input bit quadrature);
    logic [63:0]       word;
    logic signed [7:0] value;
    word  = vector[STREAM_BASE + 8 * stream + 4 + tap / 4];
    value = quadrature ? word[16 * (tap % 4) + 8 +: 8] : word[16 * (tap % 4) +: 8];
    return int'(value);
  endfunction

  function automatic int clamp_code(input int value);
    if (value < -16) return -16;
    if (value > 15) return 15;
    return value;
  endfunction

  task automatic make_beat(input int stream, input int beat, inout logic [31:0] state,
                           output logic [79:0] data, output logic strobe, output logic [39:0] time_bus);
    logic [63:0] word0;
    logic [63:0] word1;
    logic [31:0] draw;
    logic [31:0] first;
    logic [31:0] span;
    int          responder;
    int          noise;
    int          delay;
    int          level_i;
    int          level_q;
    int          offset;
    int          pulse;
    int          tap;
    int          signal_i;
    int          signal_q;
    int          code_i;
    int          code_q;
    logic [4:0]  field_i;
    logic [4:0]  field_q;
    word0     = vector[STREAM_BASE + 8 * stream];
    word1     = vector[STREAM_BASE + 8 * stream + 1];
    responder = int'(word0[35:32]);
    noise     = int'(word0[42:40]);
    delay     = int'(word0[55:48]);
    level_i   = int'($signed(word1[55:48]));
    level_q   = int'($signed(word1[63:56]));
    span      = 32'(2 * noise + 1);
    first     = '0;
    draw      = '0;
    data      = '0;
    for (int lane = 0; lane < 8; lane++) begin
      state = xorshift(state);
      draw  = state;
      if (lane == 0) first = draw;
      signal_i = 0;
      signal_q = 0;
      offset = 8 * beat + lane - delay;
      if (offset >= 0) begin
        for (int back = 0; back < 2; back++) begin
          pulse = (offset >> 3) - back;
          tap   = (offset & 7) + 8 * back;
          if (pulse >= 0 && pulse < 2048) begin
            if (keystream[responder][pulse >> 6][pulse & 63]) begin
              signal_i -= shape_tap(stream, tap, 1'b0);
              signal_q -= shape_tap(stream, tap, 1'b1);
            end else begin
              signal_i += shape_tap(stream, tap, 1'b0);
              signal_q += shape_tap(stream, tap, 1'b1);
            end
          end
        end
      end
      code_i = clamp_code(signal_i + level_i + int'((draw & 32'hFF) % span) - noise);
      code_q = clamp_code(signal_q + level_q + int'(((draw >> 8) & 32'hFF) % span) - noise);
      field_i = code_i[4:0];
      field_q = code_q[4:0];
      data[10 * lane +: 10] = {field_i, field_q};
    end
    if (beat == 0 && word1[40]) begin
      strobe   = 1'b1;
      time_bus = word1[39:0];
    end else if (vector[STREAM_BASE + 8 * stream + 2] != 0 && 64'(beat) == vector[STREAM_BASE + 8 * stream + 2]) begin
      strobe   = 1'b1;
      time_bus = vector[STREAM_BASE + 8 * stream + 3][39:0];
    end else begin
      strobe   = 1'b0;
      time_bus = {draw[7:0], first};
    end
  endtask

  task automatic free_beat(output logic [79:0] data, output logic [39:0] time_bus);
    logic [31:0] draw;
    int          code_i;
    int          code_q;
    logic [4:0]  field_i;
    logic [4:0]  field_q;
    draw = '0;
    data = '0;
    for (int lane = 0; lane < 8; lane++) begin
      free_state = xorshift(free_state);
      draw   = free_state;
      code_i = int'((draw & 32'hFF) % 32'd7) - 3;
      code_q = int'(((draw >> 8) & 32'hFF) % 32'd7) - 3;
      field_i = code_i[4:0];
      field_q = code_q[4:0];
      data[10 * lane +: 10] = {field_i, field_q};
    end
    time_bus = {draw[15:8], draw};
  endtask

  always @(posedge smp_clk) begin
    logic [79:0] data;
    logic        strobe;
    logic [39:0] time_bus;
    if (smp_rst_n) smp_edges_after_release++;
    #(SMP_SKEW);
    beat_clock++;
    if (!segment_busy && queue_stream.size() > 0) begin
      if (queue_after[0] == 0 || (smp_releases > queue_release[0] && smp_edges_after_release >= queue_after[0])) begin
        segment_stream = queue_stream.pop_front();
        segment_length = queue_length.pop_front();
        void'(queue_after.pop_front());
        void'(queue_release.pop_front());
        segment_state  = vector[STREAM_BASE + 8 * segment_stream][31:0];
        segment_busy   = 1'b1;
        played_segment++;
        played_beat    = -1;
        segment_start[played_segment] = int'(beat_clock);
      end
    end
    if (segment_busy) begin
      make_beat(segment_stream, played_beat + 1, segment_state, data, strobe, time_bus);
      played_beat++;
      if (played_beat + 1 >= segment_length) segment_busy = 1'b0;
    end else begin
      free_beat(data, time_bus);
      strobe = 1'b0;
    end
    smp_data = data;
    smp_slot = strobe;
    smp_time = time_bus;
  end

  always @(posedge smp_rst_n) begin
    smp_releases++;
    smp_edges_after_release = 0;
  end

  task automatic wait_beat(input int segment, input int beat);
    int target;
    if (played_segment >= segment && segment_start.exists(segment)) begin
      target = segment_start[segment] + beat;
      if (int'(beat_clock) - target > 2)
        fail($sformatf("program late: beat %0d of segment %0d passed %0d beats ago", beat, segment, int'(beat_clock) - target));
    end
    while (played_segment < segment || (played_segment == segment && played_beat < beat))
      @(posedge smp_clk);
    #(SMP_SKEW + 0.1);
  endtask

  // --------------------------------------------------------------------------
  // Reset activity, seen at the ports
  // --------------------------------------------------------------------------

  int      core_cycles_after_release = 0;
  int      core_edges_in_reset       = 0;
  int      host_edges_in_core_reset  = 0;
  int      host_edges_in_reset       = 0;
  int      host_edges_after_release  = 0;
  bit      host_ack_before           = 1'b0;
  bit      host_released             = 1'b0;
  realtime core_fall_time            = 0.0;
  realtime core_release_time         = 0.0;
  realtime core_edge_time            = 0.0;
  realtime host_edge_time            = 0.0;

  always @(negedge core_rst_n) core_fall_time = $realtime;
  always @(posedge core_rst_n) core_release_time = $realtime;
  always @(posedge core_port_clk) core_edge_time = $realtime;
  always @(posedge host_port_clk) host_edge_time = $realtime;

  // Outputs are launched on a rising edge of their port clock, and every
  // reset asserts on an edge, so with no delays they change only in the time
  // step of an edge. In test mode a reset acts at its pin.
  always @(ks_ready or res_valid or res_data) begin
    if (checks_on && !(test_mode && !core_rst_n) && $realtime - core_edge_time > 0.001)
      fail("ks_ready, res_valid or res_data changed away from a rising edge of its clock");
  end

  always @(host_ack or host_rdata) begin
    if (checks_on && !(test_mode && !host_rst_n) && $realtime - host_edge_time > 0.001)
      fail("host_ack or host_rdata changed away from a rising edge of its clock");
  end

  // A reset takes effect on the second edge after its pin falls, or on the
  // third when the fall meets the first edge, and is released on the second
  // (third) edge after the pin rises. A port sampled on edge k shows its
  // value after edge k - 1, so ks_ready and res_valid are checked from the
  // fourth edge of a reset through the third edge after it, and host_ack
  // from the fourth edge of a host reset through the second edge after it.
  always @(posedge core_port_clk) begin
    if (!core_rst_n) begin
      core_cycles_after_release = 0;
      core_edges_in_reset++;
    end else begin
      core_cycles_after_release++;
      core_edges_in_reset = 0;
    end
    if (checks_on && test_mode && !core_rst_n) begin
      if (ks_ready === 1'b1) fail("ks_ready high during core reset in test mode");
      if (res_valid === 1'b1) fail("res_valid high during core reset in test mode");
    end
    if (checks_on && !test_mode && !core_rst_n && core_edges_in_reset > 3) begin
      if (ks_ready === 1'b1) fail("ks_ready high after the third core_clk edge of a core reset");
      if (res_valid === 1'b1) fail("res_valid high after the third core_clk edge of a core reset");
    end
    if (checks_on && !test_mode && core_rst_n && core_cycles_after_release <= 3) begin
      if (ks_ready === 1'b1) fail("ks_ready high before the first cycle after a core reset ended");
      if (res_valid === 1'b1) fail("res_valid high before the first cycle after a core reset ended");
    end
  end

  always @(negedge host_rst_n) host_release();

  always @(posedge host_port_clk) begin
    if (!core_rst_n) host_edges_in_core_reset++;
    else host_edges_in_core_reset = 0;
    if (!host_rst_n) begin
      host_edges_in_reset++;
      host_edges_after_release = 0;
    end else begin
      host_edges_in_reset = 0;
      host_edges_after_release++;
    end
    if (checks_on) begin
      if (test_mode && !host_rst_n && host_ack === 1'b1) fail("host_ack high during host reset in test mode");
      if (!test_mode && !host_rst_n && host_edges_in_reset > 3 && host_ack === 1'b1)
        fail("host_ack high after the third host_clk edge of a host reset");
      if (!test_mode && host_rst_n && host_edges_after_release <= 2 && host_ack === 1'b1)
        fail("host_ack high before a host reset ended");
      if (host_edges_in_core_reset > 3 && host_ack === 1'b1) fail("host_ack high during core reset");
      if (host_rst_n && host_released && host_ack === 1'b1 && !host_ack_before && !host_req)
        fail("host_ack rose without host_req");
    end
    host_ack_before = host_ack === 1'b1;
    host_released = host_rst_n;
  end

  // --------------------------------------------------------------------------
  // Host port: four-phase driver
  // --------------------------------------------------------------------------

  // Request fields are held only until host_ack, so they change with host_req
  task automatic host_release();
    pattern_state = xorshift(pattern_state);
    host_req   = 1'b0;
    host_we    = pattern_state[31];
    host_addr  = pattern_state[11:0];
    host_wdata = ~pattern_state;
  endtask

  task automatic host_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit done);
    int  cycles;
    int  limit;
    done  = 1'b0;
    rdata = '0;
    @(posedge host_port_clk);
    #(HOST_SKEW);
    if (!host_rst_n) return;
    host_we    = write;
    host_addr  = address;
    host_wdata = wdata;
    host_req   = 1'b1;
    cycles = 0;
    limit  = HOST_ACK_CYCLES;
    forever begin
      @(posedge host_port_clk);
      if (!host_rst_n) return;
      if (host_ack === 1'b1) begin
        rdata = host_rdata;
        done  = 1'b1;
        host_ack_time = $realtime;
        host_ack_in_reset = !core_rst_n;
        if (limit == HOST_ACK_CYCLES && cycles + 1 > host_ack_worst) host_ack_worst = cycles + 1;
        break;
      end else if (!core_rst_n) begin
        cycles = 0;
        limit  = HOST_ACK_CYCLES + HOST_SYNC_CYCLES;
      end else begin
        cycles++;
        if (cycles >= limit) begin
          fail($sformatf("host_ack missing %0d host_clk cycles after host_req, address %03h", cycles, address));
          #(HOST_SKEW);
          host_release();
          return;
        end
      end
    end
    #(HOST_SKEW);
    host_release();
    cycles = 0;
    forever begin
      @(posedge host_port_clk);
      if (!host_rst_n || host_ack !== 1'b1) break;
      if (!write && host_rdata !== rdata) fail($sformatf("host_rdata changed while host_ack was high, address %03h", address));
      if (!core_rst_n) cycles = 0;
      cycles++;
      if (cycles > HOST_ACK_CYCLES + HOST_SYNC_CYCLES) begin
        fail($sformatf("host_ack stays high after host_req fell, address %03h", address));
        return;
      end
    end
  endtask

  task automatic host_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          done;
    host_access(1'b1, address, data, rdata, done);
    if (!done) fail($sformatf("host write to %03h not acknowledged", address));
  endtask

  task automatic host_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    host_access(1'b0, address, '0, data, done);
    if (!done) fail($sformatf("host read of %03h not acknowledged", address));
  endtask

  int          host_ack_worst = 0;
  real         record_worst_ps = 0.0;
  realtime     host_ack_time = 0.0;
  realtime     host_bg_ack_time = 0.0;
  bit          host_ack_in_reset = 1'b0;
  bit          host_bg_ack_in_reset = 1'b0;

  bit          host_bg_busy = 1'b0;
  bit          host_bg_done = 1'b0;
  logic [31:0] host_bg_data = '0;

  task automatic host_background(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                 input bit after_release);
    host_bg_busy = 1'b1;
    host_bg_done = 1'b0;
    fork
      begin
        if (after_release) begin
          @(posedge host_rst_n);
        end
        host_access(write, address, wdata, host_bg_data, host_bg_done);
        host_bg_ack_time = host_ack_time;
        host_bg_ack_in_reset = host_ack_in_reset;
        host_bg_busy = 1'b0;
      end
    join_none
  endtask

  // --------------------------------------------------------------------------
  // Keystream port
  // --------------------------------------------------------------------------

  logic [31:0] pattern_state = 32'h1;

  // The idle bus carries other traffic, so that nothing is taken without ks_valid
  task automatic ks_idle();
    pattern_state = xorshift(pattern_state);
    ks_valid = 1'b0;
    ks_addr  = pattern_state[8:0];
    ks_data  = {pattern_state, ~pattern_state};
  endtask

  task automatic ks_transfer(input logic [8:0] address, input logic [63:0] data);
    int cycles;
    @(posedge core_port_clk);
    #(CORE_SKEW);
    ks_valid = 1'b1;
    ks_addr  = address;
    ks_data  = data;
    cycles = 0;
    do begin
      @(posedge core_port_clk);
      cycles++;
      if (cycles > KS_READY_CYCLES) begin
        fail($sformatf("ks_ready low for %0d cycles with no round busy", cycles));
        break;
      end
    end while (ks_ready !== 1'b1);
    #(CORE_SKEW);
    ks_idle();
  endtask

  task automatic ks_load(input logic [15:0] responders);
    for (int responder = 0; responder < 16; responder++) begin
      if (responders[responder]) begin
        for (int word = 0; word < 32; word++) begin
          pattern_state = xorshift(pattern_state);
          if (pattern_state[2:0] == 3'd0) begin
            @(posedge core_port_clk);
          end
          ks_transfer(9'(32 * responder + word), keystream[responder][word]);
        end
      end
    end
  endtask

  // Words go to consecutive addresses of one responder, one on every edge
  // from edge N, which takes the first, until ks_ready is seen low. core_rst_n
  // falls delay_ps after edge N. The word data lies in the case file.
  task automatic ks_window_reset(input logic [63:0] operand, input int data, input longint delay_ps);
    logic [8:0] address;
    int         offered;
    int         expected;
    int         taken;
    int         cycles;
    bit         accepted;
    address  = operand[8:0];
    expected = int'(operand[23:16]);
    offered  = int'(operand[31:24]);
    @(posedge core_port_clk);
    #(CORE_SKEW);
    ks_valid = 1'b1;
    ks_addr  = address;
    ks_data  = vector[data];
    cycles = 0;
    do begin
      @(posedge core_port_clk);
      cycles++;
      if (cycles > KS_READY_CYCLES) begin
        fail($sformatf("ks_ready low for %0d cycles with no round busy", cycles));
        break;
      end
    end while (ks_ready !== 1'b1);
    fork
      begin
        #(real'(delay_ps) / 1000.0);
        core_rst_n = 1'b0;
      end
    join_none

    // offer the next word until ks_ready is low
    taken = 1;
    #(CORE_SKEW);
    while (taken < offered) begin
      ks_addr = {address[8:5], 5'(address[4:0] + 5'(taken))};
      ks_data = vector[data + taken];
      @(posedge core_port_clk);
      accepted = ks_ready === 1'b1;
      #(CORE_SKEW);
      if (!accepted) break;
      taken++;
    end
    ks_idle();

    $display("mra_tb: core_rst_n %0d ps after edge N, %0d keystream words taken", delay_ps, taken);
    if (taken < 3)
      fail($sformatf("only %0d keystream words taken with core_rst_n %0d ps after edge N, so the reset window was not exercised",
                     taken, delay_ps));
    else if (taken != expected)
      fail($sformatf("%0d keystream words taken with core_rst_n %0d ps after edge N, expected %0d", taken, delay_ps, expected));
    if (taken == offered) fail($sformatf("ks_ready still high after %0d words in a core reset", offered));
  endtask

  task automatic ks_attempt(input logic [8:0] address, input logic [63:0] data, input int cycles);
    @(posedge core_port_clk);
    #(CORE_SKEW);
    ks_valid = 1'b1;
    ks_addr  = address;
    ks_data  = data;
    repeat (cycles) begin
      @(posedge core_port_clk);
      if (ks_ready !== 1'b0) fail("ks_ready high while a round is busy");
    end
    #(CORE_SKEW);
    ks_idle();
  endtask

  bit ks_bg_busy   = 1'b0;
  int ks_bg_cycles = 0;

  task automatic ks_background(input logic [8:0] address, input logic [63:0] data);
    ks_bg_busy = 1'b1;
    fork
      begin
        @(posedge core_port_clk);
        #(CORE_SKEW);
        ks_valid = 1'b1;
        ks_addr  = address;
        ks_data  = data;
        do @(posedge core_port_clk);
        while (!(core_rst_n && ks_ready === 1'b1));
        ks_bg_cycles = core_cycles_after_release;
        #(CORE_SKEW);
        ks_idle();
        ks_bg_busy = 1'b0;
      end
    join_none
  endtask

  // Rewrites one responder's words cyclically until a round takes the port
  task automatic ks_stream(input int responder);
    ks_bg_busy = 1'b1;
    fork
      begin
        int word;
        int accepted;
        word     = 0;
        accepted = 0;
        @(posedge core_port_clk);
        #(CORE_SKEW);
        forever begin
          ks_valid = 1'b1;
          ks_addr  = 9'(32 * responder + word);
          ks_data  = keystream[responder][word];
          @(posedge core_port_clk);
          if (ks_ready !== 1'b1) break;
          accepted++;
          word = (word + 1) % 32;
          #(CORE_SKEW);
        end
        #(CORE_SKEW);
        ks_idle();
        ks_bg_cycles = accepted;
        ks_bg_busy   = 1'b0;
      end
    join_none
  endtask

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------

  int          result_mode    = 0;
  int          ready_low_run  = 0;
  logic [63:0] received [RECORD_MAX];
  realtime     received_time [RECORD_MAX];
  int          received_edge [RECORD_MAX];
  int          received_count   = 0;
  int          edges_after_fall = 0;
  bit          held_before      = 1'b0;
  logic [63:0] held_data        = '0;

  // received_edge counts the edges of a core reset, 1 for the first after the fall
  always @(posedge core_port_clk) begin
    edges_after_fall = core_rst_n ? 0 : edges_after_fall + 1;
    // a record taken before the reset takes effect is delivered
    if (checks_on && core_rst_n && held_before && !(res_valid === 1'b1 && res_data === held_data))
      fail("res_data changed while res_ready was low");
    if (checks_on && res_valid === 1'b1 && res_ready) begin
      if (received_count < RECORD_MAX) begin
        received[received_count]      = res_data;
        received_time[received_count] = $realtime;
        received_edge[received_count] = edges_after_fall;
      end
      received_count++;
    end
    held_before = core_rst_n && res_valid === 1'b1 && !res_ready;
    held_data   = res_data;
    #(CORE_SKEW);
    case (result_mode)
      0: res_ready = 1'b1;
      1: begin
        pattern_state = xorshift(pattern_state);
        if (pattern_state[1:0] == 2'd0 && ready_low_run < 2) begin
          res_ready = 1'b0;
          ready_low_run++;
        end else begin
          res_ready = 1'b1;
          ready_low_run = 0;
        end
      end
      default: res_ready = 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Test mode
  // --------------------------------------------------------------------------

  // The roots switch while every clock is low, so that no root sees a false edge
  task automatic test_mode_switch(input bit on);
    if (on) begin
      functional_clocks = 1'b0;
      #(HOST_PERIOD);
      test_mode = 1'b1;
      scan_running = 1'b1;
      #(2.0 * SCAN_PERIOD);
    end else begin
      scan_running = 1'b0;
      #(SCAN_PERIOD);
      test_mode = 1'b0;
      functional_clocks = 1'b1;
      #(2.0 * HOST_PERIOD);
    end
  endtask

  // With the synchronizers bypassed, a domain leaves reset at the pin, so
  // ks_ready is low in the first scan_clk cycle after a core reset and high
  // in the second.
  task automatic scan_reset(input logic [2:0] mask);
    @(posedge scan_clk);
    #(HOST_SKEW);
    if (mask[0]) core_rst_n = 1'b0;
    if (mask[1]) smp_rst_n  = 1'b0;
    if (mask[2]) host_rst_n = 1'b0;
    repeat (4) @(posedge scan_clk);
    #(HOST_SKEW);
    if (mask[0]) core_rst_n = 1'b1;
    if (mask[1]) smp_rst_n  = 1'b1;
    if (mask[2]) host_rst_n = 1'b1;
    if (mask[0]) begin
      @(negedge scan_clk);
      if (ks_ready !== 1'b0 || res_valid !== 1'b0) fail("ks_ready or res_valid high in the first cycle after a core reset");
      @(negedge scan_clk);
      if (ks_ready !== 1'b1) fail("ks_ready low in the second scan_clk cycle after a core reset in test mode");
    end
    repeat (2) @(posedge scan_clk);
  endtask

  // --------------------------------------------------------------------------
  // Operations
  // --------------------------------------------------------------------------

  int checked_records = 0;
  int records_mark    = 0;

  // Outcomes of the reset sweeps
  localparam int READ_BEFORE_RESET = 0;
  localparam int READ_IN_RESET     = 1;
  localparam int READ_AFTER_RESET  = 2;
  localparam int SLOT_COMPLETED    = 3;
  localparam int SLOT_ABORTED      = 4;
  localparam int RECORD_BEFORE     = 5;
  localparam int RECORD_FIRST      = 6;
  localparam int RECORD_SECOND     = 7;
  localparam int RECORD_LOST       = 8;
  localparam int TALLY_KINDS       = 9;

  int    tally [TALLY_KINDS] = '{default: 0};
  string tally_name [TALLY_KINDS] = '{"host read acknowledged before the core reset",
                                      "host read acknowledged during the core reset",
                                      "host read acknowledged after the core reset",
                                      "slot completed at the smp reset",
                                      "slot aborted by the smp reset",
                                      "record delivered before core_rst_n fell",
                                      "record delivered at the first core_clk edge after core_rst_n fell",
                                      "record delivered at the second core_clk edge after core_rst_n fell",
                                      "record lost to the core reset"};

  // The slot's record is either in before the rerun strobe, with SLOT_ABORT
  // clear, or comes from the rerun, with SLOT_ABORT set.
  task automatic check_outcome(input int records, input int pulses);
    logic [31:0] status;
    logic [31:0] count;
    host_read(12'h002, status);
    host_read(12'h006, count);
    if (status[2] !== 1'b1) begin
      if (records_mark != records)
        fail($sformatf("slot neither completed nor aborted: %0d records before the rerun strobe, %0d expected, SLOT_ABORT clear",
                       records_mark, records));
      else if (count != 32'(pulses))
        fail($sformatf("PULSE_COUNT is %0d after a completed slot, expected %0d", count, pulses));
      else
        tally[SLOT_COMPLETED]++;
    end else begin
      if (records_mark != records - 1)
        fail($sformatf("slot both completed and aborted: %0d records before the rerun strobe, %0d expected, SLOT_ABORT set",
                       records_mark, records - 1));
      else if (count < 32'(pulses) || count >= 32'(2 * pulses))
        fail($sformatf("PULSE_COUNT is %0d after an aborted slot and its rerun, expected %0d to %0d",
                       count, pulses, 2 * pulses - 1));
      else
        tally[SLOT_ABORTED]++;
    end
  endtask

  // The record of a slot that completes as a core reset begins is delivered
  // once, up to the edge at which the reset takes effect, or not at all. The
  // case file does not count it, so it is taken off the received list here.
  task automatic check_record_window(input logic [63:0] expected, input logic [63:0] mask, input longint settle_ns);
    int count;
    #(real'(settle_ns));
    count = received_count - records_mark;
    if (count > 1) begin
      fail($sformatf("%0d records delivered around a core reset, expected one or none", count));
    end else if (count == 1) begin
      if ((received[records_mark] & mask) !== (expected & mask))
        fail($sformatf("record delivered around a core reset is %016h, expected %016h (mask %016h)",
                       received[records_mark], expected, mask));
      if (received_time[records_mark] < core_fall_time) tally[RECORD_BEFORE]++;
      else if (received_edge[records_mark] == 1) tally[RECORD_FIRST]++;
      else if (received_edge[records_mark] == 2) tally[RECORD_SECOND]++;
      else if (received_edge[records_mark] == 0) fail("record delivered after the core reset ended");
      else fail($sformatf("record delivered at core_clk edge %0d after core_rst_n fell, after res_valid fell",
                          received_edge[records_mark]));
      if (received_time[records_mark] < core_fall_time)
        $display("mra_tb: record delivered %.3f ns before core_rst_n fell", core_fall_time - received_time[records_mark]);
      else
        $display("mra_tb: record delivered %.3f ns after core_rst_n fell", received_time[records_mark] - core_fall_time);
    end else begin
      tally[RECORD_LOST]++;
      $display("mra_tb: record lost to the core reset");
    end
    received_count = records_mark;
  endtask

  task automatic report_tally(input logic [TALLY_KINDS-1:0] needed);
    for (int kind = 0; kind < TALLY_KINDS; kind++) begin
      $display("mra_tb: %0d x %s", tally[kind], tally_name[kind]);
      if (needed[kind] && tally[kind] == 0) fail($sformatf("the sweep gave no %s", tally_name[kind]));
    end
  endtask

  task automatic check_records(input int count, input longint deadline_ps);
    realtime start;
    start = $realtime;
    while (received_count < count) begin
      @(posedge core_port_clk);
      if (deadline_ps != 0 && ($realtime - start) * 1000.0 > real'(deadline_ps)) begin
        fail($sformatf("record %0d missing %0d ps after its last pulse was due", received_count, deadline_ps));
        return;
      end
    end
    if (deadline_ps != 0 && ($realtime - start) * 1000.0 > record_worst_ps) record_worst_ps = ($realtime - start) * 1000.0;
    if (received_count > count) fail($sformatf("%0d records where %0d are expected", received_count, count));
    for (int index = checked_records; index < count && index < received_count; index++) begin
      logic [63:0] expected;
      logic [63:0] mask;
      expected = vector[RECORD_BASE + 2 * index];
      mask     = vector[RECORD_BASE + 2 * index + 1];
      if ((received[index] & mask) !== (expected & mask))
        fail($sformatf("record %0d is %016h, expected %016h (mask %016h)", index, received[index], expected, mask));
    end
    checked_records = count;
  endtask

  task automatic check_cir(input int context_index, input int data);
    logic [31:0] value;
    logic [63:0] expected;
    for (int tap = 0; tap < TAPS; tap++) begin
      expected = vector[data + tap];
      host_read(12'('h400 + 64 * context_index + tap), value);
      if (!expected[32] && value !== expected[31:0])
        fail($sformatf("CIR context %0d tap %0d is %08h, expected %08h", context_index, tap, value, expected[31:0]));
    end
  endtask

  task automatic wait_idle(input longint timeout_ns);
    logic [31:0] value;
    realtime     start;
    start = $realtime;
    forever begin
      host_read(12'h000, value);
      if (value[0] === 1'b0) break;
      if ($realtime - start > real'(timeout_ns)) begin
        fail("round did not end");
        return;
      end
      #200;
    end
    @(posedge core_port_clk);
    if (ks_ready !== 1'b1) fail("ks_ready low after the round ended");
  endtask

  task automatic run_program();
    int          count;
    logic [63:0] code;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    logic [31:0] value;
    string       name;
    count = int'(vector[2]);
    for (int pc = 0; pc < count; pc++) begin
      code = vector[OP_BASE + 4 * pc];
      a    = vector[OP_BASE + 4 * pc + 1];
      b    = vector[OP_BASE + 4 * pc + 2];
      c    = vector[OP_BASE + 4 * pc + 3];
      case (int'(code[7:0]))
        OP_KS_LOAD:    ks_load(a[15:0]);
        OP_KS_WORD:    ks_transfer(a[8:0], b);
        OP_KS_ATTEMPT: ks_attempt(a[8:0], b, int'(c));
        OP_KS_BG:      ks_background(a[8:0], b);
        OP_KS_STREAM:  ks_stream(int'(a));
        OP_KS_RESET:   ks_window_reset(a, int'(b), longint'(c));
        OP_KS_JOIN: begin
          wait (!ks_bg_busy);
          if (b[0] && ks_bg_cycles < int'(a))
            fail($sformatf("%0d keystream words written before the round started, expected %0d", ks_bg_cycles, a));
          if (!b[0] && a != 0 && ks_bg_cycles > int'(a))
            fail($sformatf("keystream word accepted %0d cycles after core reset, expected %0d", ks_bg_cycles, a));
        end
        OP_HOST_WRITE: host_write(a[11:0], b[31:0]);
        OP_HOST_READ: begin
          host_read(a[11:0], value);
          if ((value & c[31:0]) !== (b[31:0] & c[31:0]))
            fail($sformatf("read of %03h gave %08h, expected %08h (mask %08h)", a[11:0], value, b[31:0], c[31:0]));
        end
        OP_HOST_READ2: begin
          host_read(a[11:0], value);
          if (value !== b[31:0] && value !== c[31:0])
            fail($sformatf("read of %03h gave %08h, expected %08h or %08h", a[11:0], value, b[31:0], c[31:0]));
        end
        OP_READ_ACKED: begin
          bit          acked;
          logic [31:0] expected;
          string       order;
          host_read(a[11:0], value);
          acked    = host_bg_done && host_bg_ack_time < core_release_time;
          expected = acked ? b[31:0] : c[31:0];
          order    = acked ? "before" : "after";
          if (value !== expected)
            fail($sformatf("read of %03h gave %08h, expected %08h for an access acknowledged %s the core reset ended",
                           a[11:0], value, expected, order));
        end
        OP_WAIT_REQ:   wait (host_req === 1'b1);
        OP_HOST_BG: host_background(a[32], a[11:0], b[31:0], c[0]);
        OP_HOST_JOIN: begin
          wait (!host_bg_busy);
          if (!host_bg_done && !c[0]) fail("background host access not acknowledged");
          if (host_bg_done && (host_bg_data & b[31:0]) !== (a[31:0] & b[31:0]))
            fail($sformatf("background read gave %08h, expected %08h", host_bg_data, a[31:0]));
          if (c[1] && host_bg_done) begin
            if (host_bg_ack_in_reset) tally[READ_IN_RESET]++;
            else if (host_bg_ack_time < core_fall_time) tally[READ_BEFORE_RESET]++;
            else tally[READ_AFTER_RESET]++;
          end
        end
        OP_CHECK_CIR:  check_cir(int'(a), int'(b));
        OP_FIGURE: begin
          host_read(a[11:0], value);
          name = c[32] ? "stall_cycles" : "swap_cycles";
          $display("FIGURE %s %0d", name, value);
          if ((value & c[31:0]) !== (b[31:0] & c[31:0]))
            fail($sformatf("%s is %0d, expected %0d", name, value, b[31:0]));
        end
        OP_ARM: begin
          host_write(12'h000, 32'h1);
          if (a[0] && ks_ready !== 1'b0) fail("ks_ready still high after the round started");
        end
        OP_WAIT_IDLE:  wait_idle(longint'(a));
        OP_SEG: begin
          queue_stream.push_back(int'(a));
          queue_length.push_back(int'(b));
          queue_after.push_back(int'(c));
          queue_release.push_back(smp_releases);
        end
        OP_WAIT_BEAT:  wait_beat(int'(a), int'(b));
        OP_WAIT_PS:    #(real'(a) / 1000.0);
        OP_SMP_PERIOD: smp_period = a == 0 ? SMP_PERIOD : real'(a) / 1000.0;
        OP_WAIT_DRAIN: begin
          while (segment_busy || queue_stream.size() > 0) @(posedge smp_clk);
        end
        OP_RESET_ON: begin
          if (a[0]) core_rst_n = 1'b0;
          if (a[1]) smp_rst_n  = 1'b0;
          if (a[2]) host_rst_n = 1'b0;
        end
        OP_RESET_OFF: begin
          if (a[0]) core_rst_n = 1'b1;
          if (a[1]) smp_rst_n  = 1'b1;
          if (a[2]) host_rst_n = 1'b1;
        end
        OP_RES_MODE:   result_mode = int'(a);
        OP_TEST_MODE:  test_mode_switch(a[0]);
        OP_SCAN_RESET: scan_reset(a[2:0]);
        OP_RECORDS:    check_records(int'(a), longint'(b));
        OP_MARK:       records_mark = received_count;
        OP_OUTCOME:    check_outcome(int'(a), int'(b));
        OP_TALLY:      report_tally(a[TALLY_KINDS-1:0]);
        OP_RECORD_WIN: check_record_window(a, b, longint'(c));
        OP_END: begin
          #(real'(a));
          if (received_count != int'(vector[4]))
            fail($sformatf("%0d records received, %0d expected", received_count, vector[4]));
          check_records(int'(vector[4]), 0);
          return;
        end
        default: fail($sformatf("unknown operation %0h at %0d", code, pc));
      endcase
    end
    fail("program has no end");
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    real period;
    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    $readmemh({"tests/cases/", test_name, ".hex"}, vector);
    if (vector[0] !== MAGIC) begin
      $display("BENCH FAIL case file tests/cases/%s.hex not read", test_name);
      $finish;
      forever #1;
    end
    if (vector[7] !== 64'(TAPS)) begin
      $display("BENCH FAIL case file tests/cases/%s.hex is for %0d taps, the bench for %0d", test_name, vector[7], TAPS);
      $finish;
      forever #1;
    end
    for (int responder = 0; responder < 16; responder++) begin
      logic [31:0] state;
      logic [31:0] high;
      state = vector[SEED_BASE + responder][31:0];
      for (int word = 0; word < 32; word++) begin
        state = xorshift(state);
        high  = state;
        state = xorshift(state);
        keystream[responder][word] = {high, state};
      end
    end
    free_state    = vector[5][31:0];
    pattern_state = vector[5][31:0] ^ 32'h9E3779B9;
    errors          = 0;
    received_count  = 0;
    checked_records = 0;
    result_mode     = 0;
    segment_busy    = 1'b0;
    loaded          = 1'b1;
    $display("mra_tb: %s, core_clk %.4f ns", test_name, core_period);

    // all three resets together from power-up
    #100;
    core_rst_n = 1'b1;
    smp_rst_n  = 1'b1;
    host_rst_n = 1'b1;
    checks_on  = 1'b1;
    #50;

    run_program();
    $display("mra_tb: host_ack after %0d host_clk cycles at most, records %.0f ps after the last beat at most",
             host_ack_worst, record_worst_ps);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    wait (loaded);
    #(real'(vector[1]));
    fail("watchdog expired");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
