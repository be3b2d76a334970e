// Unit bench of lomami_lane: block stream, x reads, bank traffic and partial sums
module lane_tb;

  parameter int MULTS = 4;

  localparam int READ_LATENCY = 7;
  localparam int BANK_LATENCY = 3;
  localparam int MAX_CYCLES = 200000;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic [3:0]   scan_out;
  logic         blk_valid;
  logic         blk_ready;
  logic [127:0] blk_data;
  logic [9:0]   blk_row;
  logic [9:0]   blk_col;
  logic [1:0]   blk_pos;
  logic         blk_close;
  logic         rq_valid;
  logic         rq_ready;
  logic [1:0]   rq_bank;
  logic [7:0]   rq_addr;
  logic         rs_valid;
  logic [127:0] rs_data;
  logic         bk_valid;
  logic         bk_write;
  logic         bk_sel;
  logic [7:0]   bk_addr;
  logic [127:0] bk_wdata;
  logic         bk_rvalid;
  logic [127:0] bk_rdata;
  logic         ps_valid;
  logic         ps_ready;
  logic [9:0]   ps_row;
  logic [127:0] ps_data;
  logic         sts_idle;

  always #1 core_clk = ~core_clk;

  lomami_lane #(
    .MULTS (MULTS)
  ) dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .scan_in    (4'b0000),
    .scan_out   (scan_out),
    .blk_valid  (blk_valid),
    .blk_ready  (blk_ready),
    .blk_data   (blk_data),
    .blk_row    (blk_row),
    .blk_col    (blk_col),
    .blk_pos    (blk_pos),
    .blk_close  (blk_close),
    .rq_valid   (rq_valid),
    .rq_ready   (rq_ready),
    .rq_bank    (rq_bank),
    .rq_addr    (rq_addr),
    .rs_valid   (rs_valid),
    .rs_data    (rs_data),
    .bk_valid   (bk_valid),
    .bk_write   (bk_write),
    .bk_sel     (bk_sel),
    .bk_addr    (bk_addr),
    .bk_wdata   (bk_wdata),
    .bk_rvalid  (bk_rvalid),
    .bk_rdata   (bk_rdata),
    .ps_valid   (ps_valid),
    .ps_ready   (ps_ready),
    .ps_row     (ps_row),
    .ps_data    (ps_data),
    .sts_idle   (sts_idle)
  );

  // stimulus and expected sums
  logic [127:0] x_memory [1024];
  int           block_count;
  int           sum_count;
  logic [9:0]   block_row [];
  logic [9:0]   block_column [];
  logic         block_close [];
  logic [127:0] block_data [];
  logic [9:0]   sum_row [];
  logic [127:0] sum_data [];

  task automatic load(input string path);
    int file;
    int close;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    void'($fscanf(file, "%d %d", block_count, sum_count));
    for (int j = 0; j < 1024; j++) begin
      void'($fscanf(file, "%h", x_memory[j]));
    end
    block_row = new[block_count];
    block_column = new[block_count];
    block_close = new[block_count];
    block_data = new[4 * block_count];
    for (int k = 0; k < block_count; k++) begin
      void'($fscanf(file, "%h %h %d %h %h %h %h", block_row[k], block_column[k], close,
                    block_data[4 * k], block_data[4 * k + 1], block_data[4 * k + 2], block_data[4 * k + 3]));
      block_close[k] = close != 0;
    end
    sum_row = new[sum_count];
    sum_data = new[sum_count];
    for (int k = 0; k < sum_count; k++) begin
      void'($fscanf(file, "%h %h", sum_row[k], sum_data[k]));
    end
    $fclose(file);
  endtask

  // run options
  int gap_percent = 0;
  int delay_percent = 0;
  int ready_percent = 100;
  int bank_percent = 0;
  int stall_from = -1;
  int stall_cycles = 0;
  int steady = 0;

  // bench state
  int errors = 0;
  int beat = 0;
  logic blk_taken = 1'b0;
  int read_index = 0;
  int response_due [$];
  int response_column [$];
  int last_due = 0;
  int sums_seen = 0;
  int closes_taken = 0;
  int first_accept = -1;
  int last_accept = -1;
  int ready_drops = 0;
  int idle_seen_busy = 0;
  logic         bank_expect_valid [int];
  logic         bank_expect_read [int];
  logic [127:0] bank_expect_data [int];
  logic [127:0] bank_memory [2][256];
  logic         bank_written [2][256];
  int           history_beats [3];
  int           history_closes [3];
  int           history_sums [3];

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0t: %s", $time / 2, message);
    end
  endtask

  initial begin
    string path;
    int cycle;
    int drain;

    if (!$value$plusargs("stimulus=%s", path)) begin
      $fatal(1, "no +stimulus= file");
    end
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("delay=%d", delay_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("bank=%d", bank_percent));
    void'($value$plusargs("stall_from=%d", stall_from));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    void'($value$plusargs("steady=%d", steady));
    load(path);

    for (int s = 0; s < 2; s++) begin
      for (int a = 0; a < 256; a++) begin
        bank_written[s][a] = 1'b0;
      end
    end
    for (int h = 0; h < 3; h++) begin
      history_beats[h] = 0;
      history_closes[h] = 0;
      history_sums[h] = 0;
    end

    // reset
    core_rst_n = 1'b0;
    blk_valid = 1'b0;
    rq_ready = 1'b0;
    rs_valid = 1'b0;
    bk_valid = 1'b0;
    ps_ready = 1'b0;
    blk_data = '0;
    blk_row = '0;
    blk_col = '0;
    blk_pos = '0;
    blk_close = 1'b0;
    rs_data = '0;
    bk_write = 1'b0;
    bk_sel = 1'b0;
    bk_addr = '0;
    bk_wdata = '0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;

    drain = 0;
    for (cycle = 0; cycle < MAX_CYCLES && drain < 60; cycle++) begin
      @(negedge core_clk);

      // bank output, three cycles after the access
      if (bank_expect_valid.exists(cycle)) begin
        if (bk_rvalid !== 1'b1) begin
          fail("bk_rvalid missing");
        end else if (bank_expect_read[cycle] && bk_rdata !== bank_expect_data[cycle]) begin
          fail($sformatf("bk_rdata %h, expected %h", bk_rdata, bank_expect_data[cycle]));
        end
        bank_expect_valid.delete(cycle);
      end else if (bk_rvalid !== 1'b0) begin
        fail("unexpected bk_rvalid");
      end

      // idle monitor against what the bench handed over two edges before
      if (sts_idle === 1'b1) begin
        if (history_beats[2] % 4 != 0 || history_sums[2] != history_closes[2]
            || (history_beats[2] > 0 && !block_close[history_beats[2] / 4 - 1])) begin
          fail("sts_idle with work inside");
        end
      end else if (sts_idle !== 1'b0) begin
        fail("sts_idle unknown");
      end else begin
        idle_seen_busy = 1;
      end

      // row beats, each held until taken
      if (!blk_valid || blk_taken) begin
        blk_valid = 1'b0;
        if (beat < 4 * block_count && $urandom_range(99) >= gap_percent) begin
          blk_valid = 1'b1;
          blk_data = block_data[beat];
          blk_row = block_row[beat / 4];
          blk_col = block_column[beat / 4];
          blk_pos = 2'(beat % 4);
          blk_close = beat % 4 == 3 && block_close[beat / 4];
        end
      end
      if (steady != 0 && first_accept >= 0 && beat < 4 * block_count && blk_ready !== 1'b1) begin
        ready_drops++;
      end
      blk_taken = blk_valid && blk_ready;
      if (blk_taken) begin
        if (first_accept < 0) begin
          first_accept = cycle;
        end
        last_accept = cycle;
        if (beat % 4 == 3 && block_close[beat / 4]) begin
          closes_taken++;
        end
        beat++;
      end

      // read requests, answered in order READ_LATENCY edges after the request register
      rq_ready = $urandom_range(99) < ready_percent;
      if (rq_valid && rq_ready) begin
        int due;
        if (read_index >= block_count) begin
          fail("read request beyond the stream");
        end else if ({rq_addr, rq_bank} !== block_column[read_index]) begin
          fail($sformatf("read of column %0d, expected %0d", {rq_addr, rq_bank}, block_column[read_index]));
        end
        due = cycle + READ_LATENCY - 1;
        if ($urandom_range(99) < delay_percent) begin
          due += $urandom_range(6, 1);
        end
        if (due <= last_due) begin
          due = last_due + 1;
        end
        last_due = due;
        response_due.push_back(due);
        response_column.push_back(block_column[read_index]);
        read_index++;
      end
      rs_valid = 1'b0;
      if (response_due.size() > 0 && response_due[0] == cycle) begin
        void'(response_due.pop_front());
        rs_valid = 1'b1;
        rs_data = x_memory[response_column.pop_front()];
      end

      // partial sums
      if (stall_from >= 0 && cycle >= stall_from && cycle < stall_from + stall_cycles) begin
        ps_ready = 1'b0;
      end else begin
        ps_ready = $urandom_range(99) < ready_percent;
      end
      if (ps_valid && ps_ready) begin
        if (sums_seen >= sum_count) begin
          fail("partial sums beyond the expected ones");
        end else if (ps_row !== sum_row[sums_seen] || ps_data !== sum_data[sums_seen]) begin
          fail($sformatf("sums %0d: row %0d %h, expected row %0d %h", sums_seen, ps_row, ps_data,
                         sum_row[sums_seen], sum_data[sums_seen]));
        end
        sums_seen++;
      end

      // bank traffic beside the stream
      bk_valid = 1'b0;
      if ($urandom_range(99) < bank_percent) begin
        int select;
        int address;
        select = $urandom_range(1);
        address = $urandom_range(255);
        bk_valid = 1'b1;
        bk_sel = select[0];
        bk_addr = address[7:0];
        bk_write = !bank_written[select][address] || $urandom_range(1) == 1;
        bk_wdata = {$urandom, $urandom, $urandom, $urandom};
        bank_expect_valid[cycle + BANK_LATENCY] = 1'b1;
        bank_expect_read[cycle + BANK_LATENCY] = !bk_write;
        if (bk_write) begin
          bank_memory[select][address] = bk_wdata;
          bank_written[select][address] = 1'b1;
        end else begin
          bank_expect_data[cycle + BANK_LATENCY] = bank_memory[select][address];
        end
      end

      // counts after this edge, for the idle check
      history_beats[2] = history_beats[1];
      history_closes[2] = history_closes[1];
      history_sums[2] = history_sums[1];
      history_beats[1] = beat;
      history_closes[1] = closes_taken;
      history_sums[1] = sums_seen;

      if (beat == 4 * block_count && sums_seen == sum_count && response_due.size() == 0) begin
        drain++;
      end
    end

    // end of stream
    if (cycle >= MAX_CYCLES) begin
      fail($sformatf("timeout: %0d of %0d beats, %0d of %0d sums", beat, 4 * block_count, sums_seen, sum_count));
    end
    if (sts_idle !== 1'b1) begin
      fail("not idle at the end");
    end
    if (idle_seen_busy == 0) begin
      fail("sts_idle never fell");
    end
    if (read_index != block_count) begin
      fail($sformatf("%0d reads for %0d blocks", read_index, block_count));
    end
    if (steady != 0 && ready_drops != 0) begin
      fail($sformatf("blk_ready low in %0d cycles of the stream", ready_drops));
    end

    $display("MULTS %0d: %0d blocks, %0d sums, %0d beats in %0d cycles, blk_ready low %0d cycles",
             MULTS, block_count, sums_seen, 4 * block_count, last_accept - first_accept + 1, ready_drops);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
