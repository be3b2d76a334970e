// The lane's bank of x and b: input register, two SRAMs and output register
module lane_bank (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         bk_valid,
  input  logic         bk_write,
  input  logic         bk_sel,
  input  logic [7:0]   bk_addr,
  input  logic [127:0] bk_wdata,
  output logic         bk_rvalid,
  output logic [127:0] bk_rdata
);

  // bank input register
  logic         bank_valid;
  logic         bank_write;
  logic         bank_sel;
  logic [7:0]   bank_addr;
  logic [127:0] bank_wdata;
  logic         wdata_clock;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= bk_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    bank_write <= bk_write;
    bank_sel <= bk_sel;
    bank_addr <= bk_addr;
  end

  clock_gate u_wdata_gate (
    .clk_in      (core_clk),
    .enable      (bk_valid),
    .test_enable (scan_en),
    .clk_out     (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    bank_wdata <= bk_wdata;
  end

  // SRAMs, only the selected one enabled
  logic [127:0] x_rdata;
  logic [127:0] b_rdata;

  sram_256x128 u_bank_x (
    .clk    (core_clk),
    .enable (bank_valid && !bank_sel),
    .write  (bank_write),
    .addr   (bank_addr),
    .wdata  (bank_wdata),
    .rdata  (x_rdata)
  );

  sram_256x128 u_bank_b (
    .clk    (core_clk),
    .enable (bank_valid && bank_sel),
    .write  (bank_write),
    .addr   (bank_addr),
    .wdata  (bank_wdata),
    .rdata  (b_rdata)
  );

  // access in the SRAM
  logic read_valid;
  logic read_write;
  logic read_sel;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= bank_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_write <= bank_write;
    read_sel <= bank_sel;
  end

  // bank output register
  // We load it only after a read, because the SRAM output is unknown in any other cycle.
  logic rdata_clock;

  clock_gate u_rdata_gate (
    .clk_in      (core_clk),
    .enable      (read_valid && !read_write),
    .test_enable (scan_en),
    .clk_out     (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    bk_rdata <= read_sel ? b_rdata : x_rdata;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bk_rvalid <= 1'b0;
    end else begin
      bk_rvalid <= read_valid;
    end
  end

endmodule
