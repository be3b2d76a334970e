// Five-requester, four-bank crossbar. Each requester's request lands in a
// two-entry buffer whose head is the one request it has in arbitration. Each
// bank grants one head per cycle, round robin, into its grant register, which
// drives the lane's bank port. A shadow of the bank's three-cycle pipeline
// carries the requester and issue time, so the answer can be steered into
// that requester's return register and its read latency recorded.
module tile_crossbar (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                vector_mode,

  // requesters 0 to 4
  input  logic [4:0]          rq_valid,
  output logic [4:0]          rq_ready,
  input  logic [4:0][1:0]     rq_bank,
  input  logic [4:0][7:0]     rq_addr,
  input  logic                rq4_sel,
  input  logic                rq4_write,
  input  logic [127:0]        rq4_wdata,

  // answers
  output logic [3:0]          rs_valid,
  output logic [4:0][127:0]   rs_data,
  output logic                rs4_sweep_valid,
  output logic                rs4_vector_valid,
  output logic                rs4_write,

  // banks
  output logic [3:0]          bk_valid,
  output logic [3:0]          bk_write,
  output logic [3:0]          bk_sel,
  output logic [3:0][7:0]     bk_addr,
  output logic [127:0]        bk_wdata,
  input  logic [3:0]          bk_rvalid,
  input  logic [3:0][127:0]   bk_rdata,

  // monitors
  output logic [4:0]          mon_valid,
  output logic [4:0][1:0]     mon_bank,
  output logic [4:0][7:0]     mon_latency,
  output logic                empty
);

  localparam int BANK_DELAY = 3;
  localparam int LANE_BITS = 18;
  localparam int SWEEP_BITS = 148;

  logic [7:0]       now;
  logic [4:0]       waiting;
  logic [4:0][7:0]  since;
  logic [4:0][7:0]  issue_time;
  logic [4:0]       head_valid;
  logic [4:0][1:0]  head_bank;
  logic [4:0][7:0]  head_addr;
  logic [4:0][7:0]  head_time;
  logic             head4_sel;
  logic             head4_write;
  logic [127:0]     head4_wdata;
  logic [4:0]       spare_busy;
  logic [4:0]       head_pop;
  logic [3:0][4:0]  grant;
  logic [3:0][2:0]  last_granted;
  logic             wdata_load;
  logic             wdata_clk;

  logic [3:0]       grant_valid;
  logic [3:0][2:0]  grant_requester;
  logic [3:0][7:0]  grant_time;

  logic [BANK_DELAY-1:0][3:0]      shadow_valid;
  logic [BANK_DELAY-1:0][3:0]      shadow_write;
  logic [BANK_DELAY-1:0][3:0][2:0] shadow_requester;
  logic [BANK_DELAY-1:0][3:0][7:0] shadow_time;

  logic [3:0]       hit [5];
  logic [4:0]       answer;
  logic [4:0]       answer_write;
  logic [4:0][127:0] answer_data;
  logic [4:0][1:0]  answer_bank;
  logic [4:0][7:0]  answer_latency;
  logic [3:0]       return_valid;

  // issue time
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 8'd1;
    end
  end

  // A request that the requester offers while its buffer is full dates from
  // the first cycle it was offered, not from when we take it.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= rq_valid & ~rq_ready;
    end
  end

  for (genvar r = 0; r < 5; r++) begin : gen_since
    always_ff @(posedge core_clk) begin
      if (rq_valid[r] & ~rq_ready[r] & ~waiting[r]) begin
        since[r] <= now;
      end
    end

    assign issue_time[r] = waiting[r] ? since[r] : now;
  end

  // crossbar request registers
  for (genvar r = 0; r < 4; r++) begin : gen_lane_request
    tile_skid #(
      .WIDTH (LANE_BITS),
      .GATED (1'b0)
    ) u_request (
      .core_clk  (core_clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (rq_valid[r]),
      .in_ready  (rq_ready[r]),
      .in_data   ({issue_time[r], rq_addr[r], rq_bank[r]}),
      .out_valid (head_valid[r]),
      .out_ready (head_pop[r]),
      .out_data  ({head_time[r], head_addr[r], head_bank[r]})
    );

    assign spare_busy[r] = ~rq_ready[r];
  end

  tile_skid #(
    .WIDTH (SWEEP_BITS)
  ) u_request4 (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rq_valid[4]),
    .in_ready  (rq_ready[4]),
    .in_data   ({rq4_wdata, rq4_write, rq4_sel, issue_time[4], rq_addr[4], rq_bank[4]}),
    .out_valid (head_valid[4]),
    .out_ready (head_pop[4]),
    .out_data  ({head4_wdata, head4_write, head4_sel, head_time[4], head_addr[4], head_bank[4]})
  );

  assign spare_busy[4] = ~rq_ready[4];

  // arbitration
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic [4:0] request;
    logic [2:0] winner;
    logic       found;

    always_comb begin
      for (int r = 0; r < 5; r++) begin
        request[r] = head_valid[r] & (head_bank[r] == 2'(b));
      end
    end

    // Round robin, starting after the last granted.
    always_comb begin
      grant[b] = '0;
      winner = last_granted[b];
      found = 1'b0;
      for (int step = 1; step <= 5; step++) begin
        logic [2:0] candidate;
        candidate = 3'((32'(last_granted[b]) + step) % 5);
        if (!found && request[candidate]) begin
          grant[b][candidate] = 1'b1;
          winner = candidate;
          found = 1'b1;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        last_granted[b] <= 3'd4;
        grant_valid[b] <= 1'b0;
      end else begin
        grant_valid[b] <= found;
        if (found) begin
          last_granted[b] <= winner;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (found) begin
        grant_requester[b] <= winner;
        grant_time[b] <= head_time[winner];
        bk_addr[b] <= head_addr[winner];
        bk_write[b] <= grant[b][4] & head4_write;
        bk_sel[b] <= grant[b][4] & head4_sel;
      end
    end

    assign bk_valid[b] = grant_valid[b];
  end

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      head_pop[r] = grant[0][r] | grant[1][r] | grant[2][r] | grant[3][r];
    end
  end

  // Only requester 4 writes, and at most one bank grants it in a cycle, so
  // one write data register serves all four banks.
  assign wdata_load = head_pop[4] & head4_write;

  clock_gate u_wdata_gate (
    .clk_in      (core_clk),
    .enable      (wdata_load),
    .test_enable (scan_en),
    .clk_out     (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    bk_wdata <= head4_wdata;
  end

  // bank pipeline shadow
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      shadow_valid <= '0;
    end else begin
      shadow_valid[0] <= grant_valid;
      for (int s = 1; s < BANK_DELAY; s++) begin
        shadow_valid[s] <= shadow_valid[s-1];
      end
    end
  end

  // The last stage holds the finished latency rather than the issue time, to
  // keep the subtraction out of the return station. It runs from the edge
  // that loaded the requester's request register to the edge that loads its
  // data register, three edges after this stage.
  always_ff @(posedge core_clk) begin
    shadow_write[0] <= bk_write;
    shadow_requester[0] <= grant_requester;
    shadow_time[0] <= grant_time;
    for (int s = 1; s < BANK_DELAY; s++) begin
      shadow_write[s] <= shadow_write[s-1];
      shadow_requester[s] <= shadow_requester[s-1];
      shadow_time[s] <= shadow_time[s-1];
    end
    for (int b = 0; b < 4; b++) begin
      shadow_time[BANK_DELAY-1][b] <= now + 8'd3 - shadow_time[BANK_DELAY-2][b];
    end
  end

  // Answer steering. A requester has one request in arbitration at a time and
  // every bank has the same delay, so at most one bank answers it per cycle.
  always_comb begin
    for (int r = 0; r < 5; r++) begin
      answer_data[r] = '0;
      answer_bank[r] = '0;
      answer_latency[r] = '0;
      answer_write[r] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        hit[r][b] = bk_rvalid[b] & (shadow_requester[BANK_DELAY-1][b] == 3'(r));
        if (hit[r][b]) begin
          answer_data[r] = answer_data[r] | bk_rdata[b];
          answer_bank[r] = answer_bank[r] | 2'(b);
          answer_latency[r] = answer_latency[r] | shadow_time[BANK_DELAY-1][b];
          answer_write[r] = answer_write[r] | shadow_write[BANK_DELAY-1][b];
        end
      end
      answer[r] = |hit[r];
    end
  end

  // crossbar return registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      rs4_write <= 1'b0;
      rs4_sweep_valid <= 1'b0;
      rs4_vector_valid <= 1'b0;
    end else begin
      return_valid <= answer[3:0];
      rs4_write <= answer_write[4];
      rs4_sweep_valid <= answer[4] & ~vector_mode;
      rs4_vector_valid <= answer[4] & vector_mode;
    end
  end

  assign rs_valid = return_valid;

  for (genvar r = 0; r < 5; r++) begin : gen_return
    logic         return_clk;
    logic         read_answer;
    logic [127:0] return_data;

    assign read_answer = answer[r] & ~answer_write[r];

    clock_gate u_return_gate (
      .clk_in      (core_clk),
      .enable      (read_answer),
      .test_enable (scan_en),
      .clk_out     (return_clk)
    );

    always_ff @(posedge return_clk) begin
      return_data <= answer_data[r];
    end

    assign rs_data[r] = return_data;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        mon_valid[r] <= 1'b0;
        mon_bank[r] <= 2'd0;
        mon_latency[r] <= 8'd0;
      end else if (read_answer) begin
        mon_valid[r] <= 1'b1;
        mon_bank[r] <= answer_bank[r];
        mon_latency[r] <= answer_latency[r];
      end
    end
  end

  // occupancy
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= ~(|rq_valid) & ~(|head_valid) & ~(|spare_busy) & ~(|grant_valid)
               & ~(|shadow_valid) & ~(|return_valid) & ~rs4_sweep_valid & ~rs4_vector_valid;
    end
  end

endmodule
