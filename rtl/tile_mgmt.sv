// Mgmt half of the register port, on mgmt_clk. A host request is held in
// registers that have no reset and is passed to the core as one level; the
// core's acknowledge level comes back through a synchronizer, and we then
// answer the host and drop our level. While the core is seen in reset we
// answer the host ourselves, dropping writes and reading 0.
module tile_mgmt (
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  input  logic        scan_en,

  // register port pins
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // core half
  input  logic        core_run,
  output logic        req_level,
  output logic        hold_write,
  output logic [11:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_level,
  input  logic [31:0] core_rdata
);

  typedef enum logic [2:0] {
    SETTLE,
    READY,
    ISSUE,
    WAIT_CORE,
    ANSWERED
  } state_t;

  state_t      state;
  logic [1:0]  settle_count;
  logic        mgmt_sync_n;
  logic        core_alive;
  logic        ack_seen;
  logic        req_in;
  logic        req_blocked;
  logic        first_cycle;
  logic        ack_out;
  logic        hold_load;
  logic        answer;
  logic        answer_local;
  logic        hold_clk;
  logic        answer_clk;

  reset_synchronizer u_mgmt_reset_sync (
    .clk         (mgmt_clk),
    .async_rst_n (mgmt_rst_n),
    .sync_rst_n  (mgmt_sync_n)
  );

  synchronizer u_run_sync (
    .clk      (mgmt_clk),
    .rst_n    (mgmt_sync_n),
    .async_in (core_run),
    .sync_out (core_alive)
  );

  synchronizer u_ack_sync (
    .clk      (mgmt_clk),
    .rst_n    (mgmt_sync_n),
    .async_in (ack_level),
    .sync_out (ack_seen)
  );

  assign reg_ack = ack_out & mgmt_sync_n;

  assign hold_load = (state == READY) & req_in & ~req_blocked;
  assign answer_local = ((state == READY) & req_in & ~req_blocked & ~core_alive)
                        | ((state == WAIT_CORE) & ~ack_seen & ~core_alive);
  assign answer = answer_local | ((state == WAIT_CORE) & ack_seen);

  // Request sample. It has no reset, so the cycle after the release sees
  // reg_req as it was at the release.
  always_ff @(posedge mgmt_clk) begin
    req_in <= reg_req;
  end

  // A request already high at the release is ignored until the host lowers
  // it; one raised after the release is taken.
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_sync_n) begin
      first_cycle <= 1'b1;
      req_blocked <= 1'b1;
    end else begin
      first_cycle <= 1'b0;
      if (first_cycle) begin
        req_blocked <= req_in;
      end else if (~req_in) begin
        req_blocked <= 1'b0;
      end
    end
  end

  // Handshake. After a reset we start nothing until the core's acknowledge is
  // low; the settle count covers the cycles in which its synchronizer still
  // shows the reset value.
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_sync_n) begin
      state <= SETTLE;
      settle_count <= 2'd0;
      req_level <= 1'b0;
      ack_out <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          if (settle_count != 2'd3) begin
            settle_count <= settle_count + 2'd1;
          end else if (~ack_seen) begin
            state <= READY;
          end
        end
        READY: begin
          if (req_in & ~req_blocked) begin
            if (core_alive) begin
              state <= ISSUE;
            end else begin
              state <= ANSWERED;
            end
            ack_out <= ~core_alive;
          end
        end
        ISSUE: begin
          req_level <= 1'b1;
          state <= WAIT_CORE;
        end
        WAIT_CORE: begin
          if (answer) begin
            req_level <= 1'b0;
            ack_out <= 1'b1;
            state <= ANSWERED;
          end
        end
        ANSWERED: begin
          if (~req_in) begin
            ack_out <= 1'b0;
            settle_count <= 2'd3;
            state <= SETTLE;
          end
        end
        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  // held request
  clock_gate u_hold_gate (
    .clk_in      (mgmt_clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .clk_out     (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_write;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // read data, taken from the core only once its acknowledge is seen
  clock_gate u_answer_gate (
    .clk_in      (mgmt_clk),
    .enable      (answer),
    .test_enable (scan_en),
    .clk_out     (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    reg_rdata <= answer_local ? 32'd0 : core_rdata;
  end

endmodule
