// Extra runs of the whole tile, driven and judged at its ports only:
//   +test=overflow    lane products far above the largest number must give infinities
//   +test=reset_busy  a core reset while the lanes hold products: nothing they held may
//                     outlive it, and the tile works after it
// Streams and expected words come from tests/unit/tile/extra_cases.py (tile model).
`timescale 1ns / 1ps

module tile_extra_tb;

  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_ERROR = 12'h003;
  localparam logic [11:0] ADDR_VEC_BASE = 12'h004;
  localparam logic [11:0] ADDR_VEC_COUNT = 12'h005;
  localparam logic [11:0] ADDR_VEC_CMD = 12'h006;
  localparam logic [11:0] ADDR_PERF_OFFDIAG = 12'h008;
  localparam logic [11:0] ADDR_PERF_DIAG = 12'h009;
  localparam logic [11:0] ADDR_PERF_CYCLES = 12'h00A;
  localparam logic [11:0] ADDR_PERF_BUSY = 12'h00B;

  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_STORE = 32'h2;
  localparam logic [31:0] CMD_TARGET_B = 32'h4;

  localparam int ROWS = 16;
  localparam int OVERFLOW_BEATS = 6;
  localparam int OVERFLOW_OFFDIAG = 3;
  localparam int RESET_OFFDIAG = 128;
  localparam int RESET_BEATS = 144;
  localparam int MAX_BEATS = 144;

  // The reset falls after at least 40 off-diagonal beats of the 128, more than the 16
  // blocks that the four lanes' row queues hold, so the lanes are computing by then.
  localparam int RESET_AFTER = 40;

  // the core's internal reset is released 18 core edges after core_rst_n rises
  localparam int RELEASE_EDGES = 18;

  // Every wait for the tile is bounded, so a hang is a failed check.
  localparam int SETTLE_LIMIT = 4000;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam real WATCHDOG_NS = 100000.0;
  localparam real MGMT_PERIOD = 4.0;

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

  string test_name;
  int    seed;
  real   period_ns;
  int    failures = 0;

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

  // case files
  logic [127:0] x_init [ROWS];
  logic [127:0] b_init [ROWS];
  logic [575:0] overflow_beats [OVERFLOW_BEATS];
  logic [127:0] overflow_expect [ROWS];
  logic [575:0] reset_beats [RESET_BEATS];

  //------------------------------------------------------------------
  // reporting

  task automatic fail(input string message);
    failures++;
    $display("%0.3f ns  [%s] check failed: %s", $realtime, test_name, message);
  endtask

  task automatic finish_run();
    $display("simulated %0.1f ns", $realtime);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  endtask

  function automatic string words(input logic [127:0] word);
    return $sformatf("%08h %08h %08h %08h", word[31:0], word[63:32], word[95:64], word[127:96]);
  endfunction

  //------------------------------------------------------------------
  // clocks and the watchdog

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #0.731;
    forever begin
      mgmt_clk = 1'b1;
      #(MGMT_PERIOD / 2.0);
      mgmt_clk = 1'b0;
      #(MGMT_PERIOD / 2.0);
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run still busy after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  //------------------------------------------------------------------
  // port drivers: transfers are committed at the edge, inputs change a little
  // after it, and outputs are sampled just before the next

  int           edges = 0;
  logic [575:0] beats [MAX_BEATS];
  int           beat_count = 0;
  int           beat_next = 0;
  logic [127:0] load_words [ROWS];
  int           load_count = 0;
  int           load_next = 0;
  logic [127:0] store_words [ROWS];
  int           store_received = 0;
  bit           mtx_take;
  bit           vld_take;
  bit           vst_take;
  logic [127:0] vst_word;

  always @(posedge core_clk) begin
    edges++;
    if (mtx_take) begin
      beat_next++;
    end
    if (vld_take) begin
      load_next++;
    end
    if (vst_take) begin
      if (store_received < ROWS) begin
        store_words[store_received] = vst_word;
      end
      store_received++;
    end

    #(period_ns * 0.25);
    mtx_valid = beat_next < beat_count;
    if (beat_next < beat_count) begin
      {mtx_desc, mtx_data} = beats[beat_next];
    end
    vld_valid = load_next < load_count;
    if (load_next < load_count) begin
      vld_data = load_words[load_next];
    end
    vst_ready = 1'b1;

    #(period_ns * 0.65);
    mtx_take = (mtx_valid === 1'b1) && (mtx_ready === 1'b1);
    vld_take = (vld_valid === 1'b1) && (vld_ready === 1'b1);
    vst_take = (vst_ready === 1'b1) && (vst_valid === 1'b1);
    vst_word = vst_data;
  end

  //------------------------------------------------------------------
  // register port host

  task automatic mgmt_step();
    @(posedge mgmt_clk);
    #1.0;
  endtask

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    int cycles;
    mgmt_step();
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    value = '0;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < HANDSHAKE_LIMIT) begin
      mgmt_step();
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address 0x%03h", address));
    end
    value = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < HANDSHAKE_LIMIT) begin
      mgmt_step();
      cycles++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stuck high after address 0x%03h", address));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    register_access(1'b0, address, 32'h0, value);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
    end
  endtask

  //------------------------------------------------------------------
  // resets, waits and vector transfers

  task automatic reset_tile();
    beat_count = 0;
    beat_next = 0;
    load_count = 0;
    load_next = 0;
    store_received = 0;
    reg_req = 1'b0;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    repeat (3) @(posedge mgmt_clk);
    #1.0;
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    repeat (RELEASE_EDGES + 6) @(posedge core_clk);
    repeat (6) @(posedge mgmt_clk);
  endtask

  task automatic offer(input bit reset_stream);
    int count;
    count = reset_stream ? RESET_BEATS : OVERFLOW_BEATS;
    for (int n = 0; n < count; n++) begin
      beats[n] = reset_stream ? reset_beats[n] : overflow_beats[n];
    end
    beat_next = 0;
    beat_count = count;
  endtask

  task automatic wait_beats(input string what);
    int start;
    start = edges;
    while (beat_next < beat_count && edges - start < SETTLE_LIMIT) begin
      @(posedge core_clk);
    end
    if (beat_next < beat_count) begin
      fail($sformatf("%s: %0d of %0d beats taken after %0d cycles", what, beat_next, beat_count, SETTLE_LIMIT));
    end
  endtask

  // STATUS must read IDLE and AT_BOUNDARY, with no command and an empty stack,
  // twice in a row with every beat taken, since IDLE lags the solver.
  task automatic wait_idle(input string what);
    logic [31:0] value;
    int start;
    int quiet;
    start = edges;
    value = '0;
    quiet = 0;
    while (edges - start < SETTLE_LIMIT) begin
      read_register(ADDR_STATUS, value);
      quiet = (value == 32'h0000_0003 && beat_next == beat_count) ? quiet + 1 : 0;
      if (quiet == 2) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS still 0x%08h after %0d cycles, %0d of %0d beats taken",
                   what, value, SETTLE_LIMIT, beat_next, beat_count));
  endtask

  task automatic wait_command(input string what);
    logic [31:0] value;
    int start;
    start = edges;
    value = '0;
    while (edges - start < SETTLE_LIMIT) begin
      read_register(ADDR_VEC_CMD, value);
      if (!value[0]) begin
        return;
      end
    end
    fail($sformatf("%s: VEC_CMD still 0x%08h after %0d cycles", what, value, SETTLE_LIMIT));
  endtask

  task automatic load_vector(input bit target_b, input logic [127:0] source [ROWS]);
    load_words = source;
    load_next = 0;
    load_count = ROWS;
    write_register(ADDR_VEC_BASE, 32'h0);
    write_register(ADDR_VEC_COUNT, 32'(ROWS));
    write_register(ADDR_VEC_CMD, CMD_START | (target_b ? CMD_TARGET_B : 32'h0));
    wait_command(target_b ? "load of b" : "load of x");
    if (load_next != ROWS) begin
      fail($sformatf("load complete after %0d of %0d words", load_next, ROWS));
    end
    load_count = 0;
    load_next = 0;
  endtask

  task automatic store_x();
    store_received = 0;
    write_register(ADDR_VEC_BASE, 32'h0);
    write_register(ADDR_VEC_COUNT, 32'(ROWS));
    write_register(ADDR_VEC_CMD, CMD_START | CMD_STORE);
    wait_command("store of x");
    repeat (16) @(posedge core_clk);
    if (store_received != ROWS) begin
      fail($sformatf("store of %0d words offered %0d", ROWS, store_received));
    end
  endtask

  //------------------------------------------------------------------
  // runs

  // The overflow stream, from loads to the store of x, with every word of x checked.
  task automatic run_overflow();
    logic [31:0] offdiag_before;
    logic [31:0] diag_before;
    logic [31:0] offdiag_after;
    logic [31:0] diag_after;
    int differ;

    load_vector(1'b0, x_init);
    load_vector(1'b1, b_init);
    read_register(ADDR_PERF_OFFDIAG, offdiag_before);
    read_register(ADDR_PERF_DIAG, diag_before);
    offer(1'b0);
    wait_beats("overflow stream");
    wait_idle("after the overflow stream");
    expect_register(ADDR_ERROR, 32'h0, "ERROR after the overflow stream");
    read_register(ADDR_PERF_OFFDIAG, offdiag_after);
    read_register(ADDR_PERF_DIAG, diag_after);
    if (offdiag_after - offdiag_before != 32'(OVERFLOW_OFFDIAG)
        || diag_after - diag_before != 32'(OVERFLOW_BEATS - OVERFLOW_OFFDIAG)) begin
      fail($sformatf("PERF_OFFDIAG rose by %0d and PERF_DIAG by %0d, expected %0d and %0d",
                     offdiag_after - offdiag_before, diag_after - diag_before,
                     OVERFLOW_OFFDIAG, OVERFLOW_BEATS - OVERFLOW_OFFDIAG));
    end

    store_x();
    differ = 0;
    for (int i = 0; i < ROWS; i++) begin
      if (store_words[i] !== overflow_expect[i]) begin
        differ++;
        fail($sformatf("x(%0d) is %s, expected %s", i, words(store_words[i]), words(overflow_expect[i])));
      end
    end
    if (differ == 0) begin
      $display("overflow: %0d of %0d rows of x as expected", ROWS, ROWS);
    end else begin
      $display("overflow: %0d of %0d rows of x differ", differ, ROWS);
    end
  endtask

  task automatic test_overflow();
    reset_tile();
    run_overflow();
  endtask

  task automatic test_reset_busy();
    logic [31:0] value;
    real fraction;
    int start;

    reset_tile();
    load_vector(1'b0, x_init);
    load_vector(1'b1, b_init);
    offer(1'b1);
    start = edges;
    while (beat_next < RESET_AFTER && edges - start < SETTLE_LIMIT) begin
      @(posedge core_clk);
    end
    if (beat_next < RESET_AFTER) begin
      fail($sformatf("%0d of %0d beats taken before the reset", beat_next, RESET_AFTER));
      return;
    end

    // the lanes are at work
    read_register(ADDR_PERF_BUSY, value);
    if (value == 32'h0) begin
      fail("PERF_BUSY reads 0 while the lanes take off-diagonal blocks");
    end
    if (beat_next >= RESET_OFFDIAG) begin
      fail($sformatf("the off-diagonal phase ended before the reset: %0d beats taken", beat_next));
    end

    // core reset at a random point of a cycle, the rest of the stream withdrawn
    @(posedge core_clk);
    fraction = 0.05 + 0.9 * $urandom_range(100) / 100.0;
    #(period_ns * fraction);
    core_rst_n = 1'b0;
    $display("core reset at %0.2f of a cycle, edge %0d, after %0d beats", fraction, edges, beat_next);
    @(posedge core_clk);
    beat_count = beat_next;
    repeat ($urandom_range(10, 2)) @(posedge core_clk);
    #(period_ns * (0.1 + 0.8 * $urandom_range(100) / 100.0));
    core_rst_n = 1'b1;

    // past the internal release and the three mgmt cycles in which the mgmt half
    // may still answer by itself
    repeat (RELEASE_EDGES + 40) @(posedge core_clk);
    repeat (6) @(posedge mgmt_clk);

    // PERF_CYCLES shows that the core itself answers; then no lane may have been
    // busy since the release, since no block was offered
    read_register(ADDR_PERF_CYCLES, value);
    if (value == 32'h0) begin
      fail("PERF_CYCLES reads 0 after the release: the core is not answering");
    end
    read_register(ADDR_PERF_BUSY, value);
    if (value !== 32'h0) begin
      fail($sformatf("PERF_BUSY reads %0d after a core reset with no block since, expected 0", value));
    end
    expect_register(ADDR_PERF_OFFDIAG, 32'h0, "PERF_OFFDIAG after the core reset");
    expect_register(ADDR_PERF_DIAG, 32'h0, "PERF_DIAG after the core reset");
    expect_register(ADDR_ERROR, 32'h0, "ERROR after the core reset");
    wait_idle("after the core reset");

    // the tile works after the reset, with no other reset
    run_overflow();
    read_register(ADDR_PERF_BUSY, value);
    if (value == 32'h0) begin
      fail("PERF_BUSY reads 0 after the overflow stream");
    end
  endtask

  //------------------------------------------------------------------

  initial begin
    test_name = "overflow";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh("tests/unit/tile/extra/x_init.hex", x_init);
    $readmemh("tests/unit/tile/extra/b_init.hex", b_init);
    $readmemh("tests/unit/tile/extra/overflow_beats.hex", overflow_beats);
    $readmemh("tests/unit/tile/extra/overflow_expect.hex", overflow_expect);
    $readmemh("tests/unit/tile/extra/reset_beats.hex", reset_beats);
    // the last line of each file holds a nonzero word
    if (x_init[ROWS - 1] == '0 || b_init[ROWS - 1] == '0 || overflow_beats[OVERFLOW_BEATS - 1] == '0
        || overflow_expect[ROWS - 1] == '0 || reset_beats[RESET_BEATS - 1] == '0) begin
      fail("case files under tests/unit/tile/extra are missing or short");
      finish_run();
    end
    $display("run %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "overflow": test_overflow();
      "reset_busy": test_reset_busy();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
