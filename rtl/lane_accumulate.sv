// Row accumulators and partial-sum port of the lane.
// The four rows of a block row take turns in the 4-cycle adder loop, and the first
// block of a row adds -0, which passes its row sum through unchanged. When the last row
// of a closing block leaves the adder, the four running values are copied into the
// output queue and the next block row carries on in the loop. Nothing after the operand
// register can stall, so a closing block reserves its place in that queue before issue.
module lane_accumulate #(
  parameter int SUM_SLOTS = 5
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         reserve,
  input  logic [9:0]   reserve_row,
  output logic         credit_available,
  input  logic         sum_valid,
  input  logic [1:0]   sum_index,
  input  logic         sum_close,
  input  logic [31:0]  sum_value,
  input  logic         next_valid,
  input  logic [1:0]   next_index,
  input  logic         next_first,
  output logic         ps_valid,
  input  logic         ps_ready,
  output logic [9:0]   ps_row,
  output logic [127:0] ps_data,
  output logic         busy
);

  localparam int ADD_LATENCY = lomami_pkg::ADD_LATENCY;
  localparam int BUFFER_DEPTH = SUM_SLOTS - 1;
  localparam int BUFFER_BITS = (BUFFER_DEPTH > 1) ? $clog2(BUFFER_DEPTH) : 1;
  localparam int CREDIT_BITS = $clog2(SUM_SLOTS + 1);
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // adder tags
  logic       stage_valid [1:ADD_LATENCY];
  logic [1:0] stage_index [1:ADD_LATENCY];
  logic       stage_close [1:ADD_LATENCY];
  logic       total_valid;
  logic [1:0] total_index;
  logic       total_close;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int s = 1; s <= ADD_LATENCY; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= sum_valid;
      for (int s = 2; s <= ADD_LATENCY; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    stage_index[1] <= sum_index;
    stage_close[1] <= sum_close;
    for (int s = 2; s <= ADD_LATENCY; s++) begin
      stage_index[s] <= stage_index[s - 1];
      stage_close[s] <= stage_close[s - 1];
    end
  end

  assign total_valid = stage_valid[ADD_LATENCY];
  assign total_index = stage_index[ADD_LATENCY];
  assign total_close = stage_close[ADD_LATENCY];

  // accumulator loop
  logic [31:0] running [4];
  logic [31:0] total;
  logic [31:0] held;
  logic [31:0] previous;
  logic        held_clock;
  logic        select_first;
  logic        select_bypass;

  // The running value a row sum meets is picked a cycle ahead from the tags of the
  // sum behind it, to keep the selection off the adder's first stage. Only a total
  // that leaves the adder in the same cycle as the sum arrives is taken directly.
  clock_gate u_held_gate (
    .clk_in      (core_clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .clk_out     (held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (total_valid && total_index == next_index) begin
      held <= total;
    end else begin
      held <= running[next_index];
    end
  end

  always_ff @(posedge core_clk) begin
    select_first <= next_first;
    select_bypass <= stage_valid[ADD_LATENCY - 1] && stage_index[ADD_LATENCY - 1] == next_index;
  end

  assign previous = select_first ? NEGATIVE_ZERO : (select_bypass ? total : held);

  fp32_add u_accumulator (
    .core_clk (core_clk),
    .in_a     (previous),
    .in_b     (sum_value),
    .out_sum  (total)
  );

  for (genvar r = 0; r < 4; r++) begin : g_running
    logic        running_clock;
    logic [31:0] value;

    clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (total_valid && total_index == 2'(r)),
      .test_enable (scan_en),
      .clk_out     (running_clock)
    );

    always_ff @(posedge running_clock) begin
      value <= total;
    end

    assign running[r] = value;
  end

  // places reserved by closing blocks, returned as sums leave
  logic [CREDIT_BITS-1:0] credits;
  logic                   transfer;

  assign transfer = ps_valid && ps_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits <= CREDIT_BITS'(SUM_SLOTS);
    end else begin
      credits <= credits - CREDIT_BITS'(reserve) + CREDIT_BITS'(transfer);
    end
  end

  assign credit_available = credits != '0;

  // block row of each reserved place
  logic       push;
  logic [9:0] push_row;
  logic       rows_filled;

  assign push = total_valid && total_close;

  lane_small_fifo #(
    .WIDTH (10),
    .DEPTH (SUM_SLOTS)
  ) u_rows (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .push       (reserve),
    .push_data  (reserve_row),
    .pop        (push),
    .head       (push_row),
    .filled     (rows_filled)
  );

  // output queue behind the port register
  logic [137:0]           push_entry;
  logic [137:0]           buffer [BUFFER_DEPTH];
  logic [BUFFER_BITS-1:0] write_pointer;
  logic [BUFFER_BITS-1:0] read_pointer;
  logic [BUFFER_BITS:0]   stored;
  logic                   port_free;
  logic                   from_buffer;
  logic                   direct;
  logic                   buffer_write;

  assign push_entry = {push_row, total, running[2], running[1], running[0]};
  assign port_free = !ps_valid || ps_ready;
  assign from_buffer = port_free && stored != '0;
  assign direct = port_free && stored == '0 && push;
  assign buffer_write = push && !direct;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (buffer_write) begin
        write_pointer <= (write_pointer == BUFFER_BITS'(BUFFER_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_buffer) begin
        read_pointer <= (read_pointer == BUFFER_BITS'(BUFFER_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + (BUFFER_BITS + 1)'(buffer_write) - (BUFFER_BITS + 1)'(from_buffer);
    end
  end

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    logic         buffer_clock;
    logic [137:0] entry;

    clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (buffer_write && write_pointer == BUFFER_BITS'(i)),
      .test_enable (scan_en),
      .clk_out     (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      entry <= push_entry;
    end

    assign buffer[i] = entry;
  end

  // port register
  logic port_clock;

  clock_gate u_port_gate (
    .clk_in      (core_clk),
    .enable      (from_buffer || direct),
    .test_enable (scan_en),
    .clk_out     (port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (from_buffer) begin
      {ps_row, ps_data} <= buffer[read_pointer];
    end else begin
      {ps_row, ps_data} <= push_entry;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ps_valid <= 1'b0;
    end else begin
      ps_valid <= (ps_valid && !ps_ready) || from_buffer || direct;
    end
  end

  always_comb begin
    busy = credits != CREDIT_BITS'(SUM_SLOTS) || rows_filled;
    for (int s = 1; s <= ADD_LATENCY; s++) begin
      busy = busy | stage_valid[s];
    end
  end

endmodule
