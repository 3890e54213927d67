// ----------------------------------------------------------------------------
// mra_xcheck_tb.sv: four-state check of control outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module mra_xcheck_tb;

  // ---------------------------------------------------------------------------
  // Clocks and stimulus
  // ---------------------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        smp_clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        host_rst_n = 1'b0;
  logic [79:0] smp_data = '0;
  logic        smp_slot = 1'b0;
  logic [39:0] smp_time = '0;
  logic        ks_valid = 1'b0;
  logic [8:0]  ks_addr = '0;
  logic [63:0] ks_data = '0;
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [11:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        res_ready = 1'b0;
  logic        ks_ready;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        res_valid;
  logic [63:0] res_data;
  logic [7:0]  scan_out;

  always #3.756  core_clk = ~core_clk;
  always #4.0064 smp_clk = ~smp_clk;
  always #8.0128 host_clk = ~host_clk;

  mra dut (
    .core_clk   (core_clk),
    .smp_clk    (smp_clk),
    .host_clk   (host_clk),
    .scan_clk   (scan_clk),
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
  // Checks
  // ---------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  task automatic check_known(input string name, input logic [7:0] value, input int width);
    logic [7:0] mask;
    mask = (8'd1 << width) - 8'd1;
    if (^(value & mask) === 1'bx) begin
      $display("FAIL %s is unknown after reset: %b", name, value & mask);
      failed++;
    end else begin
      passed++;
    end
  endtask

  // The resets are held for twice their minimum length, released apart, and
  // the control outputs are sampled on every core_clk edge for 200 cycles.
  initial begin
    #128.2;
    host_rst_n = 1'b1;
    #7.0;
    smp_rst_n = 1'b1;
    #5.0;
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    repeat (200) begin
      @(posedge core_clk);
      #1.0;
      check_known("ks_ready", {7'd0, ks_ready}, 1);
      check_known("res_valid", {7'd0, res_valid}, 1);
      check_known("host_ack", {7'd0, host_ack}, 1);
      check_known("scan_out", scan_out, 8);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "control outputs unknown after reset");
    end
    $finish;
  end

endmodule
