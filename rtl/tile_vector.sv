// Vector port engine on requester 4. A command waits as pending until the
// solver is idle at a pass boundary, then owns requester 4 until it is done.
// A load writes the words in the order taken and ends with the last write
// acknowledge. A store reads in order, never with more reads out than free
// places in the store queue, and ends when the last word is taken.
module tile_vector (
  input  logic         core_clk,
  input  logic         rst_n,

  // command
  input  logic         start,
  input  logic         start_store,
  input  logic         start_target_b,
  input  logic [9:0]   start_base,
  input  logic [10:0]  start_count,
  input  logic         solver_idle,
  input  logic         at_boundary,
  output logic         pending,
  output logic         running,
  output logic         stream_stall,

  // south port
  output logic         vld_open,
  input  logic         vld_take,
  input  logic         word_valid,
  output logic         word_ready,
  input  logic [127:0] word_data,
  output logic         store_push,
  input  logic         vst_take,

  // requester 4, shared with the sweep
  input  logic         sweep_rq_valid,
  input  logic [1:0]   sweep_rq_bank,
  input  logic [7:0]   sweep_rq_addr,
  input  logic         sweep_rq_sel,
  input  logic         sweep_rq_write,
  input  logic [127:0] sweep_rq_wdata,
  output logic         rq4_valid,
  input  logic         rq4_ready,
  output logic [1:0]   rq4_bank,
  output logic [7:0]   rq4_addr,
  output logic         rq4_sel,
  output logic         rq4_write,
  output logic [127:0] rq4_wdata,
  input  logic         rs4_vector_valid,
  input  logic         rs4_write
);

  localparam int STORE_CREDITS = 4;

  logic        store;
  logic        target_b;
  logic [9:0]  index;
  logic [10:0] take_left;
  logic [10:0] issue_left;
  logic [10:0] finish_left;
  logic [2:0]  credits;
  logic        begin_transfer;
  logic        vector_valid;
  logic        issue;
  logic        finish;
  logic        take_open_next;

  assign begin_transfer = pending & solver_idle & at_boundary;
  assign stream_stall = (pending & at_boundary) | running;

  // requests
  assign vector_valid = running & (store ? ((issue_left != '0) & (credits != '0)) : word_valid);
  assign issue = vector_valid & rq4_ready;
  assign word_ready = running & ~store & rq4_ready;

  // The sweep is idle whenever a transfer runs, so it never offers a request
  // while the vector port holds requester 4.
  assign rq4_valid = running ? vector_valid : sweep_rq_valid;
  assign rq4_bank = running ? index[1:0] : sweep_rq_bank;
  assign rq4_addr = running ? index[9:2] : sweep_rq_addr;
  assign rq4_sel = running ? target_b : sweep_rq_sel;
  assign rq4_write = running ? ~store : sweep_rq_write;
  assign rq4_wdata = running ? word_data : sweep_rq_wdata;

  // completions
  assign store_push = rs4_vector_valid & ~rs4_write;
  assign finish = store ? vst_take : (rs4_vector_valid & rs4_write);

  // load words still to be taken at the pins
  assign take_open_next = (take_left != '0) & ~(vld_take & (take_left == 11'd1));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      running <= 1'b0;
      vld_open <= 1'b0;
    end else begin
      if (start & ~pending & ~running & (start_count != '0)) begin
        pending <= 1'b1;
      end else if (begin_transfer) begin
        pending <= 1'b0;
        running <= 1'b1;
      end else if (running & (finish_left == '0)) begin
        running <= 1'b0;
      end
      vld_open <= begin_transfer ? ~store : (running & ~store & take_open_next);
    end
  end

  // command and counts
  always_ff @(posedge core_clk) begin
    if (start & ~pending & ~running) begin
      store <= start_store;
      target_b <= start_target_b;
      index <= start_base;
      take_left <= start_count;
      issue_left <= start_count;
      finish_left <= start_count;
    end else begin
      if (issue) begin
        index <= index + 10'd1;
        issue_left <= issue_left - 11'd1;
      end
      if (vld_take) begin
        take_left <= take_left - 11'd1;
      end
      if (finish) begin
        finish_left <= finish_left - 11'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credits <= 3'(STORE_CREDITS);
    end else if (issue & store & ~vst_take) begin
      credits <= credits - 3'd1;
    end else if (~(issue & store) & vst_take) begin
      credits <= credits + 3'd1;
    end
  end

endmodule
