// Staging for one partition's blocks, sent as four row beats. A block is
// loaded whole and leaves one 128-bit row per cycle, rows 0 to 3 in order.
// Row 3 carries the close flag, and it waits in staging until the dealer
// knows that flag. free_now lets the dealer load the next block in the same
// edge that row 3 leaves, so a partition that takes a row every cycle never
// sees a gap.
module tile_block_feed #(
  parameter int SIDE_BITS = 20
) (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 load,
  input  logic [511:0]         load_block,
  input  logic [SIDE_BITS-1:0] load_side,
  input  logic                 load_close_known,
  input  logic                 load_close,
  input  logic                 resolve_known,
  input  logic                 resolve_close,
  output logic                 free_now,
  output logic                 busy,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [127:0]         out_data,
  output logic [SIDE_BITS-1:0] out_side,
  output logic [1:0]           out_pos,
  output logic                 out_close
);

  logic                 staged;
  logic [1:0]           next_pos;
  logic                 close_known;
  logic                 close_value;
  logic [511:0]         block;
  logic [SIDE_BITS-1:0] side;
  logic                 advance;
  logic                 last_row;
  logic                 known_now;
  logic                 close_now;
  logic                 send;
  logic                 block_clk;
  logic                 row_clk;

  assign advance = ~out_valid | out_ready;
  assign last_row = next_pos == 2'd3;
  assign known_now = close_known | resolve_known;
  assign close_now = close_known ? close_value : resolve_close;
  assign send = advance & staged & (~last_row | known_now);

  assign free_now = ~staged | (send & last_row);
  assign busy = staged | out_valid;

  // staging state
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
      next_pos <= 2'd0;
      close_known <= 1'b0;
      close_value <= 1'b0;
    end else if (load) begin
      staged <= 1'b1;
      next_pos <= 2'd0;
      close_known <= load_close_known;
      close_value <= load_close;
    end else begin
      if (send) begin
        next_pos <= next_pos + 2'd1;
        staged <= ~last_row;
      end
      if (resolve_known & ~close_known) begin
        close_known <= 1'b1;
        close_value <= resolve_close;
      end
    end
  end

  // block store
  clock_gate u_block_gate (
    .clk_in      (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .clk_out     (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block <= load_block;
    side <= load_side;
  end

  // row output register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= send;
    end
  end

  clock_gate u_row_gate (
    .clk_in      (core_clk),
    .enable      (send),
    .test_enable (scan_en),
    .clk_out     (row_clk)
  );

  always_ff @(posedge row_clk) begin
    out_data <= block[128*next_pos +: 128];
    out_side <= side;
    out_pos <= next_pos;
    out_close <= last_row & close_now;
  end

endmodule
