// Cross-lane reduction of the partial sums, one block row per cycle.
// A row record fires once every lane in its mask shows a sum at the head of its queue, and
// the four values are then added as ((l0 + l1) + (l2 + l3)) in two levels of four adders.
// A lone operand of a pair is not added to zero but carried on a register path as long as
// the adder, because adding +0 would turn a -0 sum into +0.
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

  logic                        fire;
  logic [ADD_LATENCY:1]        first_valid;
  logic [ADD_LATENCY:1][3:0]   first_mask;
  logic [ADD_LATENCY:0]        second_valid;
  logic [ADD_LATENCY:0][1:0]   second_present;
  logic [1:0][127:0]           first_sum;
  logic [1:0][127:0]           pair_value;
  logic [127:0]                second_sum;
  logic [1:0][ADD_LATENCY:1][127:0] first_pass;
  logic [ADD_LATENCY:1][127:0] second_pass;

  // fire
  assign fire = record_valid && ((lane_valid | ~record_mask) == 4'hF);
  assign record_pop = fire;
  assign lane_pop = fire ? record_mask : 4'h0;

  for (genvar k = 0; k < 4; k++) begin : g_row_check
    always @(posedge core_clk) begin
      row_matches : assert (!core_rst_n || !(fire && record_mask[k]) || (lane_row[k] == record_row));
    end
  end

  // control through both levels
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      first_valid <= '0;
      second_valid <= '0;
    end else begin
      first_valid <= {first_valid[ADD_LATENCY-1:1], fire};
      second_valid <= {second_valid[ADD_LATENCY-1:0], first_valid[ADD_LATENCY]};
    end
  end

  always_ff @(posedge core_clk) begin
    first_mask <= {first_mask[ADD_LATENCY-1:1], record_mask};
    second_present <= {second_present[ADD_LATENCY-1:0],
                       {|first_mask[ADD_LATENCY][3:2], |first_mask[ADD_LATENCY][1:0]}};
  end

  // first level, pair 0 is lanes 0 and 1, pair 1 is lanes 2 and 3
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic [1:0] mask_in;
    logic [1:0] mask_out;
    logic       pair_load;
    logic       pair_clk;

    assign mask_in = record_mask[2*pair +: 2];
    assign mask_out = first_mask[ADD_LATENCY][2*pair +: 2];

    for (genvar v = 0; v < 4; v++) begin : g_value
      fp32_add u_add (
        .core_clk (core_clk),
        .in_a     (lane_data[2*pair][32*v +: 32]),
        .in_b     (lane_data[2*pair+1][32*v +: 32]),
        .out_sum  (first_sum[pair][32*v +: 32])
      );
    end

    // lone operand path
    for (genvar s = 1; s <= ADD_LATENCY; s++) begin : g_pass
      logic pass_load;
      logic pass_clk;

      if (s == 1) begin : g_enter
        assign pass_load = fire && (mask_in[0] != mask_in[1]);
      end else begin : g_follow
        assign pass_load = first_valid[s-1] && (first_mask[s-1][2*pair] != first_mask[s-1][2*pair+1]);
      end

      clock_gate u_gate (
        .clk_in      (core_clk),
        .enable      (pass_load),
        .test_enable (scan_en),
        .clk_out     (pass_clk)
      );

      logic [127:0] value;

      if (s == 1) begin : g_enter_value
        always_ff @(posedge pass_clk) begin
          value <= mask_in[0] ? lane_data[2*pair] : lane_data[2*pair+1];
        end
      end else begin : g_follow_value
        always_ff @(posedge pass_clk) begin
          value <= first_pass[pair][s-1];
        end
      end

      assign first_pass[pair][s] = value;
    end

    // pair result, registered ahead of the second level
    assign pair_load = first_valid[ADD_LATENCY] && (mask_out != 2'b00);

    clock_gate u_pair_gate (
      .clk_in      (core_clk),
      .enable      (pair_load),
      .test_enable (scan_en),
      .clk_out     (pair_clk)
    );

    logic [127:0] pair_register;

    always_ff @(posedge pair_clk) begin
      pair_register <= (mask_out == 2'b11) ? first_sum[pair] : first_pass[pair][ADD_LATENCY];
    end

    assign pair_value[pair] = pair_register;
  end

  // second level
  for (genvar v = 0; v < 4; v++) begin : g_value
    fp32_add u_add (
      .core_clk (core_clk),
      .in_a     (pair_value[0][32*v +: 32]),
      .in_b     (pair_value[1][32*v +: 32]),
      .out_sum  (second_sum[32*v +: 32])
    );
  end

  for (genvar s = 1; s <= ADD_LATENCY; s++) begin : g_pass
    logic pass_load;
    logic pass_clk;

    assign pass_load = second_valid[s-1] && (second_present[s-1] != 2'b11);

    clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (pass_load),
      .test_enable (scan_en),
      .clk_out     (pass_clk)
    );

    logic [127:0] value;

    if (s == 1) begin : g_enter_value
      always_ff @(posedge pass_clk) begin
        value <= second_present[0][0] ? pair_value[0] : pair_value[1];
      end
    end else begin : g_follow_value
      always_ff @(posedge pass_clk) begin
        value <= second_pass[s-1];
      end
    end

    assign second_pass[s] = value;
  end

  // result for the stack
  assign sum_valid = second_valid[ADD_LATENCY];
  assign sum_data = (second_present[ADD_LATENCY] == 2'b11) ? second_sum : second_pass[ADD_LATENCY];
  assign busy = (first_valid != '0) || (second_valid != '0);

endmodule
