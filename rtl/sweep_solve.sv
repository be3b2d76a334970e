// Triangular update of one diagonal block at a time through requester 4.
// We read x(I) and b(I), take the popped sum, solve positions 0 to 3 in the fixed subtraction
// order and write x(I) back. A step table drives one multiplier and an early adder that form
// every term ahead of time, so only the last product, the loop adder and the reciprocal
// multiply sit between the new x of one position and the next. A backward block flips the word
// index of b, s and x, never the data.
module sweep_solve (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         block_take,
  input  logic [511:0] block_data,
  input  logic [9:0]   block_row,
  input  logic         block_backward,
  output logic         idle,
  output logic         drained,
  input  logic         sum_valid,
  input  logic [127:0] sum_data,
  output logic         rq_valid,
  input  logic         rq_ready,
  output logic [1:0]   rq_bank,
  output logic [7:0]   rq_addr,
  output logic         rq_sel,
  output logic         rq_write,
  output logic [127:0] rq_wdata,
  input  logic         rs_valid,
  input  logic [127:0] rs_data,
  output logic         write_done,
  input  logic         interval_clear,
  output logic [7:0]   row_interval
);

  localparam logic [5:0] LAST_STEP = 6'd56;

  localparam logic [1:0] SOURCE_NONE = 2'd0;
  localparam logic [1:0] SOURCE_WORD = 2'd1;
  localparam logic [1:0] SOURCE_PRODUCT = 2'd2;
  localparam logic [1:0] SOURCE_ADDER = 2'd3;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_FETCH,
    STATE_SOLVE,
    STATE_WRITE
  } state_t;

  typedef struct packed {
    logic [1:0] source;
    logic       early;
    logic [1:0] position;
    logic [1:0] column;
  } multiply_t;

  typedef struct packed {
    multiply_t  multiply;
    logic       chain;
    logic [1:0] chain_position;
    logic       loop_operand;
    logic [1:0] loop_position;
  } plan_t;

  typedef struct packed {
    logic       valid;
    logic       early;
    logic       diagonal;
    logic [1:0] position;
  } multiply_tag_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] position;
  } add_tag_t;

  function automatic multiply_t multiply(input logic [1:0] source, input logic early,
                                         input logic [1:0] position, input logic [1:0] column);
    multiply_t operation;
    operation.source = source;
    operation.early = early;
    operation.position = position;
    operation.column = column;
    return operation;
  endfunction

  // Operands for the operations that issue at step + 1. The last subtraction of position p
  // (loop operand, multiplier source PRODUCT, then ADDER) follows the new x of p - 1 by 11
  // steps, and every other term is ready before it is needed.
  function automatic plan_t schedule(input logic [5:0] step);
    plan_t plan;
    plan = '0;

    // b - s
    if (step <= 6'd3) begin
      plan.chain = 1'b1;
      plan.chain_position = step[1:0];
    end

    // partial value for the loop adder
    case (step)
      6'd15: begin
        plan.loop_operand = 1'b1;
        plan.loop_position = 2'd0;
      end
      6'd26: begin
        plan.loop_operand = 1'b1;
        plan.loop_position = 2'd1;
      end
      6'd37: begin
        plan.loop_operand = 1'b1;
        plan.loop_position = 2'd2;
      end
      6'd48: begin
        plan.loop_operand = 1'b1;
        plan.loop_position = 2'd3;
      end
      default: begin
      end
    endcase

    // multiplier
    case (step)
      6'd1: plan.multiply = multiply(SOURCE_WORD, 1'b1, 2'd0, 2'd1);
      6'd2: plan.multiply = multiply(SOURCE_WORD, 1'b1, 2'd1, 2'd2);
      6'd3: plan.multiply = multiply(SOURCE_WORD, 1'b1, 2'd2, 2'd3);
      6'd6: plan.multiply = multiply(SOURCE_WORD, 1'b1, 2'd0, 2'd2);
      6'd7: plan.multiply = multiply(SOURCE_WORD, 1'b1, 2'd1, 2'd3);
      6'd12: plan.multiply = multiply(SOURCE_WORD, 1'b0, 2'd0, 2'd3);
      6'd19: plan.multiply = multiply(SOURCE_ADDER, 1'b0, 2'd0, 2'd0);
      6'd23: plan.multiply = multiply(SOURCE_PRODUCT, 1'b0, 2'd1, 2'd0);
      6'd24: plan.multiply = multiply(SOURCE_WORD, 1'b1, 2'd2, 2'd0);
      6'd25: plan.multiply = multiply(SOURCE_WORD, 1'b1, 2'd3, 2'd0);
      6'd30: plan.multiply = multiply(SOURCE_ADDER, 1'b0, 2'd1, 2'd1);
      6'd34: plan.multiply = multiply(SOURCE_PRODUCT, 1'b0, 2'd2, 2'd1);
      6'd35: plan.multiply = multiply(SOURCE_WORD, 1'b1, 2'd3, 2'd1);
      6'd41: plan.multiply = multiply(SOURCE_ADDER, 1'b0, 2'd2, 2'd2);
      6'd45: plan.multiply = multiply(SOURCE_PRODUCT, 1'b0, 2'd3, 2'd2);
      6'd52: plan.multiply = multiply(SOURCE_ADDER, 1'b0, 2'd3, 2'd3);
      default: begin
      end
    endcase

    return plan;
  endfunction

  state_t             state;
  logic [5:0]         step;
  plan_t              plan;
  logic [1:0]         reads_issued;
  logic [1:0]         reads_returned;
  logic               sum_ready;
  logic               write_pending;
  logic               rs_arrived;
  logic [9:0]         row;
  logic [1:0]         flip;
  logic [15:0][31:0]  element;
  logic [3:0][31:0]   sum_word;
  logic [3:0][31:0]   response_word;
  logic [3:0][31:0]   x_word;
  logic [3:0][31:0]   partial;
  logic [31:0]        multiply_a;
  logic [31:0]        multiply_b;
  logic               multiply_from_adder;
  logic [31:0]        multiply_in;
  logic [31:0]        early_a;
  logic [31:0]        early_b;
  logic [31:0]        loop_a;
  logic [31:0]        product;
  logic [31:0]        early_sum;
  logic [31:0]        loop_sum;
  multiply_tag_t [3:0] multiply_tag;
  add_tag_t [4:0]     early_tag;
  logic               rq_free;
  logic               issue_read;
  logic               issue_write;
  logic               response_write;
  logic               response_read;
  logic               x_arrival;
  logic               solve_start;
  logic               solve_end;
  logic               early_from_product;
  logic               early_bypass;
  logic               loop_bypass;
  logic [1:0]         chain_word;
  logic [31:0]        chain_sum;
  logic               new_x;
  logic [1:0]         new_x_word;
  logic [7:0]         interval_count;
  logic               clear_pending;
  logic               element_clk;
  logic               sum_clk;
  logic               response_clk;

  // sequencing
  assign rq_free = !rq_valid || rq_ready;
  assign issue_read = (state == STATE_FETCH) && (reads_issued != 2'd2);
  assign issue_write = (state == STATE_WRITE);
  assign response_write = rs_arrived && write_pending;
  assign response_read = rs_arrived && !write_pending;
  assign x_arrival = response_read && (reads_returned == 2'd0);
  assign solve_start = (state == STATE_FETCH) && (reads_returned == 2'd2) && sum_ready;
  assign solve_end = (state == STATE_SOLVE) && (step == LAST_STEP);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= STATE_IDLE;
      step <= 6'd0;
      plan <= '0;
      reads_issued <= 2'd0;
      reads_returned <= 2'd0;
      sum_ready <= 1'b0;
      write_pending <= 1'b0;
      rs_arrived <= 1'b0;
      write_done <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (block_take) begin
            state <= STATE_FETCH;
          end
        end
        STATE_FETCH: begin
          if (solve_start) begin
            state <= STATE_SOLVE;
          end
        end
        STATE_SOLVE: begin
          if (solve_end) begin
            state <= STATE_WRITE;
          end
        end
        default: begin
          if (rq_free) begin
            state <= STATE_IDLE;
          end
        end
      endcase

      if (solve_start) begin
        step <= 6'd0;
        plan <= schedule(6'd0);
      end else if ((state == STATE_SOLVE) && !solve_end) begin
        step <= step + 6'd1;
        plan <= schedule(step + 6'd1);
      end else begin
        plan <= '0;
      end

      if (block_take) begin
        reads_issued <= 2'd0;
        reads_returned <= 2'd0;
      end else begin
        if (rq_free && issue_read) begin
          reads_issued <= reads_issued + 2'd1;
        end
        if (response_read) begin
          reads_returned <= reads_returned + 2'd1;
        end
      end

      if (block_take) begin
        sum_ready <= 1'b0;
      end else if (sum_valid) begin
        sum_ready <= 1'b1;
      end

      if (rq_free && issue_write) begin
        write_pending <= 1'b1;
      end else if (response_write) begin
        write_pending <= 1'b0;
      end

      rs_arrived <= rs_valid;
      write_done <= response_write;
    end
  end

  assign idle = (state == STATE_IDLE);
  assign drained = idle && !rq_valid && !write_pending;

  // requester 4
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rq_valid <= 1'b0;
      rq_write <= 1'b0;
      rq_sel <= 1'b0;
      rq_bank <= 2'd0;
      rq_addr <= 8'd0;
    end else if (rq_free) begin
      rq_valid <= issue_read || issue_write;
      if (issue_read || issue_write) begin
        rq_write <= issue_write;
        rq_sel <= issue_read && (reads_issued == 2'd1);
        rq_bank <= row[1:0];
        rq_addr <= row[9:2];
      end
    end
  end

  // x(I) stays put until the write is taken, because the next reads queue behind it
  assign rq_wdata = x_word;

  // block, sum and read data
  always_ff @(posedge core_clk) begin
    if (block_take) begin
      row <= block_row;
      flip <= block_backward ? 2'b11 : 2'b00;
    end
  end

  clock_gate u_element_gate (
    .clk_in      (core_clk),
    .enable      (block_take),
    .test_enable (scan_en),
    .clk_out     (element_clk)
  );

  always_ff @(posedge element_clk) begin
    element <= block_data;
  end

  clock_gate u_sum_gate (
    .clk_in      (core_clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .clk_out     (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_word <= sum_data;
  end

  clock_gate u_response_gate (
    .clk_in      (core_clk),
    .enable      (rs_valid),
    .test_enable (scan_en),
    .clk_out     (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_word <= rs_data;
  end

  // arithmetic units
  // The reciprocal multiply takes the loop sum without a register, because the loop has no
  // spare cycle. multiply_a is zero then, so one AND-OR level stands in for a multiplexer.
  assign multiply_in = multiply_a | (loop_sum & {32{multiply_from_adder}});

  fp32_mul u_multiply (
    .core_clk    (core_clk),
    .in_a        (multiply_in),
    .in_b        (multiply_b),
    .out_product (product)
  );

  fp32_add u_early_add (
    .core_clk (core_clk),
    .in_a     (early_a),
    .in_b     (early_b),
    .out_sum  (early_sum)
  );

  fp32_add u_loop_add (
    .core_clk (core_clk),
    .in_a     (loop_a),
    .in_b     ({~product[31], product[30:0]}),
    .out_sum  (loop_sum)
  );

  // result tags
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      multiply_tag <= '0;
      early_tag <= '0;
    end else begin
      multiply_tag[0].valid <= (plan.multiply.source != SOURCE_NONE);
      multiply_tag[0].early <= plan.multiply.early;
      multiply_tag[0].diagonal <= (plan.multiply.source == SOURCE_ADDER);
      multiply_tag[0].position <= plan.multiply.position;
      multiply_tag[3:1] <= multiply_tag[2:0];
      early_tag[0].valid <= early_from_product || plan.chain;
      early_tag[0].position <= early_from_product ? multiply_tag[3].position : plan.chain_position;
      early_tag[4:1] <= early_tag[3:0];
    end
  end

  // multiplier operands
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      multiply_from_adder <= 1'b0;
    end else begin
      multiply_from_adder <= (plan.multiply.source == SOURCE_ADDER);
    end
  end

  always_ff @(posedge core_clk) begin
    if (plan.multiply.source == SOURCE_WORD) begin
      multiply_a <= x_word[plan.multiply.column ^ flip];
    end else if (plan.multiply.source == SOURCE_PRODUCT) begin
      multiply_a <= product;
    end else if (plan.multiply.source == SOURCE_ADDER) begin
      multiply_a <= 32'd0;
    end
    if (plan.multiply.source != SOURCE_NONE) begin
      multiply_b <= element[{plan.multiply.position, plan.multiply.column}];
    end
  end

  // early adder operands, a finished product takes precedence over the table
  assign early_from_product = multiply_tag[3].valid && multiply_tag[3].early;
  assign early_bypass = early_tag[4].valid && (early_tag[4].position == multiply_tag[3].position);
  assign loop_bypass = early_tag[4].valid && (early_tag[4].position == plan.loop_position);
  assign chain_word = plan.chain_position ^ flip;
  assign chain_sum = sum_word[chain_word];

  always_ff @(posedge core_clk) begin
    if (early_from_product) begin
      early_a <= early_bypass ? early_sum : partial[multiply_tag[3].position];
      early_b <= {~product[31], product[30:0]};
    end else if (plan.chain) begin
      early_a <= response_word[chain_word];
      early_b <= {~chain_sum[31], chain_sum[30:0]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (early_tag[4].valid) begin
      partial[early_tag[4].position] <= early_sum;
    end
  end

  always_ff @(posedge core_clk) begin
    if (plan.loop_operand) begin
      loop_a <= loop_bypass ? early_sum : partial[plan.loop_position];
    end
  end

  // new x
  assign new_x = multiply_tag[3].valid && multiply_tag[3].diagonal;
  assign new_x_word = multiply_tag[3].position ^ flip;

  for (genvar w = 0; w < 4; w++) begin : g_x_word
    logic        word_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (x_arrival || (new_x && (new_x_word == 2'(w)))),
      .test_enable (scan_en),
      .clk_out     (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= x_arrival ? response_word[w] : product;
    end

    assign x_word[w] = value;
  end

  // row interval
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      interval_count <= 8'd0;
      clear_pending <= 1'b0;
      row_interval <= 8'd0;
    end else begin
      clear_pending <= interval_clear;
      if (new_x) begin
        interval_count <= 8'd1;
      end else if (interval_count != 8'hFF) begin
        interval_count <= interval_count + 8'd1;
      end
      if (clear_pending) begin
        row_interval <= 8'd0;
      end else if (new_x && (multiply_tag[3].position != 2'd0) && (interval_count > row_interval)) begin
        row_interval <= interval_count;
      end
    end
  end

endmodule
