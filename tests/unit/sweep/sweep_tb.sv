// Unit testbench of the sweep partition, fed and checked by sweep_case.py
`timescale 1ns/1ps
module sweep_tb;

  localparam int MAX_LINES = 8192;
  localparam int ROWS = 1024;
  localparam longint WATCHDOG_CYCLES = 400000;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         blk_valid = 1'b0;
  logic         blk_ready;
  logic [127:0] blk_data = '0;
  logic [9:0]   blk_row = '0;
  logic [1:0]   blk_pos = '0;
  logic [1:0]   blk_kind = '0;
  logic         blk_no_sum = 1'b0;
  logic         rr_valid = 1'b0;
  logic         rr_ready;
  logic [9:0]   rr_row = '0;
  logic [3:0]   rr_mask = '0;
  logic [3:0]   ps_valid = '0;
  logic [3:0]   ps_ready;
  logic [9:0]   ps_row [4];
  logic [127:0] ps_data [4];
  logic         rq_valid;
  logic         rq_ready = 1'b0;
  logic [1:0]   rq_bank;
  logic [7:0]   rq_addr;
  logic         rq_sel;
  logic         rq_write;
  logic [127:0] rq_wdata;
  logic         rs_valid = 1'b0;
  logic [127:0] rs_data = '0;
  logic         sts_diag_done;
  logic         sts_idle;
  logic [8:0]   sts_stack_depth;
  logic         sts_err_overflow;
  logic         sts_err_underflow;
  logic         sts_err_reserved;
  logic         sts_err_leftover;
  logic [7:0]   sts_row_interval;
  logic         cfg_interval_clear = 1'b0;
  logic [3:0]   scan_out;

  always #0.625 core_clk = ~core_clk;

  lomami_sweep dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out),
    .blk_valid          (blk_valid),
    .blk_ready          (blk_ready),
    .blk_data           (blk_data),
    .blk_row            (blk_row),
    .blk_pos            (blk_pos),
    .blk_kind           (blk_kind),
    .blk_no_sum         (blk_no_sum),
    .rr_valid           (rr_valid),
    .rr_ready           (rr_ready),
    .rr_row             (rr_row),
    .rr_mask            (rr_mask),
    .ps0_valid          (ps_valid[0]),
    .ps0_ready          (ps_ready[0]),
    .ps0_row            (ps_row[0]),
    .ps0_data           (ps_data[0]),
    .ps1_valid          (ps_valid[1]),
    .ps1_ready          (ps_ready[1]),
    .ps1_row            (ps_row[1]),
    .ps1_data           (ps_data[1]),
    .ps2_valid          (ps_valid[2]),
    .ps2_ready          (ps_ready[2]),
    .ps2_row            (ps_row[2]),
    .ps2_data           (ps_data[2]),
    .ps3_valid          (ps_valid[3]),
    .ps3_ready          (ps_ready[3]),
    .ps3_row            (ps_row[3]),
    .ps3_data           (ps_data[3]),
    .rq_valid           (rq_valid),
    .rq_ready           (rq_ready),
    .rq_bank            (rq_bank),
    .rq_addr            (rq_addr),
    .rq_sel             (rq_sel),
    .rq_write           (rq_write),
    .rq_wdata           (rq_wdata),
    .rs_valid           (rs_valid),
    .rs_data            (rs_data),
    .sts_diag_done      (sts_diag_done),
    .sts_idle           (sts_idle),
    .sts_stack_depth    (sts_stack_depth),
    .sts_err_overflow   (sts_err_overflow),
    .sts_err_underflow  (sts_err_underflow),
    .sts_err_reserved   (sts_err_reserved),
    .sts_err_leftover   (sts_err_leftover),
    .sts_row_interval   (sts_row_interval),
    .cfg_interval_clear (cfg_interval_clear)
  );

  // case files
  logic [15:0]  records [MAX_LINES];
  logic [137:0] lane0_sums [MAX_LINES];
  logic [137:0] lane1_sums [MAX_LINES];
  logic [137:0] lane2_sums [MAX_LINES];
  logic [137:0] lane3_sums [MAX_LINES];
  logic [142:0] beats [MAX_LINES];
  logic [111:0] segments [MAX_LINES];
  logic [127:0] x_bank [ROWS];
  logic [127:0] b_bank [ROWS];
  int           segment_count;
  string        directory;

  initial begin
    int handle;
    int status;
    if (!$value$plusargs("case=%s", directory)) begin
      directory = ".";
    end
    $readmemh({directory, "/records.hex"}, records);
    $readmemh({directory, "/lane0.hex"}, lane0_sums);
    $readmemh({directory, "/lane1.hex"}, lane1_sums);
    $readmemh({directory, "/lane2.hex"}, lane2_sums);
    $readmemh({directory, "/lane3.hex"}, lane3_sums);
    $readmemh({directory, "/beats.hex"}, beats);
    $readmemh({directory, "/segments.hex"}, segments);
    $readmemh({directory, "/x.hex"}, x_bank);
    $readmemh({directory, "/b.hex"}, b_bank);
    handle = $fopen({directory, "/segments.count"}, "r");
    status = $fscanf(handle, "%d", segment_count);
    $fclose(handle);
  end

  // stream drivers, each stops at the end mark of the current segment
  longint cycle = 0;
  int     record_next = 0;
  int     record_end = 0;
  int     beat_next = 0;
  int     beat_end = 0;
  int     lane_next [4] = '{0, 0, 0, 0};
  int     lane_end [4] = '{0, 0, 0, 0};
  int     lane_wait [4] = '{0, 0, 0, 0};

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!rr_valid || rr_ready) begin
      if (record_next < record_end && $urandom_range(3) != 0) begin
        rr_valid <= 1'b1;
        {rr_mask, rr_row} <= records[record_next][13:0];
        record_next <= record_next + 1;
      end else begin
        rr_valid <= 1'b0;
      end
    end
    // Diagonal beats wait until the segment's last row record has been offered, as the
    // distributor raises each row record before it dispatches the diagonal blocks after it.
    if (!blk_valid || blk_ready) begin
      if (beat_next < beat_end && record_next == record_end && $urandom_range(4) != 0) begin
        blk_valid <= 1'b1;
        {blk_no_sum, blk_kind, blk_pos, blk_row, blk_data} <= beats[beat_next];
        beat_next <= beat_next + 1;
      end else begin
        blk_valid <= 1'b0;
      end
    end
  end

  function automatic logic [137:0] lane_sum(input int k, input int n);
    case (k)
      0: return lane0_sums[n];
      1: return lane1_sums[n];
      2: return lane2_sums[n];
      default: return lane3_sums[n];
    endcase
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_lane
    always @(posedge core_clk) begin
      if (lane_wait[k] != 0) begin
        lane_wait[k] <= lane_wait[k] - 1;
      end
      if (!ps_valid[k] || ps_ready[k]) begin
        if (lane_wait[k] == 0 && lane_next[k] < lane_end[k] && $urandom_range(2) != 0) begin
          ps_valid[k] <= 1'b1;
          {ps_row[k], ps_data[k]} <= lane_sum(k, lane_next[k]);
          lane_next[k] <= lane_next[k] + 1;
        end else begin
          ps_valid[k] <= 1'b0;
        end
      end
    end
  end

  // bank model for requester 4, answers in request order after 6 to 9 cycles
  longint       answer_due [$];
  logic [127:0] answer_data [$];
  longint       last_due = 0;

  always @(posedge core_clk) begin
    logic [9:0]   row;
    logic [127:0] data;
    longint       due;
    rq_ready <= ($urandom_range(3) != 0);
    if (rq_valid && rq_ready) begin
      row = {rq_addr, rq_bank};
      if (rq_write) begin
        x_bank[row] = rq_wdata;
        data = {$urandom, $urandom, $urandom, $urandom};
        $display("WRITE %0d %032x", row, rq_wdata);
      end else begin
        data = rq_sel ? b_bank[row] : x_bank[row];
      end
      due = cycle + 6 + longint'($urandom_range(3));
      if (due <= last_due) begin
        due = last_due + 1;
      end
      last_due = due;
      answer_due.push_back(due);
      answer_data.push_back(data);
    end
    if (answer_due.size() != 0 && answer_due[0] <= cycle) begin
      rs_valid <= 1'b1;
      rs_data <= answer_data.pop_front();
      void'(answer_due.pop_front());
    end else begin
      rs_valid <= 1'b0;
      rs_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // monitors
  int done_count = 0;
  int peak = 0;
  bit busy_seen = 0;
  int record_peak = 0;
  int record_full = 0;
  int record_held = 0;

  // row-record queue occupancy and back-pressure
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (int'(dut.u_records.count) > record_peak) record_peak <= int'(dut.u_records.count);
      if (int'(dut.u_records.count) == 32) record_full <= record_full + 1;
      if (rr_valid && !rr_ready) record_held <= record_held + 1;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (sts_diag_done) begin
        done_count <= done_count + 1;
        $display("DONE");
      end
      if (sts_err_overflow) $display("ERROR overflow");
      if (sts_err_underflow) $display("ERROR underflow");
      if (sts_err_reserved) $display("ERROR reserved");
      if (sts_err_leftover) $display("ERROR leftover");
      if (int'(sts_stack_depth) > peak) peak <= int'(sts_stack_depth);
      if (!sts_idle) busy_seen <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("TIMEOUT at segment end marks %0d %0d", record_end, beat_end);
      $finish;
    end
  end

  // segments one after another, as the distributor holds a segment until the last one is written
  initial begin
    int done_target;
    logic [111:0] fields;
    done_target = 0;
    repeat (8) @(posedge core_clk);
    if (rr_ready || ps_ready != 4'h0 || blk_ready) begin
      $display("FAIL ready during reset");
    end
    core_rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);
    for (int s = 0; s < segment_count; s++) begin
      fields = segments[s];
      done_target = done_target + int'(fields[31:16]) / 4;
      peak <= int'(sts_stack_depth);
      record_end <= record_end + int'(fields[15:0]);
      beat_end <= beat_end + int'(fields[31:16]);
      for (int k = 0; k < 4; k++) begin
        lane_end[k] = lane_end[k] + int'(fields[32 + 16 * k +: 16]);
        lane_wait[k] = (fields[111:96] != 16'd0) ? int'(fields[111:96]) : int'($urandom_range(30));
      end
      @(posedge core_clk);
      while (done_count < done_target || record_next < record_end) begin
        @(posedge core_clk);
      end
      repeat (2) @(posedge core_clk);
      $display("PEAK %0d %0d", s, peak);
    end
    while (!sts_idle) begin
      @(posedge core_clk);
    end
    $display("IDLE %0d", sts_idle);
    $display("BUSY_SEEN %0d", busy_seen);
    $display("INTERVAL %0d", sts_row_interval);
    $display("RECORDS peak %0d full %0d held %0d", record_peak, record_full, record_held);
    cfg_interval_clear <= 1'b1;
    @(posedge core_clk);
    cfg_interval_clear <= 1'b0;
    repeat (3) @(posedge core_clk);
    $display("CLEARED %0d", sts_row_interval);
    $display("FINISH %0d", cycle);
    $finish;
  end

endmodule
