// FP32 multiplier, three stages, fully pipelined.
// Stage 1 reduces the 24 partial products of the significands to two rows with a
// carry-save tree, stage 2 adds the rows and normalizes, and stage 3 rounds to nearest
// even and packs the result. Subnormal inputs read as zero, and a result under 2^-126
// after rounding is flushed to zero.
module fp32_mul (
  input  logic        core_clk,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic [31:0] out_product
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // operand classes
  logic a_zero;
  logic b_zero;
  logic a_max;
  logic b_max;
  logic a_nan;
  logic b_nan;
  logic a_infinite;
  logic b_infinite;

  assign a_zero = in_a[30:23] == 8'd0;
  assign b_zero = in_b[30:23] == 8'd0;
  assign a_max = in_a[30:23] == 8'hFF;
  assign b_max = in_b[30:23] == 8'hFF;
  assign a_nan = a_max & (|in_a[22:0]);
  assign b_nan = b_max & (|in_b[22:0]);
  assign a_infinite = a_max & ~(|in_a[22:0]);
  assign b_infinite = b_max & ~(|in_b[22:0]);

  // partial products and carry-save tree
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [47:0] tree [8][24];
  logic [9:0]  exponent_sum;

  assign significand_a = {1'b1, in_a[22:0]};
  assign significand_b = {1'b1, in_b[22:0]};

  // Carries out of bit 47 are dropped, which is exact because every partial
  // total stays below 2^48.
  always_comb begin
    logic [47:0] first;
    logic [47:0] second;
    logic [47:0] third;
    int          rows;
    int          whole;

    for (int level = 0; level < 8; level++) begin
      for (int row = 0; row < 24; row++) begin
        tree[level][row] = 48'd0;
      end
    end

    for (int row = 0; row < 24; row++) begin
      if (significand_b[row]) begin
        tree[0][row] = 48'(significand_a) << row;
      end
    end

    // rows per level: 24, 16, 11, 8, 6, 4, 3, 2
    rows = 24;
    for (int level = 1; level < 8; level++) begin
      whole = rows / 3;
      for (int group = 0; group < 8; group++) begin
        if (group < whole) begin
          first = tree[level - 1][3 * group];
          second = tree[level - 1][3 * group + 1];
          third = tree[level - 1][3 * group + 2];
          tree[level][2 * group] = first ^ second ^ third;
          tree[level][2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
        end
      end
      for (int row = 0; row < 2; row++) begin
        if (3 * whole + row < rows) begin
          tree[level][2 * whole + row] = tree[level - 1][3 * whole + row];
        end
      end
      rows = 2 * whole + rows % 3;
    end
  end

  assign exponent_sum = {2'b00, in_a[30:23]} + {2'b00, in_b[30:23]} - 10'd127;

  // stage 1 registers
  logic        part_sign;
  logic [47:0] part_sum;
  logic [47:0] part_carry;
  logic [9:0]  part_exponent;
  logic        part_zero;
  logic        part_nan;
  logic        part_infinite;

  always_ff @(posedge core_clk) begin
    part_sign <= in_a[31] ^ in_b[31];
    part_sum <= tree[7][0];
    part_carry <= tree[7][1];
    part_exponent <= exponent_sum;
    part_zero <= a_zero | b_zero;
    part_nan <= a_nan | b_nan | (a_infinite & b_zero) | (a_zero & b_infinite);
    part_infinite <= a_infinite | b_infinite;
  end

  // full product and normalization
  logic [47:0] product;
  logic [9:0]  exponent_next;
  logic [9:0]  exponent_after;
  logic [9:0]  exponent_normalized;
  logic [9:0]  exponent_carried;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic        ones;

  assign product = part_sum + part_carry;
  assign exponent_next = part_exponent + 10'd1;
  assign exponent_after = part_exponent + 10'd2;
  assign exponent_normalized = product[47] ? exponent_next : part_exponent;
  assign exponent_carried = product[47] ? exponent_after : exponent_next;
  assign fraction = product[47] ? product[46:24] : product[45:23];
  assign guard = product[47] ? product[23] : product[22];
  assign sticky = (product[47] & product[22]) | (|product[21:0]);
  assign ones = product[47] ? (&product[46:24]) : (&product[45:23]);

  // stage 2 registers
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
  logic        norm_nan;
  logic        norm_infinite;

  always_ff @(posedge core_clk) begin
    norm_sign <= part_sign;
    norm_fraction <= fraction;
    norm_guard <= guard;
    norm_sticky <= sticky;
    norm_ones <= ones;
    norm_exponent <= exponent_normalized[7:0];
    norm_exponent_carried <= exponent_carried[7:0];
    norm_underflow <= exponent_normalized[9] | (exponent_normalized == 10'd0);
    norm_underflow_carried <= exponent_carried[9] | (exponent_carried == 10'd0);
    norm_overflow <= ~exponent_normalized[9] & (exponent_normalized[8:0] >= 9'd255);
    norm_overflow_carried <= ~exponent_carried[9] & (exponent_carried[8:0] >= 9'd255);
    norm_zero <= part_zero;
    norm_nan <= part_nan;
    norm_infinite <= part_infinite;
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
      out_product <= QUIET_NAN;
    end else if (norm_infinite) begin
      out_product <= {norm_sign, 8'hFF, 23'd0};
    end else if (norm_zero | underflow) begin
      out_product <= {norm_sign, 31'd0};
    end else if (overflow) begin
      out_product <= {norm_sign, 8'hFF, 23'd0};
    end else begin
      out_product <= {norm_sign, exponent_rounded, rounded};
    end
  end

endmodule
