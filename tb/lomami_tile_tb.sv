`timescale 1ns/1ps

// Lomami-SGS tile testbench, one run per +test=NAME
module lomami_tile_tb;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_ERROR = 12'h003;
  localparam logic [11:0] ADDR_VEC_BASE = 12'h004;
  localparam logic [11:0] ADDR_VEC_COUNT = 12'h005;
  localparam logic [11:0] ADDR_VEC_CMD = 12'h006;
  localparam logic [11:0] ADDR_PERF_OFFDIAG = 12'h008;
  localparam logic [11:0] ADDR_PERF_DIAG = 12'h009;
  localparam logic [11:0] ADDR_PERF_CYCLES = 12'h00A;
  localparam logic [11:0] ADDR_PERF_BUSY = 12'h00B;
  localparam logic [11:0] ADDR_READ_MON = 12'h010;
  localparam logic [11:0] ADDR_ROW_INTERVAL = 12'h018;

  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_STORE = 32'h2;
  localparam logic [31:0] CMD_TARGET_B = 32'h4;

  localparam logic [31:0] ID_PREFIX = 32'h4C53_0000;
  localparam logic [31:0] NONE = 32'hFFFF_FFFF;

  // sizes and limits
  localparam int MAX_BEATS = 8192;
  localparam int ROWS = 1024;
  localparam int RELEASE_EDGES = 18;
  localparam real MGMT_PERIOD = 4.0;
  localparam int HANDSHAKE_CYCLES = 64;
  localparam real ACK_BOUND_NS = 200.0;
  localparam int STALL_CYCLES = 8000;

  // tile ports
  logic         core_clk;
  logic         core_rst_n;
  logic         mgmt_clk;
  logic         mgmt_rst_n;
  logic         mtx_valid;
  logic         mtx_ready;
  logic [511:0] mtx_data;
  logic [63:0]  mtx_desc;
  logic         vld_valid;
  logic         vld_ready;
  logic [127:0] vld_data;
  logic         vst_valid;
  logic         vst_ready;
  logic [127:0] vst_data;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [lomami_pkg::TILE_CHAINS-1:0] scan_in;
  logic [lomami_pkg::TILE_CHAINS-1:0] scan_out;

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

  // run settings
  string test_name;
  int seed;
  real period_ns;
  real deadline_ns;
  int error_count;
  bit finished;
  int mults;

  // case files
  logic [575:0] stream_mem [MAX_BEATS];
  logic [127:0] x_init [ROWS];
  logic [127:0] b_init [ROWS];
  logic [127:0] x_expect [ROWS];
  logic [127:0] x_load [ROWS];
  logic [31:0]  info [16];
  string case_name;
  int rows_used;

  // matrix stream driver
  int stream_gap [MAX_BEATS];
  int take_edge [MAX_BEATS];
  int stream_count;
  int stream_next;
  bit stream_enable;
  int gap_index;
  int gap_left;
  int mtx_gap_percent;

  // beats taken, by kind, and the off-diagonal phases
  int offdiag_taken;
  int diag_taken;
  bit phase_open;
  int phase_first;
  int phase_last;
  longint phase_cycles;
  int phase_count;
  int phase_blocks;
  bit report_phases;

  // register counts over the last case
  logic [31:0] offdiag_counted;
  logic [31:0] busy_counted;
  bit window_from_port;

  // beat triggers for the main thread
  int trigger_beat [2];
  int trigger_edge [2];

  // vector load driver
  logic [127:0] load_words [ROWS];
  int load_count;
  int load_next;
  int vld_gap_index;
  int vld_gap_left;
  int vld_gap_percent;
  int load_first_edge;
  int load_last_edge;

  // vector store receiver
  logic [127:0] store_words [ROWS];
  int store_received;
  bit store_enable;
  int vst_stall_percent;
  int store_first_edge;

  // core-side samples, taken just before each edge
  bit mtx_take;
  bit vld_take;
  bit vst_take;
  logic [127:0] vst_word;
  bit core_reset_fell;
  bit outputs_checked;
  int core_edges;
  int core_release_edge;
  int progress_mark;
  int progress_edge;
  event core_tick;

  // register port host
  real mgmt_stretch_ns;
  logic ack_sample;
  logic ack_previous;
  logic [31:0] rdata_sample;
  int ack_rises;
  bit ack_monitor;
  bit port_busy;

  // knobs of one case run
  int store_mode;
  bit probe_cycles;
  bit probe_monitors;
  bit mgmt_pulse;
  bit enable_toggle;

  // figures
  int probe_reads;
  int monitor_reads;
  int monitor_latency_max;

  //------------------------------------------------------------------
  // reporting

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("%0.3f ns  [%s] check failed: %s", $realtime, case_name, message);
    end
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("FIGURE cycles %0d", core_edges);
      $display("simulated %0.1f ns", $realtime);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d checks failed", error_count);
      end
      $finish;
    end
    #(1000.0);
  endtask

  // A run that cannot go on ends here, so later checks do not pile up.
  task automatic abort(input string message);
    fail(message);
    finish_run();
  endtask

  //------------------------------------------------------------------
  // clocks and the watchdog

  task automatic core_clock();
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  endtask

  // The high phase can be stretched once to move mgmt_clk against core_clk.
  task automatic mgmt_clock();
    #(0.731);
    forever begin
      mgmt_clk = 1'b1;
      #(MGMT_PERIOD / 2.0 + mgmt_stretch_ns);
      mgmt_stretch_ns = 0.0;
      mgmt_clk = 1'b0;
      #(MGMT_PERIOD / 2.0);
    end
  endtask

  task automatic watchdog();
    forever begin
      #(500.0);
      if ($realtime > deadline_ns) begin
        abort($sformatf("watchdog: run still busy after %0.0f ns", deadline_ns));
      end
    end
  endtask

  //------------------------------------------------------------------
  // core-side driver

  // Transfers are committed at the edge, inputs change a quarter period later,
  // and outputs are sampled just before the next edge.

  function automatic int random_gap(input int percent);
    if (percent > 0 && $urandom_range(99) < percent) begin
      return $urandom_range(6, 1);
    end
    return 0;
  endfunction

  task automatic count_beat(input logic [63:0] desc);
    if (desc[1:0] == 2'd0) begin
      offdiag_taken++;
      if (!phase_open) begin
        phase_open = 1'b1;
        phase_first = core_edges;
      end
      phase_last = core_edges;
    end else begin
      close_phase();
      if (desc[1:0] != 2'd3) begin
        diag_taken++;
      end
    end
  endtask

  task automatic close_phase();
    if (phase_open) begin
      phase_open = 1'b0;
      phase_cycles += longint'(phase_last) - longint'(phase_first) + 1;
      phase_count++;
      if (report_phases) begin
        $display("off-diagonal phase %0d: %0d blocks from edge %0d to %0d", phase_count,
                 offdiag_taken - phase_blocks, phase_first, phase_last);
      end
      phase_blocks = offdiag_taken;
    end
  endtask

  task automatic commit_transfers();
    // a reset between the sample and the edge cancels the transfer
    if (core_reset_fell) begin
      mtx_take = 1'b0;
      vld_take = 1'b0;
      vst_take = 1'b0;
    end

    if (mtx_take) begin
      take_edge[stream_next] = core_edges;
      count_beat(stream_mem[stream_next][575:512]);
      for (int t = 0; t < 2; t++) begin
        if (stream_next == trigger_beat[t]) begin
          trigger_edge[t] = core_edges;
        end
      end
      stream_next++;
    end

    if (vld_take) begin
      if (load_next == 0) begin
        load_first_edge = core_edges;
      end
      load_last_edge = core_edges;
      load_next++;
    end

    if (vst_take) begin
      if (store_received < ROWS) begin
        store_words[store_received] = vst_word;
      end
      if (store_received == 0) begin
        store_first_edge = core_edges;
      end
      store_received++;
    end

    mtx_take = 1'b0;
    vld_take = 1'b0;
    vst_take = 1'b0;
    core_reset_fell = 1'b0;
  endtask

  task automatic drive_core_ports();
    if (stream_enable && stream_next < stream_count) begin
      if (gap_index != stream_next) begin
        gap_index = stream_next;
        gap_left = stream_gap[stream_next] + random_gap(mtx_gap_percent);
      end
      if (gap_left > 0) begin
        gap_left--;
        mtx_valid = 1'b0;
      end else begin
        mtx_valid = 1'b1;
        mtx_desc = stream_mem[stream_next][575:512];
        mtx_data = stream_mem[stream_next][511:0];
      end
    end else begin
      mtx_valid = 1'b0;
    end

    if (load_next < load_count) begin
      if (vld_gap_index != load_next) begin
        vld_gap_index = load_next;
        vld_gap_left = random_gap(vld_gap_percent);
      end
      if (vld_gap_left > 0) begin
        vld_gap_left--;
        vld_valid = 1'b0;
      end else begin
        vld_valid = 1'b1;
        vld_data = load_words[load_next];
      end
    end else begin
      vld_valid = 1'b0;
    end

    vst_ready = store_enable;
    if (vst_stall_percent > 0 && $urandom_range(99) < vst_stall_percent) begin
      vst_ready = 1'b0;
    end
  endtask

  task automatic sample_core_ports();
    mtx_take = (mtx_valid === 1'b1) && (mtx_ready === 1'b1);
    vld_take = (vld_valid === 1'b1) && (vld_ready === 1'b1);
    vst_take = (vst_ready === 1'b1) && (vst_valid === 1'b1);
    vst_word = vst_data;
    core_reset_fell = 1'b0;

    if (outputs_checked && core_rst_n === 1'b1) begin
      if ($isunknown({mtx_ready, vld_ready, vst_valid})) begin
        fail($sformatf("unknown handshake output: mtx_ready %b vld_ready %b vst_valid %b",
                       mtx_ready, vld_ready, vst_valid));
      end
    end
  endtask

  task automatic core_driver();
    forever begin
      @(posedge core_clk);
      core_edges++;
      commit_transfers();
      -> core_tick;
      #(period_ns * 0.25);
      drive_core_ports();
      #(period_ns * 0.70);
      sample_core_ports();
    end
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(core_tick);
  endtask

  // One core cycle, ending the run when no beat or vector word has moved for STALL_CYCLES.
  task automatic step_with_progress(input string what);
    int progress;
    @(core_tick);
    progress = stream_next + load_next + store_received;
    if (progress != progress_mark) begin
      progress_mark = progress;
      progress_edge = core_edges;
    end else if (core_edges - progress_edge > STALL_CYCLES) begin
      abort($sformatf("no progress for %0d cycles: %s", STALL_CYCLES, what));
    end
  endtask

  task automatic core_wait_until(input int edge_number);
    while (core_edges < edge_number) begin
      @(core_tick);
    end
  endtask

  task automatic wait_trigger(input int index);
    while (trigger_edge[index] < 0) begin
      @(core_tick);
      if (stream_next >= stream_count && trigger_edge[index] < 0) begin
        abort($sformatf("stream ended before beat %0d was taken", trigger_beat[index]));
      end
    end
  endtask

  //------------------------------------------------------------------
  // register port host on mgmt_clk

  // Samples reg_ack just before each rising edge and counts acknowledges per request.
  task automatic mgmt_sampler();
    forever begin
      @(negedge mgmt_clk);
      #(MGMT_PERIOD / 2.0 - 0.1);
      ack_sample = reg_ack;
      rdata_sample = reg_rdata;
      if (ack_monitor) begin
        if ($isunknown(reg_ack)) begin
          fail("reg_ack unknown");
        end else if (reg_ack && !ack_previous) begin
          if (!reg_req) begin
            fail("reg_ack rose with no request");
          end else begin
            ack_rises++;
            if (ack_rises > 1) begin
              fail($sformatf("second acknowledge for one request to 0x%03h", reg_addr));
            end
          end
        end
      end
      ack_previous = (reg_ack === 1'b1);
    end
  endtask

  task automatic mgmt_step();
    @(posedge mgmt_clk);
    #(MGMT_PERIOD / 4.0);
  endtask

  task automatic host_raise(input bit write, input logic [11:0] address, input logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    ack_rises = 0;
    reg_req = 1'b1;
  endtask

  // Ends at the drive point after the edge at which reg_ack was seen high.
  task automatic host_wait_ack(input int limit, output bit seen, output logic [31:0] data);
    int cycles;
    seen = 1'b0;
    data = 32'h0;
    cycles = 0;
    while (!seen && cycles < limit) begin
      @(posedge mgmt_clk);
      if (ack_sample === 1'b1) begin
        seen = 1'b1;
        data = rdata_sample;
      end
      cycles++;
    end
    #(MGMT_PERIOD / 4.0);
  endtask

  task automatic host_wait_ack_low(input int limit, output bit seen);
    int cycles;
    seen = 1'b0;
    cycles = 0;
    while (!seen && cycles < limit) begin
      @(posedge mgmt_clk);
      if (ack_sample === 1'b0) begin
        seen = 1'b1;
      end
      cycles++;
    end
    #(MGMT_PERIOD / 4.0);
  endtask

  task automatic claim_port();
    while (port_busy) begin
      @(posedge mgmt_clk);
    end
    port_busy = 1'b1;
  endtask

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output int start_edge, output int end_edge);
    bit seen;
    string kind;
    kind = "a read";
    if (write) begin
      kind = "a write";
    end
    claim_port();
    mgmt_step();
    host_raise(write, address, data);
    start_edge = core_edges;
    host_wait_ack(HANDSHAKE_CYCLES, seen, read_data);
    end_edge = core_edges;
    if (!seen) begin
      abort($sformatf("no reg_ack for %s to 0x%03h", kind, address));
    end
    reg_req = 1'b0;
    host_wait_ack_low(HANDSHAKE_CYCLES, seen);
    if (!seen) begin
      abort($sformatf("reg_ack stuck high after %s to 0x%03h", kind, address));
    end
    port_busy = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    int start_edge;
    int end_edge;
    register_access(1'b0, address, 32'h0, value, start_edge, end_edge);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    int start_edge;
    int end_edge;
    register_access(1'b1, address, value, ignored, start_edge, end_edge);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, value, expected, mask));
    end
  endtask

  //------------------------------------------------------------------
  // resets

  task automatic quiet_ports();
    stream_enable = 1'b0;
    stream_count = 0;
    stream_next = 0;
    gap_index = -1;
    load_count = 0;
    load_next = 0;
    vld_gap_index = -1;
    store_enable = 1'b1;
    store_received = 0;
    trigger_beat[0] = -1;
    trigger_beat[1] = -1;
  endtask

  // Both domains from a long reset, released between edges.
  task automatic reset_tile();
    quiet_ports();
    ack_monitor = 1'b0;
    outputs_checked = 1'b0;
    reg_req = 1'b0;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    core_reset_fell = 1'b1;
    repeat (5) @(posedge mgmt_clk);

    @(core_tick);
    #(period_ns * (0.2 + 0.6 * $urandom_range(100) / 100.0));
    core_rst_n = 1'b1;
    core_release_edge = core_edges + RELEASE_EDGES;

    @(posedge mgmt_clk);
    #(0.5 + 3.0 * $urandom_range(100) / 100.0);
    mgmt_rst_n = 1'b1;
    repeat (3) @(posedge mgmt_clk);
    ack_previous = 1'b0;
    ack_monitor = 1'b1;

    core_wait_until(core_release_edge + 1);
    outputs_checked = 1'b1;

    // the mgmt half sees the core's release through its own synchronizer
    repeat (4) @(posedge mgmt_clk);
  endtask

  task automatic check_reset_values();
    logic [31:0] value;
    read_register(ADDR_ID, value);
    if (value[31:16] !== ID_PREFIX[31:16] || (value[7:0] !== 8'd4 && value[7:0] !== 8'd2) || value[15:8] !== 8'd0) begin
      fail($sformatf("ID reads 0x%08h", value));
    end
    mults = int'(value[7:0]);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after reset");
    expect_register(ADDR_STATUS, 32'h01FF_000F, 32'h3, "STATUS after reset");
    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after reset");
    expect_register(ADDR_VEC_BASE, 32'hFFFF_FFFF, 32'h0, "VEC_BASE after reset");
    expect_register(ADDR_VEC_COUNT, 32'hFFFF_FFFF, 32'h0, "VEC_COUNT after reset");
    expect_register(ADDR_VEC_CMD, 32'hFFFF_FFFF, 32'h0, "VEC_CMD after reset");
    expect_register(ADDR_PERF_OFFDIAG, 32'hFFFF_FFFF, 32'h0, "PERF_OFFDIAG after reset");
    expect_register(ADDR_PERF_DIAG, 32'hFFFF_FFFF, 32'h0, "PERF_DIAG after reset");
    expect_register(ADDR_PERF_BUSY, 32'hFFFF_FFFF, 32'h0, "PERF_BUSY after reset");
    expect_register(ADDR_READ_MON + 12'd4, 32'hFFFF_FFFF, 32'h0, "READ_MON 4 after reset");
    expect_register(ADDR_ROW_INTERVAL, 32'hFFFF_FFFF, 32'h0, "ROW_INTERVAL after reset");
    expect_register(12'h7FF, 32'hFFFF_FFFF, 32'h0, "unlisted address");
  endtask

  //------------------------------------------------------------------
  // case files

  task automatic load_case(input string name);
    string dir;
    int kinds [4];
    int segments;
    int passes;
    case_name = name;
    stream_enable = 1'b0;
    stream_next = 0;
    gap_index = -1;
    dir = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++) begin
      info[i] = 32'h0;
    end
    $readmemh({dir, "info.hex"}, info);
    $readmemh({dir, "stream.hex"}, stream_mem);
    $readmemh({dir, "x_init.hex"}, x_init);
    $readmemh({dir, "b_init.hex"}, b_init);
    $readmemh({dir, "x_expect.hex"}, x_expect);
    if (info[7] != NONE) begin
      $readmemh({dir, "x_load.hex"}, x_load);
    end

    stream_count = int'(info[0]);
    rows_used = int'(info[4]);
    if (stream_count < 1 || stream_count > MAX_BEATS || rows_used < 1 || rows_used > ROWS) begin
      abort($sformatf("case %s: %0d beats over %0d rows is outside the bench", name, stream_count, rows_used));
    end

    // the stream must agree with its own summary
    kinds = '{0, 0, 0, 0};
    segments = 0;
    passes = 0;
    for (int i = 0; i < stream_count; i++) begin
      kinds[stream_mem[i][513:512]]++;
      if ((stream_mem[i][513:512] == 2'd1 || stream_mem[i][513:512] == 2'd2) && stream_mem[i][515]) begin
        segments++;
      end
      if (stream_mem[i][516]) begin
        passes++;
      end
      stream_gap[i] = 0;
    end
    if (kinds[0] != int'(info[2]) || kinds[1] + kinds[2] != int'(info[3])
        || segments != int'(info[5]) || passes != int'(info[6])) begin
      abort($sformatf("case %s: stream holds %0d off-diagonal, %0d diagonal, %0d segments, %0d passes; info says %0d, %0d, %0d, %0d",
                      name, kinds[0], kinds[1] + kinds[2], segments, passes, info[2], info[3], info[5], info[6]));
    end
    $display("case %s: %0d beats, %0d rows, %0d segments, %0d passes, expected ERROR 0x%0h",
             name, stream_count, rows_used, segments, passes, info[1]);
  endtask

  //------------------------------------------------------------------
  // vector port

  task automatic start_vector(input bit store, input bit target_b, input int base, input int count);
    write_register(ADDR_VEC_BASE, 32'(base));
    write_register(ADDR_VEC_COUNT, 32'(count));
    write_register(ADDR_VEC_CMD, CMD_START | (store ? CMD_STORE : 32'h0) | (target_b ? CMD_TARGET_B : 32'h0));
  endtask

  task automatic offer_load(input int count);
    load_next = 0;
    vld_gap_index = -1;
    load_first_edge = -1;
    load_last_edge = -1;
    load_count = count;
  endtask

  task automatic wait_vector_done(input string what);
    logic [31:0] value;
    real start;
    start = $realtime;
    while (1) begin
      read_register(ADDR_VEC_CMD, value);
      if (!value[0]) begin
        break;
      end
      if ($realtime - start > 20000.0) begin
        abort($sformatf("%s still pending or running", what));
      end
    end
  endtask

  task automatic finish_load(input string what);
    progress_edge = core_edges;
    while (load_next < load_count) begin
      step_with_progress($sformatf("%s: %0d of %0d words taken", what, load_next, load_count));
    end
    wait_vector_done(what);
    load_count = 0;
  endtask

  task automatic load_vector(input bit target_b, input int base, input int count);
    offer_load(count);
    start_vector(1'b0, target_b, base, count);
    finish_load(target_b ? "load of b" : "load of x");
  endtask

  task automatic collect_store(input int count);
    progress_edge = core_edges;
    while (store_received < count) begin
      step_with_progress($sformatf("store: %0d of %0d words offered", store_received, count));
    end
    wait_vector_done("store");

    // no word beyond the count
    core_wait(24);
    if (store_received != count) begin
      fail($sformatf("store of %0d words offered %0d", count, store_received));
    end
  endtask

  task automatic store_vector(input int base, input int count);
    store_received = 0;
    store_first_edge = -1;
    start_vector(1'b1, 1'b0, base, count);
    collect_store(count);
  endtask

  task automatic compare_x(input int count, input string what);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < count; i++) begin
      if (store_words[i] !== x_expect[i]) begin
        mismatches++;
        if (mismatches <= 6) begin
          $display("  %s row %0d: expected %08h %08h %08h %08h, seen %08h %08h %08h %08h", what, i,
                   x_expect[i][31:0], x_expect[i][63:32], x_expect[i][95:64], x_expect[i][127:96],
                   store_words[i][31:0], store_words[i][63:32], store_words[i][95:64], store_words[i][127:96]);
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d of %0d rows of x differ", what, mismatches, count));
    end
  endtask

  //------------------------------------------------------------------
  // status and errors

  task automatic wait_stream_done();
    progress_edge = core_edges;
    while (stream_next < stream_count) begin
      step_with_progress($sformatf("stream stalled: %0d of %0d beats taken", stream_next, stream_count));
    end
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    real start;
    start = $realtime;
    while (1) begin
      read_register(ADDR_STATUS, value);
      if (value[0]) begin
        break;
      end
      if ($realtime - start > 20000.0) begin
        abort($sformatf("STATUS stays 0x%08h, not idle", value));
      end
    end
    if (value[3:1] !== 3'b001 || value[24:16] !== 9'd0) begin
      fail($sformatf("STATUS reads 0x%08h when idle after the pass", value));
    end
  endtask

  // Checks ERROR, then clears it one bit at a time.
  task automatic check_error(input logic [31:0] expected);
    logic [31:0] value;
    logic [31:0] left;
    read_register(ADDR_ERROR, value);
    if (value !== expected) begin
      fail($sformatf("ERROR reads 0x%08h, expected 0x%08h", value, expected));
    end
    left = value;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (left[bit_index]) begin
        write_register(ADDR_ERROR, 32'h1 << bit_index);
        left[bit_index] = 1'b0;
        expect_register(ADDR_ERROR, 32'hFFFF_FFFF, left, "ERROR after a one-bit clear");
      end
    end
  endtask

  task automatic read_counters(output logic [31:0] offdiag, output logic [31:0] diag);
    read_register(ADDR_PERF_OFFDIAG, offdiag);
    read_register(ADDR_PERF_DIAG, diag);
  endtask

  task automatic reset_port_counts();
    offdiag_taken = 0;
    diag_taken = 0;
    phase_open = 1'b0;
    phase_cycles = 0;
    phase_count = 0;
    phase_blocks = 0;
  endtask

  //------------------------------------------------------------------
  // one case, from vector loads to the stored result

  // PERF_CYCLES read during streaming must rise and lie between the edges of the access.
  task automatic probe_perf_cycles();
    logic [31:0] value;
    logic [31:0] previous;
    int start_edge;
    int end_edge;
    longint low;
    longint high;
    previous = 32'h0;
    probe_reads = 0;
    while (stream_next < stream_count && probe_reads < 24) begin
      core_wait(120);
      register_access(1'b0, ADDR_PERF_CYCLES, 32'h0, value, start_edge, end_edge);
      low = longint'(start_edge) - longint'(core_release_edge) - 3;
      high = longint'(end_edge) - longint'(core_release_edge) + 3;
      if (longint'(value) < low || longint'(value) > high) begin
        fail($sformatf("PERF_CYCLES reads 0x%08h during streaming, expected %0d to %0d", value, low, high));
      end
      if (probe_reads > 0 && value <= previous) begin
        fail($sformatf("PERF_CYCLES went from 0x%08h to 0x%08h", previous, value));
      end
      previous = value;
      probe_reads++;
    end
  endtask

  // Lanes that meet on one bank wait in their request registers, at most four grants each.
  task automatic probe_read_monitors();
    logic [31:0] value;
    int lane;
    lane = 0;
    while (stream_next < stream_count) begin
      core_wait(24);
      read_register(ADDR_READ_MON + 12'(lane), value);
      if (value[31] && value[9:8] == 2'd2) begin
        monitor_reads++;
        if (int'(value[7:0]) > monitor_latency_max) begin
          monitor_latency_max = int'(value[7:0]);
        end
        if (value[7:0] < 8'd7 || value[7:0] > 8'd11) begin
          fail($sformatf("READ_MON %0d reads 0x%08h during a one-bank stream, LATENCY outside 7 to 11", lane, value));
        end
      end
      lane = (lane + 1) % 4;
    end
  endtask

  // A mgmt reset during streaming, then an access in the first mgmt cycle after its release.
  task automatic pulse_mgmt_reset();
    logic [31:0] value;
    int low_cycles;
    bit seen;
    while (stream_next < stream_count / 2) begin
      @(core_tick);
    end
    claim_port();
    @(posedge mgmt_clk);
    #(0.2 + 3.5 * $urandom_range(100) / 100.0);
    mgmt_rst_n = 1'b0;
    #(0.02);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack high during mgmt reset");
    end
    low_cycles = $urandom_range(3, 1);
    repeat (low_cycles) @(posedge mgmt_clk);
    #(0.3 + 3.0 * $urandom_range(100) / 100.0);
    mgmt_rst_n = 1'b1;
    repeat (2) @(posedge mgmt_clk);
    #(MGMT_PERIOD / 4.0);
    host_raise(1'b0, ADDR_ID, 32'h0);
    host_wait_ack(HANDSHAKE_CYCLES, seen, value);
    if (!seen || value[31:16] !== ID_PREFIX[31:16]) begin
      fail($sformatf("read in the first mgmt cycle after a mgmt reset: ack %b, data 0x%08h", seen, value));
    end
    reg_req = 1'b0;
    host_wait_ack_low(HANDSHAKE_CYCLES, seen);
    port_busy = 1'b0;
    $display("mgmt reset pulsed at beat %0d of %0d", stream_next, stream_count);
  endtask

  // CTRL.ENABLE cleared for a while: no beat may be taken once the write is acknowledged.
  task automatic toggle_enable();
    logic [31:0] ignored;
    int start_edge;
    int cleared_edge;
    int set_edge;
    int cleared_beat;
    while (stream_next < stream_count / 3) begin
      @(core_tick);
    end
    register_access(1'b1, ADDR_CTRL, 32'h0, ignored, start_edge, cleared_edge);
    cleared_beat = stream_next;
    core_wait(120);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL with ENABLE cleared");
    register_access(1'b1, ADDR_CTRL, 32'h1, ignored, set_edge, start_edge);
    for (int i = 0; i < stream_count; i++) begin
      if (i < stream_next && take_edge[i] > cleared_edge && take_edge[i] <= set_edge) begin
        fail($sformatf("beat %0d taken at edge %0d while CTRL.ENABLE was 0 (edges %0d to %0d)",
                       i, take_edge[i], cleared_edge, set_edge));
        break;
      end
    end
    $display("CTRL.ENABLE cleared for edges %0d to %0d, at beat %0d", cleared_edge, set_edge, cleared_beat);
  endtask

  // The b load runs with the first beat already offered, so it also checks that the beat waits.
  task automatic stream_case();
    int pass_end_index;
    int command_edge;
    int acknowledge_edge;
    logic [31:0] value;

    // vectors
    for (int i = 0; i < rows_used; i++) begin
      load_words[i] = x_init[i];
    end
    load_vector(1'b0, 0, rows_used);
    for (int i = 0; i < rows_used; i++) begin
      load_words[i] = b_init[i];
    end
    offer_load(rows_used);
    start_vector(1'b0, 1'b1, 0, rows_used);

    stream_next = 0;
    gap_index = -1;
    trigger_beat[0] = -1;
    trigger_beat[1] = -1;
    trigger_edge[0] = -1;
    trigger_edge[1] = -1;
    if (info[7] == NONE) begin
      stream_enable = 1'b1;
    end
    finish_load("load of b");
    if (stream_next > 0 && take_edge[0] <= load_last_edge) begin
      fail($sformatf("first beat taken at edge %0d, during the load of b (last word at edge %0d)",
                     take_edge[0], load_last_edge));
    end

    // a load requested in the middle of a pass
    if (info[7] != NONE) begin
      write_register(ADDR_VEC_BASE, info[8]);
      write_register(ADDR_VEC_COUNT, info[9]);
      trigger_beat[0] = int'(info[7]);
      stream_enable = 1'b1;
      wait_trigger(0);
      for (int n = 0; n < int'(info[9]); n++) begin
        load_words[n] = x_load[n];
      end
      offer_load(int'(info[9]));
      register_access(1'b1, ADDR_VEC_CMD, CMD_START, value, command_edge, acknowledge_edge);
      finish_load("load during a pass");

      pass_end_index = int'(info[7]);
      while (pass_end_index < stream_count && !stream_mem[pass_end_index][516]) begin
        pass_end_index++;
      end
      if (pass_end_index >= stream_next || take_edge[pass_end_index] >= load_first_edge) begin
        fail($sformatf("load word taken at edge %0d, before the pass end (beat %0d at edge %0d)",
                       load_first_edge, pass_end_index, take_edge[pass_end_index]));
      end
      if (pass_end_index + 1 < stream_count && pass_end_index + 1 < stream_next
          && take_edge[pass_end_index + 1] <= load_last_edge) begin
        fail($sformatf("beat %0d, first of the next pass, taken at edge %0d, not after the load (words at edges %0d to %0d)",
                       pass_end_index + 1, take_edge[pass_end_index + 1], load_first_edge, load_last_edge));
      end
      $display("load during a pass: beat %0d at edge %0d, command from edge %0d to %0d, pass end beat %0d at edge %0d, words at edges %0d to %0d",
               info[7], trigger_edge[0], command_edge, acknowledge_edge, pass_end_index, take_edge[pass_end_index],
               load_first_edge, load_last_edge);
    end

    // a store written at the final pass end, or pending before it
    if (store_mode != 0) begin
      write_register(ADDR_VEC_BASE, 32'h0);
      write_register(ADDR_VEC_COUNT, 32'(rows_used));
      store_received = 0;
      store_first_edge = -1;
      if (store_mode == 1) begin
        trigger_beat[1] = stream_count - 1;
      end else begin
        trigger_beat[1] = stream_count - 1;
        while (trigger_beat[1] > 0 && !stream_mem[trigger_beat[1] - 1][516]) begin
          trigger_beat[1]--;
        end
      end
      if (stream_next > trigger_beat[1]) begin
        fail("store trigger passed before it was set");
      end
      wait_trigger(1);
      write_register(ADDR_VEC_CMD, CMD_START | CMD_STORE);
      if (store_mode == 2) begin
        read_register(ADDR_VEC_CMD, value);
        if (stream_next < stream_count && value[2:0] !== 3'b011) begin
          fail($sformatf("VEC_CMD reads 0x%08h with a store pending", value));
        end
      end
      collect_store(rows_used);
      if (stream_next < stream_count || store_first_edge <= take_edge[stream_count - 1]) begin
        fail($sformatf("store word offered at edge %0d, before the final pass end at edge %0d",
                       store_first_edge, take_edge[stream_count - 1]));
      end
    end

    wait_stream_done();
    stream_enable = 1'b0;
    close_phase();
  endtask

  task automatic run_case(input string name);
    logic [31:0] offdiag_before;
    logic [31:0] diag_before;
    logic [31:0] offdiag_after;
    logic [31:0] diag_after;
    logic [31:0] busy_before;
    logic [31:0] busy_after;

    load_case(name);
    reset_port_counts();
    read_counters(offdiag_before, diag_before);
    read_register(ADDR_PERF_BUSY, busy_before);

    fork
      stream_case();
      if (probe_cycles) probe_perf_cycles();
      if (probe_monitors) probe_read_monitors();
      if (mgmt_pulse) pulse_mgmt_reset();
      if (enable_toggle) toggle_enable();
    join

    wait_idle();
    check_error(info[1]);

    read_counters(offdiag_after, diag_after);
    read_register(ADDR_PERF_BUSY, busy_after);
    offdiag_counted = offdiag_after - offdiag_before;
    busy_counted = busy_after - busy_before;
    if (offdiag_after - offdiag_before != 32'(offdiag_taken) || offdiag_taken != int'(info[2])) begin
      fail($sformatf("PERF_OFFDIAG rose by %0d; %0d off-diagonal beats taken, %0d in the case",
                     offdiag_after - offdiag_before, offdiag_taken, info[2]));
    end
    if (diag_after - diag_before != 32'(diag_taken) || diag_taken != int'(info[3])) begin
      fail($sformatf("PERF_DIAG rose by %0d; %0d diagonal beats taken, %0d in the case",
                     diag_after - diag_before, diag_taken, info[3]));
    end

    if (store_mode == 0) begin
      store_vector(0, rows_used);
    end
    compare_x(rows_used, name);
  endtask

  task automatic run_fresh_case(input string name);
    reset_tile();
    run_case(name);
  endtask

  //------------------------------------------------------------------
  // small streams built here, for the read monitors

  function automatic logic [63:0] descriptor(input int kind, input bit row_end, input bit seg_end,
                                             input bit pass_end, input bit no_sum, input int row, input int column);
    logic [63:0] desc;
    desc = 64'h0;
    desc[1:0] = kind[1:0];
    desc[2] = row_end;
    desc[3] = seg_end;
    desc[4] = pass_end;
    desc[5] = no_sum;
    desc[25:16] = row[9:0];
    desc[41:32] = column[9:0];
    return desc;
  endfunction

  function automatic logic [511:0] identity_block();
    logic [511:0] block;
    block = '0;
    for (int r = 0; r < 4; r++) begin
      block[32 * (5 * r) +: 32] = 32'h3F80_0000;
    end
    return block;
  endfunction

  // FP32 of a positive integer below 2^24
  function automatic logic [31:0] float_of(input int value);
    int exponent;
    logic [31:0] mantissa;
    if (value == 0) begin
      return 32'h0;
    end
    exponent = 0;
    while ((value >> (exponent + 1)) != 0) begin
      exponent++;
    end
    mantissa = (32'(value) << (23 - exponent)) & 32'h007F_FFFF;
    return {1'b0, 8'(127 + exponent), mantissa[22:0]};
  endfunction

  int x_model [ROWS][4];

  function automatic logic [127:0] model_word(input int row);
    logic [127:0] word;
    for (int c = 0; c < 4; c++) begin
      word[32 * c +: 32] = float_of(x_model[row][c]);
    end
    return word;
  endfunction

  // Lane k's read of bank j comes from the k-th block of a one-row pass, issued
  // after a gap so that the filler blocks' reads have finished.
  task automatic test_read_pairs();
    int b_model [64][4];
    int row;
    int column;
    int latency_max;
    int pairs;
    int offdiag_sent;
    int diag_sent;
    logic [31:0] monitor;

    reset_tile();
    case_name = "read_pairs";
    check_reset_values();

    for (int i = 0; i < 64; i++) begin
      for (int c = 0; c < 4; c++) begin
        x_model[i][c] = 1 + (4 * i + c) % 13;
        b_model[i][c] = 1000 + 16 * i + c;
      end
      load_words[i] = model_word(i);
    end
    load_vector(1'b0, 0, 64);
    for (int i = 0; i < 64; i++) begin
      for (int c = 0; c < 4; c++) begin
        load_words[i][32 * c +: 32] = float_of(b_model[i][c]);
      end
    end
    load_vector(1'b1, 0, 64);

    latency_max = 0;
    pairs = 0;
    offdiag_sent = 0;
    diag_sent = 0;
    reset_port_counts();
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int sum [4];
        row = 8 + 4 * lane + bank;
        sum = '{0, 0, 0, 0};

        for (int filler = 0; filler < lane; filler++) begin
          column = 48 + 4 * filler + (bank + 1 + filler) % 4;
          stream_mem[filler] = {descriptor(0, 1'b0, 1'b0, 1'b0, 1'b0, row, column), identity_block()};
          stream_gap[filler] = 0;
          for (int c = 0; c < 4; c++) begin
            sum[c] += x_model[column][c];
          end
        end
        column = 32 + 4 * lane + bank;
        stream_mem[lane] = {descriptor(0, 1'b1, 1'b0, 1'b0, 1'b0, row, column), identity_block()};
        stream_gap[lane] = 24;
        for (int c = 0; c < 4; c++) begin
          sum[c] += x_model[column][c];
        end
        stream_mem[lane + 1] = {descriptor(1, 1'b0, 1'b1, 1'b1, 1'b0, row, row), identity_block()};
        stream_gap[lane + 1] = 0;
        for (int c = 0; c < 4; c++) begin
          x_model[row][c] = b_model[row][c] - sum[c];
        end
        offdiag_sent += lane + 1;
        diag_sent++;

        stream_count = lane + 2;
        stream_next = 0;
        gap_index = -1;
        stream_enable = 1'b1;
        wait_stream_done();
        wait_idle();

        read_register(ADDR_READ_MON + 12'(lane), monitor);
        if (monitor[31] && monitor[9:8] == 2'(bank)) begin
          pairs++;
          if (int'(monitor[7:0]) > latency_max) begin
            latency_max = int'(monitor[7:0]);
          end
        end
        if (!monitor[31] || monitor[9:8] !== 2'(bank) || monitor[7:0] !== 8'd7) begin
          fail($sformatf("READ_MON %0d after a read of bank %0d reads 0x%08h, expected VALID, BANK %0d, LATENCY 7",
                         lane, bank, monitor, bank));
        end
      end
    end

    // requester 4 through one-word stores
    for (int bank = 0; bank < 4; bank++) begin
      store_vector(bank, 1);
      if (store_words[0] !== model_word(bank)) begin
        fail($sformatf("one-word store of row %0d gave %032h, expected %032h", bank, store_words[0], model_word(bank)));
      end
      read_register(ADDR_READ_MON + 12'd4, monitor);
      if (monitor[31] && monitor[9:8] == 2'(bank)) begin
        pairs++;
        if (int'(monitor[7:0]) > latency_max) begin
          latency_max = int'(monitor[7:0]);
        end
      end
      if (!monitor[31] || monitor[9:8] !== 2'(bank) || monitor[7:0] !== 8'd7) begin
        fail($sformatf("READ_MON 4 after a store of row %0d reads 0x%08h, expected VALID, BANK %0d, LATENCY 7",
                       bank, monitor, bank));
      end
    end

    check_error(32'h0);
    expect_register(ADDR_PERF_OFFDIAG, 32'hFFFF_FFFF, 32'(offdiag_sent), "PERF_OFFDIAG after the read pairs");
    expect_register(ADDR_PERF_DIAG, 32'hFFFF_FFFF, 32'(diag_sent), "PERF_DIAG after the read pairs");

    for (int i = 0; i < 64; i++) begin
      x_expect[i] = model_word(i);
    end
    store_vector(0, 64);
    compare_x(64, "read pairs");

    $display("FIGURE read_latency_max_cycles %0d", latency_max);
    $display("FIGURE read_pairs_checked %0d", pairs);
  endtask

  // Every block reads bank 2, with random gaps in the stream to shift the lanes against each other.
  task automatic test_one_bank();
    logic [31:0] monitor;
    monitor_reads = 0;
    monitor_latency_max = 0;
    mtx_gap_percent = 20;
    probe_monitors = 1'b1;
    run_case("one_bank");
    probe_monitors = 1'b0;
    mtx_gap_percent = 0;
    for (int lane = 0; lane < 4; lane++) begin
      read_register(ADDR_READ_MON + 12'(lane), monitor);
      if (!monitor[31] || monitor[9:8] !== 2'd2 || monitor[7:0] < 8'd7 || monitor[7:0] > 8'd11) begin
        fail($sformatf("READ_MON %0d reads 0x%08h after a one-bank stream, expected VALID, BANK 2, LATENCY 7 to 11",
                       lane, monitor));
      end
    end
    if (monitor_reads < 8) begin
      fail($sformatf("only %0d READ_MON reads of bank 2 during the one-bank stream", monitor_reads));
    end
    $display("one-bank stream: %0d READ_MON reads, largest LATENCY %0d", monitor_reads, monitor_latency_max);
  endtask

  //------------------------------------------------------------------
  // unlisted addresses

  function automatic bit listed(input logic [11:0] address);
    return address <= ADDR_VEC_CMD
           || (address >= ADDR_PERF_OFFDIAG && address <= ADDR_PERF_BUSY)
           || (address >= ADDR_READ_MON && address <= ADDR_READ_MON + 12'd4)
           || address == ADDR_ROW_INTERVAL;
  endfunction

  // Each address one bit away from a register, where unlisted, must read 0 and ignore writes.
  task automatic test_unlisted_addresses();
    logic [11:0] writable [6];
    logic [31:0] written [6];
    logic [31:0] original [6];
    logic [31:0] value;
    logic [11:0] address;
    bit seen [logic [11:0]];
    int writes;
    int reads;

    case_name = "unlisted addresses";

    // UNDERFLOW from a diagonal block on an empty stack, RESERVED_KIND from a reserved pass end
    stream_mem[0] = {descriptor(1, 1'b0, 1'b1, 1'b0, 1'b0, 0, 0), identity_block()};
    stream_mem[1] = {descriptor(3, 1'b0, 1'b1, 1'b1, 1'b0, 0, 0), identity_block()};
    stream_gap[0] = 0;
    stream_gap[1] = 0;
    stream_count = 2;
    stream_next = 0;
    gap_index = -1;
    stream_enable = 1'b1;
    wait_stream_done();
    stream_enable = 1'b0;
    wait_idle();

    // a START with VEC_COUNT 0 is ignored but sets the last written fields
    write_register(ADDR_VEC_COUNT, 32'h0);
    write_register(ADDR_VEC_CMD, CMD_START | CMD_TARGET_B);
    write_register(ADDR_VEC_COUNT, 32'h3);
    write_register(ADDR_VEC_BASE, 32'h155);
    store_enable = 1'b1;
    store_received = 0;

    writable = '{ADDR_CTRL, ADDR_ERROR, ADDR_VEC_BASE, ADDR_VEC_COUNT, ADDR_VEC_CMD, ADDR_ROW_INTERVAL};
    written = '{32'h0, 32'hF, 32'h2AA, 32'h7FF, CMD_START | CMD_STORE, 32'h0};
    for (int n = 0; n < 6; n++) begin
      read_register(writable[n], original[n]);
    end
    if (original[0] !== 32'h1 || original[1] !== 32'h6 || original[2] !== 32'h155 || original[3] !== 32'h3
        || original[4] !== 32'h4 || original[5] == 32'h0) begin
      fail($sformatf("before the writes CTRL 0x%0h ERROR 0x%0h VEC_BASE 0x%0h VEC_COUNT 0x%0h VEC_CMD 0x%0h ROW_INTERVAL 0x%0h",
                     original[0], original[1], original[2], original[3], original[4], original[5]));
    end

    // writes
    writes = 0;
    for (int n = 0; n < 6; n++) begin
      for (int k = 0; k < 12; k++) begin
        address = writable[n] ^ (12'h1 << k);
        if (!listed(address)) begin
          write_register(address, written[n]);
          writes++;
        end
      end
    end
    core_wait(40);
    for (int n = 0; n < 6; n++) begin
      read_register(writable[n], value);
      if (value !== original[n]) begin
        fail($sformatf("register 0x%03h went from 0x%08h to 0x%08h after writes to unlisted addresses",
                       writable[n], original[n], value));
      end
    end
    if (store_received != 0) begin
      fail($sformatf("%0d store words after START written to unlisted addresses", store_received));
    end

    // reads
    reads = 0;
    for (int base = 0; base < 12'h20; base++) begin
      if (listed(12'(base))) begin
        for (int k = 0; k < 12; k++) begin
          address = 12'(base) ^ (12'h1 << k);
          if (!listed(address) && !seen.exists(address)) begin
            seen[address] = 1'b1;
            expect_register(address, 32'hFFFF_FFFF, 32'h0, $sformatf("unlisted address 0x%03h", address));
            reads++;
          end
        end
      end
    end

    check_error(32'h6);
    $display("unlisted addresses: %0d writes and %0d reads", writes, reads);
  endtask

  //------------------------------------------------------------------
  // runs

  task automatic test_workload();
    logic [31:0] interval;
    longint cycles;
    real rate;
    real port_rate;
    real ceiling;
    reset_tile();
    case_name = "workload";
    check_reset_values();
    write_register(ADDR_ROW_INTERVAL, 32'h0);
    probe_cycles = 1'b1;
    report_phases = 1'b1;
    run_case("workload");
    probe_cycles = 1'b0;
    report_phases = 1'b0;
    if (probe_reads < 3) begin
      fail($sformatf("only %0d PERF_CYCLES reads during streaming", probe_reads));
    end

    read_register(ADDR_ROW_INTERVAL, interval);
    if (interval[7:0] == 8'd0 || interval[31:8] != 24'd0) begin
      fail($sformatf("ROW_INTERVAL reads 0x%08h after the workload", interval));
    end

    // throughput over the lanes' busy cycles, against the lanes' ceiling
    port_rate = (phase_cycles > 0) ? 16.0 * offdiag_taken / phase_cycles : 0.0;
    $display("port window, a diagnostic only: %0d blocks taken in %0d phases over %0d cycles, %0.3f multiply-adds per cycle",
             offdiag_taken, phase_count, phase_cycles, port_rate);
    cycles = window_from_port ? phase_cycles : longint'(busy_counted);
    rate = (cycles > 0) ? 16.0 * offdiag_counted / cycles : 0.0;
    ceiling = 4.0 * lomami_pkg::MULTS;
    $display("PERF_OFFDIAG rose by %0d and PERF_BUSY by %0d; %0d PERF_CYCLES reads",
             offdiag_counted, busy_counted, probe_reads);
    if (window_from_port) begin
      $display("+window=port: the figure below is taken over the port window instead of PERF_BUSY");
    end
    $display("FIGURE offdiag_macs_per_cycle %0.3f", rate);
    if (mults != lomami_pkg::MULTS) begin
      fail($sformatf("ID gives MULTS = %0d, the package %0d", mults, lomami_pkg::MULTS));
    end
    if (cycles == 0) begin
      fail("PERF_BUSY did not rise over the workload");
    end

    // printed whatever the count of earlier failures, so the self-test can find it
    if (rate > ceiling) begin
      error_count++;
      $display("FAIL offdiag_macs_per_cycle %0.3f is above 4 x MULTS = %0.0f, the lanes' ceiling", rate, ceiling);
    end
    $display("FIGURE sweep_row_interval_max_cycles %0d", interval[7:0]);

    // ROW_INTERVAL clears on any write
    write_register(ADDR_ROW_INTERVAL, 32'h5A);
    expect_register(ADDR_ROW_INTERVAL, 32'hFFFF_FFFF, 32'h0, "ROW_INTERVAL after a write");
  endtask

  task automatic test_cases(input string names [$]);
    foreach (names[i]) begin
      run_fresh_case(names[i]);
      if (phase_cycles > 0) begin
        $display("case %s: %0.3f off-diagonal multiply-adds per cycle", names[i], 16.0 * offdiag_taken / phase_cycles);
      end
    end
  endtask

  // A store written at the final pass end, a load requested mid-pass, and a store pending at the pass end
  task automatic test_vector_order();
    store_mode = 1;
    run_fresh_case("back_to_back_load");
    store_mode = 2;
    run_fresh_case("plain_sweep");
    store_mode = 0;
  endtask

  task automatic test_backpressure();
    mtx_gap_percent = 25;
    vld_gap_percent = 25;
    vst_stall_percent = 35;
    enable_toggle = 1'b1;
    run_fresh_case("short_rows");
    run_fresh_case("specials");
    enable_toggle = 1'b0;
    mtx_gap_percent = 0;
    vld_gap_percent = 0;
    vst_stall_percent = 0;
  endtask

  //------------------------------------------------------------------
  // core reset in mid-traffic

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_fell = 1'b1;
    #(0.02);
    if (mtx_ready !== 1'b0 || vld_ready !== 1'b0 || vst_valid !== 1'b0) begin
      fail($sformatf("at core reset: mtx_ready %b vld_ready %b vst_valid %b, all must fall at once",
                     mtx_ready, vld_ready, vst_valid));
    end
  endtask

  // Releases between edges after a few cycles and returns the edge after which the core runs.
  task automatic release_core_reset(output int release_edge);
    core_wait($urandom_range(10, 2));
    #(period_ns * (0.1 + 0.8 * $urandom_range(100) / 100.0));
    core_rst_n = 1'b1;
    release_edge = core_edges + RELEASE_EDGES;
    core_release_edge = release_edge;
  endtask

  // Waits for a cycle in which the given output is high, then asserts reset at a random point of it.
  task automatic core_reset_while_high(input int which);
    real fraction;
    logic level;
    int cycles;
    cycles = 0;
    while (1) begin
      @(core_tick);
      fraction = 0.05 + 0.85 * $urandom_range(100) / 100.0;
      #(period_ns * fraction);
      level = (which == 0) ? mtx_ready : (which == 1) ? vld_ready : vst_valid;
      if (level === 1'b1 && (which != 0 || mtx_valid === 1'b1)) begin
        break;
      end
      cycles++;
      if (cycles > 4000) begin
        abort($sformatf("handshake output %0d never high before the core reset", which));
      end
    end
    assert_core_reset();
    $display("core reset at %0.3f of a cycle, edge %0d, beat %0d, load word %0d, store word %0d",
             fraction, core_edges, stream_next, load_next, store_received);
  endtask

  task automatic test_core_reset();
    int release_edge;
    int target;
    int taken_before;
    logic [31:0] offdiag;
    logic [31:0] diag;

    reset_tile();
    case_name = "core_reset";
    check_reset_values();
    load_case("short_rows");
    for (int i = 0; i < rows_used; i++) begin
      load_words[i] = x_init[i];
    end
    load_vector(1'b0, 0, rows_used);
    for (int i = 0; i < rows_used; i++) begin
      load_words[i] = b_init[i];
    end
    load_vector(1'b1, 0, rows_used);

    // stream held high, reset at a random beat
    stream_next = 0;
    gap_index = -1;
    stream_enable = 1'b1;
    target = stream_count / 4 + $urandom_range(stream_count / 4);
    while (stream_next < target) begin
      @(core_tick);
    end
    core_reset_while_high(0);
    taken_before = stream_next;

    // the router offers a one-beat pass from here on
    stream_mem[0] = {descriptor(1, 1'b0, 1'b1, 1'b1, 1'b1, 0, 0), identity_block()};
    stream_gap[0] = 0;
    stream_count = 1;
    stream_next = 0;
    gap_index = -1;
    trigger_beat[0] = -1;
    trigger_beat[1] = -1;
    release_core_reset(release_edge);
    while (stream_next < 1 && core_edges < release_edge + 40) begin
      @(core_tick);
    end
    if (stream_next < 1) begin
      fail($sformatf("no beat taken by edge %0d, internal reset released after edge %0d", core_edges, release_edge));
    end else if (take_edge[0] != release_edge + 1) begin
      fail($sformatf("first beat after the core reset taken at edge %0d, expected %0d (first cycle after release)",
                     take_edge[0], release_edge + 1));
    end
    $display("stream cut after %0d beats; first beat after release at edge %0d", taken_before, take_edge[0]);
    repeat (4) @(posedge mgmt_clk);
    wait_idle();
    check_error(32'h0);

    // whole case again, with a mgmt reset in the middle
    mgmt_pulse = 1'b1;
    run_case("short_rows");
    mgmt_pulse = 1'b0;
    read_counters(offdiag, diag);
    if (offdiag != info[2] || diag != info[3] + 1) begin
      fail($sformatf("since the core reset PERF_OFFDIAG %0d and PERF_DIAG %0d, expected %0d and %0d",
                     offdiag, diag, info[2], info[3] + 1));
    end

    // reset during a store held by vst_ready low
    store_enable = 1'b0;
    store_received = 0;
    start_vector(1'b1, 1'b0, 0, 64);
    core_reset_while_high(2);
    release_core_reset(release_edge);
    store_enable = 1'b1;
    core_wait_until(release_edge + 65);
    if (store_received != 0) begin
      fail($sformatf("%0d store words offered after a core reset dropped the store", store_received));
    end
    repeat (4) @(posedge mgmt_clk);
    expect_register(ADDR_VEC_CMD, 32'hFFFF_FFFF, 32'h0, "VEC_CMD after a core reset during a store");
    expect_register(ADDR_STATUS, 32'h01FF_000F, 32'h3, "STATUS after a core reset during a store");

    // reset during a load
    for (int i = 0; i < 64; i++) begin
      load_words[i] = x_init[i];
    end
    offer_load(64);
    start_vector(1'b0, 1'b0, 0, 64);
    while (load_next < 4) begin
      @(core_tick);
    end
    core_reset_while_high(1);
    taken_before = load_next;
    release_core_reset(release_edge);
    core_wait_until(release_edge + 65);
    if (load_next != taken_before) begin
      fail($sformatf("%0d load words taken after a core reset dropped the load", load_next - taken_before));
    end
    load_count = 0;
    repeat (4) @(posedge mgmt_clk);
    expect_register(ADDR_VEC_CMD, 32'hFFFF_FFFF, 32'h0, "VEC_CMD after a core reset during a load");
    expect_register(ADDR_STATUS, 32'h01FF_000F, 32'h3, "STATUS after a core reset during a load");

    // the tile still works
    run_case("diag_only");
  endtask

  //------------------------------------------------------------------
  // register port resets

  task automatic assert_mgmt_reset();
    mgmt_rst_n = 1'b0;
    #(0.02);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack did not fall at once with mgmt_rst_n");
    end
  endtask

  // Releases between mgmt edges and returns at the drive point of the first cycle after the synchronizer releases.
  task automatic release_mgmt_reset();
    repeat ($urandom_range(3, 1)) @(posedge mgmt_clk);
    #(0.3 + 3.0 * $urandom_range(100) / 100.0);
    mgmt_rst_n = 1'b1;
    repeat (2) @(posedge mgmt_clk);
    #(MGMT_PERIOD / 4.0);
  endtask

  // One register access with one reset asserted in one phase of its handshake.
  // Access 0 writes VEC_BASE, 1 writes a one-word store command and 2 reads ID.
  // Window 0 puts a phase 1 reset before the next mgmt edge, window 1 in the cycle after it.
  task automatic reset_in_handshake(input bit core_side, input int phase, input int access, input int window);
    logic [31:0] old_base;
    logic [31:0] new_base;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] id_value;
    bit seen;
    bit got_data;
    int release_edge;
    string label;
    string when;

    case (access)
      0: label = "VEC_BASE write";
      1: label = "store command";
      default: label = "ID read";
    endcase
    case (window)
      0: when = " early";
      1: when = " late";
      default: when = "";
    endcase
    label = $sformatf("%s reset, phase %0d%s, %s", core_side ? "core" : "mgmt", phase, when, label);
    case_name = label;
    old_base = 32'h0A0 + 32'(16 * phase + 4 * access);
    new_base = (~old_base) & 32'h3FF;
    id_value = ID_PREFIX | 32'(mults);

    // known state before the access
    write_register(ADDR_VEC_COUNT, 32'h0);
    write_register(ADDR_VEC_CMD, CMD_START | CMD_TARGET_B);
    write_register(ADDR_VEC_COUNT, 32'h1);
    write_register(ADDR_VEC_BASE, old_base);
    expect_register(ADDR_VEC_CMD, 32'h7, 32'h4, "VEC_CMD before the access");
    store_received = 0;
    store_enable = 1'b1;
    got_data = 1'b0;
    data = 32'h0;

    claim_port();
    mgmt_stretch_ns = 0.1 + 1.8 * $urandom_range(100) / 100.0;
    mgmt_step();
    case (access)
      0: host_raise(1'b1, ADDR_VEC_BASE, new_base);
      1: host_raise(1'b1, ADDR_VEC_CMD, CMD_START | CMD_STORE);
      default: host_raise(1'b0, ADDR_ID, 32'h0);
    endcase

    // bring the handshake to its phase
    case (phase)
      1: begin
        case (window)
          0: #(0.3 + 2.4 * $urandom_range(100) / 100.0);
          1: #(3.2 + mgmt_stretch_ns + 3.6 * $urandom_range(100) / 100.0);
          default: #(0.3 + 6.0 * $urandom_range(100) / 100.0);
        endcase
        if (ack_sample === 1'b1) begin
          fail("acknowledge came too early to test phase 1");
        end
      end
      2: begin
        host_wait_ack(HANDSHAKE_CYCLES, seen, data);
        got_data = seen;
        #(2.5 * $urandom_range(100) / 100.0);
      end
      3: begin
        host_wait_ack(HANDSHAKE_CYCLES, seen, data);
        got_data = seen;
        reg_req = 1'b0;
        #(0.1 + 2.0 * $urandom_range(100) / 100.0);
        if (ack_sample !== 1'b1) begin
          fail("acknowledge fell too early to test phase 3");
        end
      end
      default: begin
        host_wait_ack(HANDSHAKE_CYCLES, seen, data);
        got_data = seen;
        reg_req = 1'b0;
        host_wait_ack_low(HANDSHAKE_CYCLES, seen);
        #(0.5 + 9.0 * $urandom_range(100) / 100.0);
      end
    endcase
    if (phase > 1 && !got_data) begin
      abort($sformatf("%s: no acknowledge before the reset", label));
    end

    if (core_side) begin
      // The host finishes its handshake, which the mgmt half answers while the core is in reset.
      assert_core_reset();
      fork
        begin
          #(1.0 + 29.0 * $urandom_range(100) / 100.0);
          @(core_tick);
          #(period_ns * (0.1 + 0.8 * $urandom_range(100) / 100.0));
          core_rst_n = 1'b1;
          release_edge = core_edges + RELEASE_EDGES;
          core_release_edge = release_edge;
        end
        begin
          if (phase == 1) begin
            host_wait_ack(int'(ACK_BOUND_NS / MGMT_PERIOD), seen, data);
            if (!seen) begin
              fail($sformatf("%s: no acknowledge within %0.0f ns", label, ACK_BOUND_NS));
            end
            got_data = seen;
            if (access == 2 && seen && data !== id_value && data !== 32'h0) begin
              fail($sformatf("%s: read returned 0x%08h, expected ID or 0", label, data));
            end
          end
          // a slow host still holds an answered write after the core's release
          if (phase == 2 && access != 2) begin
            while (core_rst_n !== 1'b1) begin
              @(posedge mgmt_clk);
            end
            core_wait(RELEASE_EDGES + $urandom_range(12, 1));
            mgmt_step();
            if (ack_sample !== 1'b1) begin
              fail($sformatf("%s: reg_ack fell while the request was still high", label));
            end
          end
          if (phase <= 2) begin
            reg_req = 1'b0;
          end
          if (phase <= 3) begin
            host_wait_ack_low(HANDSHAKE_CYCLES, seen);
            if (!seen) begin
              fail($sformatf("%s: reg_ack stuck high", label));
            end
          end
        end
      join

      // read in the first core cycle after the release: ID or 0
      core_wait_until(release_edge);
      mgmt_step();
      host_raise(1'b0, ADDR_ID, 32'h0);
      host_wait_ack(HANDSHAKE_CYCLES, seen, value);
      if (!seen || (value !== id_value && value !== 32'h0)) begin
        fail($sformatf("%s: read just after the release: ack %b data 0x%08h", label, seen, value));
      end
      reg_req = 1'b0;
      host_wait_ack_low(HANDSHAKE_CYCLES, seen);
    end else begin
      assert_mgmt_reset();

      // a request held high across the reset is ignored until it falls
      if (phase <= 2) begin
        release_mgmt_reset();
        repeat (10) begin
          @(posedge mgmt_clk);
          if (ack_sample !== 1'b0) begin
            fail($sformatf("%s: request held across the reset was answered", label));
          end
        end
        #(MGMT_PERIOD / 4.0);
        reg_req = 1'b0;
        repeat (3) begin
          @(posedge mgmt_clk);
          if (ack_sample !== 1'b0) begin
            fail($sformatf("%s: reg_ack rose after the request fell", label));
          end
        end
        mgmt_step();
      end else begin
        release_mgmt_reset();
      end

      // access in the first mgmt cycle after the release
      host_raise(1'b0, ADDR_VEC_COUNT, 32'h0);
      host_wait_ack(HANDSHAKE_CYCLES, seen, value);
      if (!seen || value !== 32'h1) begin
        fail($sformatf("%s: first read after the release: ack %b, VEC_COUNT 0x%08h", label, seen, value));
      end
      reg_req = 1'b0;
      host_wait_ack_low(HANDSHAKE_CYCLES, seen);
    end
    port_busy = 1'b0;

    // settle, then judge the access
    repeat (8) @(posedge mgmt_clk);
    core_wait(40);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, id_value, {label, ": ID"});
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, {label, ": CTRL"});
    expect_register(ADDR_VEC_COUNT, 32'hFFFF_FFFF, core_side ? 32'h0 : 32'h1, {label, ": VEC_COUNT"});
    read_register(ADDR_VEC_BASE, value);
    if (core_side) begin
      if (value !== 32'h0) begin
        fail($sformatf("%s: VEC_BASE reads 0x%08h after the core reset, a write was replayed or kept", label, value));
      end
    end else if (access == 0 && phase == 1) begin
      if (value !== old_base && value !== new_base) begin
        fail($sformatf("%s: VEC_BASE reads 0x%08h, expected 0x%03h or 0x%03h", label, value, old_base, new_base));
      end
    end else if (value !== (access == 0 ? new_base : old_base)) begin
      fail($sformatf("%s: VEC_BASE reads 0x%08h, expected 0x%03h", label, value, access == 0 ? new_base : old_base));
    end

    read_register(ADDR_VEC_CMD, value);
    if (core_side) begin
      if (value !== 32'h0) begin
        fail($sformatf("%s: VEC_CMD reads 0x%08h after the core reset", label, value));
      end
      if (store_received > (access == 1 ? 1 : 0)) begin
        fail($sformatf("%s: %0d store words for one command", label, store_received));
      end
    end else begin
      if (access == 1 && phase == 1) begin
        if (!((value === 32'h4 && store_received == 0) || (value === 32'h2 && store_received == 1))) begin
          fail($sformatf("%s: VEC_CMD 0x%08h with %0d store words", label, value, store_received));
        end
      end else if (access == 1) begin
        if (value !== 32'h2 || store_received != 1) begin
          fail($sformatf("%s: VEC_CMD 0x%08h with %0d store words, expected one store", label, value, store_received));
        end
      end else if (value !== 32'h4 || store_received != 0) begin
        fail($sformatf("%s: VEC_CMD 0x%08h with %0d store words, expected no command", label, value, store_received));
      end
    end

    if (access == 2 && got_data && phase > 1 && data !== id_value) begin
      fail($sformatf("%s: read acknowledged before the reset returned 0x%08h", label, data));
    end
  endtask

  // 1 ns core reset pulses against a request in flight, at spread phases of both clocks
  task automatic short_core_pulses();
    logic [31:0] data;
    logic [31:0] base;
    real raise_time;
    real worst;
    bit seen;
    worst = 0.0;
    case_name = "short core pulses";
    for (int i = 0; i < 8; i++) begin
      claim_port();
      mgmt_stretch_ns = 0.29 + 0.47 * (i % 4);
      mgmt_step();
      base = 32'h100 + 32'(i);
      if (i % 2 == 0) begin
        host_raise(1'b0, ADDR_ID, 32'h0);
      end else begin
        host_raise(1'b1, ADDR_VEC_BASE, base);
      end
      raise_time = $realtime;
      fork
        begin
          #(1.5 * i + 0.37);
          @(core_tick);
          #(period_ns * (0.05 + 0.9 * i / 8.0));
          core_rst_n = 1'b0;
          core_reset_fell = 1'b1;
          #(1.0);
          core_rst_n = 1'b1;
        end
        begin
          host_wait_ack(int'(ACK_BOUND_NS / MGMT_PERIOD) + 1, seen, data);
        end
      join
      if (!seen || $realtime - raise_time > ACK_BOUND_NS + MGMT_PERIOD) begin
        fail($sformatf("pulse %0d: no acknowledge within %0.0f ns", i, ACK_BOUND_NS));
      end else if ($realtime - raise_time > worst) begin
        worst = $realtime - raise_time;
      end
      if (i % 2 == 0 && data !== (ID_PREFIX | 32'(mults)) && data !== 32'h0) begin
        fail($sformatf("pulse %0d: read returned 0x%08h", i, data));
      end
      reg_req = 1'b0;
      host_wait_ack_low(HANDSHAKE_CYCLES, seen);
      if (!seen) begin
        fail($sformatf("pulse %0d: reg_ack stuck high", i));
      end
      port_busy = 1'b0;

      // port keeps working
      core_wait(RELEASE_EDGES + 4);
      repeat (4) @(posedge mgmt_clk);
      expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_PREFIX | 32'(mults), $sformatf("ID after pulse %0d", i));
      write_register(ADDR_VEC_BASE, base + 32'h40);
      expect_register(ADDR_VEC_BASE, 32'hFFFF_FFFF, base + 32'h40, $sformatf("VEC_BASE after pulse %0d", i));
    end
    $display("short core pulses: longest handshake %0.1f ns", worst);
  endtask

  task automatic test_register_resets();
    reset_tile();
    case_name = "register resets";
    check_reset_values();
    for (int side = 0; side < 2; side++) begin
      for (int phase = 1; phase <= 4; phase++) begin
        for (int access = 0; access < 3; access++) begin
          if (side == 0 && phase == 1) begin
            // before the mgmt half registers the request, then in the cycle after
            reset_in_handshake(1'b0, 1, access, 0);
            reset_in_handshake(1'b0, 1, access, 1);
          end else begin
            reset_in_handshake(side == 1, phase, access, 2);
          end
        end
      end
    end
    short_core_pulses();

    // the stream still runs
    run_case("diag_only");
  endtask

  //------------------------------------------------------------------
  // main

  initial begin
    test_name = "workload";
    seed = 1;
    period_ns = 1.25;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    window_from_port = $test$plusargs("window=port");
    offdiag_counted = 32'h0;
    busy_counted = 32'h0;
    void'($urandom(seed));

    error_count = 0;
    finished = 1'b0;
    deadline_ns = 400000.0;
    mults = 4;
    case_name = test_name;
    rows_used = 0;
    core_edges = 0;
    core_release_edge = 0;
    progress_mark = 0;
    progress_edge = 0;
    mgmt_stretch_ns = 0.0;
    mtx_gap_percent = 0;
    vld_gap_percent = 0;
    vst_stall_percent = 0;
    store_mode = 0;
    probe_cycles = 1'b0;
    probe_monitors = 1'b0;
    mgmt_pulse = 1'b0;
    enable_toggle = 1'b0;
    report_phases = 1'b0;
    probe_reads = 0;
    mtx_take = 1'b0;
    vld_take = 1'b0;
    vst_take = 1'b0;
    vst_word = '0;
    core_reset_fell = 1'b0;
    outputs_checked = 1'b0;
    ack_sample = 1'b0;
    ack_previous = 1'b0;
    rdata_sample = 32'h0;
    ack_rises = 0;
    ack_monitor = 1'b0;
    port_busy = 1'b0;
    trigger_edge[0] = -1;
    trigger_edge[1] = -1;
    load_first_edge = -1;
    load_last_edge = -1;
    store_first_edge = -1;
    reset_port_counts();
    quiet_ports();

    core_clk = 1'b0;
    mgmt_clk = 1'b0;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    mtx_valid = 1'b0;
    mtx_data = '0;
    mtx_desc = '0;
    vld_valid = 1'b0;
    vld_data = '0;
    vst_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'h0;
    reg_wdata = 32'h0;
    scan_en = 1'b0;
    scan_in = '0;

    $display("run %s, seed %0d, core_clk %0.3f ns, mgmt_clk %0.1f ns", test_name, seed, period_ns, MGMT_PERIOD);
    fork
      core_clock();
      mgmt_clock();
      mgmt_sampler();
      core_driver();
      watchdog();
    join_none

    // watchdog limits
    case (test_name)
      "workload", "core_reset", "vector_order": deadline_ns = 200000.0;
      "multicolour": deadline_ns = 400000.0;
      default: deadline_ns = 120000.0;
    endcase

    case (test_name)
      "workload": begin
        test_workload();
      end
      "read_pairs": begin
        test_read_pairs();
        test_one_bank();
      end
      "short_rows": begin
        test_cases('{"short_rows"});
      end
      "diag_only": begin
        test_cases('{"diag_only"});
      end
      "plain_sweep": begin
        test_cases('{"plain_sweep"});
      end
      "multicolour": begin
        test_cases('{"multicolour_1024", "overflow_257"});
      end
      "errors": begin
        test_cases('{"underflow", "reserved_kind", "reserved_mid_row", "leftover"});
        test_unlisted_addresses();
      end
      "vector_order": begin
        test_vector_order();
      end
      "register_resets": begin
        test_register_resets();
      end
      "core_reset": begin
        test_core_reset();
      end
      "specials": begin
        test_cases('{"specials", "small_normals", "cancellation"});
      end
      "backpressure": begin
        test_backpressure();
      end
      default: begin
        abort($sformatf("unknown run %s", test_name));
      end
    endcase

    finish_run();
  end

endmodule
