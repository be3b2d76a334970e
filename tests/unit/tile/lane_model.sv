// Stand-in for the lane partition: a bank with the lane's fixed pipeline, and
// a requester that issues what the smoke bench queues for it
module lomami_lane (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [lomami_pkg::LANE_CHAINS-1:0] scan_in,
  output logic [lomami_pkg::LANE_CHAINS-1:0] scan_out,
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [127:0] blk_data,
  input  logic [9:0]   blk_row,
  input  logic [9:0]   blk_col,
  input  logic [1:0]   blk_pos,
  input  logic         blk_close,
  output logic         rq_valid,
  input  logic         rq_ready,
  output logic [1:0]   rq_bank,
  output logic [7:0]   rq_addr,
  input  logic         rs_valid,
  input  logic [127:0] rs_data,
  input  logic         bk_valid,
  input  logic         bk_write,
  input  logic         bk_sel,
  input  logic [7:0]   bk_addr,
  input  logic [127:0] bk_wdata,
  output logic         bk_rvalid,
  output logic [127:0] bk_rdata,
  output logic         ps_valid,
  input  logic         ps_ready,
  output logic [9:0]   ps_row,
  output logic [127:0] ps_data,
  output logic         sts_idle
);

  import tile_test_pkg::*;

  int       lane;
  int       issued[16];
  int       issued_head;
  int       issued_tail;
  request_t next;
  string    path;

  initial begin
    path = $sformatf("%m");
    lane = path[path.len()-1] - "0";
  end

  assign scan_out = scan_in ^ {{(lomami_pkg::LANE_CHAINS-1){1'b0}}, scan_en};
  assign ps_valid = 1'b0;
  assign ps_row = '0;
  assign ps_data = '0;
  assign sts_idle = 1'b1;

  // stream beats
  always_ff @(posedge core_clk) begin
    blk_ready <= core_rst_n;
    if (core_rst_n && blk_valid && blk_ready) begin
      put_beat(lane, '{blk_data, blk_row, blk_col, blk_pos, blk_close, 2'd0});
    end
  end

  // requester
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rq_valid <= 1'b0;
      issued_head <= 0;
      issued_tail <= 0;
    end else begin
      if (rs_valid) begin
        put_answer(lane, '{issued[issued_head % 16], cycle, rs_data});
        issued_head <= issued_head + 1;
      end
      if (!rq_valid || rq_ready) begin
        if (request_count(lane) > 0) begin
          next = take_request(lane);
          rq_valid <= 1'b1;
          rq_bank <= next.bank;
          rq_addr <= next.addr;
          issued[issued_tail % 16] <= cycle;
          issued_tail <= issued_tail + 1;
        end else begin
          rq_valid <= 1'b0;
        end
      end
    end
  end

  // bank: input register, SRAM, output register
  logic         in_valid;
  logic         in_write;
  logic         in_sel;
  logic [7:0]   in_addr;
  logic [127:0] in_wdata;
  logic         ram_valid;
  logic         ram_sel;
  logic [127:0] x_rdata;
  logic [127:0] b_rdata;

  always_ff @(posedge core_clk) begin
    in_valid <= bk_valid & core_rst_n;
    in_write <= bk_write;
    in_sel <= bk_sel;
    in_addr <= bk_addr;
    in_wdata <= bk_wdata;
    ram_valid <= in_valid & core_rst_n;
    ram_sel <= in_sel;
    bk_rvalid <= ram_valid & core_rst_n;
    bk_rdata <= ram_sel ? b_rdata : x_rdata;
  end

  sram_256x128 u_x (
    .clk    (core_clk),
    .enable (in_valid & ~in_sel),
    .write  (in_write),
    .addr   (in_addr),
    .wdata  (in_wdata),
    .rdata  (x_rdata)
  );

  sram_256x128 u_b (
    .clk    (core_clk),
    .enable (in_valid & in_sel),
    .write  (in_write),
    .addr   (in_addr),
    .wdata  (in_wdata),
    .rdata  (b_rdata)
  );

endmodule
