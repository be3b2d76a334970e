// Diagonal block input: row beats land straight in the next-block register.
// Ready is registered and falls once the fourth row is in, so no skid entries are needed.
module sweep_block (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           scan_en,
  input  logic           blk_valid,
  output logic           blk_ready,
  input  logic [127:0]   blk_data,
  input  logic [9:0]     blk_row,
  input  logic [1:0]     blk_pos,
  input  logic [1:0]     blk_kind,
  input  logic           blk_no_sum,
  output logic           next_valid,
  output logic [511:0]   next_data,
  output logic [9:0]     next_row,
  output logic [1:0]     next_kind,
  output logic           next_no_sum,
  input  logic           release_block,
  output logic           busy
);

  logic blk_taken;
  logic blk_last;
  logic next_valid_next;
  logic assembling;

  assign blk_taken = blk_valid && blk_ready;
  assign blk_last = (blk_pos == 2'd3);

  // rows of the next block
  for (genvar r = 0; r < 4; r++) begin : g_row
    logic         row_clk;
    logic [127:0] row_value;

    clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (blk_taken && (blk_pos == 2'(r))),
      .test_enable (scan_en),
      .clk_out     (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_value <= blk_data;
    end

    assign next_data[128*r +: 128] = row_value;
  end

  // descriptor, taken from the last beat
  always_ff @(posedge core_clk) begin
    if (blk_taken && blk_last) begin
      next_row <= blk_row;
      next_kind <= blk_kind;
      next_no_sum <= blk_no_sum;
    end
  end

  assign next_valid_next = (blk_taken && blk_last) || (next_valid && !release_block);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      next_valid <= 1'b0;
      blk_ready <= 1'b0;
      assembling <= 1'b0;
    end else begin
      next_valid <= next_valid_next;
      blk_ready <= !next_valid_next;
      if (blk_taken) begin
        assembling <= !blk_last;
      end
    end
  end

  assign busy = assembling || next_valid;

endmodule
