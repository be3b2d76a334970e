// Multiply-reduce tree of the lane, forming ((p0 + p1) + (p2 + p3)) for one row beat and x(J).
// With four multipliers a row goes through in one cycle. With two, each row passes twice
// (columns 0-1, then 2-3) and its first pair sum waits in a register for the second, so
// both sizes give the same sums eleven cycles after the operand register.
module lane_reduce #(
  parameter int MULTS = lomami_pkg::MULTS
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         issue,
  input  logic [127:0] row_data,
  input  logic [127:0] x_data,
  input  logic         issue_pass,
  input  logic [1:0]   issue_index,
  input  logic         issue_first,
  input  logic         issue_close,
  output logic         sum_valid,
  output logic [1:0]   sum_index,
  output logic         sum_close,
  output logic [31:0]  sum_value,
  output logic         next_valid,
  output logic [1:0]   next_index,
  output logic         next_first,
  output logic         busy
);

  localparam int MUL_LATENCY = lomami_pkg::MUL_LATENCY;
  localparam int ADD_LATENCY = lomami_pkg::ADD_LATENCY;
  localparam int PAIR_STAGE = MUL_LATENCY + ADD_LATENCY;
  localparam int SUM_STAGE = MUL_LATENCY + 2 * ADD_LATENCY;

  // operand register
  logic        operand_clock;
  logic [31:0] operand_a [MULTS];
  logic [31:0] operand_x [MULTS];

  clock_gate u_operand_gate (
    .clk_in      (core_clk),
    .enable      (issue),
    .test_enable (scan_en),
    .clk_out     (operand_clock)
  );

  for (genvar m = 0; m < MULTS; m++) begin : g_operand
    if (MULTS == 4) begin : g_whole
      always_ff @(posedge operand_clock) begin
        operand_a[m] <= row_data[32 * m +: 32];
        operand_x[m] <= x_data[32 * m +: 32];
      end
    end else begin : g_half
      always_ff @(posedge operand_clock) begin
        operand_a[m] <= issue_pass ? row_data[32 * (m + 2) +: 32] : row_data[32 * m +: 32];
        operand_x[m] <= issue_pass ? x_data[32 * (m + 2) +: 32] : x_data[32 * m +: 32];
      end
    end
  end

  // tags beside the datapath, stage 0 at the operand register
  logic       stage_valid [SUM_STAGE + 1];
  logic       stage_pass [SUM_STAGE + 1];
  logic [1:0] stage_index [SUM_STAGE + 1];
  logic       stage_first [SUM_STAGE + 1];
  logic       stage_close [SUM_STAGE + 1];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s <= SUM_STAGE; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= issue;
      for (int s = 1; s <= SUM_STAGE; s++) begin
        stage_valid[s] <= stage_valid[s - 1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    stage_pass[0] <= issue_pass;
    stage_index[0] <= issue_index;
    stage_first[0] <= issue_first;
    stage_close[0] <= issue_close;
    for (int s = 1; s <= SUM_STAGE; s++) begin
      stage_pass[s] <= stage_pass[s - 1];
      stage_index[s] <= stage_index[s - 1];
      stage_first[s] <= stage_first[s - 1];
      stage_close[s] <= stage_close[s - 1];
    end
  end

  // products
  logic [31:0] product [MULTS];

  for (genvar m = 0; m < MULTS; m++) begin : g_multiplier
    fp32_mul u_mul (
      .core_clk    (core_clk),
      .in_a        (operand_a[m]),
      .in_b        (operand_x[m]),
      .out_product (product[m])
    );
  end

  // pair sums and row sum
  if (MULTS == 4) begin : g_four
    logic [31:0] pair_low;
    logic [31:0] pair_high;

    fp32_add u_add_low (
      .core_clk (core_clk),
      .in_a     (product[0]),
      .in_b     (product[1]),
      .out_sum  (pair_low)
    );

    fp32_add u_add_high (
      .core_clk (core_clk),
      .in_a     (product[2]),
      .in_b     (product[3]),
      .out_sum  (pair_high)
    );

    fp32_add u_add_sum (
      .core_clk (core_clk),
      .in_a     (pair_low),
      .in_b     (pair_high),
      .out_sum  (sum_value)
    );

    assign sum_valid = stage_valid[SUM_STAGE];
    assign next_valid = stage_valid[SUM_STAGE - 1];
  end else begin : g_two
    logic [31:0] pair;
    logic [31:0] pair_held [4];

    fp32_add u_add_pair (
      .core_clk (core_clk),
      .in_a     (product[0]),
      .in_b     (product[1]),
      .out_sum  (pair)
    );

    // first-pass pair sums, one per row, read by the second pass
    for (genvar r = 0; r < 4; r++) begin : g_held
      logic        held_clock;
      logic [31:0] held;

      clock_gate u_gate (
        .clk_in      (core_clk),
        .enable      (stage_valid[PAIR_STAGE] && !stage_pass[PAIR_STAGE] && stage_index[PAIR_STAGE] == 2'(r)),
        .test_enable (scan_en),
        .clk_out     (held_clock)
      );

      always_ff @(posedge held_clock) begin
        held <= pair;
      end

      assign pair_held[r] = held;
    end

    // The held pair sum is picked a cycle ahead, from the tags one stage back, to
    // keep the four-way choice off the adder's first stage.
    logic        pick_clock;
    logic [31:0] pair_first;

    clock_gate u_pick_gate (
      .clk_in      (core_clk),
      .enable      (stage_valid[PAIR_STAGE - 1] && stage_pass[PAIR_STAGE - 1]),
      .test_enable (scan_en),
      .clk_out     (pick_clock)
    );

    always_ff @(posedge pick_clock) begin
      pair_first <= pair_held[stage_index[PAIR_STAGE - 1]];
    end

    fp32_add u_add_sum (
      .core_clk (core_clk),
      .in_a     (pair_first),
      .in_b     (pair),
      .out_sum  (sum_value)
    );

    assign sum_valid = stage_valid[SUM_STAGE] && stage_pass[SUM_STAGE];
    assign next_valid = stage_valid[SUM_STAGE - 1] && stage_pass[SUM_STAGE - 1];
  end

  assign sum_index = stage_index[SUM_STAGE];
  assign sum_close = stage_close[SUM_STAGE];
  assign next_index = stage_index[SUM_STAGE - 1];
  assign next_first = stage_first[SUM_STAGE - 1];

  always_comb begin
    busy = 1'b0;
    for (int s = 0; s <= SUM_STAGE; s++) begin
      busy = busy | stage_valid[s];
    end
  end

endmodule
