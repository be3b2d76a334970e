// FP32 adder, four stages, fully pipelined.
// Stage 1 aligns the operand with the smaller exponent, stage 2 adds or subtracts the
// magnitudes, stage 3 normalizes and stage 4 rounds to nearest even and packs the result.
// Subnormal inputs read as zero, and a result under 2^-126 after rounding is flushed
// to zero with its own sign. Special operands bypass the datapath as flags.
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

  // exponent order and alignment distance
  logic        b_exponent_larger;
  logic [8:0]  difference_ab;
  logic [8:0]  difference_ba;
  logic [8:0]  difference;
  logic [4:0]  shift;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [23:0] big_early;
  logic [23:0] small_early;

  assign difference_ab = {1'b0, in_a[30:23]} - {1'b0, in_b[30:23]};
  assign difference_ba = {1'b0, in_b[30:23]} - {1'b0, in_a[30:23]};
  assign b_exponent_larger = difference_ab[8];
  assign difference = b_exponent_larger ? difference_ba : difference_ab;
  assign shift = (difference[8:5] != 4'd0) ? 5'd31 : difference[4:0];
  assign significand_a = a_zero ? 24'd0 : {1'b1, in_a[22:0]};
  assign significand_b = b_zero ? 24'd0 : {1'b1, in_b[22:0]};
  assign big_early = b_exponent_larger ? significand_b : significand_a;
  assign small_early = b_exponent_larger ? significand_a : significand_b;

  // align the operand with the smaller exponent, gathering what falls out
  logic [25:0] aligned;
  logic [23:0] lost_mask;
  logic        sticky;

  assign aligned = {small_early, 2'b00} >> shift;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      lost_mask[i] = i + 2 < 32'(shift);
    end
  end

  assign sticky = |(small_early & lost_mask);

  // With equal exponents nothing is shifted, and the operands are swapped in
  // stage 2 when b is the larger, so that the subtraction never goes negative.
  logic swap;
  logic b_larger;

  assign swap = difference == 9'd0 && significand_b > significand_a;
  assign b_larger = b_exponent_larger | swap;

  // stage 1 registers
  logic        order_sign;
  logic [7:0]  order_exponent;
  logic [23:0] order_big;
  logic [25:0] order_aligned;
  logic        order_sticky;
  logic        order_swap;
  logic        order_subtract;
  logic        order_zero_sign;
  logic        order_nan;
  logic        order_infinite;
  logic        order_infinite_sign;

  always_ff @(posedge core_clk) begin
    order_sign <= b_larger ? in_b[31] : in_a[31];
    order_exponent <= b_exponent_larger ? in_b[30:23] : in_a[30:23];
    order_big <= big_early;
    order_aligned <= aligned;
    order_sticky <= sticky;
    order_swap <= swap;
    order_subtract <= subtract;
    order_zero_sign <= in_a[31] & in_b[31];
    order_nan <= a_nan | b_nan | (a_infinite & b_infinite & subtract);
    order_infinite <= a_infinite | b_infinite;
    order_infinite_sign <= a_infinite ? in_a[31] : in_b[31];
  end

  // add or subtract magnitudes, the larger first
  logic [25:0] larger;
  logic [25:0] smaller;
  logic [27:0] big_operand;
  logic [27:0] small_operand;
  // verilator lint_off UNUSEDSIGNAL
  logic [28:0] total_wide;
  // verilator lint_on UNUSEDSIGNAL
  logic [27:0] total;

  assign larger = order_swap ? order_aligned : {order_big, 2'b00};
  assign smaller = order_swap ? {order_big, 2'b00} : order_aligned;

  // The carry-in of the subtraction rides on an extra low bit, which keeps this
  // a two-operand adder.
  assign big_operand = {larger, 1'b0, 1'b1};
  assign small_operand = {{smaller, order_sticky} ^ {27{order_subtract}}, order_subtract};
  assign total_wide = {1'b0, big_operand} + {1'b0, small_operand};
  assign total = total_wide[28:1];

  // stage 2 registers
  logic        add_sign;
  logic [9:0]  add_exponent_next;
  logic [9:0]  add_exponent_after;
  logic [27:0] add_total;
  logic        add_zero_sign;
  logic        add_nan;
  logic        add_infinite;
  logic        add_infinite_sign;

  always_ff @(posedge core_clk) begin
    add_sign <= order_sign;
    add_exponent_next <= {2'b00, order_exponent} + 10'd1;
    add_exponent_after <= {2'b00, order_exponent} + 10'd2;
    add_total <= {order_subtract ? 1'b0 : total[27], total[26:0]};
    add_zero_sign <= order_zero_sign;
    add_nan <= order_nan;
    add_infinite <= order_infinite;
    add_infinite_sign <= order_infinite_sign;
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
  logic [9:0]  exponent_normalized;
  logic [9:0]  exponent_carried;

  assign normalized = add_total[26:0] << leading;
  assign exponent_normalized = add_exponent_next - {5'd0, leading};
  assign exponent_carried = add_exponent_after - {5'd0, leading};

  // stage 3 registers
  logic        norm_sign;
  logic [22:0] norm_fraction;
  logic        norm_guard;
  logic        norm_sticky;
  logic        norm_ones;
  logic [7:0]  norm_exponent;
  logic [7:0]  norm_exponent_carried;
  logic        norm_underflow;
  logic        norm_underflow_carried;
  logic        norm_overflow;
  logic        norm_overflow_carried;
  logic        norm_zero;
  logic        norm_zero_sign;
  logic        norm_nan;
  logic        norm_infinite;
  logic        norm_infinite_sign;

  // Both exponents and their range checks are formed here, so that rounding
  // only has to choose between them.
  always_ff @(posedge core_clk) begin
    norm_sign <= add_sign;
    norm_fraction <= normalized[26:4];
    norm_guard <= normalized[3];
    norm_sticky <= |normalized[2:0];
    norm_ones <= &normalized[26:4];
    norm_exponent <= exponent_normalized[7:0];
    norm_exponent_carried <= exponent_carried[7:0];
    norm_underflow <= exponent_normalized[9] | (exponent_normalized == 10'd0);
    norm_underflow_carried <= exponent_carried[9] | (exponent_carried == 10'd0);
    norm_overflow <= ~exponent_normalized[9] & (exponent_normalized[8:0] >= 9'd255);
    norm_overflow_carried <= ~exponent_carried[9] & (exponent_carried[8:0] >= 9'd255);
    norm_zero <= total_zero;
    norm_zero_sign <= add_zero_sign;
    norm_nan <= add_nan;
    norm_infinite <= add_infinite;
    norm_infinite_sign <= add_infinite_sign;
  end

  // round to nearest even
  logic        round_up;
  logic [22:0] ones_below [6];
  logic [22:0] rounded;
  logic        carry_out;
  logic        underflow;
  logic        overflow;
  logic [7:0]  exponent_rounded;

  assign round_up = norm_guard & (norm_sticky | norm_fraction[0]);

  // The increment is a prefix AND over the fraction alone, and the carry out comes
  // from the all-ones flag of the stage before, so the exponent choice and the
  // range checks do not wait for the increment.
  always_comb begin
    ones_below[0] = {norm_fraction[21:0], 1'b1};
    for (int level = 1; level < 6; level++) begin
      for (int i = 0; i < 23; i++) begin
        if (i >= (1 << (level - 1))) begin
          ones_below[level][i] = ones_below[level - 1][i] & ones_below[level - 1][i - (1 << (level - 1))];
        end else begin
          ones_below[level][i] = ones_below[level - 1][i];
        end
      end
    end
  end

  assign rounded = norm_fraction ^ ({23{round_up}} & ones_below[5]);
  assign carry_out = round_up & norm_ones;
  assign underflow = carry_out ? norm_underflow_carried : norm_underflow;
  assign overflow = carry_out ? norm_overflow_carried : norm_overflow;
  assign exponent_rounded = carry_out ? norm_exponent_carried : norm_exponent;

  // result select
  always_ff @(posedge core_clk) begin
    if (norm_nan) begin
      out_sum <= QUIET_NAN;
    end else if (norm_infinite) begin
      out_sum <= {norm_infinite_sign, 8'hFF, 23'd0};
    end else if (norm_zero) begin
      out_sum <= {norm_zero_sign, 31'd0};
    end else if (underflow) begin
      out_sum <= {norm_sign, 31'd0};
    end else if (overflow) begin
      out_sum <= {norm_sign, 8'hFF, 23'd0};
    end else begin
      out_sum <= {norm_sign, exponent_rounded, rounded};
    end
  end

endmodule
