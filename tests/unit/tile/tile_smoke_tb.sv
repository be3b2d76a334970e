// Smoke bench of the tile's own units, with stand-in partitions
`timescale 1ns / 1ps

module tile_smoke_tb;

  import tile_test_pkg::*;

  localparam logic [31:0] ID_VALUE = lomami_pkg::ID_VALUE;

  logic         core_clk = 1'b0;
  logic         mgmt_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         mgmt_rst_n = 1'b0;
  logic         mtx_valid = 1'b0;
  logic         mtx_ready;
  logic [511:0] mtx_data = '0;
  logic [63:0]  mtx_desc = '0;
  logic         vld_valid = 1'b0;
  logic         vld_ready;
  logic [127:0] vld_data = '0;
  logic         vst_valid;
  logic         vst_ready = 1'b0;
  logic [127:0] vst_data;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [lomami_pkg::TILE_CHAINS-1:0] scan_in = '0;
  logic [lomami_pkg::TILE_CHAINS-1:0] scan_out;

  int errors = 0;
  int acks = 0;

  always #0.625 core_clk = ~core_clk;
  always #2 mgmt_clk = ~mgmt_clk;

  // models date their registers by this count
  always @(negedge core_clk) cycle++;

  always @(posedge reg_ack) acks++;

  lomami_tile dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .mtx_valid  (mtx_valid),
    .mtx_ready  (mtx_ready),
    .mtx_data   (mtx_data),
    .mtx_desc   (mtx_desc),
    .vld_valid  (vld_valid),
    .vld_ready  (vld_ready),
    .vld_data   (vld_data),
    .vst_valid  (vst_valid),
    .vst_ready  (vst_ready),
    .vst_data   (vst_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  task automatic wait_ack(input logic level, input int limit_ns, output bit seen);
    seen = 1'b0;
    for (int t = 0; t < limit_ns; t++) begin
      if (reg_ack == level) begin
        seen = 1'b1;
        break;
      end
      #1;
    end
  endtask

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    bit seen;
    @(posedge mgmt_clk);
    #0.5;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    wait_ack(1'b1, 500, seen);
    check(seen, $sformatf("no acknowledge for address %h", addr));
    rdata = reg_rdata;
    @(posedge mgmt_clk);
    #0.5;
    reg_req = 1'b0;
    wait_ack(1'b0, 500, seen);
    check(seen, "acknowledge stuck high");
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
  endtask

  task automatic reg_write_word(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic request_t request(input logic [1:0] bank, input logic [7:0] addr, input logic sel,
                                       input logic write, input logic [127:0] wdata);
    request_t one;
    one.bank = bank;
    one.addr = addr;
    one.sel = sel;
    one.write = write;
    one.wdata = wdata;
    return one;
  endfunction

  function automatic logic [127:0] pattern(input int bank, input int addr);
    return {32'hA5A5_0000 + 32'(bank), 32'(addr), 32'h1234_5678 ^ 32'(bank * 256 + addr), ~32'(addr)};
  endfunction

  // every requester reads every bank, alone
  task automatic test_latency();
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      put_request(4, request(2'(b), 8'(17 + b), 1'b0, 1'b1, pattern(b, 17 + b)));
    end
    core_cycles(30);
    check(answer_count(4) == 4, "write acknowledges missing");
    clear_answers(4);

    for (int r = 0; r < 5; r++) begin
      for (int b = 0; b < 4; b++) begin
        @(negedge core_clk);
        put_request(r, request(2'(b), 8'(17 + b), 1'b0, 1'b0, '0));
        core_cycles(12);
        check(answer_count(r) == 1, $sformatf("requester %0d bank %0d: no answer", r, b));
        if (answer_count(r) == 1) begin
          check(first_answer(r).answered - first_answer(r).issued == 7,
                $sformatf("requester %0d bank %0d: latency %0d", r, b, first_answer(r).answered - first_answer(r).issued));
          check(first_answer(r).data == pattern(b, 17 + b), $sformatf("requester %0d bank %0d: data", r, b));
        end
        clear_answers(r);
        reg_read(12'h010 + 12'(r), value);
        check(value[31] && value[9:8] == 2'(b) && value[7:0] == 8'd7,
              $sformatf("READ_MON %0d after bank %0d reads %h", r, b, value));
      end
    end
  endtask

  // all five on one bank, then three after a grant to requester 3
  task automatic test_round_robin();
    logic [31:0] value;
    @(negedge core_clk);
    for (int r = 0; r < 5; r++) begin
      put_request(r, request(2'd2, 8'd19, 1'b0, 1'b0, '0));
    end
    core_cycles(20);
    for (int r = 0; r < 5; r++) begin
      check(answer_count(r) == 1 && first_answer(r).answered - first_answer(r).issued == 7 + r,
            $sformatf("round robin on bank 2: requester %0d, %0d answers, first after %0d", r, answer_count(r),
                      answer_count(r) > 0 ? first_answer(r).answered - first_answer(r).issued : 0));
      clear_answers(r);
    end
    reg_read(12'h014, value);
    check(value[7:0] == 8'd11, $sformatf("READ_MON 4 under contention reads %h", value));

    @(negedge core_clk);
    put_request(3, request(2'd1, 8'd18, 1'b0, 1'b0, '0));
    core_cycles(12);
    clear_answers(3);
    @(negedge core_clk);
    put_request(0, request(2'd1, 8'd18, 1'b0, 1'b0, '0));
    put_request(3, request(2'd1, 8'd18, 1'b0, 1'b0, '0));
    put_request(4, request(2'd1, 8'd18, 1'b0, 1'b0, '0));
    core_cycles(20);
    check(answer_count(4) == 1 && first_answer(4).answered - first_answer(4).issued == 7, "round robin on bank 1: requester 4 first");
    check(answer_count(0) == 1 && first_answer(0).answered - first_answer(0).issued == 8, "round robin on bank 1: requester 0 second");
    check(answer_count(3) == 1 && first_answer(3).answered - first_answer(3).issued == 9, "round robin on bank 1: requester 3 last");
    for (int r = 0; r < 5; r++) begin
      clear_answers(r);
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] first;
    reg_read(12'h000, value);
    check(value == ID_VALUE, $sformatf("ID reads %h", value));
    reg_write_word(12'h004, 32'hFFFF_F155);
    reg_read(12'h004, value);
    check(value == 32'h0000_0155, $sformatf("VEC_BASE reads %h", value));
    reg_read(12'h002, value);
    check(value[1:0] == 2'b11, $sformatf("STATUS reads %h", value));
    reg_read(12'h7FF, value);
    check(value == 32'd0, "unlisted address reads nonzero");
    reg_read(12'h00A, first);
    reg_read(12'h00A, value);
    check(value > first, "PERF_CYCLES does not advance");
    reg_write_word(12'h001, 32'd0);
    reg_read(12'h001, value);
    check(value == 32'd0, "CTRL.ENABLE did not clear");
    core_cycles(4);
    check(!mtx_ready, "mtx_ready high with CTRL.ENABLE clear");
    reg_write_word(12'h001, 32'd1);
    core_cycles(4);
    check(mtx_ready, "mtx_ready low with CTRL.ENABLE set");
  endtask

  // one segment of rows 5 (five blocks), 6 (one) and 7 (two), then its
  // diagonal blocks in reverse order, ending the pass
  task automatic test_stream();
    int rows[8] = '{5, 5, 5, 5, 5, 6, 7, 7};
    int count = 0;
    int sweep_beats;
    logic [31:0] value;

    for (int n = 0; n < 11; n++) begin
      @(negedge core_clk);
      mtx_valid = 1'b1;
      for (int k = 0; k < 16; k++) begin
        mtx_data[32*k +: 32] = 32'(n * 16 + k);
      end
      mtx_desc = '0;
      if (n < 8) begin
        mtx_desc[25:16] = 10'(rows[n]);
        mtx_desc[41:32] = 10'(n + 40);
        mtx_desc[2] = (n == 7) || (rows[n] != rows[n+1]);
      end else begin
        mtx_desc[1:0] = 2'd2;
        mtx_desc[25:16] = 10'(15 - n);
        mtx_desc[5] = 1'b0;
        mtx_desc[3] = n == 10;
        mtx_desc[4] = n == 10;
      end
      forever begin
        bit ready_now;
        ready_now = mtx_ready;
        @(posedge core_clk);
        if (ready_now) begin
          break;
        end
        @(negedge core_clk);
      end
    end
    @(negedge core_clk);
    mtx_valid = 1'b0;
    check(!mtx_ready, "mtx_ready high right after the pass end");
    core_cycles(40);
    check(mtx_ready, "mtx_ready low after the diagonal blocks finished");

    for (int n = 0; n < 8; n++) begin
      int lane = n % 4;
      beat_t got;
      bit close;
      close = !((n + 4 < 8) && (rows[n + 4] == rows[n]));
      for (int p = 0; p < 4; p++) begin
        if (beat_count(lane) == 0) begin
          check(0, $sformatf("lane %0d is missing block %0d", lane, n));
          break;
        end
        got = take_beat(lane);
        check(got.pos == 2'(p) && got.row == 10'(rows[n]) && got.col == 10'(n + 40)
              && got.data[31:0] == 32'(n * 16 + 4 * p),
              $sformatf("lane %0d block %0d row %0d", lane, n, p));
        if (p == 3) begin
          check(got.close == close, $sformatf("lane %0d block %0d close %0d", lane, n, got.close));
        end
      end
    end
    sweep_beats = beat_count(4);
    check(sweep_beats == 12, $sformatf("sweep got %0d row beats", sweep_beats));
    while (beat_count(4) > 0) begin
      void'(take_beat(4));
    end
    check(record_total == 3, "row records missing");
    if (record_total == 3) begin
      check(record_slot[0].row == 10'd5 && record_slot[0].mask == 4'b1111, "row record of row 5");
      check(record_slot[1].row == 10'd6 && record_slot[1].mask == 4'b0010, "row record of row 6");
      check(record_slot[2].row == 10'd7 && record_slot[2].mask == 4'b1100, "row record of row 7");
    end
    record_total = 0;
    reg_read(12'h008, value);
    check(value == 32'd8, $sformatf("PERF_OFFDIAG reads %0d", value));
    reg_read(12'h009, value);
    check(value == 32'd3, $sformatf("PERF_DIAG reads %0d", value));
  endtask

  // load four words into x at rows 6 to 9, read them back through lane 0,
  // then store them with a stall on the store port
  task automatic test_vector();
    logic [31:0]  value;
    logic [127:0] word;
    int           taken = 0;
    int           stored = 0;

    reg_write_word(12'h004, 32'd6);
    reg_write_word(12'h005, 32'd4);
    reg_write_word(12'h006, 32'd1);
    while (taken < 4) begin
      bit ready_now;
      @(negedge core_clk);
      vld_valid = 1'b1;
      vld_data = pattern(taken, 99);
      ready_now = vld_ready;
      @(posedge core_clk);
      if (ready_now) begin
        taken++;
      end
    end
    @(negedge core_clk);
    vld_valid = 1'b0;
    core_cycles(4);
    check(!vld_ready, "vld_ready high after the last word");
    reg_read(12'h006, value);
    check(value[0] == 1'b0, "load still running");

    for (int n = 0; n < 4; n++) begin
      @(negedge core_clk);
      put_request(0, request(2'((6 + n) % 4), 8'((6 + n) / 4), 1'b0, 1'b0, '0));
      core_cycles(10);
      check(answer_count(0) == 1 && first_answer(0).data == pattern(n, 99), $sformatf("loaded word %0d", n));
      clear_answers(0);
    end

    reg_write_word(12'h006, 32'd3);
    while (stored < 4) begin
      bit valid_now;
      @(negedge core_clk);
      vst_ready = (cycle % 3) != 0;
      valid_now = vst_valid;
      word = vst_data;
      @(posedge core_clk);
      if (valid_now && vst_ready) begin
        check(word == pattern(stored, 99), $sformatf("stored word %0d", stored));
        stored++;
      end
    end
    @(negedge core_clk);
    vst_ready = 1'b0;
    core_cycles(4);
    check(!vst_valid, "vst_valid high after the last word");
    reg_read(12'h006, value);
    check(value == 32'd2, $sformatf("VEC_CMD reads %h after the store", value));
  endtask

  // a 1 ns core reset pulse at several points of a register read
  task automatic test_core_pulse();
    bit seen;
    int edges;
    logic [31:0] value;
    for (int delay = 0; delay < 40; delay += 3) begin
      int acks_before;
      acks_before = acks;
      @(posedge mgmt_clk);
      #0.5;
      reg_write = 1'b0;
      reg_addr = 12'h000;
      reg_req = 1'b1;
      #(delay);
      check(mtx_ready, "mtx_ready low before the pulse");
      core_rst_n = 1'b0;
      #0.1;
      check(!mtx_ready, "mtx_ready did not fall with core_rst_n");
      #0.9;
      core_rst_n = 1'b1;
      fork
        begin
          edges = 0;
          while (!mtx_ready && edges < 40) begin
            @(posedge core_clk);
            #0.1;
            edges++;
          end
        end
        wait_ack(1'b1, 500, seen);
      join
      check(edges == 18, $sformatf("mtx_ready rose %0d edges after core_rst_n", edges));
      if (!seen) begin
        wait_ack(1'b1, 500, seen);
      end
      check(seen, $sformatf("no acknowledge with the core pulse at %0d ns", delay));
      check(reg_rdata == ID_VALUE || reg_rdata == 32'd0, $sformatf("read during core reset gave %h", reg_rdata));
      @(posedge mgmt_clk);
      #0.5;
      reg_req = 1'b0;
      wait_ack(1'b0, 500, seen);
      check(seen, "acknowledge stuck after the core pulse");
      #100;
      check(acks == acks_before + 1, $sformatf("%0d acknowledges for one request", acks - acks_before));
      reg_read(12'h000, value);
      check(value == ID_VALUE, $sformatf("ID after the core pulse reads %h", value));
    end
  endtask

  // mgmt reset with the request held high, before and after the acknowledge
  task automatic test_mgmt_reset();
    bit seen;
    logic [31:0] value;
    for (int phase = 0; phase < 2; phase++) begin
      @(posedge mgmt_clk);
      #0.5;
      reg_write = 1'b1;
      reg_addr = 12'h004;
      reg_wdata = 32'h0AB;
      reg_req = 1'b1;
      if (phase == 0) begin
        #3;
      end else begin
        wait_ack(1'b1, 500, seen);
        check(seen, "no acknowledge before the mgmt reset");
      end
      mgmt_rst_n = 1'b0;
      #0.1;
      check(!reg_ack, "reg_ack did not fall with mgmt_rst_n");
      #10;
      mgmt_rst_n = 1'b1;
      wait_ack(1'b1, 200, seen);
      check(!seen, "request held across the mgmt reset was answered");
      reg_req = 1'b0;
      #20;
      reg_read(12'h004, value);
      check(value == 32'h0AB || value == 32'h155 || value == 32'h000, $sformatf("VEC_BASE after mgmt reset reads %h", value));
      reg_read(12'h000, value);
      check(value == ID_VALUE, "ID after the mgmt reset");
    end
  endtask

  initial begin
    #20;
    mgmt_rst_n = 1'b1;
    #3;
    core_rst_n = 1'b1;
    core_cycles(30);

    test_registers();
    test_latency();
    test_round_robin();
    test_stream();
    test_vector();
    test_core_pulse();
    test_mgmt_reset();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
