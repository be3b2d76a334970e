// Row queue of the lane, which is also the receiving buffer of the blk_ port
module lane_row_queue #(
  parameter int DEPTH = 16
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,
  input  logic                     blk_valid,
  output logic                     blk_ready,
  input  logic [127:0]             blk_data,
  output logic                     accept,
  input  logic [1:0]               read_offset,
  output logic [127:0]             read_data,
  input  logic [2:0]               pop_count,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count_next;

  assign accept = blk_valid & blk_ready;
  assign count_next = count + (POINTER_BITS + 1)'(accept) - (POINTER_BITS + 1)'(pop_count);

  // Ready is registered, so it must leave room for the beat that may
  // arrive while it is still high.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      blk_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(accept);
      read_pointer <= read_pointer + POINTER_BITS'(pop_count);
      count <= count_next;
      blk_ready <= count_next < (POINTER_BITS + 1)'(DEPTH);
    end
  end

  // entries, each behind its own clock gate
  logic [127:0] entries [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clock;
    logic [127:0] beat;

    clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (accept && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .clk_out     (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      beat <= blk_data;
    end

    assign entries[i] = beat;
  end

  assign read_data = entries[read_pointer + POINTER_BITS'(read_offset)];

endmodule
