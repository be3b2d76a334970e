// x read requests of the lane and the buffer that takes their answers.
// Each block's column is queued on its first row beat and sent from the request
// register when the buffer has a place reserved for the answer. Answers come back
// in request order and are written straight into the buffer.
module lane_read_port #(
  parameter int X_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         column_push,
  input  logic [9:0]   column,
  output logic         rq_valid,
  input  logic         rq_ready,
  output logic [1:0]   rq_bank,
  output logic [7:0]   rq_addr,
  input  logic         rs_valid,
  input  logic [127:0] rs_data,
  output logic         x_filled,
  output logic [127:0] x_head,
  input  logic         x_pop,
  output logic         busy
);

  localparam int POINTER_BITS = $clog2(X_DEPTH);

  // column queue
  logic       column_filled;
  logic [9:0] column_head;
  logic       launch;

  lane_small_fifo #(
    .WIDTH (10),
    .DEPTH (4)
  ) u_columns (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .push       (column_push),
    .push_data  (column),
    .pop        (launch),
    .head       (column_head),
    .filled     (column_filled)
  );

  // request register
  // A request holds its place in the answer buffer from launch until its block is done.
  logic [POINTER_BITS:0] reserved;

  assign launch = column_filled && (!rq_valid || rq_ready) && reserved < (POINTER_BITS + 1)'(X_DEPTH);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rq_valid <= 1'b0;
      reserved <= '0;
    end else begin
      if (launch) begin
        rq_valid <= 1'b1;
      end else if (rq_ready) begin
        rq_valid <= 1'b0;
      end
      reserved <= reserved + (POINTER_BITS + 1)'(launch) - (POINTER_BITS + 1)'(x_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (launch) begin
      rq_bank <= column_head[1:0];
      rq_addr <= column_head[9:2];
    end
  end

  // answer buffer
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored;
  logic [127:0]            entries [X_DEPTH];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(rs_valid);
      read_pointer <= read_pointer + POINTER_BITS'(x_pop);
      stored <= stored + (POINTER_BITS + 1)'(rs_valid) - (POINTER_BITS + 1)'(x_pop);
    end
  end

  for (genvar i = 0; i < X_DEPTH; i++) begin : g_entry
    logic         entry_clock;
    logic [127:0] answer;

    clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (rs_valid && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .clk_out     (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      answer <= rs_data;
    end

    assign entries[i] = answer;
  end

  assign x_filled = stored != '0;
  assign x_head = entries[read_pointer];
  assign busy = reserved != '0 || column_filled;

endmodule
