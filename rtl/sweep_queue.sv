// Shift queue with a registered ready, its oldest entry always in entry 0
module sweep_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit GATED = 1'b0
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  in_taken;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [WIDTH-1:0]      entry [DEPTH];

  assign in_taken = in_valid && in_ready;
  assign head_valid = (count != '0);
  assign head_data = entry[0];

  // occupancy and ready
  always_comb begin
    count_next = count;
    if (in_taken && !head_pop) begin
      count_next = count + 1'b1;
    end
    if (!in_taken && head_pop) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= (count_next != COUNT_BITS'(DEPTH));
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             shift;
    logic             load;
    logic [WIDTH-1:0] value;
    logic [WIDTH-1:0] value_next;

    if (i < DEPTH - 1) begin : g_inner
      assign shift = head_pop && (COUNT_BITS'(i + 1) < count);
      assign value_next = shift ? entry[i + 1] : in_data;
    end else begin : g_last
      assign shift = 1'b0;
      assign value_next = in_data;
    end

    assign load = shift || (in_taken && (count == COUNT_BITS'(head_pop ? i + 1 : i)));

    if (GATED) begin : g_gated
      logic entry_clk;

      clock_gate u_gate (
        .clk_in      (core_clk),
        .enable      (load),
        .test_enable (scan_en),
        .clk_out     (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= value_next;
      end
    end else begin : g_plain
      always_ff @(posedge core_clk) begin
        if (load) begin
          value <= value_next;
        end
      end
    end

    assign entry[i] = value;
  end

endmodule
