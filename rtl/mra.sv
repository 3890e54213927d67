// ----------------------------------------------------------------------------
// mra.sv: multi-responder ranging accumulator top level
// ----------------------------------------------------------------------------
module mra #(
  parameter int TAPS = 48
) (
  input  logic        core_clk,
  input  logic        smp_clk,
  input  logic        host_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        smp_rst_n,
  input  logic        host_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [79:0] smp_data,
  input  logic        smp_slot,
  input  logic [39:0] smp_time,
  input  logic        ks_valid,
  output logic        ks_ready,
  input  logic [8:0]  ks_addr,
  input  logic [63:0] ks_data,
  input  logic        host_req,
  output logic        host_ack,
  input  logic        host_we,
  input  logic [11:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data
);

  localparam int GROUPS = (TAPS + 7) / 8;

  // chains are inserted by the back end
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Clock roots
  // ---------------------------------------------------------------------------

  logic core_root_clk;
  logic smp_root_clk;
  logic host_root_clk;

  mra_clock_mux u_core_clk_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .root_clk  (core_root_clk)
  );

  mra_clock_mux u_smp_clk_mux (
    .func_clk  (smp_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .root_clk  (smp_root_clk)
  );

  mra_clock_mux u_host_clk_mux (
    .func_clk  (host_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .root_clk  (host_root_clk)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic smp_rst_sync_n;
  logic host_rst_sync_n;
  logic smp_rst_core_n;
  logic host_rst_core_n;
  logic core_rst_smp_n;
  logic core_rst_host_n;

  mra_reset_sync u_core_rst_sync (
    .clk       (core_root_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  mra_reset_sync u_smp_rst_sync (
    .clk       (smp_root_clk),
    .rst_in_n  (smp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_sync_n)
  );

  mra_reset_sync u_host_rst_sync (
    .clk       (host_root_clk),
    .rst_in_n  (host_rst_n),
    .test_mode (test_mode),
    .rst_out_n (host_rst_sync_n)
  );

  // Another domain's reset reaches the crossing logic as a synchronous clear.
  // These chains follow their pin and take no reset of their own.
  mra_sync u_smp_rst_core_sync (
    .clk   (core_root_clk),
    .rst_n (1'b1),
    .d     (smp_rst_n),
    .q     (smp_rst_core_n)
  );

  mra_sync u_host_rst_core_sync (
    .clk   (core_root_clk),
    .rst_n (1'b1),
    .d     (host_rst_n),
    .q     (host_rst_core_n)
  );

  mra_sync u_core_rst_smp_sync (
    .clk   (smp_root_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_smp_n)
  );

  mra_sync u_core_rst_host_sync (
    .clk   (host_root_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_host_n)
  );

  // ---------------------------------------------------------------------------
  // Sample ingress and FIFO
  // ---------------------------------------------------------------------------

  logic        beat_valid;
  logic [80:0] beat;
  logic [39:0] held_slot_time;
  logic        fifo_valid;
  logic [80:0] fifo_beat;
  logic        fifo_consume;
  logic        fifo_overflow;

  mra_ingress u_ingress (
    .clk            (smp_root_clk),
    .rst_n          (smp_rst_sync_n),
    .core_in_reset  (~core_rst_smp_n),
    .smp_data       (smp_data),
    .smp_slot       (smp_slot),
    .smp_time       (smp_time),
    .beat_valid     (beat_valid),
    .beat           (beat),
    .held_slot_time (held_slot_time)
  );

  mra_sample_fifo u_fifo (
    .wr_clk         (smp_root_clk),
    .wr_clear       (~core_rst_smp_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat           (beat),
    .rd_clk         (core_root_clk),
    .rd_rst_n       (core_rst_sync_n),
    .rd_flush       (~smp_rst_core_n),
    .consume        (fifo_consume),
    .rd_valid       (fifo_valid),
    .rd_beat        (fifo_beat),
    .overflow_event (fifo_overflow)
  );

  // ---------------------------------------------------------------------------
  // Pulse path
  // ---------------------------------------------------------------------------

  logic                 pulse;
  logic                 last_pulse;
  logic [10:0]          pulse_index;
  logic                 slot_active;
  logic [39:0]          slot_time;
  logic [TAPS-1:0][4:0] window_i;
  logic [TAPS-1:0][4:0] window_q;
  logic                 strobe_error;
  logic                 slot_abort;
  logic                 stall;
  logic [GROUPS-1:0]    sign;
  logic [GROUPS-1:0]    load;
  logic                 sign_valid;
  logic                 ks_primed;
  logic                 round_start;
  logic                 round_busy_next;
  logic [3:0]           round_last;
  logic                 round_done;
  logic                 act_valid;
  logic [39:0]          act_offset;
  logic [31:0]          act_drift;
  logic [15:0]          act_threshold;
  logic [5:0]           act_window;
  logic [3:0]           act_resp;
  logic [3:0]           act_context;
  logic                 nx_valid;
  logic [3:0]           nx_resp;
  logic                 more_slots;
  logic                 swap_busy;
  logic                 slot_ready;

  assign slot_ready = act_valid & ks_primed;

  mra_window #(
    .TAPS (TAPS)
  ) u_window (
    .clk            (core_root_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .abort          (~smp_rst_core_n),
    .round_start    (round_start),
    .more_slots     (more_slots),
    .ready          (slot_ready),
    .window_offset  (act_window),
    .swap_busy      (swap_busy),
    .sign_valid     (sign_valid),
    .beat_valid     (fifo_valid),
    .beat           (fifo_beat),
    .held_slot_time (held_slot_time),
    .consume        (fifo_consume),
    .pulse          (pulse),
    .last_pulse     (last_pulse),
    .pulse_index    (pulse_index),
    .slot_active    (slot_active),
    .slot_time      (slot_time),
    .window_i       (window_i),
    .window_q       (window_q),
    .strobe_error   (strobe_error),
    .slot_abort     (slot_abort),
    .stall          (stall)
  );

  logic             flush_enable;
  logic [3:0]       flush_group;
  logic [3:0]       flush_context;
  logic             flush_valid;
  logic [3:0]       flush_group_out;
  logic [3:0][31:0] flush_data;
  logic             cir_write;
  logic [7:0]       cir_write_addr;
  logic [3:0][31:0] cir_wdata;

  mra_correlator #(
    .TAPS (TAPS)
  ) u_corr (
    .clk             (core_root_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .pulse           (pulse),
    .sign            (sign),
    .load            (load),
    .window_i        (window_i),
    .window_q        (window_q),
    .flush_enable    (flush_enable),
    .flush_group     (flush_group),
    .flush_context   (flush_context),
    .flush_valid     (flush_valid),
    .flush_group_out (flush_group_out),
    .flush_data      (flush_data),
    .cir_enable      (cir_write),
    .cir_addr        (cir_write_addr),
    .cir_wdata       (cir_wdata)
  );

  // ---------------------------------------------------------------------------
  // Keystream
  // ---------------------------------------------------------------------------

  logic [1:0]  ks_mem_enable;
  logic        ks_mem_write;
  logic [7:0]  ks_mem_addr;
  logic [63:0] ks_mem_wdata;
  logic [63:0] ks_mem_rdata0;
  logic [63:0] ks_mem_rdata1;

  mra_keystream #(
    .TAPS (TAPS)
  ) u_keystream (
    .clk             (core_root_clk),
    .rst_n           (core_rst_sync_n),
    .ks_valid        (ks_valid),
    .ks_ready        (ks_ready),
    .ks_addr         (ks_addr),
    .ks_data         (ks_data),
    .round_busy_next (round_busy_next),
    .mem_enable      (ks_mem_enable),
    .mem_write       (ks_mem_write),
    .mem_addr        (ks_mem_addr),
    .mem_wdata       (ks_mem_wdata),
    .mem_rdata0      (ks_mem_rdata0),
    .mem_rdata1      (ks_mem_rdata1),
    .restart         (slot_abort),
    .act_valid       (act_valid),
    .act_resp        (act_resp),
    .nx_valid        (nx_valid),
    .nx_resp         (nx_resp),
    .more_slots      (more_slots),
    .pulse           (pulse),
    .pulse_index     (pulse_index),
    .sign            (sign),
    .load            (load),
    .sign_valid      (sign_valid),
    .primed          (ks_primed)
  );

  mra_sram_ks u_ks0 (
    .clk       (core_root_clk),
    .test_mode (test_mode),
    .enable    (ks_mem_enable[0]),
    .write     (ks_mem_write),
    .addr      (ks_mem_addr),
    .wdata     (ks_mem_wdata),
    .rdata     (ks_mem_rdata0)
  );

  mra_sram_ks u_ks1 (
    .clk       (core_root_clk),
    .test_mode (test_mode),
    .enable    (ks_mem_enable[1]),
    .write     (ks_mem_write),
    .addr      (ks_mem_addr),
    .wdata     (ks_mem_wdata),
    .rdata     (ks_mem_rdata1)
  );

  // ---------------------------------------------------------------------------
  // Swap, timestamp and records
  // ---------------------------------------------------------------------------

  logic        prefetch_req;
  logic [5:0]  prefetch_addr;
  logic [39:0] ctx_data;
  logic        ts_load;
  logic        swap_done;
  logic [7:0]  swap_length;
  logic        wb_req;
  logic [5:0]  wb_addr;
  logic [63:0] wb_data;
  logic        wb_grant;
  logic        record_push;
  logic [63:0] record;
  logic        record_drop;

  mra_swap #(
    .TAPS (TAPS)
  ) u_swap (
    .clk           (core_root_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .round_start   (round_start),
    .round_last    (round_last),
    .last_pulse    (last_pulse),
    .pulse_word    (pulse_index[10:6]),
    .slot_active   (slot_active),
    .prefetch_req  (prefetch_req),
    .prefetch_addr (prefetch_addr),
    .ctx_data      (ctx_data),
    .act_valid     (act_valid),
    .act_offset    (act_offset),
    .act_drift     (act_drift),
    .act_threshold (act_threshold),
    .act_window    (act_window),
    .act_resp      (act_resp),
    .act_context   (act_context),
    .nx_valid      (nx_valid),
    .nx_resp       (nx_resp),
    .more_slots    (more_slots),
    .swap_busy     (swap_busy),
    .flush_enable  (flush_enable),
    .flush_group   (flush_group),
    .flush_context (flush_context),
    .ts_load       (ts_load),
    .swap_done     (swap_done),
    .swap_length   (swap_length)
  );

  mra_timestamp #(
    .TAPS (TAPS)
  ) u_timestamp (
    .clk           (core_root_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .load          (ts_load),
    .slot_time     (slot_time),
    .offset        (act_offset),
    .drift         (act_drift),
    .threshold     (act_threshold),
    .window_offset (act_window),
    .slot_context  (act_context),
    .last_slot     (~more_slots),
    .flush_valid   (flush_valid),
    .flush_group   (flush_group_out),
    .flush_data    (flush_data),
    .wb_req        (wb_req),
    .wb_addr       (wb_addr),
    .wb_data       (wb_data),
    .wb_grant      (wb_grant),
    .record_push   (record_push),
    .record        (record),
    .round_done    (round_done)
  );

  mra_result u_result (
    .clk       (core_root_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .push      (record_push),
    .record    (record),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .drop      (record_drop)
  );

  // ---------------------------------------------------------------------------
  // Host port and registers
  // ---------------------------------------------------------------------------

  logic        request_valid;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        response_done;
  logic [31:0] response_rdata;
  logic        ctx_enable;
  logic        ctx_write;
  logic [5:0]  ctx_addr;
  logic [63:0] ctx_wdata;
  logic [63:0] ctx_wmask;
  logic [63:0] ctx_rdata;
  logic        cir_read;
  logic [7:0]  cir_read_addr;
  logic [3:0][31:0] cir_rdata;

  mra_host_if u_host (
    .host_clk       (host_root_clk),
    .host_rst_n     (host_rst_sync_n),
    .core_in_reset  (~core_rst_host_n),
    .host_req       (host_req),
    .host_ack       (host_ack),
    .host_we        (host_we),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_rdata     (host_rdata),
    .core_clk       (core_root_clk),
    .core_rst_n     (core_rst_sync_n),
    .host_in_reset  (~host_rst_core_n),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .response_done  (response_done),
    .response_rdata (response_rdata)
  );

  mra_regs u_regs (
    .clk             (core_root_clk),
    .rst_n           (core_rst_sync_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .response_done   (response_done),
    .response_rdata  (response_rdata),
    .round_busy_next (round_busy_next),
    .round_start     (round_start),
    .round_last      (round_last),
    .round_done      (round_done),
    .slot            (act_context),
    .fifo_overflow   (fifo_overflow),
    .slot_abort      (slot_abort),
    .strobe_error    (strobe_error),
    .swap_done       (swap_done),
    .swap_length     (swap_length),
    .stall           (stall),
    .pulse           (pulse),
    .record_drop     (record_drop),
    .prefetch_req    (prefetch_req),
    .prefetch_addr   (prefetch_addr),
    .wb_req          (wb_req),
    .wb_addr         (wb_addr),
    .wb_data         (wb_data),
    .wb_grant        (wb_grant),
    .ctx_enable      (ctx_enable),
    .ctx_write       (ctx_write),
    .ctx_addr        (ctx_addr),
    .ctx_wdata       (ctx_wdata),
    .ctx_wmask       (ctx_wmask),
    .ctx_rdata       (ctx_rdata),
    .ctx_data        (ctx_data),
    .cir_read        (cir_read),
    .cir_read_addr   (cir_read_addr),
    .cir_rdata       (cir_rdata),
    .cir_write       (cir_write),
    .cir_write_addr  (cir_write_addr)
  );

  mra_sram_ctx u_ctx (
    .clk       (core_root_clk),
    .test_mode (test_mode),
    .enable    (ctx_enable),
    .write     (ctx_write),
    .addr      (ctx_addr),
    .wdata     (ctx_wdata),
    .wmask     (ctx_wmask),
    .rdata     (ctx_rdata)
  );

  // ---------------------------------------------------------------------------
  // CIR banks, bank = tap % 4
  // ---------------------------------------------------------------------------

  mra_sram_cir u_cir0 (
    .clk          (core_root_clk),
    .test_mode    (test_mode),
    .write_enable (cir_write),
    .write_addr   (cir_write_addr),
    .wdata        (cir_wdata[0]),
    .read_enable  (cir_read),
    .read_addr    (cir_read_addr),
    .rdata        (cir_rdata[0])
  );

  mra_sram_cir u_cir1 (
    .clk          (core_root_clk),
    .test_mode    (test_mode),
    .write_enable (cir_write),
    .write_addr   (cir_write_addr),
    .wdata        (cir_wdata[1]),
    .read_enable  (cir_read),
    .read_addr    (cir_read_addr),
    .rdata        (cir_rdata[1])
  );

  mra_sram_cir u_cir2 (
    .clk          (core_root_clk),
    .test_mode    (test_mode),
    .write_enable (cir_write),
    .write_addr   (cir_write_addr),
    .wdata        (cir_wdata[2]),
    .read_enable  (cir_read),
    .read_addr    (cir_read_addr),
    .rdata        (cir_rdata[2])
  );

  mra_sram_cir u_cir3 (
    .clk          (core_root_clk),
    .test_mode    (test_mode),
    .write_enable (cir_write),
    .write_addr   (cir_write_addr),
    .wdata        (cir_wdata[3]),
    .read_enable  (cir_read),
    .read_addr    (cir_read_addr),
    .rdata        (cir_rdata[3])
  );

endmodule
