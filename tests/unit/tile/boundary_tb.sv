// Whole tile at the pass boundary, with vector commands against one-beat passes and rows left open at a pass end
`timescale 1ns / 1ps

module boundary_tb;

  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_ERROR = 12'h003;
  localparam logic [11:0] ADDR_VEC_BASE = 12'h004;
  localparam logic [11:0] ADDR_VEC_COUNT = 12'h005;
  localparam logic [11:0] ADDR_VEC_CMD = 12'h006;
  localparam logic [11:0] ADDR_PERF_OFFDIAG = 12'h008;
  localparam logic [11:0] ADDR_PERF_DIAG = 12'h009;

  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_STORE = 32'h2;
  localparam logic [31:0] CMD_TARGET_B = 32'h4;

  localparam int ROWS = 16;
  localparam int VARIANTS = 4;
  localparam int OUTCOMES = 3;
  localparam int EXPECT_WORDS = 36;
  localparam int RACE_BASE = 4;
  localparam int RACE_COUNT = 4;
  localparam int FIRST_STORE_BASE = 8;
  localparam int OPEN_CASES = 13;
  localparam int OPEN_SLOTS = 12;
  localparam int OFFSET_FIRST = -20;
  localparam int OFFSET_LAST = 5;

  // race modes: the START meets the beat, or a second START meets the end of
  // a store while the beat waits at the pins or is held inside the tile
  localparam int AT_BOUNDARY = 0;
  localparam int BEAT_WAITING = 1;
  localparam int BEAT_HELD = 2;

  // Every wait for the tile is bounded in core cycles, so a hang is a failed step.
  localparam int SETTLE_LIMIT = 4000;
  localparam int HANDSHAKE_LIMIT = 64;

  // core_clk and mgmt_clk line up again every 20 ns, five mgmt edges
  localparam int COMMON_MGMT_EDGES = 5;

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

  int mgmt_edges = 0;

  initial begin
    #0.731;
    forever begin
      mgmt_edges++;
      mgmt_clk = 1'b1;
      #2.0;
      mgmt_clk = 1'b0;
      #2.0;
    end
  end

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
  logic [575:0] race_beats [2 + VARIANTS];
  logic [127:0] race_load [VARIANTS * RACE_COUNT];
  logic [127:0] race_expect [VARIANTS * OUTCOMES * EXPECT_WORDS];
  logic [575:0] open_beats [OPEN_CASES * OPEN_SLOTS];
  logic [31:0]  open_info [OPEN_CASES * 8];
  logic [127:0] open_expect [OPEN_CASES * ROWS];

  // port drivers
  int           edges = 0;
  logic [575:0] beats [OPEN_SLOTS];
  int           beat_from [OPEN_SLOTS];
  int           beat_taken [OPEN_SLOTS];
  int           beat_count = 0;
  int           beat_next = 0;
  logic [127:0] load_words [ROWS];
  int           load_count = 0;
  int           load_next = 0;
  logic [127:0] store_words [2 * ROWS];
  int           store_edge [2 * ROWS];
  int           store_received = 0;
  int           store_hold_index = -1;
  int           store_hold_until = 0;
  bit           mtx_take;
  bit           vld_take;
  bit           vst_take;
  logic [127:0] vst_word;

  // Two internal signals date the race: the edge at which the command becomes
  // pending and the edge at which the distributor dispatches the beat. They
  // only prove that a sweep reached the same-edge case; every pass or fail
  // verdict comes from the ports and registers.
  bit probe_armed = 1'b0;
  bit dispatch_sample;
  bit pending_sample;
  bit pending_before = 1'b0;
  int probe_dispatch_edge;
  int probe_pending_edge;

  always @(posedge core_clk) begin
    edges++;

    // transfers sampled before this edge
    if (mtx_take) begin
      beat_taken[beat_next] = edges;
      beat_next++;
    end
    if (vld_take) begin
      load_next++;
    end
    if (vst_take) begin
      if (store_received < 2 * ROWS) begin
        store_words[store_received] = vst_word;
        store_edge[store_received] = edges;
      end
      store_received++;
    end
    if (probe_armed) begin
      if (dispatch_sample && probe_dispatch_edge < 0) begin
        probe_dispatch_edge = edges;
      end
      if (pending_sample && !pending_before && probe_pending_edge < 0) begin
        probe_pending_edge = edges - 1;
      end
    end
    pending_before = pending_sample;

    // Inputs change a little after the edge, and outputs are sampled just before the next.
    #0.3;
    mtx_valid = (beat_next < beat_count) && (edges >= beat_from[beat_next]);
    if (beat_next < beat_count) begin
      {mtx_desc, mtx_data} = beats[beat_next];
    end
    vld_valid = load_next < load_count;
    if (load_next < load_count) begin
      vld_data = load_words[load_next];
    end
    vst_ready = !(store_received == store_hold_index && edges < store_hold_until);

    #0.8;
    mtx_take = (mtx_valid === 1'b1) && (mtx_ready === 1'b1);
    vld_take = (vld_valid === 1'b1) && (vld_ready === 1'b1);
    vst_take = (vst_ready === 1'b1) && (vst_valid === 1'b1);
    vst_word = vst_data;
    dispatch_sample = (dut.u_distributor.dispatch === 1'b1);
    pending_sample = (dut.vec_pending === 1'b1);
  end

  // step verdicts
  bit    step_ok;
  string step_note;

  function automatic void step_fail(input string message);
    if (step_ok) begin
      step_note = message;
    end
    step_ok = 1'b0;
  endfunction

  function automatic string words(input logic [127:0] word);
    return $sformatf("%08h %08h %08h %08h", word[31:0], word[63:32], word[95:64], word[127:96]);
  endfunction

  //------------------------------------------------------------------
  // register port host

  task automatic mgmt_step();
    @(posedge mgmt_clk);
    #1.0;
  endtask

  task automatic host_raise(input bit write, input logic [11:0] address, input logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  // The request is already high, and reg_ack is sampled at the drive point after each mgmt edge.
  task automatic host_finish(output logic [31:0] value);
    int cycles;
    value = '0;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < HANDSHAKE_LIMIT) begin
      mgmt_step();
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      step_fail($sformatf("no reg_ack for address 0x%03h", reg_addr));
    end
    value = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < HANDSHAKE_LIMIT) begin
      mgmt_step();
      cycles++;
    end
    if (reg_ack !== 1'b0) begin
      step_fail($sformatf("reg_ack stuck high after address 0x%03h", reg_addr));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    mgmt_step();
    host_raise(1'b1, address, data);
    host_finish(ignored);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    mgmt_step();
    host_raise(1'b0, address, 32'h0);
    host_finish(value);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      step_fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
    end
  endtask

  //------------------------------------------------------------------
  // resets and waits

  // Both domains, released at one phase of the two clocks, so that every step starts alike.
  task automatic reset_tile();
    probe_armed = 1'b0;
    beat_count = 0;
    beat_next = 0;
    load_count = 0;
    load_next = 0;
    store_received = 0;
    store_hold_index = -1;
    reg_req = 1'b0;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    repeat (3) @(posedge mgmt_clk);
    align_phase();
    #1.0;
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    repeat (24) @(posedge core_clk);
    repeat (6) @(posedge mgmt_clk);
    step_ok = 1'b1;
    step_note = "";
  endtask

  task automatic align_phase();
    @(posedge mgmt_clk);
    while (mgmt_edges % COMMON_MGMT_EDGES != 0) begin
      @(posedge mgmt_clk);
    end
  endtask

  task automatic wait_beats(input string what);
    int start;
    start = edges;
    while (beat_next < beat_count && edges - start < SETTLE_LIMIT) begin
      @(posedge core_clk);
    end
    if (beat_next < beat_count) begin
      step_fail($sformatf("%s: %0d of %0d beats taken after %0d cycles", what, beat_next, beat_count, SETTLE_LIMIT));
    end
  endtask

  // STATUS must read IDLE and AT_BOUNDARY, with no command and an empty
  // stack, twice in a row with every beat taken. IDLE lags the solver by a
  // few cycles, so a beat just taken can still read idle once.
  task automatic wait_idle(input string what);
    logic [31:0] value;
    int start;
    int quiet;
    start = edges;
    value = '0;
    quiet = 0;
    while (step_ok && edges - start < SETTLE_LIMIT) begin
      read_register(ADDR_STATUS, value);
      quiet = (value == 32'h0000_0003 && beat_next == beat_count) ? quiet + 1 : 0;
      if (quiet == 2) begin
        return;
      end
    end
    step_fail($sformatf("%s: STATUS still 0x%08h after %0d cycles, mtx_ready %b, %0d of %0d beats taken",
                        what, value, SETTLE_LIMIT, mtx_ready, beat_next, beat_count));
  endtask

  task automatic wait_command(input string what);
    logic [31:0] value;
    int start;
    start = edges;
    value = '0;
    while (step_ok && edges - start < SETTLE_LIMIT) begin
      read_register(ADDR_VEC_CMD, value);
      if (!value[0]) begin
        return;
      end
    end
    step_fail($sformatf("%s: VEC_CMD still 0x%08h after %0d cycles", what, value, SETTLE_LIMIT));
  endtask

  //------------------------------------------------------------------
  // vector transfers outside the race

  task automatic load_vector(input bit target_b, input logic [127:0] source [ROWS]);
    load_words = source;
    load_next = 0;
    load_count = ROWS;
    write_register(ADDR_VEC_BASE, 32'h0);
    write_register(ADDR_VEC_COUNT, 32'(ROWS));
    write_register(ADDR_VEC_CMD, CMD_START | (target_b ? CMD_TARGET_B : 32'h0));
    wait_command(target_b ? "load of b" : "load of x");
    if (step_ok && load_next != ROWS) begin
      step_fail($sformatf("load complete after %0d of %0d words", load_next, ROWS));
    end
    load_count = 0;
    load_next = 0;
  endtask

  task automatic store_vector(input bit target_b);
    store_received = 0;
    write_register(ADDR_VEC_BASE, 32'h0);
    write_register(ADDR_VEC_COUNT, 32'(ROWS));
    write_register(ADDR_VEC_CMD, CMD_START | CMD_STORE | (target_b ? CMD_TARGET_B : 32'h0));
    wait_command(target_b ? "store of b" : "store of x");
    repeat (16) @(posedge core_clk);
    if (step_ok && store_received != ROWS) begin
      step_fail($sformatf("store of %0d words offered %0d", ROWS, store_received));
    end
  endtask

  task automatic prepare_tile();
    load_vector(1'b0, x_init);
    load_vector(1'b1, b_init);
  endtask

  //------------------------------------------------------------------
  // vector command against a one-beat pass

  int race_hits;
  int race_first_hit;
  int race_orders [OUTCOMES];
  int race_lowest;
  int race_highest;
  string race_failures;
  int race_failed;

  function automatic logic [31:0] command_word(input int variant);
    return CMD_START | ((variant % 2 == 1) ? CMD_STORE : 32'h0) | ((variant >= 2) ? CMD_TARGET_B : 32'h0);
  endfunction

  // Finds the expected outcome that matches what the final stores saw: the
  // block first, the transfer first, or no transfer at all.
  task automatic classify(input int variant, input logic [127:0] x_seen [ROWS], input logic [127:0] b_seen [ROWS],
                          input logic [127:0] words_seen [RACE_COUNT], input bit moved, output int outcome);
    int base;
    bit match;
    outcome = -1;
    for (int o = 0; o < OUTCOMES; o++) begin
      if ((o == 2) == moved) begin
        continue;
      end
      base = (variant * OUTCOMES + o) * EXPECT_WORDS;
      match = 1'b1;
      for (int i = 0; i < ROWS; i++) begin
        match &= (x_seen[i] === race_expect[base + i]) && (b_seen[i] === race_expect[base + ROWS + i]);
      end
      for (int n = 0; n < RACE_COUNT; n++) begin
        match &= (words_seen[n] === race_expect[base + 2 * ROWS + n]);
      end
      if (match && outcome < 0) begin
        outcome = o;
      end
    end
    if (outcome < 0) begin
      base = (variant * OUTCOMES + (moved ? 0 : 2)) * EXPECT_WORDS;
      for (int i = 0; i < ROWS; i++) begin
        if (x_seen[i] !== race_expect[base + i]) begin
          step_fail($sformatf("x(%0d) is %s, expected %s (%s)", i, words(x_seen[i]),
                              words(race_expect[base + i]), moved ? "block first" : "no transfer"));
          return;
        end
      end
      step_fail("the b rows or the transfer's words match neither order");
    end
  endtask

  // Starts the store that comes before the raced START, its last word held
  // back. Returns once the first words are out.
  task automatic first_store(input int mode, input int variant, input int held_offset);
    logic [31:0] value;
    int start_edge;
    store_received = 0;
    store_hold_index = RACE_COUNT - 1;
    store_hold_until = edges + 1000000;
    if (mode == BEAT_WAITING) begin
      write_register(ADDR_VEC_BASE, 32'(FIRST_STORE_BASE));
      write_register(ADDR_VEC_COUNT, 32'(RACE_COUNT));
      write_register(ADDR_VEC_CMD, CMD_START | CMD_STORE | CMD_TARGET_B);
    end else begin

      // The beat arrives just before the command is decided, so it is taken
      // and then held inside the tile. The offset comes from the boundary sweep.
      write_register(ADDR_VEC_BASE, 32'(RACE_BASE));
      write_register(ADDR_VEC_COUNT, 32'(RACE_COUNT));
      align_phase();
      start_edge = edges + 33;
      beats[1] = race_beats[1 + variant];
      beat_from[1] = start_edge - 1 - held_offset;
      beat_count = 2;
      repeat (10) @(posedge mgmt_clk);
      #1.0;
      host_raise(1'b1, ADDR_VEC_CMD, CMD_START | CMD_STORE);
      host_finish(value);
    end

    start_edge = edges;
    while (store_received < RACE_COUNT - 1 && edges - start_edge < SETTLE_LIMIT) begin
      @(posedge core_clk);
    end
    if (store_received < RACE_COUNT - 1) begin
      step_fail($sformatf("first store offered %0d words", store_received));
      return;
    end
    if (mode == BEAT_WAITING) begin
      beats[1] = race_beats[1 + variant];
      beat_from[1] = edges;
      beat_count = 2;
    end else if (beat_next != 2 || beat_taken[1] >= store_edge[0] || store_words[0] !== x_init[RACE_BASE]) begin
      step_fail($sformatf("pass P+1 was not held inside the tile by the first store (offset %0d): %0d beats taken, x(%0d) stored as %s",
                          held_offset, beat_next, RACE_BASE, words(store_words[0])));
    end
  endtask

  task automatic race_step(input int variant, input int mode, input int offset, input int held_offset);
    logic [31:0] value;
    logic [127:0] x_seen [ROWS];
    logic [127:0] b_seen [ROWS];
    logic [127:0] words_seen [RACE_COUNT];
    logic [127:0] first_expect [RACE_COUNT];
    bit store;
    bit moved;
    int first_words;
    int start_edge;
    int outcome;
    int relative;
    store = (variant % 2 == 1);

    reset_tile();
    prepare_tile();

    // pass P
    beats[0] = race_beats[0];
    beat_from[0] = edges;
    beat_count = 1;
    wait_beats("pass P");
    wait_idle("after pass P");

    // the store that holds pass P+1
    first_words = 0;
    if (mode != AT_BOUNDARY) begin
      first_store(mode, variant, held_offset);
      first_words = RACE_COUNT;
      for (int n = 0; n < RACE_COUNT; n++) begin
        first_expect[n] = (mode == BEAT_WAITING) ? b_init[FIRST_STORE_BASE + n] : x_init[RACE_BASE + n];
      end
    end
    write_register(ADDR_VEC_BASE, 32'(RACE_BASE));
    write_register(ADDR_VEC_COUNT, 32'(RACE_COUNT));
    if (!store) begin
      for (int n = 0; n < RACE_COUNT; n++) begin
        load_words[n] = race_load[variant * RACE_COUNT + n];
      end
      load_next = 0;
      load_count = RACE_COUNT;
    end
    if (!step_ok) begin
      load_count = 0;
      race_note(offset, 9999);
      return;
    end

    // Everything below is timed from one phase of the two clocks, so the
    // offset alone moves the START against the beat or the first store's end.
    align_phase();
    probe_dispatch_edge = -1;
    probe_pending_edge = -1;
    probe_armed = 1'b1;
    start_edge = edges + 33;
    if (mode == AT_BOUNDARY) begin
      beats[1] = race_beats[1 + variant];
      beat_from[1] = start_edge - 1 - offset;
      beat_count = 2;
    end else begin
      store_hold_until = start_edge - 1 - offset;
    end
    repeat (10) @(posedge mgmt_clk);
    #1.0;
    host_raise(1'b1, ADDR_VEC_CMD, command_word(variant));
    host_finish(value);

    // both must finish
    wait_idle("after the START");
    probe_armed = 1'b0;
    relative = (probe_pending_edge >= 0 && probe_dispatch_edge >= 0) ? probe_pending_edge - probe_dispatch_edge : 9999;
    if (relative == 0) begin
      race_hits++;
      if (race_first_hit == 9999) begin
        race_first_hit = offset;
      end
    end
    if (relative != 9999 && relative < race_lowest) begin
      race_lowest = relative;
    end
    if (relative != 9999 && relative > race_highest) begin
      race_highest = relative;
    end

    // The first START always runs. A second START can fall on the running store and be ignored.
    repeat (16) @(posedge core_clk);
    if (store) begin
      moved = store_received > first_words;
      if (step_ok && store_received != first_words + (moved ? RACE_COUNT : 0)) begin
        step_fail($sformatf("%0d words stored, expected %0d", store_received, first_words + RACE_COUNT));
      end
    end else begin
      moved = load_next > 0;
      if (step_ok && load_next != (moved ? RACE_COUNT : 0)) begin
        step_fail($sformatf("%0d of %0d load words taken", load_next, RACE_COUNT));
      end
    end
    if (step_ok && mode == AT_BOUNDARY && !moved) begin
      step_fail("the START was not taken");
    end
    for (int n = 0; n < RACE_COUNT; n++) begin
      words_seen[n] = (store && moved) ? store_words[first_words + n] : '0;
    end
    for (int n = 0; n < first_words; n++) begin
      if (step_ok && store_words[n] !== first_expect[n]) begin
        step_fail($sformatf("first store word %0d is %s, expected %s", n, words(store_words[n]),
                            words(first_expect[n])));
      end
    end
    load_count = 0;
    store_hold_index = -1;
    if (!step_ok) begin
      race_note(offset, relative);
      return;
    end

    // pass P+2, one more diagonal block
    beats[2] = race_beats[1 + VARIANTS];
    beat_from[2] = edges;
    beat_count = 3;
    wait_beats("pass P+2");
    wait_idle("after pass P+2");
    expect_register(ADDR_PERF_DIAG, 32'd3, "PERF_DIAG");
    expect_register(ADDR_ERROR, 32'h0, "ERROR");

    // final x and b
    store_vector(1'b0);
    for (int i = 0; i < ROWS; i++) begin
      x_seen[i] = store_words[i];
    end
    store_vector(1'b1);
    for (int i = 0; i < ROWS; i++) begin
      b_seen[i] = store_words[i];
    end
    if (step_ok) begin
      classify(variant, x_seen, b_seen, words_seen, moved, outcome);
      if (outcome >= 0) begin
        race_orders[outcome]++;
      end

      // A beat that the tile took before the first transfer completed goes before
      // a command written after that transfer.
      if (mode == BEAT_HELD && outcome == 1) begin
        step_fail("the second transfer went ahead of the beat held by the first");
      end
    end
    race_note(offset, relative);
  endtask

  task automatic race_note(input int offset, input int relative);
    string timing;
    string verdict;
    timing = "no pending edge";
    if (relative != 9999) begin
      timing = $sformatf("pending-dispatch %0d", relative);
    end
    verdict = step_ok ? "pass" : step_note;
    $display("  offset %0d: %s, %s", offset, timing, verdict);
    if (!step_ok) begin
      race_failed++;
      if (race_failed <= 3) begin
        race_failures = {race_failures, $sformatf(" [offset %0d, pending-dispatch %0d: %s]", offset, relative, step_note)};
      end
    end
  endtask

  int boundary_hit [VARIANTS];

  task automatic race_case(input int variant, input int mode, output bit passed);
    string name;
    int held_offset;
    case (mode)
      AT_BOUNDARY: name = "start_at_boundary";
      BEAT_WAITING: name = "start_after_store_beat_waiting";
      default: name = "start_after_store_beat_held";
    endcase
    if (variant % 2 == 1) begin
      name = {name, " store"};
    end else begin
      name = {name, " load"};
    end
    name = {name, (variant >= 2) ? " b" : " x"};
    passed = 1'b0;

    // two cycles later than the beat that met the START
    held_offset = boundary_hit[variant] - 2;
    if (mode == BEAT_HELD && boundary_hit[variant] == 9999) begin
      $display("CASE FAIL %s: the boundary sweep found no same-edge offset to time the held beat from", name);
      return;
    end

    race_hits = 0;
    race_first_hit = 9999;
    race_orders = '{0, 0, 0};
    race_lowest = 9999;
    race_highest = -9999;
    race_failures = "";
    race_failed = 0;
    $display("%s", name);
    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
      race_step(variant, mode, offset, held_offset);
    end
    if (mode == AT_BOUNDARY) begin
      boundary_hit[variant] = race_first_hit;
    end

    passed = (race_failed == 0) && (race_hits > 0);
    if (race_failed != 0) begin
      $display("CASE FAIL %s: %0d of %0d steps failed%s", name, race_failed, OFFSET_LAST - OFFSET_FIRST + 1,
               race_failures);
    end else if (race_hits == 0) begin
      $display("CASE FAIL %s: no step made the command pending at the dispatch edge (pending-dispatch from %0d to %0d)",
               name, race_lowest, race_highest);
    end else begin
      $display("CASE PASS %s: %0d steps, same edge at %0d of them (first at offset %0d), pending-dispatch %0d to %0d, block first %0d, transfer first %0d, START ignored %0d",
               name, OFFSET_LAST - OFFSET_FIRST + 1, race_hits, race_first_hit, race_lowest, race_highest,
               race_orders[0], race_orders[1], race_orders[2]);
    end
  endtask

  //------------------------------------------------------------------
  // a block row left open at a pass end

  task automatic open_step(input int index, input bit gap);
    logic [31:0] status;
    int first;
    int second;
    int third;
    int base;
    base = index * OPEN_SLOTS;
    first = int'(open_info[8 * index + 2]);
    second = int'(open_info[8 * index + 3]);
    third = int'(open_info[8 * index + 4]);

    reset_tile();
    prepare_tile();

    // pass P, and pass P+1 behind it or after a pause
    for (int n = 0; n < first + second; n++) begin
      beats[n] = open_beats[base + n];
      beat_from[n] = edges;
    end
    beat_count = gap ? first : first + second;
    wait_beats("passes P and P+1");
    if (gap) begin
      repeat (60) @(posedge core_clk);
      read_register(ADDR_STATUS, status);
      if (step_ok && status[3:0] !== 4'h2) begin
        step_fail($sformatf("STATUS reads 0x%08h with the row open, expected AT_BOUNDARY without IDLE", status));
      end
      beat_count = first + second;
      wait_beats("pass P+1");
    end
    wait_idle("after pass P+1");

    // pass P+2, one plain row
    for (int n = first + second; n < first + second + third; n++) begin
      beats[n] = open_beats[base + n];
      beat_from[n] = edges;
    end
    beat_count = first + second + third;
    wait_beats("pass P+2");
    wait_idle("after pass P+2");
    expect_register(ADDR_ERROR, 32'h0, "ERROR");
    expect_register(ADDR_PERF_OFFDIAG, open_info[8 * index + 5], "PERF_OFFDIAG");
    expect_register(ADDR_PERF_DIAG, open_info[8 * index + 6], "PERF_DIAG");

    store_vector(1'b0);
    for (int i = 0; i < ROWS; i++) begin
      if (step_ok && store_words[i] !== open_expect[index * ROWS + i]) begin
        step_fail($sformatf("x(%0d) is %s, expected %s", i, words(store_words[i]), words(open_expect[index * ROWS + i])));
      end
    end
  endtask

  task automatic open_case(input int index, output bit passed);
    string name;
    string notes;
    string mode;
    name = $sformatf("open_row %0d+%0d", open_info[8 * index], open_info[8 * index + 1]);
    if (open_info[8 * index + 7] != 0) begin
      name = {name, " behind a closed row"};
    end
    notes = "";
    passed = 1'b1;
    for (int gap = 1; gap >= 0; gap--) begin
      open_step(index, gap[0]);
      mode = "paused";
      if (gap == 0) begin
        mode = "back to back";
      end
      $display("  %s: %s", mode, step_ok ? "pass" : step_note);
      if (!step_ok) begin
        passed = 1'b0;
        notes = {notes, " [", mode, ": ", step_note, "]"};
      end
    end
    if (passed) begin
      $display("CASE PASS %s: paused and back to back", name);
    end else begin
      $display("CASE FAIL %s:%s", name, notes);
    end
  endtask

  //------------------------------------------------------------------
  // runs

  // The last entry of every memory is preset to a marker that no file holds,
  // so a missing or short file is caught here. Verilator has no X to use.
  localparam logic [575:0] MARKER = {18{32'hDEAD_BEEF}};

  task automatic read_cases(input string folder, output bit ok);
    x_init[ROWS - 1] = MARKER[127:0];
    b_init[ROWS - 1] = MARKER[127:0];
    race_beats[1 + VARIANTS] = MARKER;
    race_load[VARIANTS * RACE_COUNT - 1] = MARKER[127:0];
    race_expect[VARIANTS * OUTCOMES * EXPECT_WORDS - 1] = MARKER[127:0];
    open_beats[OPEN_CASES * OPEN_SLOTS - 1] = MARKER;
    open_info[OPEN_CASES * 8 - 1] = MARKER[31:0];
    open_expect[OPEN_CASES * ROWS - 1] = MARKER[127:0];
    $readmemh({folder, "/x_init.hex"}, x_init);
    $readmemh({folder, "/b_init.hex"}, b_init);
    $readmemh({folder, "/race_beats.hex"}, race_beats);
    $readmemh({folder, "/race_load.hex"}, race_load);
    $readmemh({folder, "/race_expect.hex"}, race_expect);
    $readmemh({folder, "/open_beats.hex"}, open_beats);
    $readmemh({folder, "/open_info.hex"}, open_info);
    $readmemh({folder, "/open_expect.hex"}, open_expect);
    ok = x_init[ROWS - 1] != MARKER[127:0] && b_init[ROWS - 1] != MARKER[127:0]
         && race_beats[1 + VARIANTS] != MARKER && race_load[VARIANTS * RACE_COUNT - 1] != MARKER[127:0]
         && race_expect[VARIANTS * OUTCOMES * EXPECT_WORDS - 1] != MARKER[127:0]
         && open_beats[OPEN_CASES * OPEN_SLOTS - 1] != MARKER && open_info[OPEN_CASES * 8 - 1] != MARKER[31:0]
         && open_expect[OPEN_CASES * ROWS - 1] != MARKER[127:0];
  endtask

  initial begin
    string folder;
    string group;
    bit ok;
    bit passed;
    int failed;
    failed = 0;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "cases";
    end
    if (!$value$plusargs("group=%s", group)) begin
      group = "all";
    end
    read_cases(folder, ok);
    if (!ok) begin
      $display("CASE FAIL case files: %s/*.hex missing or short", folder);
      $display("BENCH FAIL");
      $finish;
    end
    $display("MULTS %0d", lomami_pkg::MULTS);

    if (group == "all" || group == "race") begin
      for (int mode = AT_BOUNDARY; mode <= BEAT_HELD; mode++) begin
        for (int variant = 0; variant < VARIANTS; variant++) begin
          race_case(variant, mode, passed);
          failed += passed ? 0 : 1;
        end
      end
    end
    if (group == "all" || group == "open") begin
      for (int index = 0; index < OPEN_CASES; index++) begin
        open_case(index, passed);
        failed += passed ? 0 : 1;
      end
    end

    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d cases)", failed);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("CASE FAIL watchdog: the bench ran past 5 ms of simulated time");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
