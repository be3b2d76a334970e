// Sweep partition: cross-lane reduction, partial-sum stack, block walker and triangular update.
// Row records and lane sums are reduced and pushed, one block row per cycle. Diagonal blocks
// queue behind that, each waiting until every row record of its segment has been pushed, and
// are then popped and solved one at a time through requester 4.
module lomami_sweep (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [lomami_pkg::SWEEP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [lomami_pkg::SWEEP_CHAINS-1:0] scan_out,
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [127:0] blk_data,
  input  logic [9:0]   blk_row,
  input  logic [1:0]   blk_pos,
  input  logic [1:0]   blk_kind,
  input  logic         blk_no_sum,
  input  logic         rr_valid,
  output logic         rr_ready,
  input  logic [9:0]   rr_row,
  input  logic [3:0]   rr_mask,
  input  logic         ps0_valid,
  output logic         ps0_ready,
  input  logic [9:0]   ps0_row,
  input  logic [127:0] ps0_data,
  input  logic         ps1_valid,
  output logic         ps1_ready,
  input  logic [9:0]   ps1_row,
  input  logic [127:0] ps1_data,
  input  logic         ps2_valid,
  output logic         ps2_ready,
  input  logic [9:0]   ps2_row,
  input  logic [127:0] ps2_data,
  input  logic         ps3_valid,
  output logic         ps3_ready,
  input  logic [9:0]   ps3_row,
  input  logic [127:0] ps3_data,
  output logic         rq_valid,
  input  logic         rq_ready,
  output logic [1:0]   rq_bank,
  output logic [7:0]   rq_addr,
  output logic         rq_sel,
  output logic         rq_write,
  output logic [127:0] rq_wdata,
  input  logic         rs_valid,
  input  logic [127:0] rs_data,
  output logic         sts_diag_done,
  output logic         sts_idle,
  output logic [8:0]   sts_stack_depth,
  output logic         sts_err_overflow,
  output logic         sts_err_underflow,
  output logic         sts_err_reserved,
  output logic         sts_err_leftover,
  output logic [7:0]   sts_row_interval,
  input  logic         cfg_interval_clear
);

  logic                  record_taken;
  logic                  record_valid;
  logic [13:0]           record_head;
  logic                  record_pop;
  logic [3:0]            lane_in_valid;
  logic [3:0]            lane_in_ready;
  logic [3:0][137:0]     lane_in;
  logic [3:0]            lane_valid;
  logic [3:0][137:0]     lane_head;
  logic [3:0][9:0]       lane_row;
  logic [3:0][127:0]     lane_data;
  logic [3:0]            lane_pop;
  logic                  push_valid;
  logic [127:0]          push_data;
  logic                  reduce_busy;
  logic                  take_request;
  logic                  take_zero;
  logic                  take_grant;
  logic                  stack_clear;
  logic                  ram_enable;
  logic                  ram_write;
  logic [7:0]            ram_addr;
  logic [127:0]          ram_wdata;
  logic [127:0]          ram_rdata;
  logic                  sum_valid;
  logic [127:0]          sum_data;
  logic                  stack_busy;
  logic                  next_valid;
  logic [511:0]          next_data;
  logic [9:0]            next_row;
  logic [1:0]            next_kind;
  logic                  next_no_sum;
  logic                  release_block;
  logic                  block_busy;
  logic                  solver_idle;
  logic                  solver_drained;
  logic                  reserved_done;
  logic                  write_done;

  // scan is stitched after synthesis
  assign scan_out = '0;

  // row records
  // The walker counts a record one cycle after the port takes it, to keep rr_valid off the
  // stack pointer logic.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      record_taken <= 1'b0;
    end else begin
      record_taken <= rr_valid && rr_ready;
    end
  end

  // A record arrives when its row ends but fires only when the lanes' sums follow, 30 to
  // 35 cycles later. One-block rows end a row every beat, so the queue holds 32 records to
  // keep the stream moving.
  sweep_queue #(
    .WIDTH (14),
    .DEPTH (32),
    .GATED (1'b1)
  ) u_records (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (rr_valid),
    .in_ready   (rr_ready),
    .in_data    ({rr_mask, rr_row}),
    .head_valid (record_valid),
    .head_data  (record_head),
    .head_pop   (record_pop)
  );

  // lane sums
  assign lane_in_valid = {ps3_valid, ps2_valid, ps1_valid, ps0_valid};
  assign lane_in[0] = {ps0_row, ps0_data};
  assign lane_in[1] = {ps1_row, ps1_data};
  assign lane_in[2] = {ps2_row, ps2_data};
  assign lane_in[3] = {ps3_row, ps3_data};
  assign {ps3_ready, ps2_ready, ps1_ready, ps0_ready} = lane_in_ready;

  // A lane sends at most one sum per block, so two entries keep it at full rate.
  for (genvar k = 0; k < 4; k++) begin : g_lane
    sweep_queue #(
      .WIDTH (138),
      .DEPTH (2),
      .GATED (1'b1)
    ) u_sums (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .in_valid   (lane_in_valid[k]),
      .in_ready   (lane_in_ready[k]),
      .in_data    (lane_in[k]),
      .head_valid (lane_valid[k]),
      .head_data  (lane_head[k]),
      .head_pop   (lane_pop[k])
    );

    assign {lane_row[k], lane_data[k]} = lane_head[k];
  end

  // reduction
  sweep_reduce u_reduce (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_row   (record_head[9:0]),
    .record_mask  (record_head[13:10]),
    .record_pop   (record_pop),
    .lane_valid   (lane_valid),
    .lane_row     (lane_row),
    .lane_data    (lane_data),
    .lane_pop     (lane_pop),
    .sum_valid    (push_valid),
    .sum_data     (push_data),
    .busy         (reduce_busy)
  );

  // stack
  sweep_stack u_stack_control (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .take_request    (take_request),
    .take_zero       (take_zero),
    .take_grant      (take_grant),
    .clear           (stack_clear),
    .ram_enable      (ram_enable),
    .ram_write       (ram_write),
    .ram_addr        (ram_addr),
    .ram_wdata       (ram_wdata),
    .ram_rdata       (ram_rdata),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .depth           (sts_stack_depth),
    .error_overflow  (sts_err_overflow),
    .error_underflow (sts_err_underflow),
    .busy            (stack_busy)
  );

  sram_256x128 u_stack (
    .clk    (core_clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata)
  );

  // diagonal blocks
  sweep_block u_block (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .blk_valid     (blk_valid),
    .blk_ready     (blk_ready),
    .blk_data      (blk_data),
    .blk_row       (blk_row),
    .blk_pos       (blk_pos),
    .blk_kind      (blk_kind),
    .blk_no_sum    (blk_no_sum),
    .next_valid    (next_valid),
    .next_data     (next_data),
    .next_row      (next_row),
    .next_kind     (next_kind),
    .next_no_sum   (next_no_sum),
    .release_block (release_block),
    .busy          (block_busy)
  );

  sweep_walker u_walker (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .record_taken   (record_taken),
    .push_done      (push_valid),
    .stack_depth    (sts_stack_depth),
    .next_valid     (next_valid),
    .next_kind      (next_kind),
    .next_no_sum    (next_no_sum),
    .solver_idle    (solver_idle),
    .solver_drained (solver_drained),
    .take_request   (take_request),
    .take_zero      (take_zero),
    .take_grant     (take_grant),
    .release_block  (release_block),
    .stack_clear    (stack_clear),
    .reserved_done  (reserved_done),
    .error_reserved (sts_err_reserved),
    .error_leftover (sts_err_leftover)
  );

  // triangular update
  sweep_solve u_solve (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .block_take     (take_grant),
    .block_data     (next_data),
    .block_row      (next_row),
    .block_backward (next_kind == lomami_pkg::KIND_BACKWARD),
    .idle           (solver_idle),
    .drained        (solver_drained),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .rq_valid       (rq_valid),
    .rq_ready       (rq_ready),
    .rq_bank        (rq_bank),
    .rq_addr        (rq_addr),
    .rq_sel         (rq_sel),
    .rq_write       (rq_write),
    .rq_wdata       (rq_wdata),
    .rs_valid       (rs_valid),
    .rs_data        (rs_data),
    .write_done     (write_done),
    .interval_clear (cfg_interval_clear),
    .row_interval   (sts_row_interval)
  );

  // status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sts_diag_done <= 1'b0;
      sts_idle <= 1'b0;
    end else begin
      sts_diag_done <= write_done || reserved_done;
      // leftover sums may stay on the stack; LEFTOVER discards them at the next segment
      sts_idle <= !record_valid && (lane_valid == 4'h0) && !reduce_busy && !stack_busy && !block_busy && solver_drained;
    end
  end

endmodule
