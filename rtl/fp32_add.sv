// FP32 adder, four stages, fully pipelined.
// Stage 1 orders the operands by magnitude and aligns the smaller one, stage 2 adds or
// subtracts, stage 3 normalizes and stage 4 rounds to nearest even. Subnormal inputs read as
// zero, a result under 2^-126 is flushed to zero with its own sign, and special operands
// bypass the datapath as flags.
module fp32_add (
  input  logic        core_clk,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic [31:0] out_sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // operand classes
  logic       a_zero;
  logic       b_zero;
  logic       a_max;
  logic       b_max;
  logic       a_nan;
  logic       b_nan;
  logic       a_infinite;
  logic       b_infinite;
  logic       subtract;

  assign a_zero = in_a[30:23] == 8'd0;
  assign b_zero = in_b[30:23] == 8'd0;
  assign a_max = in_a[30:23] == 8'hFF;
  assign b_max = in_b[30:23] == 8'hFF;
  assign a_nan = a_max & (|in_a[22:0]);
  assign b_nan = b_max & (|in_b[22:0]);
  assign a_infinite = a_max & ~(|in_a[22:0]);
  assign b_infinite = b_max & ~(|in_b[22:0]);
  assign subtract = in_a[31] ^ in_b[31];

  // magnitude order
  // The larger magnitude always goes first, so that the subtraction never goes negative.
  // Every carry chain in this adder is written out as ripple logic, because the flow maps
  // an inferred adder to a Kogge-Stone tree that costs far more cells than the stage needs.
  // Synthesis still restructures the chains for delay.
  logic [8:0]  borrow_exponent;
  logic [7:0]  difference_ab;
  logic [23:0] borrow_fraction;
  logic        b_exponent_larger;
  logic        b_larger;

  assign borrow_exponent[0] = 1'b0;
  assign borrow_fraction[0] = 1'b0;

  for (genvar i = 0; i < 8; i++) begin : g_exponent_difference
    logic a_bit;
    logic b_bit;

    assign a_bit = in_a[23 + i];
    assign b_bit = in_b[23 + i];
    assign difference_ab[i] = a_bit ^ b_bit ^ borrow_exponent[i];
    assign borrow_exponent[i + 1] = (~a_bit & b_bit) | (~(a_bit ^ b_bit) & borrow_exponent[i]);
  end

  for (genvar i = 0; i < 23; i++) begin : g_fraction_compare
    assign borrow_fraction[i + 1] = (~in_a[i] & in_b[i]) | (~(in_a[i] ^ in_b[i]) & borrow_fraction[i]);
  end

  assign b_exponent_larger = borrow_exponent[8];
  assign b_larger = b_exponent_larger | (in_a[30:23] == in_b[30:23] && borrow_fraction[23]);

  // alignment distance
  // When b has the larger exponent, the inverted difference is one short of the distance,
  // so a is shifted one place on the way in to make it up.
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [25:0] small_early;

  assign distance = difference_ab ^ {8{b_exponent_larger}};
  assign shift = (distance[7:5] != 3'd0) ? 5'd31 : distance[4:0];
  assign significand_a = a_zero ? 24'd0 : {1'b1, in_a[22:0]};
  assign significand_b = b_zero ? 24'd0 : {1'b1, in_b[22:0]};

  always_comb begin
    if (b_exponent_larger) begin
      small_early = {1'b0, significand_a, 1'b0};
    end else if (b_larger) begin
      small_early = {significand_a, 2'b00};
    end else begin
      small_early = {significand_b, 2'b00};
    end
  end

  // align, gathering what falls out at each step
  logic [25:0] step [6];
  logic [4:0]  lost;

  assign step[0] = small_early;

  for (genvar level = 0; level < 5; level++) begin : g_align
    localparam int DISTANCE = 16 >> level;

    assign step[level + 1] = shift[4 - level] ? (step[level] >> DISTANCE) : step[level];
    assign lost[level] = shift[4 - level] & (|step[level][DISTANCE-1:0]);
  end

  // stage 1 registers
  // An infinite operand sets the sign here, because the datapath result is not used then.
  logic        order_sign;
  logic [7:0]  order_exponent;
  logic [22:0] order_big;
  logic [25:0] order_aligned;
  logic        order_sticky;
  logic        order_subtract;
  logic        order_nan;
  logic        order_infinite;

  always_ff @(posedge core_clk) begin
    if (a_infinite) begin
      order_sign <= in_a[31];
    end else if (b_infinite) begin
      order_sign <= in_b[31];
    end else begin
      order_sign <= b_larger ? in_b[31] : in_a[31];
    end
    order_exponent <= b_larger ? in_b[30:23] : in_a[30:23];
    order_big <= b_larger ? significand_b[22:0] : significand_a[22:0];
    order_aligned <= step[5];
    order_sticky <= |lost;
    order_subtract <= subtract;
    order_nan <= a_nan | b_nan | (a_infinite & b_infinite & subtract);
    order_infinite <= a_infinite | b_infinite;
  end

  // add or subtract magnitudes
  // The leading one of the larger operand is not registered, because it is zero only when
  // the exponent is.
  logic [26:0] big_operand;
  logic [26:0] small_operand;
  logic [27:0] carry;
  logic [27:0] total;

  assign big_operand = {order_exponent != 8'd0, order_big, 3'b000};
  assign small_operand = {order_aligned, order_sticky} ^ {27{order_subtract}};
  assign carry[0] = order_subtract;

  for (genvar i = 0; i < 27; i++) begin : g_sum
    assign total[i] = big_operand[i] ^ small_operand[i] ^ carry[i];
    assign carry[i + 1] = (big_operand[i] & small_operand[i]) | ((big_operand[i] ^ small_operand[i]) & carry[i]);
  end

  assign total[27] = carry[27];

  // exponent plus one, for the normalization below
  logic [8:0] exponent_next;
  logic [8:0] carry_exponent;

  assign carry_exponent[0] = 1'b1;

  for (genvar i = 0; i < 8; i++) begin : g_exponent_next
    assign exponent_next[i] = order_exponent[i] ^ carry_exponent[i];
    assign carry_exponent[i + 1] = order_exponent[i] & carry_exponent[i];
  end

  assign exponent_next[8] = carry_exponent[8];

  // stage 2 registers
  logic        add_sign;
  logic [8:0]  add_exponent_next;
  logic [27:0] add_total;
  logic        add_subtract;
  logic        add_nan;
  logic        add_infinite;

  always_ff @(posedge core_clk) begin
    add_sign <= order_sign;
    add_exponent_next <= exponent_next;
    add_total <= {order_subtract ? 1'b0 : total[27], total[26:0]};
    add_subtract <= order_subtract;
    add_nan <= order_nan;
    add_infinite <= order_infinite;
  end

  // leading zero count, as a tree over pairs of groups
  logic [31:0] padded;
  logic        group_zero [6][32];
  logic [4:0]  group_count [6][32];
  logic [4:0]  leading;
  logic        total_zero;

  assign padded = {add_total, 4'b1111};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      group_zero[0][j] = ~padded[j];
      group_count[0][j] = 5'd0;
    end
    for (int level = 1; level < 6; level++) begin
      for (int j = 0; j < 32; j++) begin
        if (j < (32 >> level)) begin
          group_zero[level][j] = group_zero[level - 1][2 * j + 1] & group_zero[level - 1][2 * j];
          if (group_zero[level - 1][2 * j + 1]) begin
            group_count[level][j] = group_count[level - 1][2 * j] | 5'(1 << (level - 1));
          end else begin
            group_count[level][j] = group_count[level - 1][2 * j + 1];
          end
        end else begin
          group_zero[level][j] = 1'b0;
          group_count[level][j] = 5'd0;
        end
      end
    end
  end

  assign leading = group_count[5][0];
  assign total_zero = add_total == 28'd0;

  // normalize
  logic [26:0] normalized;
  logic [9:0]  exponent_wide;
  logic [9:0]  leading_inverted;
  logic [9:0]  carry_normalized;
  logic [9:0]  exponent_normalized;
  logic        underflow;
  logic        overflow;

  assign normalized = add_total[26:0] << leading;
  assign exponent_wide = {1'b0, add_exponent_next};
  assign leading_inverted = ~{5'd0, leading};
  assign carry_normalized[0] = 1'b1;

  for (genvar i = 0; i < 10; i++) begin : g_exponent_normalized
    assign exponent_normalized[i] = exponent_wide[i] ^ leading_inverted[i] ^ carry_normalized[i];

    if (i < 9) begin : g_carry
      assign carry_normalized[i + 1] = (exponent_wide[i] & leading_inverted[i]) | ((exponent_wide[i] ^ leading_inverted[i]) & carry_normalized[i]);
    end
  end

  // A sum under 2^-126 comes only from cancellation and is exact, so rounding cannot lift it
  // back into range. A sum is at most 2^129 - 2^105, so 255 is the only exponent past range.
  assign underflow = exponent_normalized[9] | (exponent_normalized == 10'd0);
  assign overflow = exponent_normalized == 10'd255;

  // stage 3 registers
  // An exact zero sum is +0 unless both operands had the same sign.
  logic        norm_sign;
  logic [30:0] norm_magnitude;
  logic        norm_guard;
  logic        norm_sticky;
  logic        norm_nan;
  logic        norm_huge;
  logic        norm_tiny;

  always_ff @(posedge core_clk) begin
    norm_sign <= add_sign & ~(total_zero & add_subtract & ~add_infinite);
    norm_magnitude <= {exponent_normalized[7:0], normalized[26:4]};
    norm_guard <= normalized[3];
    norm_sticky <= |normalized[2:0];
    norm_nan <= add_nan;
    norm_huge <= add_infinite | overflow;
    norm_tiny <= ~add_infinite & (total_zero | underflow);
  end

  // round to nearest even
  // The increment runs into the exponent, and a carry out of 254 gives infinity.
  logic        round_up;
  logic [30:0] carry_round;
  logic [30:0] rounded;

  assign round_up = norm_guard & (norm_sticky | norm_magnitude[0]);
  assign carry_round[0] = round_up;

  for (genvar i = 0; i < 31; i++) begin : g_round
    assign rounded[i] = norm_magnitude[i] ^ carry_round[i];

    if (i < 30) begin : g_carry
      assign carry_round[i + 1] = norm_magnitude[i] & carry_round[i];
    end
  end

  // result select
  always_ff @(posedge core_clk) begin
    if (norm_nan) begin
      out_sum <= QUIET_NAN;
    end else if (norm_huge) begin
      out_sum <= {norm_sign, 8'hFF, 23'd0};
    end else if (norm_tiny) begin
      out_sum <= {norm_sign, 31'd0};
    end else begin
      out_sum <= {norm_sign, rounded};
    end
  end

endmodule
