// Cross-lane reduction of the partial sums, one block row per cycle.
// A row record fires once every lane in its mask shows a sum at the head of its queue, and
// the four values are then added as ((l0 + l1) + (l2 + l3)) in two levels of four adders.
// The sum is registered once more before the stack, which keeps the reduction at nine cycles.
module sweep_reduce (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  record_valid,
  input  logic [9:0]            record_row,
  input  logic [3:0]            record_mask,
  output logic                  record_pop,
  input  logic [3:0]            lane_valid,
  input  logic [3:0][9:0]       lane_row,
  input  logic [3:0][127:0]     lane_data,
  output logic [3:0]            lane_pop,
  output logic                  sum_valid,
  output logic [127:0]          sum_data,
  output logic                  busy
);

  localparam int ADD_LATENCY = lomami_pkg::ADD_LATENCY;
  localparam int REDUCE_LATENCY = 2 * ADD_LATENCY + 1;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  logic                        fire;
  logic [REDUCE_LATENCY:1]     stage_valid;
  logic [3:0][127:0]           operand;
  logic [1:0][127:0]           pair_sum;
  logic [127:0]                total;
  logic                        result_clk;

  // fire
  // A masked lane's head must carry the record's row. Sums pair by order in a
  // correct stream, so a mismatch can only stall the reduction, never pair
  // the wrong sums.
  logic [3:0] lane_ready;

  for (genvar k = 0; k < 4; k++) begin : g_lane_ready
    assign lane_ready[k] = !record_mask[k] || (lane_valid[k] && (lane_row[k] == record_row));
  end

  assign fire = record_valid && (lane_ready == 4'hF);
  assign record_pop = fire;
  assign lane_pop = fire ? record_mask : 4'h0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[REDUCE_LATENCY-1:1], fire};
    end
  end

  // absent lanes
  // An absent lane is fed to the adders as -0. Every lane value is an adder result, so it
  // is never subnormal and any NaN is 0x7FC00000, and for such a value v + (-0) is v bit for
  // bit, zeros of both signs included. This passes the other operand through without a
  // bypass path, and a pair with both lanes absent gives -0, which the next level passes on.
  for (genvar k = 0; k < 4; k++) begin : g_operand
    for (genvar v = 0; v < 4; v++) begin : g_value
      assign operand[k][32*v +: 32] = record_mask[k] ? lane_data[k][32*v +: 32] : NEGATIVE_ZERO;
    end
  end

  // first level, pair 0 is lanes 0 and 1, pair 1 is lanes 2 and 3
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    for (genvar v = 0; v < 4; v++) begin : g_value
      fp32_add u_add (
        .core_clk (core_clk),
        .in_a     (operand[2*pair][32*v +: 32]),
        .in_b     (operand[2*pair+1][32*v +: 32]),
        .out_sum  (pair_sum[pair][32*v +: 32])
      );
    end
  end

  // second level
  for (genvar v = 0; v < 4; v++) begin : g_value
    fp32_add u_add (
      .core_clk (core_clk),
      .in_a     (pair_sum[0][32*v +: 32]),
      .in_b     (pair_sum[1][32*v +: 32]),
      .out_sum  (total[32*v +: 32])
    );
  end

  // result for the stack
  clock_gate u_result_gate (
    .clk_in      (core_clk),
    .enable      (stage_valid[REDUCE_LATENCY-1]),
    .test_enable (scan_en),
    .clk_out     (result_clk)
  );

  always_ff @(posedge result_clk) begin
    sum_data <= total;
  end

  assign sum_valid = stage_valid[REDUCE_LATENCY];
  assign busy = stage_valid != '0;

endmodule
