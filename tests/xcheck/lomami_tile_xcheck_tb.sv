// Four-state reset check of the tile's control outputs
`timescale 1ns/1ps

module lomami_tile_xcheck_tb;

  localparam int CHAINS = lomami_pkg::TILE_CHAINS;
  localparam realtime CORE_HALF = 0.625ns;
  localparam realtime MGMT_HALF = 2.0ns;
  localparam realtime RESET_TIME = 250ns;
  localparam int IDLE_CYCLES = 250;
  localparam int ACK_TIMEOUT = 200;
  localparam int REPORT_LIMIT = 8;

  logic              core_clk = 1'b0;
  logic              mgmt_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              mgmt_rst_n = 1'b0;

  logic              mtx_valid = 1'b0;
  logic              mtx_ready;
  logic [511:0]      mtx_data = '0;
  logic [63:0]       mtx_desc = '0;
  logic              vld_valid = 1'b0;
  logic              vld_ready;
  logic [127:0]      vld_data = '0;
  logic              vst_valid;
  logic              vst_ready = 1'b0;
  logic [127:0]      vst_data;

  logic              reg_req = 1'b0;
  logic              reg_ack;
  logic              reg_write = 1'b0;
  logic [11:0]       reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  logic [31:0]       reg_rdata;

  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  // clocks
  always #(CORE_HALF) core_clk = ~core_clk;

  // The mgmt clock starts 0.3 ns late, so its edges never meet the core's.
  initial begin
    #0.3ns;
    forever #(MGMT_HALF) mgmt_clk = ~mgmt_clk;
  end

  // output monitor
  localparam int SIGNALS = 5 + CHAINS;
  localparam int RDATA = SIGNALS - 1;

  logic judging = 1'b0;
  logic reading = 1'b0;
  int   unknown_count = 0;
  int   judged_cycles = 0;
  int   released_cycles = 0;
  int   reported [SIGNALS];

  function automatic string signal_name(input int index);
    case (index)
      0: return "mtx_ready";
      1: return "vld_ready";
      2: return "vst_valid";
      3: return "reg_ack";
      RDATA: return "reg_rdata";
      default: return $sformatf("scan_out[%0d]", index - 4);
    endcase
  endfunction

  task automatic report_unknown(input int index, input string value);
    unknown_count++;
    reported[index]++;
    if (reported[index] <= REPORT_LIMIT) begin
      $display("XCHECK UNKNOWN %s at %t: %s", signal_name(index), $realtime, value);
    end
  endtask

  // vst_data is datapath and is not judged, nor is reg_rdata outside a read.
  task automatic check_controls();
    if ($isunknown(mtx_ready)) report_unknown(0, $sformatf("%b", mtx_ready));
    if ($isunknown(vld_ready)) report_unknown(1, $sformatf("%b", vld_ready));
    if ($isunknown(vst_valid)) report_unknown(2, $sformatf("%b", vst_valid));
    if ($isunknown(reg_ack)) report_unknown(3, $sformatf("%b", reg_ack));
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(scan_out[k])) report_unknown(4 + k, $sformatf("%b", scan_out[k]));
    end
  endtask

  always @(negedge core_clk) begin
    if (judging) begin
      check_controls();
      judged_cycles++;
      if (core_rst_n && mgmt_rst_n) begin
        released_cycles++;
      end
    end
  end

  always @(negedge mgmt_clk) begin
    if (judging) begin
      check_controls();
    end
    if (reading && reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
      report_unknown(RDATA, $sformatf("%h", reg_rdata));
    end
  end

  // register reads
  int reads_requested = 0;
  int reads_done = 0;
  int missing_acks = 0;

  task automatic read_register(input logic [11:0] address, input string name);
    int wait_cycles;
    reads_requested++;
    @(posedge mgmt_clk);
    reg_write <= 1'b0;
    reg_addr <= address;
    @(posedge mgmt_clk);
    reg_req <= 1'b1;
    reading = 1'b1;

    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < ACK_TIMEOUT) begin
      @(negedge mgmt_clk);
      wait_cycles++;
    end
    if (reg_ack !== 1'b1) begin
      $display("XCHECK NO_ACK read of %s (0x%03h) at %t", name, address, $realtime);
      missing_acks++;
    end else begin
      $display("XCHECK read %-12s 0x%03h = %h", name, address, reg_rdata);
      reads_done++;
    end

    @(posedge mgmt_clk);
    reg_req <= 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < ACK_TIMEOUT) begin
      @(negedge mgmt_clk);
      wait_cycles++;
    end
    reading = 1'b0;
  endtask

  // sequence
  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Judging starts halfway through the reset, because the handshake outputs must already be low there.
    #(RESET_TIME / 2);
    judging = 1'b1;
    $display("XCHECK judging from %0d ps", longint'($realtime * 1000.0));

    // The two resets are released apart and off any clock edge.
    #(RESET_TIME / 2 + 0.2ns);
    core_rst_n = 1'b1;
    #1.5ns;
    mgmt_rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge core_clk);

    read_register(lomami_pkg::REG_ID, "ID");
    read_register(lomami_pkg::REG_CTRL, "CTRL");
    read_register(lomami_pkg::REG_STATUS, "STATUS");
    read_register(lomami_pkg::REG_ERROR, "ERROR");
    read_register(lomami_pkg::REG_VEC_CMD, "VEC_CMD");
    read_register(lomami_pkg::REG_PERF_CYCLES, "PERF_CYCLES");
    read_register(lomami_pkg::REG_READ_MON0, "READ_MON0");
    read_register(lomami_pkg::REG_ROW_INTERVAL, "ROW_INTERVAL");

    repeat (20) @(posedge core_clk);
    judging = 1'b0;

    $display("XCHECK judged %0d core cycles from mid-reset, %0d after release, %0d reads",
             judged_cycles, released_cycles, reads_done);
    if (unknown_count == 0 && missing_acks == 0 && reads_done == reads_requested && released_cycles >= 200) begin
      $display("XCHECK PASS");
    end else begin
      for (int i = 0; i < SIGNALS; i++) begin
        if (reported[i] != 0) begin
          $display("XCHECK %s unknown in %0d samples", signal_name(i), reported[i]);
        end
      end
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
