// Stand-in for the sweep partition: takes diagonal blocks and row records,
// reports each block done, and issues what the smoke bench queues for
// requester 4
module lomami_sweep (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [lomami_pkg::SWEEP_CHAINS-1:0] scan_in,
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

  import tile_test_pkg::*;

  int       issued[16];
  int       issued_head;
  int       issued_tail;
  request_t next;

  assign scan_out = scan_in ^ {{(lomami_pkg::SWEEP_CHAINS-1){1'b0}}, scan_en};
  assign ps0_ready = 1'b1;
  assign ps1_ready = 1'b1;
  assign ps2_ready = 1'b1;
  assign ps3_ready = 1'b1;
  assign sts_idle = 1'b1;
  assign sts_stack_depth = 9'd0;
  assign sts_err_overflow = 1'b0;
  assign sts_err_underflow = 1'b0;
  assign sts_err_reserved = 1'b0;
  assign sts_err_leftover = 1'b0;

  assign sts_row_interval = 8'd0;

  // blocks and row records
  always_ff @(posedge core_clk) begin
    blk_ready <= core_rst_n;
    rr_ready <= core_rst_n;
    sts_diag_done <= 1'b0;
    if (core_rst_n && blk_valid && blk_ready) begin
      put_beat(4, '{blk_data, blk_row, 10'd0, blk_pos, blk_no_sum, blk_kind});
      sts_diag_done <= blk_pos == 2'd3;
    end
    if (core_rst_n && rr_valid && rr_ready) begin
      put_record('{rr_row, rr_mask});
    end
  end

  // requester 4
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rq_valid <= 1'b0;
      issued_head <= 0;
      issued_tail <= 0;
    end else begin
      if (rs_valid) begin
        put_answer(4, '{issued[issued_head % 16], cycle, rs_data});
        issued_head <= issued_head + 1;
      end
      if (!rq_valid || rq_ready) begin
        if (request_count(4) > 0) begin
          next = take_request(4);
          rq_valid <= 1'b1;
          rq_bank <= next.bank;
          rq_addr <= next.addr;
          rq_sel <= next.sel;
          rq_write <= next.write;
          rq_wdata <= next.wdata;
          issued[issued_tail % 16] <= cycle;
          issued_tail <= issued_tail + 1;
        end else begin
          rq_valid <= 1'b0;
        end
      end
    end
  end

endmodule
