// Segment bookkeeping and the release of diagonal and reserved blocks.
// We count the row records taken and the sums pushed in the current segment, and a diagonal
// block is let through only when the two are equal. The first row record after a diagonal
// block opens a new segment, and sums still on the stack then are discarded as leftover.
module sweep_walker (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       record_taken,
  input  logic       push_done,
  input  logic [8:0] stack_depth,
  input  logic       next_valid,
  input  logic [1:0] next_kind,
  input  logic       next_no_sum,
  input  logic       solver_idle,
  input  logic       solver_drained,
  output logic       take_request,
  output logic       take_zero,
  input  logic       take_grant,
  output logic       release_block,
  output logic       stack_clear,
  output logic       reserved_done,
  output logic       error_reserved,
  output logic       error_leftover
);

  logic [9:0] records;
  logic [9:0] pushes;
  logic       diagonal_seen;
  logic       new_segment;
  logic       is_diagonal;
  logic       reserved_drop;

  // segment counters
  assign new_segment = record_taken && diagonal_seen;
  assign stack_clear = new_segment && (stack_depth != 9'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      records <= 10'd0;
      pushes <= 10'd0;
      diagonal_seen <= 1'b0;
    end else begin
      if (new_segment) begin
        records <= 10'd1;
      end else if (record_taken) begin
        records <= records + 10'd1;
      end

      // a new segment never meets a push, since its diagonal block waited for every push
      if (new_segment) begin
        pushes <= 10'd0;
      end else if (push_done) begin
        pushes <= pushes + 10'd1;
      end

      if (new_segment) begin
        diagonal_seen <= 1'b0;
      end else if (take_grant) begin
        diagonal_seen <= 1'b1;
      end
    end
  end

  // block release
  assign is_diagonal = (next_kind == lomami_pkg::KIND_FORWARD) || (next_kind == lomami_pkg::KIND_BACKWARD);
  assign take_request = next_valid && is_diagonal && solver_idle && (records == pushes);
  assign take_zero = next_no_sum;

  // Reserved blocks wait for the solver to drain so that sts_diag_done stays in block order.
  assign reserved_drop = next_valid && !is_diagonal && solver_drained;
  assign release_block = take_grant || reserved_drop;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reserved_done <= 1'b0;
      error_reserved <= 1'b0;
      error_leftover <= 1'b0;
    end else begin
      reserved_done <= reserved_drop;
      error_reserved <= reserved_drop;
      error_leftover <= stack_clear;
    end
  end

endmodule
