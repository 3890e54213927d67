// ----------------------------------------------------------------------------
// mra_result.sv: record FIFO and result port
// ----------------------------------------------------------------------------
module mra_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] record,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        drop
);

  localparam int DEPTH = 4;

  logic [2:0]       count_q;
  logic [1:0]       wr_ptr_q;
  logic [1:0]       rd_ptr_q;
  logic             valid_q;
  logic             full;
  logic             write;
  logic             pop;
  logic [2:0]       count_next;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  logic [63:0]      entry [DEPTH];

  // a record that finds four waiting is dropped, even if one leaves this cycle
  assign full = count_q == 3'(DEPTH);
  assign write = push & ~full;
  assign drop = push & full;
  assign pop = valid_q & res_ready;

  always_comb begin
    count_next = count_q;
    if (write & ~pop) begin
      count_next = count_q + 3'd1;
    end else if (pop & ~write) begin
      count_next = count_q - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 3'd0;
      wr_ptr_q <= 2'd0;
      rd_ptr_q <= 2'd0;
      valid_q <= 1'b0;
    end else begin
      count_q <= count_next;
      valid_q <= count_next != 3'd0;
      if (write) begin
        wr_ptr_q <= wr_ptr_q + 2'd1;
      end
      if (pop) begin
        rd_ptr_q <= rd_ptr_q + 2'd1;
      end
    end
  end

  // entries, one clock gate each
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_write[e] = write & (wr_ptr_q == 2'(e));

    mra_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [63:0] record_q;

    always_ff @(posedge entry_clk[e]) begin
      record_q <= record;
    end

    assign entry[e] = record_q;
  end

  assign res_valid = valid_q;
  assign res_data = entry[rd_ptr_q];

endmodule
