// ----------------------------------------------------------------------------
// mra_sample_fifo.sv: asynchronous beat FIFO, smp_clk to core_clk
// ----------------------------------------------------------------------------
module mra_sample_fifo (
  input  logic        wr_clk,
  input  logic        wr_clear,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [80:0] beat,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_flush,
  input  logic        consume,
  output logic        rd_valid,
  output logic [80:0] rd_beat,
  output logic        overflow_event
);

  localparam int DEPTH = 16;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic [4:0]  wr_bin_q;
  logic [4:0]  wr_gray_q;
  logic [4:0]  wr_bin_next;
  logic [1:0]  overflow_gray_q;
  logic [4:0]  rd_gray_wr;
  logic        full;
  logic        write;
  logic        drop;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  logic [80:0] storage [DEPTH];
  logic [4:0]  rd_gray_q;

  mra_sync #(
    .WIDTH (5)
  ) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_gray_q),
    .q     (rd_gray_wr)
  );

  assign full = wr_gray_q == {~rd_gray_wr[4:3], rd_gray_wr[2:0]};
  assign write = beat_valid & ~full;
  assign drop = beat_valid & full;
  assign wr_bin_next = wr_bin_q + 5'd1;

  // The pointer and the drop counter are cleared only by the core's reset,
  // synchronously, so that no reset makes them jump by more than one Gray step
  // while the other side samples them.
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin_q <= 5'd0;
      wr_gray_q <= 5'd0;
      overflow_gray_q <= 2'd0;
    end else begin
      if (write) begin
        wr_bin_q <= wr_bin_next;
        wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
      end
      if (drop) begin
        overflow_gray_q <= {overflow_gray_q[0], ~overflow_gray_q[1]};
      end
    end
  end

  // storage, one clock gate per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_write[e] = write & (wr_bin_q[3:0] == 4'(e));

    mra_clock_gate u_entry_gate (
      .clk         (wr_clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [80:0] word_q;

    always_ff @(posedge entry_clk[e]) begin
      word_q <= beat;
    end

    assign storage[e] = word_q;
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic [4:0]  rd_bin_q;
  logic [4:0]  rd_bin_next;
  logic [4:0]  wr_gray_rd;
  logic [4:0]  wr_bin_rd;
  logic        rd_valid_q;
  logic [80:0] rd_beat_q;
  logic        empty;
  logic        pop;
  logic [1:0]  overflow_gray_rd;
  logic [1:0]  overflow_seen_q;

  mra_sync #(
    .WIDTH (5)
  ) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_rd)
  );

  mra_sync #(
    .WIDTH (2)
  ) u_overflow_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (overflow_gray_q),
    .q     (overflow_gray_rd)
  );

  assign empty = rd_gray_q == wr_gray_rd;
  assign pop = ~rd_flush & ~empty & (~rd_valid_q | consume);
  assign rd_bin_next = rd_bin_q + 5'd1;

  // Gray to binary
  assign wr_bin_rd[4] = wr_gray_rd[4];
  assign wr_bin_rd[3] = wr_bin_rd[4] ^ wr_gray_rd[3];
  assign wr_bin_rd[2] = wr_bin_rd[3] ^ wr_gray_rd[2];
  assign wr_bin_rd[1] = wr_bin_rd[2] ^ wr_gray_rd[1];
  assign wr_bin_rd[0] = wr_bin_rd[1] ^ wr_gray_rd[0];

  // A sample-domain reset empties the FIFO by moving the read pointer up to
  // the synchronized write pointer.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q <= 5'd0;
      rd_gray_q <= 5'd0;
      rd_valid_q <= 1'b0;
    end else if (rd_flush) begin
      rd_bin_q <= wr_bin_rd;
      rd_gray_q <= wr_gray_rd;
      rd_valid_q <= 1'b0;
    end else if (pop) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
      rd_valid_q <= 1'b1;
    end else if (consume) begin
      rd_valid_q <= 1'b0;
    end
  end

  // read register
  always_ff @(posedge rd_clk) begin
    if (pop) begin
      rd_beat_q <= storage[rd_bin_q[3:0]];
    end
  end

  // drop events
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overflow_seen_q <= 2'd0;
    end else begin
      overflow_seen_q <= overflow_gray_rd;
    end
  end

  assign overflow_event = overflow_seen_q != overflow_gray_rd;
  assign rd_valid = rd_valid_q;
  assign rd_beat = rd_beat_q;

endmodule
