// Matrix stream distribution. Each beat is registered once more in the middle
// column and then dealt: off-diagonal blocks to the lanes in turn, diagonal
// and reserved blocks to the sweep, each through its own staging. A lane's
// row 3 waits until we know whether it closes the lane's part of the row,
// which the next three beats at the head tell us. The off-diagonal blocks
// after a diagonal block wait for every diagonal block sent to finish, and at
// a pass boundary a vector command keeps the next pass waiting here.
module tile_distributor (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // from the south port registers
  input  logic                beat_valid,
  output logic                beat_ready,
  input  logic [536:0]        beat_data,

  // vector port and idle
  input  logic                vector_hold,
  input  logic                xbar_empty,
  output logic                at_boundary,
  output logic                solver_idle,
  output logic                diag_done,

  // lanes
  output logic [3:0]          lane_blk_valid,
  input  logic [3:0]          lane_blk_ready,
  output logic [3:0][127:0]   lane_blk_data,
  output logic [3:0][9:0]     lane_blk_row,
  output logic [3:0][9:0]     lane_blk_col,
  output logic [3:0][1:0]     lane_blk_pos,
  output logic [3:0]          lane_blk_close,
  input  logic [3:0]          lane_sts_idle,

  // sweep
  output logic                sweep_blk_valid,
  input  logic                sweep_blk_ready,
  output logic [127:0]        sweep_blk_data,
  output logic [9:0]          sweep_blk_row,
  output logic [1:0]          sweep_blk_pos,
  output logic [1:0]          sweep_blk_kind,
  output logic                sweep_blk_no_sum,
  output logic                rr_valid,
  input  logic                rr_ready,
  output logic [9:0]          rr_row,
  output logic [3:0]          rr_mask,
  input  logic                sweep_sts_diag_done,
  input  logic                sweep_sts_idle
);

  localparam int QUIET_CYCLES = 3;

  logic         head_valid;
  logic [536:0] head;
  logic [511:0] head_block;
  logic [1:0]   head_kind;
  logic         head_row_end;
  logic         head_pass_end;
  logic         head_no_sum;
  logic [9:0]   head_row;
  logic [9:0]   head_col;
  logic         head_offdiag;
  logic         head_diagonal;

  logic [1:0]   deal_lane;
  logic [3:0]   row_mask;
  logic [9:0]   diag_outstanding;
  logic         diag_sent;
  logic         hold;
  logic         row_closes;
  logic [3:0]   lane_free;
  logic [3:0]   lane_busy;
  logic [3:0]   lane_load;
  logic [3:0]   next_is_mine;
  logic [3:0]   resolve_known;
  logic         rr_free;
  logic         sweep_free;
  logic         sweep_busy;
  logic         send_offdiag;
  logic         send_diag;
  logic         dispatch;
  logic [3:0]   lane_bit;

  logic         lanes_idle;
  logic         sweep_idle;
  logic         quiet_now;
  logic [1:0]   quiet_count;

  // second stream register
  tile_skid #(
    .WIDTH (537)
  ) u_stream_skid (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   (beat_data),
    .out_valid (head_valid),
    .out_ready (dispatch),
    .out_data  (head)
  );

  assign head_block = head[511:0];
  assign head_col = head[521:512];
  assign head_row = head[531:522];
  assign head_no_sum = head[532];
  assign head_pass_end = head[533];
  assign head_row_end = head[534];
  assign head_kind = head[536:535];
  assign head_offdiag = head_kind == lomami_pkg::KIND_OFFDIAG;

  // dispatch decision
  assign hold = at_boundary & vector_hold;
  assign rr_free = ~rr_valid | rr_ready;
  assign lane_bit = 4'b0001 << deal_lane;

  assign send_offdiag = head_valid & head_offdiag & ~hold & (diag_outstanding == '0) & ~diag_sent
                        & lane_free[deal_lane] & (~head_row_end | rr_free);
  assign send_diag = head_valid & ~head_offdiag & ~hold & sweep_free;
  assign dispatch = send_offdiag | send_diag;

  // Close lookahead. A lane's open block is not the last of its row when the
  // head is the lane's next block, and it is when the head shows a row end or
  // a diagonal block. A pass end closes nothing: a row left open runs on into
  // the next pass. A reserved beat closes nothing, since it is taken and
  // ignored. We act on what the head shows whether or not it can
  // be dispatched, because the lane it waits for may itself be waiting for
  // this close.
  assign head_diagonal = (head_kind == lomami_pkg::KIND_FORWARD) | (head_kind == lomami_pkg::KIND_BACKWARD);
  assign row_closes = head_valid & (head_diagonal | (head_offdiag & head_row_end));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      next_is_mine[k] = head_valid & head_offdiag & (deal_lane == 2'(k));
      resolve_known[k] = row_closes | next_is_mine[k];
    end
  end

  assign lane_load = send_offdiag ? lane_bit : 4'b0000;

  // lane staging
  for (genvar k = 0; k < 4; k++) begin : gen_lane_feed
    tile_block_feed #(
      .SIDE_BITS (20)
    ) u_feed (
      .core_clk         (core_clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .load             (lane_load[k]),
      .load_block       (head_block),
      .load_side        ({head_row, head_col}),
      .load_close_known (head_row_end),
      .load_close       (1'b1),
      .resolve_known    (resolve_known[k]),
      .resolve_close    (~next_is_mine[k]),
      .free_now         (lane_free[k]),
      .busy             (lane_busy[k]),
      .out_valid        (lane_blk_valid[k]),
      .out_ready        (lane_blk_ready[k]),
      .out_data         (lane_blk_data[k]),
      .out_side         ({lane_blk_row[k], lane_blk_col[k]}),
      .out_pos          (lane_blk_pos[k]),
      .out_close        (lane_blk_close[k])
    );
  end

  // sweep staging
  tile_block_feed #(
    .SIDE_BITS (13)
  ) u_sweep_feed (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .load             (send_diag),
    .load_block       (head_block),
    .load_side        ({head_row, head_kind, head_no_sum}),
    .load_close_known (1'b1),
    .load_close       (1'b1),
    .resolve_known    (1'b0),
    .resolve_close    (1'b0),
    .free_now         (sweep_free),
    .busy             (sweep_busy),
    .out_valid        (sweep_blk_valid),
    .out_ready        (sweep_blk_ready),
    .out_data         (sweep_blk_data),
    .out_side         ({sweep_blk_row, sweep_blk_kind, sweep_blk_no_sum}),
    .out_pos          (sweep_blk_pos),
    .out_close        ()
  );

  // dealing and row records
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      deal_lane <= 2'd0;
      row_mask <= 4'b0000;
      rr_valid <= 1'b0;
      at_boundary <= 1'b1;
    end else begin
      if (rr_ready) begin
        rr_valid <= 1'b0;
      end
      if (send_offdiag) begin
        deal_lane <= deal_lane + 2'd1;
        row_mask <= row_mask | lane_bit;
        if (head_row_end) begin
          rr_valid <= 1'b1;
          row_mask <= 4'b0000;
        end
      end
      if (dispatch) begin
        at_boundary <= head_pass_end;
        if (head_pass_end) begin
          deal_lane <= 2'd0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (send_offdiag & head_row_end) begin
      rr_row <= head_row;
      rr_mask <= row_mask | lane_bit;
    end
  end

  // Diagonal barrier. The count follows a registered copy of send_diag, to
  // keep the count's adder off the dispatch path, so diag_sent also holds
  // the barrier for the cycle in between.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      diag_done <= 1'b0;
      diag_sent <= 1'b0;
      diag_outstanding <= '0;
    end else begin
      diag_done <= sweep_sts_diag_done;
      diag_sent <= send_diag;
      if (diag_sent & ~diag_done) begin
        diag_outstanding <= diag_outstanding + 1'b1;
      end else if (~diag_sent & diag_done) begin
        diag_outstanding <= diag_outstanding - 1'b1;
      end
    end
  end

  // Idle detection. The partitions' status lags their ports by a cycle or
  // two, so we call the solver idle only after a few quiet cycles in a row.
  // A cycle that dispatches a beat is never quiet: the vector port reads
  // solver_idle a cycle later, when the beat is already in a feed, and must
  // then see the pass running.
  assign quiet_now = ~dispatch & at_boundary & ~(|lane_busy) & ~sweep_busy & ~rr_valid
                     & lanes_idle & sweep_idle & xbar_empty
                     & (diag_outstanding == '0) & ~diag_sent & ~diag_done;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lanes_idle <= 1'b0;
      sweep_idle <= 1'b0;
      quiet_count <= 2'd0;
      solver_idle <= 1'b0;
    end else begin
      lanes_idle <= &lane_sts_idle;
      sweep_idle <= sweep_sts_idle;
      if (!quiet_now) begin
        quiet_count <= 2'd0;
      end else if (quiet_count != 2'(QUIET_CYCLES)) begin
        quiet_count <= quiet_count + 2'd1;
      end
      solver_idle <= quiet_now & (quiet_count == 2'(QUIET_CYCLES));
    end
  end

endmodule
