// Lane partition: multiplies its off-diagonal blocks by x and keeps the row sums.
// Row beats wait in the row queue while the read of x(J), sent on each block's first
// beat, comes back. The issue step then moves one row (or half a row with two
// multipliers) per cycle into the multiply-reduce tree, whose row sums are accumulated
// per block row and sent to the sweep when the lane's last block of the row is done.
// The lane also holds one bank of x and b, served to the crossbar as a fixed pipeline.
module lomami_lane #(
  parameter int MULTS = lomami_pkg::MULTS
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [lomami_pkg::LANE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [lomami_pkg::LANE_CHAINS-1:0] scan_out,
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [127:0] blk_data,
  input  logic [9:0]   blk_row,
  input  logic [9:0]   blk_col,
  input  logic [1:0]   blk_pos,
  input  logic         blk_close,
  output logic         rq_valid,
  input  logic         rq_ready,
  output logic [1:0]   rq_bank,
  output logic [7:0]   rq_addr,
  input  logic         rs_valid,
  input  logic [127:0] rs_data,
  input  logic         bk_valid,
  input  logic         bk_write,
  input  logic         bk_sel,
  input  logic [7:0]   bk_addr,
  input  logic [127:0] bk_wdata,
  output logic         bk_rvalid,
  output logic [127:0] bk_rdata,
  output logic         ps_valid,
  input  logic         ps_ready,
  output logic [9:0]   ps_row,
  output logic [127:0] ps_data,
  output logic         sts_idle
);

  localparam int QUEUE_DEPTH = 16;
  localparam int X_DEPTH = 4;
  localparam int SUM_SLOTS = 5;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // row queue
  logic         accept;
  logic [1:0]   read_offset;
  logic [127:0] row_data;
  logic [2:0]   pop_count;
  logic [4:0]   queue_count;

  lane_row_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .blk_valid   (blk_valid),
    .blk_ready   (blk_ready),
    .blk_data    (blk_data),
    .accept      (accept),
    .read_offset (read_offset),
    .read_data   (row_data),
    .pop_count   (pop_count),
    .count       (queue_count)
  );

  // block row and close flag of each queued block, taken from its last beat
  logic       block_done;
  logic [9:0] block_row;
  logic       block_close;
  logic       block_filled;

  lane_small_fifo #(
    .WIDTH (11),
    .DEPTH (4)
  ) u_blocks (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .push       (accept && blk_pos == 2'd3),
    .push_data  ({blk_row, blk_close}),
    .pop        (block_done),
    .head       ({block_row, block_close}),
    .filled     (block_filled)
  );

  // x reads
  logic         x_filled;
  logic [127:0] x_head;
  logic         read_busy;

  lane_read_port #(
    .X_DEPTH (X_DEPTH)
  ) u_read (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .column_push (accept && blk_pos == 2'd0),
    .column      (blk_col),
    .rq_valid    (rq_valid),
    .rq_ready    (rq_ready),
    .rq_bank     (rq_bank),
    .rq_addr     (rq_addr),
    .rs_valid    (rs_valid),
    .rs_data     (rs_data),
    .x_filled    (x_filled),
    .x_head      (x_head),
    .x_pop       (block_done),
    .busy        (read_busy)
  );

  // issue step
  logic [1:0] issue_index;
  logic       issue_pass;
  logic       row_first;
  logic       last_row;
  logic       closing;
  logic       credit_available;
  logic       issue;

  assign read_offset = (MULTS == 2) ? issue_index : 2'd0;
  assign last_row = issue_index == 2'd3 && (MULTS == 4 || issue_pass);
  assign closing = last_row && block_close;

  // The last row of a block also needs its block's entry, which is queued with that
  // beat, and a closing block needs a place for its sums.
  assign issue = queue_count > {3'd0, read_offset} && x_filled
                 && (!last_row || (block_filled && (!block_close || credit_available)));

  assign block_done = issue && last_row;

  if (MULTS == 4) begin : g_pop_four
    assign pop_count = {2'd0, issue};
  end else begin : g_pop_two
    assign pop_count = block_done ? 3'd4 : 3'd0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_index <= 2'd0;
      issue_pass <= 1'b0;
      row_first <= 1'b1;
    end else if (issue) begin
      issue_index <= issue_index + 2'd1;
      if (issue_index == 2'd3 && MULTS == 2) begin
        issue_pass <= !issue_pass;
      end
      if (block_done) begin
        row_first <= block_close;
      end
    end
  end

  // multiply-reduce tree
  logic        sum_valid;
  logic [1:0]  sum_index;
  logic        next_valid;
  logic [1:0]  next_index;
  logic        next_first;
  logic        sum_close;
  logic [31:0] sum_value;
  logic        reduce_busy;

  lane_reduce #(
    .MULTS (MULTS)
  ) u_reduce (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .issue       (issue),
    .row_data    (row_data),
    .x_data      (x_head),
    .issue_pass  (issue_pass),
    .issue_index (issue_index),
    .issue_first (row_first),
    .issue_close (closing),
    .sum_valid   (sum_valid),
    .sum_index   (sum_index),
    .sum_close   (sum_close),
    .sum_value   (sum_value),
    .next_valid  (next_valid),
    .next_index  (next_index),
    .next_first  (next_first),
    .busy        (reduce_busy)
  );

  // accumulators and partial-sum port
  logic accumulate_busy;

  lane_accumulate #(
    .SUM_SLOTS (SUM_SLOTS)
  ) u_accumulate (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .reserve          (issue && closing),
    .reserve_row      (block_row),
    .credit_available (credit_available),
    .sum_valid        (sum_valid),
    .sum_index        (sum_index),
    .sum_close        (sum_close),
    .sum_value        (sum_value),
    .next_valid       (next_valid),
    .next_index       (next_index),
    .next_first       (next_first),
    .ps_valid         (ps_valid),
    .ps_ready         (ps_ready),
    .ps_row           (ps_row),
    .ps_data          (ps_data),
    .busy             (accumulate_busy)
  );

  // bank of x and b
  lane_bank u_bank (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .bk_valid   (bk_valid),
    .bk_write   (bk_write),
    .bk_sel     (bk_sel),
    .bk_addr    (bk_addr),
    .bk_wdata   (bk_wdata),
    .bk_rvalid  (bk_rvalid),
    .bk_rdata   (bk_rdata)
  );

  // idle monitor, busy while a block row is open
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sts_idle <= 1'b1;
    end else begin
      sts_idle <= queue_count == 5'd0 && !read_busy && !reduce_busy && !accumulate_busy && row_first;
    end
  end

endmodule
