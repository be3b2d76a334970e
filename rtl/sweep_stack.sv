// Partial-sum stack pointer and the registers in front of the stack SRAM.
// Pushes come from the reduction without backpressure, so a take from the walker waits for a
// cycle without a push. A take answers two cycles after its grant, from the SRAM or as zero
// for a no-sum block or an empty stack.
module sweep_stack (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         push_valid,
  input  logic [127:0] push_data,
  input  logic         take_request,
  input  logic         take_zero,
  output logic         take_grant,
  input  logic         clear,
  output logic         ram_enable,
  output logic         ram_write,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata,
  output logic         sum_valid,
  output logic [127:0] sum_data,
  output logic [8:0]   depth,
  output logic         error_overflow,
  output logic         error_underflow,
  output logic         busy
);

  logic [8:0] base;
  logic       full;
  logic       empty;
  logic       push_accept;
  logic       pop_accept;
  logic       take_answer;
  logic       zero_answer;
  logic       sum_zero;
  logic       wdata_clk;

  // pointer, cleared ahead of any push in the same cycle
  assign base = clear ? 9'd0 : depth;
  assign full = base[8];
  assign empty = (base == 9'd0);
  assign take_grant = take_request && !push_valid;
  assign push_accept = push_valid && !full;
  assign pop_accept = take_grant && !take_zero && !empty;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      depth <= 9'd0;
    end else if (push_accept) begin
      depth <= base + 9'd1;
    end else if (pop_accept) begin
      depth <= base - 9'd1;
    end else begin
      depth <= base;
    end
  end

  // SRAM pins
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_addr <= 8'd0;
    end else begin
      ram_enable <= push_accept || pop_accept;
      ram_write <= push_accept;
      if (push_accept) begin
        ram_addr <= base[7:0];
      end else if (pop_accept) begin
        ram_addr <= base[7:0] - 8'd1;
      end
    end
  end

  clock_gate u_wdata_gate (
    .clk_in      (core_clk),
    .enable      (push_accept),
    .test_enable (scan_en),
    .clk_out     (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    ram_wdata <= push_data;
  end

  // take answer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      take_answer <= 1'b0;
      zero_answer <= 1'b0;
      sum_valid <= 1'b0;
      sum_zero <= 1'b0;
    end else begin
      take_answer <= take_grant;
      zero_answer <= take_grant && !pop_accept;
      sum_valid <= take_answer;
      sum_zero <= zero_answer;
    end
  end

  assign sum_data = sum_zero ? 128'd0 : ram_rdata;

  // errors
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      error_overflow <= 1'b0;
      error_underflow <= 1'b0;
    end else begin
      error_overflow <= push_valid && full;
      error_underflow <= take_grant && !take_zero && empty;
    end
  end

  assign busy = ram_enable || take_answer || sum_valid;

endmodule
