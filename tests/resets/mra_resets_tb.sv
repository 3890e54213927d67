// ----------------------------------------------------------------------------
// mra_resets_tb.sv: mid-cycle reset assertion against edge-sampled inputs
// ----------------------------------------------------------------------------
`timescale 1ns/1fs

// A watched signal is checked on every change: inside a reset window it must
// change in the time step of a rising edge of its clock.
`define WATCH_AS(NAME, PATH, CLOCK) \
  if (1) begin \
    int id; \
    initial id = register(NAME, CLOCK, $bits(PATH)); \
    always @(PATH) changed(id); \
  end

`define WATCH(PATH, CLOCK) `WATCH_AS(`"PATH`", PATH, CLOCK)

module mra_resets_tb;

  localparam int TAPS   = 48;
  localparam int GROUPS = (TAPS + 7) / 8;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  localparam int CORE = 0;
  localparam int SMP  = 1;
  localparam int HOST = 2;

  localparam real CORE_PERIOD = 7.512;
  localparam real SMP_PERIOD  = 8.0128;
  localparam real HOST_PERIOD = 16.0256;

  logic core_clk = 1'b0;
  logic smp_clk  = 1'b0;
  logic host_clk = 1'b0;

  // The time of each rising edge is taken before the edge is made, so that no
  // change caused by the edge is seen ahead of it.
  realtime edge_time [3];

  initial begin
    #0.37;
    forever begin
      edge_time[CORE] = $realtime;
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #2.93;
    forever begin
      edge_time[SMP] = $realtime;
      smp_clk = 1'b1;
      #(SMP_PERIOD / 2.0);
      smp_clk = 1'b0;
      #(SMP_PERIOD / 2.0);
    end
  end

  initial begin
    #5.71;
    forever begin
      edge_time[HOST] = $realtime;
      host_clk = 1'b1;
      #(HOST_PERIOD / 2.0);
      host_clk = 1'b0;
      #(HOST_PERIOD / 2.0);
    end
  end

  function automatic real period_of(input int clock);
    case (clock)
      CORE: return CORE_PERIOD;
      SMP: return SMP_PERIOD;
      default: return HOST_PERIOD;
    endcase
  endfunction

  function automatic string clock_name(input int clock);
    case (clock)
      CORE: return "core_clk";
      SMP: return "smp_clk";
      default: return "host_clk";
    endcase
  endfunction

  task automatic wait_edge(input int clock);
    case (clock)
      CORE: @(posedge core_clk);
      SMP: @(posedge smp_clk);
      default: @(posedge host_clk);
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic        core_rst_n = 1'b0;
  logic        smp_rst_n  = 1'b0;
  logic        host_rst_n = 1'b0;
  logic [79:0] smp_data   = '0;
  logic        smp_slot   = 1'b0;
  logic [39:0] smp_time   = '0;
  logic        ks_valid   = 1'b0;
  logic [8:0]  ks_addr    = '0;
  logic [63:0] ks_data    = '0;
  logic        host_req   = 1'b0;
  logic        host_we    = 1'b0;
  logic [11:0] host_addr  = '0;
  logic [31:0] host_wdata = '0;
  logic        res_ready  = 1'b0;
  logic        ks_ready;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        res_valid;
  logic [63:0] res_data;
  logic [7:0]  scan_out;

  mra dut (
    .core_clk   (core_clk),
    .smp_clk    (smp_clk),
    .host_clk   (host_clk),
    .scan_clk   (1'b0),
    .core_rst_n (core_rst_n),
    .smp_rst_n  (smp_rst_n),
    .host_rst_n (host_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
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

  // ---------------------------------------------------------------------------
  // Reset windows
  // ---------------------------------------------------------------------------

  // A window opens when a reset falls and closes 4 host_clk cycles after it
  // rises, the minimum reset length, so that the release through every
  // synchronizer is seen too.
  localparam real TAIL      = 4.0 * HOST_PERIOD;
  localparam real TOLERANCE = 0.001;

  realtime fall_time [3];
  realtime rise_time [3];
  bit      checking = 1'b0;

  function automatic string reset_name(input int index);
    case (index)
      0: return "core_rst_n";
      1: return "smp_rst_n";
      default: return "host_rst_n";
    endcase
  endfunction

  function automatic bit reset_low(input int index);
    case (index)
      0: return !core_rst_n;
      1: return !smp_rst_n;
      default: return !host_rst_n;
    endcase
  endfunction

  function automatic bit window_open();
    for (int r = 0; r < 3; r++) begin
      if (reset_low(r) || $realtime - rise_time[r] <= TAIL) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string reset_note();
    string note;
    note = "";
    for (int r = 0; r < 3; r++) begin
      if (reset_low(r)) begin
        note = {note, $sformatf(" %s low since %.3f ns", reset_name(r), fall_time[r])};
      end else if ($realtime - rise_time[r] <= TAIL) begin
        note = {note, $sformatf(" %s asserted %.3f to %.3f ns", reset_name(r), fall_time[r], rise_time[r])};
      end
    end
    return note;
  endfunction

  // ---------------------------------------------------------------------------
  // Change check
  // ---------------------------------------------------------------------------

  localparam int REPORT_LIMIT = 60;

  string   names [$];
  int      clock_of [$];
  int      seen [$];
  int      flagged [$];
  realtime first_time [$];
  string   first_note [$];
  int      bits       = 0;
  longint  checked    = 0;
  int      violations = 0;

  function automatic int register(input string name, input int clock, input int width);
    names.push_back(name);
    clock_of.push_back(clock);
    first_time.push_back(0.0);
    first_note.push_back("");
    seen.push_back(0);
    flagged.push_back(0);
    bits += width;
    return names.size() - 1;
  endfunction

  task automatic changed(input int id);
    real since;
    if (!checking || !window_open()) return;
    since = $realtime - edge_time[clock_of[id]];
    checked++;
    seen[id]++;
    if (since > TOLERANCE) begin
      violations++;
      if (flagged[id] == 0) begin
        first_time[id] = $realtime;
        first_note[id] = reset_note();
      end
      flagged[id]++;
      if (violations <= REPORT_LIMIT) begin
        $display("FAIL %s changed at %.3f ns, %.3f ns after a rising edge of %s, with%s",
                 names[id], $realtime, since, clock_name(clock_of[id]), reset_note());
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Watched signals
  // ---------------------------------------------------------------------------

  // SRAM wrapper inputs
  `WATCH(dut.u_ks0.enable, CORE)
  `WATCH(dut.u_ks0.write, CORE)
  `WATCH(dut.u_ks0.addr, CORE)
  `WATCH(dut.u_ks0.wdata, CORE)
  `WATCH(dut.u_ks1.enable, CORE)
  `WATCH(dut.u_ks1.write, CORE)
  `WATCH(dut.u_ks1.addr, CORE)
  `WATCH(dut.u_ks1.wdata, CORE)
  `WATCH(dut.u_ctx.enable, CORE)
  `WATCH(dut.u_ctx.write, CORE)
  `WATCH(dut.u_ctx.addr, CORE)
  `WATCH(dut.u_ctx.wdata, CORE)
  `WATCH(dut.u_ctx.wmask, CORE)
  `WATCH(dut.u_cir0.write_enable, CORE)
  `WATCH(dut.u_cir0.write_addr, CORE)
  `WATCH(dut.u_cir0.wdata, CORE)
  `WATCH(dut.u_cir0.read_enable, CORE)
  `WATCH(dut.u_cir0.read_addr, CORE)
  `WATCH(dut.u_cir1.write_enable, CORE)
  `WATCH(dut.u_cir1.write_addr, CORE)
  `WATCH(dut.u_cir1.wdata, CORE)
  `WATCH(dut.u_cir1.read_enable, CORE)
  `WATCH(dut.u_cir1.read_addr, CORE)
  `WATCH(dut.u_cir2.write_enable, CORE)
  `WATCH(dut.u_cir2.write_addr, CORE)
  `WATCH(dut.u_cir2.wdata, CORE)
  `WATCH(dut.u_cir2.read_enable, CORE)
  `WATCH(dut.u_cir2.read_addr, CORE)
  `WATCH(dut.u_cir3.write_enable, CORE)
  `WATCH(dut.u_cir3.write_addr, CORE)
  `WATCH(dut.u_cir3.wdata, CORE)
  `WATCH(dut.u_cir3.read_enable, CORE)
  `WATCH(dut.u_cir3.read_addr, CORE)

  // clock gate enables
  `WATCH(dut.u_window.u_line_gate.enable, CORE)
  for (genvar g = 0; g < GROUPS; g++) begin : g_group_gate
    `WATCH_AS($sformatf("dut.u_corr.g_group[%0d].u_group_gate.enable", g), dut.u_corr.g_group[g].u_group_gate.enable, CORE)
  end
  `WATCH(dut.u_corr.u_flush_gate.enable, CORE)
  `WATCH(dut.u_corr.u_bank_gate.enable, CORE)
  `WATCH(dut.u_swap.u_act_gate.enable, CORE)
  `WATCH(dut.u_timestamp.u_operand_gate.enable, CORE)
  for (genvar e = 0; e < 4; e++) begin : g_record_gate
    `WATCH_AS($sformatf("dut.u_result.g_entry[%0d].u_entry_gate.enable", e), dut.u_result.g_entry[e].u_entry_gate.enable, CORE)
  end
  for (genvar e = 0; e < 16; e++) begin : g_beat_gate
    `WATCH_AS($sformatf("dut.u_fifo.g_entry[%0d].u_entry_gate.enable", e), dut.u_fifo.g_entry[e].u_entry_gate.enable, SMP)
  end

  // core flops without reset, loaded under reset flops
  `WATCH(dut.u_fifo.pop, CORE)
  `WATCH(dut.u_fifo.rd_bin_q, CORE)
  `WATCH(dut.u_window.accept, CORE)
  `WATCH(dut.u_corr.sign, CORE)
  `WATCH(dut.u_corr.load, CORE)
  `WATCH(dut.u_corr.window_i, CORE)
  `WATCH(dut.u_corr.window_q, CORE)
  `WATCH(dut.u_corr.flush_next, CORE)
  `WATCH(dut.u_corr.flush_group, CORE)
  `WATCH(dut.u_corr.flush_context, CORE)
  `WATCH(dut.u_keystream.accept, CORE)
  `WATCH(dut.u_keystream.issue, CORE)
  `WATCH(dut.u_keystream.issue_resp, CORE)
  `WATCH(dut.u_keystream.issue_word, CORE)
  `WATCH(dut.u_swap.tag_valid_q, CORE)
  `WATCH(dut.u_swap.tag_word_q, CORE)
  `WATCH(dut.u_swap.ctx_data, CORE)
  `WATCH(dut.u_swap.prefetch_start, CORE)
  `WATCH(dut.u_swap.round_start, CORE)
  `WATCH(dut.u_swap.act_context_q, CORE)
  `WATCH(dut.u_timestamp.slot_context, CORE)
  `WATCH(dut.u_timestamp.last_slot, CORE)
  `WATCH(dut.u_timestamp.base_step_q, CORE)
  `WATCH(dut.u_timestamp.flush_valid, CORE)
  `WATCH(dut.u_timestamp.time_step_q, CORE)
  `WATCH(dut.u_timestamp.tap_time_q, CORE)
  `WATCH(dut.u_timestamp.quotient_q, CORE)
  `WATCH(dut.u_result.record, CORE)
  `WATCH(dut.u_host.take, CORE)
  `WATCH(dut.u_regs.prefetch_req, CORE)
  `WATCH(dut.u_regs.prefetch_addr, CORE)
  `WATCH(dut.u_regs.wb_req, CORE)
  `WATCH(dut.u_regs.host_grant, CORE)
  `WATCH(dut.u_regs.new_request, CORE)
  `WATCH(dut.u_regs.access_state_q, CORE)
  `WATCH(dut.u_regs.busy_q, CORE)
  `WATCH(dut.u_regs.reg_rdata, CORE)

  // FIFO write side, FIFO words and held slot time
  `WATCH(dut.u_fifo.write, SMP)
  `WATCH(dut.u_fifo.drop, SMP)
  `WATCH(dut.u_fifo.wr_clear, SMP)
  `WATCH(dut.u_fifo.beat, SMP)
  `WATCH(dut.u_ingress.valid_q, SMP)
  `WATCH(dut.u_ingress.slot_q, SMP)

  // held host request and its load
  `WATCH(dut.u_host.start, HOST)

  // Crossing sources, in the clock that launches them. Each synchronizer's
  // first stage and each qualified register in the other domain samples
  // them at any phase, so they may change only on their own clock's edge.
  `WATCH(dut.u_fifo.wr_gray_q, SMP)
  `WATCH(dut.u_fifo.overflow_gray_q, SMP)
  `WATCH(dut.u_fifo.rd_gray_q, CORE)
  `WATCH(dut.u_host.req_level_q, HOST)
  `WATCH(dut.u_host.ack_level_q, CORE)
  `WATCH(dut.u_host.held_we_q, HOST)
  `WATCH(dut.u_host.held_addr_q, HOST)
  `WATCH(dut.u_host.held_wdata_q, HOST)
  `WATCH(dut.u_host.response_rdata, CORE)
  `WATCH(dut.u_ingress.held_time_q, SMP)
  for (genvar e = 0; e < 16; e++) begin : g_beat_word
    `WATCH_AS($sformatf("dut.u_fifo.g_entry[%0d].word_q", e), dut.u_fifo.g_entry[e].word_q, SMP)
  end

  // domain clears, also those of the first mra_sync stages
  `WATCH(dut.core_rst_sync_n, CORE)
  `WATCH(dut.smp_rst_sync_n, SMP)
  `WATCH(dut.host_rst_sync_n, HOST)

  // ---------------------------------------------------------------------------
  // Unknown values after a core reset
  // ---------------------------------------------------------------------------

  // The registers of the dead list are not timed from the core reset, so each
  // is set to X just after the edge at which the reset takes effect and again
  // just after the next edge, and then left to its own loads. Until a record
  // after the reset has been taken, no X may reach an SRAM input while that
  // SRAM is enabled, a port while its qualifier is 1, a qualifier, or a
  // crossing source. deposit_dead comes from the list, generated by run.sh.
  `include "dead_after_reset.svh"

  localparam real DEPOSIT_DELAY = 1.0e-6;

  // Icarus 13 returns wrong $isunknown results for concatenations of mixed
  // widths, so a reduction XOR, which is X for any X or Z bit, is used.
`define UNKNOWN(VALUE) ((^(VALUE)) === 1'bx)

  bit     x_open       = 1'b0;
  bit     depositing   = 1'b0;
  int     x_pending    = 0;
  int     x_resets     = 0;
  int     x_covered    = 0;
  int     x_deposits   = 0;
  longint x_samples    = 0;
  int     x_violations = 0;

  task automatic x_fail(input string what);
    x_violations++;
    if (x_violations <= REPORT_LIMIT) begin
      $display("FAIL X %s at %.3f ns, %0d core resets since the last record", what, $realtime, x_pending);
    end
  endtask

  always @(negedge dut.core_rst_sync_n) begin
    if (checking) begin
      x_open = 1'b1;
      depositing = 1'b1;
      x_pending++;
      x_resets++;
      #(DEPOSIT_DELAY);
      deposit_dead();
      @(posedge core_clk);
      #(DEPOSIT_DELAY);
      deposit_dead();
      x_deposits += 2;
      depositing = 1'b0;
    end
  end

  // SRAM inputs, sampled at the edge that the macro sees
`define X_SRAM(NAME, ENABLE, INPUTS) \
  always @(posedge core_clk) begin \
    if (x_open) begin \
      x_samples++; \
      if (`UNKNOWN(ENABLE)) x_fail({NAME, " enable unknown"}); \
      else if (ENABLE && `UNKNOWN(INPUTS)) x_fail({NAME, " input unknown while enabled"}); \
    end \
  end

  `X_SRAM("u_ks0", dut.u_ks0.enable, ({dut.u_ks0.write, dut.u_ks0.addr, dut.u_ks0.wdata}))
  `X_SRAM("u_ks1", dut.u_ks1.enable, ({dut.u_ks1.write, dut.u_ks1.addr, dut.u_ks1.wdata}))
  `X_SRAM("u_ctx", dut.u_ctx.enable, ({dut.u_ctx.write, dut.u_ctx.addr, dut.u_ctx.wdata, dut.u_ctx.wmask}))
  `X_SRAM("u_cir0 write", dut.u_cir0.write_enable, ({dut.u_cir0.write_addr, dut.u_cir0.wdata}))
  `X_SRAM("u_cir1 write", dut.u_cir1.write_enable, ({dut.u_cir1.write_addr, dut.u_cir1.wdata}))
  `X_SRAM("u_cir2 write", dut.u_cir2.write_enable, ({dut.u_cir2.write_addr, dut.u_cir2.wdata}))
  `X_SRAM("u_cir3 write", dut.u_cir3.write_enable, ({dut.u_cir3.write_addr, dut.u_cir3.wdata}))
  `X_SRAM("u_cir0 read", dut.u_cir0.read_enable, (dut.u_cir0.read_addr))
  `X_SRAM("u_cir1 read", dut.u_cir1.read_enable, (dut.u_cir1.read_addr))
  `X_SRAM("u_cir2 read", dut.u_cir2.read_enable, (dut.u_cir2.read_addr))
  `X_SRAM("u_cir3 read", dut.u_cir3.read_enable, (dut.u_cir3.read_addr))

  // Core ports. The window closes at the first record taken after the
  // deposits, once its data has been checked.
  always @(posedge core_clk) begin
    if (x_open) begin
      x_samples++;
      if (`UNKNOWN(ks_ready)) x_fail("ks_ready unknown");
      if (`UNKNOWN(res_valid)) x_fail("res_valid unknown");
      else if (res_valid && `UNKNOWN(res_data)) x_fail("res_data unknown while res_valid");
      if (!depositing && res_valid === 1'b1 && res_ready === 1'b1) begin
        x_covered += x_pending;
        x_pending = 0;
        x_open = 1'b0;
      end
    end
  end

  // host port
  always @(posedge host_clk) begin
    if (x_open) begin
      x_samples++;
      if (`UNKNOWN(host_ack)) x_fail("host_ack unknown");
      else if (host_ack && `UNKNOWN(host_rdata)) x_fail("host_rdata unknown while host_ack");
    end
  end

  // Crossing sources are sampled by the other clock at any phase, so each is
  // checked whenever it changes.
`define X_CROSSING_AS(NAME, PATH) \
  always @(PATH) begin \
    if (x_open && `UNKNOWN(PATH)) x_fail({NAME, " unknown"}); \
  end

`define X_CROSSING(PATH) `X_CROSSING_AS(`"PATH`", PATH)

  `X_CROSSING(dut.u_fifo.wr_gray_q)
  `X_CROSSING(dut.u_fifo.overflow_gray_q)
  `X_CROSSING(dut.u_fifo.rd_gray_q)
  `X_CROSSING(dut.u_host.req_level_q)
  `X_CROSSING(dut.u_host.ack_level_q)
  `X_CROSSING(dut.u_host.held_we_q)
  `X_CROSSING(dut.u_host.held_addr_q)
  `X_CROSSING(dut.u_host.held_wdata_q)
  `X_CROSSING(dut.u_host.response_rdata)
  `X_CROSSING(dut.u_ingress.held_time_q)
  for (genvar e = 0; e < 16; e++) begin : g_beat_word_x
    `X_CROSSING_AS($sformatf("dut.u_fifo.g_entry[%0d].word_q", e), dut.u_fifo.g_entry[e].word_q)
  end

  // SRAM contents
  // The macro models start with every word unknown, where silicon holds some
  // value, and a host read of a word never written would return X. Each word
  // is filled with a random value first.
  initial begin
    for (int a = 0; a < 256; a++) begin
      dut.u_ks0.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom, $urandom};
      dut.u_ks1.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom, $urandom};
      dut.u_cir0.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
      dut.u_cir1.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
      dut.u_cir2.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
      dut.u_cir3.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
    end
    for (int a = 0; a < 64; a++) begin
      dut.u_ctx.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom, $urandom};
    end
  end

  // ---------------------------------------------------------------------------
  // Sample bus, keystream and result ports
  // ---------------------------------------------------------------------------

  localparam int SLOT_SPACING = 2072;

  int beats_since_strobe = SLOT_SPACING;

  // Strobes keep the slot spacing, and one follows as soon as the window waits
  // for it, so that slots run back to back.
  always @(posedge smp_clk) begin
    logic strobe;
    strobe = beats_since_strobe >= SLOT_SPACING
             && (dut.u_window.mode_q == 2'd1 || beats_since_strobe >= 2 * SLOT_SPACING);
    beats_since_strobe = strobe ? 1 : beats_since_strobe + 1;
    smp_slot <= strobe;
    smp_time <= {$urandom, $urandom};
    smp_data <= {$urandom, $urandom, $urandom};
  end

  // Words are written in address order, so that every responder's keystream
  // is in the memory once the first 512 have been taken.
  int ks_words = 0;

  always @(posedge core_clk) begin
    if (ks_valid && ks_ready === 1'b1) ks_words++;
    ks_valid  <= $urandom % 4 != 0;
    ks_addr   <= 9'(ks_words);
    ks_data   <= {$urandom, $urandom};
    res_ready <= $urandom % 3 != 0;
  end

  // ---------------------------------------------------------------------------
  // Host port
  // ---------------------------------------------------------------------------

  localparam int HOST_TIMEOUT = 400;

  int host_errors = 0;

  // An access is dropped when the host reset falls, and waits while the core
  // is in reset.
  task automatic host_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] rdata);
    int cycles;
    bit acked;
    rdata = '0;
    @(posedge host_clk);
    while (!host_rst_n) @(posedge host_clk);
    host_we    <= write;
    host_addr  <= address;
    host_wdata <= data;
    host_req   <= 1'b1;
    cycles = 0;
    acked = 1'b0;
    while (!acked) begin
      @(posedge host_clk);
      if (!host_rst_n) begin
        host_req <= 1'b0;
        return;
      end
      acked = host_ack === 1'b1;
      cycles++;
      if (!acked && cycles > HOST_TIMEOUT) begin
        $display("FAIL host_ack missing %0d host_clk cycles after host_req, address %03h", cycles, address);
        host_errors++;
        host_req <= 1'b0;
        return;
      end
    end
    rdata = host_rdata;
    host_req <= 1'b0;
    do @(posedge host_clk);
    while (host_ack === 1'b1 && host_rst_n);
  endtask

  task automatic host_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    host_access(1'b1, address, data, unused);
  endtask

  // Each round of two slots sets up its contexts, arms, then mixes register,
  // context and CIR accesses until CTRL.ARM reads 0. A core reset ends the
  // round early.
  task automatic host_program();
    logic [31:0] value;
    wait (ks_words >= 512);
    forever begin
      for (int c = 0; c < 2; c++) begin
        host_write(12'h100 + 12'(8 * c), $urandom);
        host_write(12'h101 + 12'(8 * c), $urandom % 256);
        host_write(12'h102 + 12'(8 * c), $urandom % 4096 - 2048);
        host_write(12'h104 + 12'(8 * c), {4'd0, 4'($urandom), 2'd0, 6'($urandom), 16'(40 + $urandom % 120)});
        host_write(12'h106 + 12'(8 * c), $urandom);
      end
      host_write(12'h001, 32'd1);
      host_write(12'h000, 32'd1);
      do begin
        case ($urandom % 7)
          0: host_access(1'b0, 12'h100 + 12'($urandom % 128), '0, value);
          1: host_access(1'b0, 12'h400 + 12'($urandom % 1024), '0, value);
          2: host_access(1'b0, 12'($urandom % 8), '0, value);
          3: host_write(12'h002, 32'hF);
          4: host_write(12'h100 + 12'($urandom % 128), $urandom);
          5: host_write(12'h400 + 12'($urandom % 1024), $urandom);
          default: host_write(12'h006, 32'd0);
        endcase
        host_access(1'b0, 12'h000, '0, value);
      end while (value[0] !== 1'b0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset events
  // ---------------------------------------------------------------------------

  localparam int CORE_RESET = 1;
  localparam int SMP_RESET  = 2;
  localparam int HOST_RESET = 4;
  localparam int ALL_RESETS = 7;

  // ON_PULSE takes the number of a pulse, every other trigger a count of
  // edges of its clock to wait after it.
  typedef enum int {
    ON_LOAD,
    ON_PULSE,
    ON_SWAP,
    ON_STROBE,
    ON_HOST,
    ON_CIR_READ,
    ON_CTX_WRITE,
    ON_ARM,
    ON_WRITE_BACK,
    ON_RECORD,
    ON_CIR_ISSUE,
    ON_TAKE,
    ON_ARM_TAKE,
    ON_STALL
  } trigger_t;

  // offsets after the domain's rising edge, as a fraction of its period
  function automatic real phase_of(input int index);
    case (index % 8)
      0: return 0.06;
      1: return 0.18;
      2: return 0.31;
      3: return 0.43;
      4: return 0.57;
      5: return 0.69;
      6: return 0.82;
      default: return 0.94;
    endcase
  endfunction

  localparam real TRIGGER_TIMEOUT = 200000.0;

  int resets [8];
  int reset_total    = 0;
  int trigger_errors = 0;
  bit stalled        = 1'b0;

  function automatic string mask_name(input int mask);
    case (mask)
      CORE_RESET: return "core_rst_n";
      SMP_RESET: return "smp_rst_n";
      HOST_RESET: return "host_rst_n";
      default: return "all resets";
    endcase
  endfunction

  function automatic int trigger_clock(input trigger_t trigger);
    case (trigger)
      ON_STROBE, ON_STALL: return SMP;
      ON_HOST, ON_CIR_READ, ON_CTX_WRITE, ON_ARM: return HOST;
      default: return CORE;
    endcase
  endfunction

  // The sample FIFO never fills at the datasheet's strobe spacing, so the
  // stall holds the window's consume low until the FIFO drops beats.
  task automatic wait_trigger(input trigger_t trigger, input int argument, output bit found);
    realtime start;
    int      clock;
    start = $realtime;
    clock = trigger_clock(trigger);
    found = 1'b0;
    if (trigger == ON_STALL) begin
      @(posedge core_clk);
      force dut.u_window.consume = 1'b0;
      stalled = 1'b1;
    end
    while (!found && $realtime - start < TRIGGER_TIMEOUT) begin
      wait_edge(clock);
      case (trigger)
        ON_LOAD: found = core_rst_n && ks_valid && ks_ready === 1'b1;
        ON_PULSE: found = dut.u_window.pulse && dut.u_window.pulse_index == 11'(argument);
        ON_SWAP: found = dut.u_window.last_pulse;
        ON_STROBE: found = smp_rst_n && smp_slot;
        ON_HOST: found = host_req && host_ack !== 1'b1;
        ON_CIR_READ: found = host_req && host_ack !== 1'b1 && !host_we && host_addr[11:10] == 2'b01;
        ON_CTX_WRITE: found = host_req && host_ack !== 1'b1 && host_we && host_addr[11:7] == 5'b00010;
        ON_ARM: found = host_req && host_ack !== 1'b1 && host_we && host_addr == 12'h000 && host_wdata[0];
        ON_WRITE_BACK: found = dut.u_regs.wb_req && !dut.u_regs.prefetch_req;
        ON_RECORD: found = dut.u_timestamp.time_step_q;
        ON_CIR_ISSUE: found = dut.u_regs.new_request && dut.u_regs.cir_space && !dut.u_regs.request_write;
        ON_TAKE: found = dut.u_host.u_req_sync.stage1_q && !dut.u_host.u_req_sync.stage2_q;
        ON_ARM_TAKE: found = dut.u_host.take && dut.u_host.held_addr_q == 12'h000 && dut.u_host.held_we_q
                             && dut.u_host.held_wdata_q[0];
        default: found = dut.u_fifo.full;
      endcase
    end
    if (found && trigger != ON_PULSE) repeat (argument) wait_edge(clock);
  endtask

  // The reset falls at the next phase of its list after a rising edge of its
  // own clock, core_clk for all three together, and is held for at least the
  // minimum length.
  task automatic reset_event(input int mask, input trigger_t trigger, input int argument);
    int  domain;
    bit  found;
    real phase;
    real hold;
    domain = mask == SMP_RESET ? SMP : mask == HOST_RESET ? HOST : CORE;
    wait_trigger(trigger, argument, found);
    if (!found) begin
      $display("FAIL trigger %s %0d for %s not seen within %.0f ns", trigger.name(), argument,
               mask_name(mask), TRIGGER_TIMEOUT);
      trigger_errors++;
      return;
    end
    if (trigger_clock(trigger) != domain) wait_edge(domain);
    phase = phase_of(resets[mask]);
    #(phase * period_of(domain));
    if (mask[0]) core_rst_n = 1'b0;
    if (mask[1]) smp_rst_n = 1'b0;
    if (mask[2]) host_rst_n = 1'b0;
    for (int r = 0; r < 3; r++) begin
      if (mask[r]) fall_time[r] = $realtime;
    end
    $display("asserted %s at %.3f ns, %.2f of a %s cycle after its edge, on %s %0d",
             mask_name(mask), $realtime, phase, clock_name(domain), trigger.name(), argument);
    resets[mask]++;
    reset_total++;

    hold = 64.1 + 2.3 * (reset_total % 6);
    #(hold);
    if (mask[0]) core_rst_n = 1'b1;
    if (mask[1]) smp_rst_n = 1'b1;
    if (mask[2]) host_rst_n = 1'b1;
    for (int r = 0; r < 3; r++) begin
      if (mask[r]) rise_time[r] = $realtime;
    end

    if (stalled) begin
      #(TAIL);
      @(posedge core_clk);
      release dut.u_window.consume;
      stalled = 1'b0;
    end
    #(300.0);
  endtask

  // ---------------------------------------------------------------------------
  // Summary
  // ---------------------------------------------------------------------------

  task automatic summary();
    int failed_signals;
    int idle_signals;
    failed_signals = 0;
    idle_signals = 0;
    $display("reset check: %0d signals (%0d bits), %0d resets (core %0d, smp %0d, host %0d, all %0d), %0d changes checked, %0d violations",
             names.size(), bits, reset_total, resets[CORE_RESET], resets[SMP_RESET], resets[HOST_RESET],
             resets[ALL_RESETS], checked, violations);
    for (int id = 0; id < names.size(); id++) begin
      if (flagged[id] != 0) begin
        $display("FAIL %s changed away from a rising edge of %s %0d times, first at %.3f ns with%s",
                 names[id], clock_name(clock_of[id]), flagged[id], first_time[id], first_note[id]);
        failed_signals++;
      end else if (seen[id] == 0) begin
        $display("FAIL %s never changed inside a reset window", names[id]);
        idle_signals++;
      end
    end
    $display("x check: %0d registers, %0d deposits at %0d core resets, %0d followed by a checked record, %0d samples, %0d violations",
             DEAD_REGISTERS, x_deposits, x_resets, x_covered, x_samples, x_violations);
    if (names.size() == 0 || checked == 0 || violations != 0 || idle_signals != 0 || trigger_errors != 0 || host_errors != 0
        || x_resets == 0 || x_covered != x_resets || x_samples == 0 || x_violations != 0) begin
      $display("reset check: FAIL, %0d signals changed away from an edge, %0d never changed, %0d triggers missed, %0d host accesses lost, %0d X violations, %0d of %0d core resets without a record",
               failed_signals, idle_signals, trigger_errors, host_errors, x_violations, x_resets - x_covered, x_resets);
    end else begin
      $display("reset check: PASS");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  localparam real WATCHDOG = 3.0e6;

  initial begin
    #100.0;
    core_rst_n = 1'b1;
    smp_rst_n  = 1'b1;
    host_rst_n = 1'b1;
    #200.0;
    checking = 1'b1;
    fork
      host_program();
    join_none

    // keystream loading and the first set-up
    reset_event(CORE_RESET, ON_LOAD, 0);
    reset_event(SMP_RESET, ON_LOAD, 0);
    reset_event(HOST_RESET, ON_LOAD, 0);
    reset_event(ALL_RESETS, ON_LOAD, 0);
    reset_event(CORE_RESET, ON_LOAD, 0);
    reset_event(SMP_RESET, ON_STALL, 2);
    reset_event(CORE_RESET, ON_LOAD, 0);
    reset_event(HOST_RESET, ON_HOST, 0);
    reset_event(CORE_RESET, ON_LOAD, 0);
    reset_event(HOST_RESET, ON_CTX_WRITE, 3);
    reset_event(SMP_RESET, ON_CTX_WRITE, 3);
    reset_event(CORE_RESET, ON_CTX_WRITE, 1);
    reset_event(HOST_RESET, ON_ARM, 0);
    reset_event(SMP_RESET, ON_ARM, 3);
    reset_event(HOST_RESET, ON_ARM, 3);

    // rounds
    reset_event(SMP_RESET, ON_STROBE, 0);
    reset_event(SMP_RESET, ON_STROBE, 1);
    reset_event(HOST_RESET, ON_PULSE, 100);
    reset_event(HOST_RESET, ON_CIR_READ, 2);
    reset_event(SMP_RESET, ON_CIR_READ, 3);
    reset_event(HOST_RESET, ON_PULSE, 1982);
    reset_event(HOST_RESET, ON_PULSE, 2040);
    reset_event(HOST_RESET, ON_PULSE, 2040);
    reset_event(HOST_RESET, ON_PULSE, 2040);
    reset_event(HOST_RESET, ON_SWAP, 0);
    reset_event(SMP_RESET, ON_STROBE, 4);
    reset_event(SMP_RESET, ON_PULSE, 1982);
    reset_event(SMP_RESET, ON_SWAP, 0);
    reset_event(HOST_RESET, ON_CIR_READ, 5);
    reset_event(HOST_RESET, ON_SWAP, 6);
    reset_event(SMP_RESET, ON_SWAP, 8);
    reset_event(HOST_RESET, ON_SWAP, 18);
    reset_event(SMP_RESET, ON_SWAP, 18);
    reset_event(HOST_RESET, ON_SWAP, 22);
    reset_event(SMP_RESET, ON_PULSE, 2046);
    reset_event(HOST_RESET, ON_HOST, 2);
    reset_event(SMP_RESET, ON_PULSE, 500);
    reset_event(HOST_RESET, ON_HOST, 5);

    // core resets in a round, each of which ends it
    reset_event(CORE_RESET, ON_ARM, 3);
    reset_event(CORE_RESET, ON_STROBE, 3);
    reset_event(CORE_RESET, ON_PULSE, 700);
    reset_event(CORE_RESET, ON_PULSE, 1982);
    reset_event(CORE_RESET, ON_PULSE, 2046);
    reset_event(CORE_RESET, ON_SWAP, 2);
    reset_event(CORE_RESET, ON_SWAP, 8);
    reset_event(CORE_RESET, ON_SWAP, 20);
    reset_event(CORE_RESET, ON_WRITE_BACK, 0);
    reset_event(CORE_RESET, ON_TAKE, 0);
    reset_event(CORE_RESET, ON_CIR_ISSUE, 0);
    reset_event(CORE_RESET, ON_ARM_TAKE, 0);
    reset_event(CORE_RESET, ON_PULSE, 127);
    reset_event(CORE_RESET, ON_PULSE, 1984);
    reset_event(CORE_RESET, ON_PULSE, 1985);
    reset_event(CORE_RESET, ON_SWAP, 0);
    reset_event(CORE_RESET, ON_SWAP, 1);
    reset_event(CORE_RESET, ON_RECORD, 0);
    reset_event(CORE_RESET, ON_CIR_READ, 4);
    reset_event(ALL_RESETS, ON_PULSE, 300);
    reset_event(ALL_RESETS, ON_PULSE, 2046);
    reset_event(ALL_RESETS, ON_SWAP, 10);
    reset_event(SMP_RESET, ON_STALL, 5);

    // a record after the last core reset closes its X window
    begin
      realtime start;
      start = $realtime;
      while (x_open && $realtime - start < TRIGGER_TIMEOUT) @(posedge core_clk);
    end

    checking = 1'b0;
    summary();
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("reset check: FAIL, watchdog at %.0f ns", WATCHDOG);
    $finish;
  end

endmodule
