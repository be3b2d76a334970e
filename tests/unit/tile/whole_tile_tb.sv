// Whole tile with its real partitions, watched from inside: contention at the lanes'
// request ports and the sweep's record queue, and the lanes' issue rate over the workload
`timescale 1ns / 1ps

module whole_tile_tb;

  localparam int ROWS = 200;
  localparam int FIRST_ROW = 256;
  localparam int MAX_BEATS = 8192;
  localparam int MULTS = lomami_pkg::MULTS;
  localparam int PHASES = 16;
  localparam int RECORD_DEPTH = 32;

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

  always #0.625 core_clk = ~core_clk;
  always #2 mgmt_clk = ~mgmt_clk;

  int edges = 0;

  always @(posedge core_clk) edges++;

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

  // monitors, sampled between edges
  logic [3:0] lane_rq_valid;
  logic [3:0] lane_rq_ready;
  logic [3:0] lane_ps_held;
  int refused [4];
  int record_peak;
  int record_full;
  int record_held;
  int sums_held;
  int errors = 0;

  assign lane_rq_valid = {dut.u_lane3.rq_valid, dut.u_lane2.rq_valid, dut.u_lane1.rq_valid, dut.u_lane0.rq_valid};
  assign lane_rq_ready = {dut.u_lane3.rq_ready, dut.u_lane2.rq_ready, dut.u_lane1.rq_ready, dut.u_lane0.rq_ready};
  assign lane_ps_held = dut.lane_ps_valid & ~dut.lane_ps_ready;

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        if (lane_rq_valid[k] && !lane_rq_ready[k]) begin
          refused[k]++;
        end
      end
      if (int'(dut.u_sweep.u_records.count) > record_peak) begin
        record_peak = int'(dut.u_sweep.u_records.count);
      end
      if (int'(dut.u_sweep.u_records.count) == RECORD_DEPTH) begin
        record_full++;
      end
      if (dut.rr_valid && !dut.rr_ready) begin
        record_held++;
      end
      if (lane_ps_held != 4'h0) begin
        sums_held++;
      end
    end
  end

  // off-diagonal phases at the port and the lanes' issue steps, both dated by the edge that follows the sample
  bit phase_open;
  int phase;
  int phase_first [PHASES];
  int phase_last [PHASES];
  int phase_blocks [PHASES];
  int phase_issue_first [PHASES];
  int phase_issue_last [PHASES];
  longint phase_issues [PHASES];
  int phase_queues [PHASES][4];
  logic [3:0] lane_issue;

  assign lane_issue = {dut.u_lane3.issue, dut.u_lane2.issue, dut.u_lane1.issue, dut.u_lane0.issue};

  task automatic clear_phases();
    phase_open = 1'b0;
    phase = -1;
    for (int p = 0; p < PHASES; p++) begin
      phase_blocks[p] = 0;
      phase_issues[p] = 0;
      phase_issue_first[p] = -1;
      phase_issue_last[p] = -1;
    end
  endtask

  task automatic count_beat(input logic [63:0] desc);
    if (desc[1:0] != 2'd0) begin
      phase_open = 1'b0;
    end else if (phase < PHASES - 1 || phase_open) begin
      if (!phase_open) begin
        phase_open = 1'b1;
        phase++;
        phase_first[phase] = edges + 1;
      end
      phase_last[phase] = edges + 1;
      phase_blocks[phase]++;
      phase_queues[phase] = '{int'(dut.u_lane0.queue_count), int'(dut.u_lane1.queue_count),
                              int'(dut.u_lane2.queue_count), int'(dut.u_lane3.queue_count)};
    end
  endtask

  // An issue step moves MULTS products of one block row into the tree.
  always @(negedge core_clk) begin
    if (core_rst_n && phase >= 0 && lane_issue != 4'h0) begin
      if (phase_issue_first[phase] < 0) begin
        phase_issue_first[phase] = edges + 1;
      end
      phase_issue_last[phase] = edges + 1;
      phase_issues[phase] += $countones(lane_issue);
    end
  end

  // streams
  logic [575:0] beats [MAX_BEATS];
  int beat_count;

  function automatic logic [63:0] descriptor(input int kind, input bit row_end, input bit last, input int row,
                                             input int column);
    logic [63:0] desc;
    desc = '0;
    desc[1:0] = kind[1:0];
    desc[2] = row_end;
    desc[3] = last;
    desc[4] = last;
    desc[25:16] = row[9:0];
    desc[41:32] = column[9:0];
    return desc;
  endfunction

  // An identity block keeps every value finite.
  function automatic logic [511:0] identity_block();
    logic [511:0] block;
    block = '0;
    for (int r = 0; r < 4; r++) begin
      block[32 * (5 * r) +: 32] = 32'h3F80_0000;
    end
    return block;
  endfunction

  // Pattern 0 has one-block rows in bank 0, 1 rows of five in bank 0, 2 one-block rows over
  // the banks in turn, and 3 rows of one to eight blocks in bank 0.
  task automatic build_stream(input int pattern);
    int length;
    int column;
    int dealt;
    beat_count = 0;
    dealt = 0;
    for (int i = 0; i < ROWS; i++) begin
      case (pattern)
        1: length = 5;
        3: length = 1 + (i * 7 + 3) % 8;
        default: length = 1;
      endcase
      for (int n = 0; n < length; n++) begin
        column = 4 * ((i * 5 + n * 3) % 64);
        if (pattern == 2) begin
          column += dealt % 4;
        end
        beats[beat_count] = {descriptor(0, n == length - 1, 1'b0, FIRST_ROW + i, column), identity_block()};
        beat_count++;
        dealt++;
      end
    end
    for (int i = ROWS - 1; i >= 0; i--) begin
      beats[beat_count] = {descriptor(1, 1'b0, i == 0, FIRST_ROW + i, FIRST_ROW + i), identity_block()};
      beat_count++;
    end
  endtask


  task automatic play();
    int next;
    bit take;
    next = 0;

    // Inputs change a little after an edge, never at it.
    @(posedge core_clk);
    #0.3;
    while (next < beat_count) begin
      mtx_valid = 1'b1;
      {mtx_desc, mtx_data} = beats[next];
      @(negedge core_clk);
      take = mtx_ready;
      if (take) begin
        count_beat(mtx_desc);
      end
      @(posedge core_clk);
      #0.3;
      if (take) begin
        next++;
      end
    end
    mtx_valid = 1'b0;
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    while (!dut.solver_idle && cycles < 40000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!dut.solver_idle) begin
      $display("FAIL  tile not idle after the stream");
      errors++;
    end
  endtask

  task automatic run_pattern(input int pattern, input bit refuse);
    int total;
    refused = '{0, 0, 0, 0};
    record_peak = 0;
    record_full = 0;
    record_held = 0;
    sums_held = 0;
    build_stream(pattern);
    clear_phases();

    // The self-test holds lane 0's ready low for one request, which the monitor must see.
    fork
      play();
      if (refuse) begin
        wait (lane_rq_valid[0]);
        force dut.u_lane0.rq_ready = 1'b0;
        @(posedge core_clk);
        #0.3;
        release dut.u_lane0.rq_ready;
      end
    join
    wait_idle();

    total = refused[0] + refused[1] + refused[2] + refused[3];
    $display("pattern %0d: %0d beats, refused requests %0d %0d %0d %0d, record queue peak %0d of %0d, full %0d cycles, record held %0d cycles, sums held %0d cycles",
             pattern, beat_count, refused[0], refused[1], refused[2], refused[3], record_peak, RECORD_DEPTH,
             record_full, record_held, sums_held);
    if (total != 0) begin
      $display("FAIL  pattern %0d: a lane's request was refused %0d times", pattern, total);
      errors++;
    end
  endtask

  // The workload case at full rate. Only the timing matters here, so x and b are not loaded.
  task automatic run_workload(input bit port_window);
    logic [31:0] info [16];
    longint macs;
    longint cycles;
    longint phase_cycles;
    int window_end;
    real rate;
    $readmemh("tests/cases/workload/info.hex", info);
    $readmemh("tests/cases/workload/stream.hex", beats);
    beat_count = int'(info[0]);
    clear_phases();
    play();
    wait_idle();

    macs = 0;
    cycles = 0;
    for (int p = 0; p <= phase; p++) begin
      window_end = port_window ? phase_last[p] : phase_issue_last[p];
      phase_cycles = longint'(window_end - phase_first[p] + 1);
      macs += phase_issues[p] * MULTS;
      cycles += phase_cycles;
      $display("phase %0d: %0d blocks, taken at edges %0d to %0d, issued %0d to %0d (%0d after the first block, %0d after the last), lane queues %0d %0d %0d %0d at the last block, %0.3f multiply-adds per cycle",
               p, phase_blocks[p], phase_first[p], phase_last[p], phase_issue_first[p], phase_issue_last[p],
               phase_issue_first[p] - phase_first[p], phase_issue_last[p] - phase_last[p],
               phase_queues[p][0], phase_queues[p][1], phase_queues[p][2], phase_queues[p][3],
               real'(phase_issues[p] * MULTS) / real'(phase_cycles));
      if (phase_issues[p] * MULTS != 16 * longint'(phase_blocks[p])) begin
        $display("FAIL  phase %0d: %0d multiply-adds issued for %0d blocks", p, phase_issues[p] * MULTS, phase_blocks[p]);
        errors++;
      end
    end
    rate = (cycles > 0) ? real'(macs) / real'(cycles) : 0.0;
    $display("workload: %0d multiply-adds over %0d cycles, %0.3f per cycle against a ceiling of %0d", macs, cycles, rate,
             4 * MULTS);
    if (rate > real'(4 * MULTS)) begin
      $display("FAIL  workload: %0.3f multiply-adds per cycle is above the lanes' ceiling of %0d", rate, 4 * MULTS);
      errors++;
    end
  endtask

  initial begin
    bit self_test;
    self_test = $test$plusargs("self_test");
    refused = '{0, 0, 0, 0};
    clear_phases();
    #20;
    mgmt_rst_n = 1'b1;
    #3.1;
    core_rst_n = 1'b1;
    repeat (30) @(posedge core_clk);
    #0.3;

    // The self-test forces one refusal and ends the workload's windows at the port.
    if (self_test) begin
      run_workload(1'b1);
      run_pattern(0, 1'b1);
    end else begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        run_pattern(pattern, 1'b0);
      end
      run_workload(1'b0);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #600us;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
