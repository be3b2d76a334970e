// Two-entry buffer whose ready is a register
module tile_skid #(
  parameter int WIDTH = 8,
  parameter bit GATED = 1'b1
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             advance;
  logic             load_main;
  logic             load_spare;

  assign in_ready = ~spare_valid;
  assign out_valid = main_valid;
  assign out_data = main_data;

  assign take = in_valid & ~spare_valid;
  assign advance = ~main_valid | out_ready;
  assign load_main = advance & (spare_valid | take);
  assign load_spare = ~advance & take;

  // occupancy
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      main_valid <= spare_valid | take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  // entries
  if (GATED) begin : gen_gated
    logic main_clk;
    logic spare_clk;

    clock_gate u_main_gate (
      .clk_in      (core_clk),
      .enable      (load_main),
      .test_enable (scan_en),
      .clk_out     (main_clk)
    );

    clock_gate u_spare_gate (
      .clk_in      (core_clk),
      .enable      (load_spare),
      .test_enable (scan_en),
      .clk_out     (spare_clk)
    );

    always_ff @(posedge main_clk) begin
      main_data <= spare_valid ? spare_data : in_data;
    end

    always_ff @(posedge spare_clk) begin
      spare_data <= in_data;
    end
  end else begin : gen_plain
    always_ff @(posedge core_clk) begin
      if (load_main) begin
        main_data <= spare_valid ? spare_data : in_data;
      end
    end

    always_ff @(posedge core_clk) begin
      if (load_spare) begin
        spare_data <= in_data;
      end
    end
  end

endmodule
