// Core half of the register port and the register file. We take a request
// when the synchronized request level rises, apply it from the mgmt half's
// held address and data, and raise the acknowledge level, which we lower once
// the request level falls. Read data is registered as we answer and held
// until the next read, so a counter never tears.
module tile_registers (
  input  logic            core_clk,
  input  logic            core_sync_n,
  input  logic            rst_n,
  input  logic            scan_en,

  // mgmt half
  input  logic            req_level,
  input  logic            hold_write,
  input  logic [11:0]     hold_addr,
  input  logic [31:0]     hold_wdata,
  output logic            ack_level,
  output logic [31:0]     read_data,

  // control
  output logic            ctrl_enable,
  output logic [9:0]      vec_base,
  output logic [10:0]     vec_count,
  output logic            vec_start,
  output logic            vec_store,
  output logic            vec_target_b,
  output logic            cfg_interval_clear,

  // status
  input  logic            solver_idle,
  input  logic            at_boundary,
  input  logic            vec_pending,
  input  logic            vec_running,
  input  logic            taken_offdiag,
  input  logic            taken_diag,
  input  logic            lanes_busy,
  input  logic [8:0]      sts_stack_depth,
  input  logic            sts_err_overflow,
  input  logic            sts_err_underflow,
  input  logic            sts_err_reserved,
  input  logic            sts_err_leftover,
  input  logic [7:0]      sts_row_interval,
  input  logic [4:0]      mon_valid,
  input  logic [4:0][1:0] mon_bank,
  input  logic [4:0][7:0] mon_latency
);

  logic        req_seen;
  logic        armed;
  logic        take;
  logic        take_write;
  logic        take_read;
  logic        read_clk;
  logic [31:0] read_value;

  logic [3:0]  error;
  logic [3:0]  error_pulse;
  logic [8:0]  stack_depth;
  logic [7:0]  row_interval;
  logic [31:0] perf_offdiag;
  logic [31:0] perf_diag;
  logic [31:0] perf_cycles;
  logic        busy_seen;
  logic [31:0] perf_busy;

  // Reset by the synchronizer's own output, not the stretch, so the level is
  // already settled when the stretch ends.
  synchronizer u_req_sync (
    .clk      (core_clk),
    .rst_n    (core_sync_n),
    .async_in (req_level),
    .sync_out (req_seen)
  );

  // handshake
  assign take = armed & req_seen & ~ack_level;
  assign take_write = take & hold_write;
  assign take_read = take & ~hold_write;

  // After a reset we wait for the request level to be low, so a request taken
  // before the reset is never applied twice.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      armed <= armed | ~req_seen;
      if (take) begin
        ack_level <= 1'b1;
      end else if (~req_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  // writes
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
      vec_base <= '0;
      vec_count <= '0;
      vec_store <= 1'b0;
      vec_target_b <= 1'b0;
      vec_start <= 1'b0;
      cfg_interval_clear <= 1'b0;
    end else begin
      vec_start <= 1'b0;
      cfg_interval_clear <= 1'b0;
      if (take_write) begin
        case (hold_addr)
          lomami_pkg::REG_CTRL: begin
            ctrl_enable <= hold_wdata[0];
          end
          lomami_pkg::REG_VEC_BASE: begin
            vec_base <= hold_wdata[9:0];
          end
          lomami_pkg::REG_VEC_COUNT: begin
            vec_count <= hold_wdata[10:0];
          end
          lomami_pkg::REG_VEC_CMD: begin
            vec_start <= hold_wdata[0];
            vec_store <= hold_wdata[1];
            vec_target_b <= hold_wdata[2];
          end
          lomami_pkg::REG_ROW_INTERVAL: begin
            cfg_interval_clear <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Errors. A new error wins over a clear in the same cycle, so it is never
  // lost.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      error_pulse <= '0;
    end else begin
      error_pulse <= {sts_err_leftover, sts_err_reserved, sts_err_underflow, sts_err_overflow};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      error <= '0;
    end else if (take_write & (hold_addr == lomami_pkg::REG_ERROR)) begin
      error <= (error & ~hold_wdata[3:0]) | error_pulse;
    end else begin
      error <= error | error_pulse;
    end
  end

  // counters and sampled status
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      perf_offdiag <= '0;
      perf_diag <= '0;
      perf_cycles <= '0;
      busy_seen <= 1'b0;
      perf_busy <= '0;
      stack_depth <= '0;
      row_interval <= '0;
    end else begin
      perf_offdiag <= perf_offdiag + 32'(taken_offdiag);
      perf_diag <= perf_diag + 32'(taken_diag);
      perf_cycles <= perf_cycles + 32'd1;
      busy_seen <= lanes_busy;
      perf_busy <= perf_busy + 32'(busy_seen);
      stack_depth <= sts_stack_depth;
      row_interval <= sts_row_interval;
    end
  end

  // reads
  always_comb begin
    read_value = '0;
    case (hold_addr)
      lomami_pkg::REG_ID: begin
        read_value = lomami_pkg::ID_VALUE;
      end
      lomami_pkg::REG_CTRL: begin
        read_value[0] = ctrl_enable;
      end
      lomami_pkg::REG_STATUS: begin
        read_value[0] = solver_idle;
        read_value[1] = at_boundary;
        read_value[2] = vec_pending;
        read_value[3] = vec_running;
        read_value[24:16] = stack_depth;
      end
      lomami_pkg::REG_ERROR: begin
        read_value[3:0] = error;
      end
      lomami_pkg::REG_VEC_BASE: begin
        read_value[9:0] = vec_base;
      end
      lomami_pkg::REG_VEC_COUNT: begin
        read_value[10:0] = vec_count;
      end
      lomami_pkg::REG_VEC_CMD: begin
        read_value[0] = vec_pending | vec_running;
        read_value[1] = vec_store;
        read_value[2] = vec_target_b;
      end
      lomami_pkg::REG_PERF_OFFDIAG: begin
        read_value = perf_offdiag;
      end
      lomami_pkg::REG_PERF_DIAG: begin
        read_value = perf_diag;
      end
      lomami_pkg::REG_PERF_CYCLES: begin
        read_value = perf_cycles;
      end
      lomami_pkg::REG_PERF_BUSY: begin
        read_value = perf_busy;
      end
      lomami_pkg::REG_ROW_INTERVAL: begin
        read_value[7:0] = row_interval;
      end
      default: begin
        for (int n = 0; n < 5; n++) begin
          if (hold_addr == lomami_pkg::REG_READ_MON0 + 12'(n)) begin
            read_value[31] = mon_valid[n];
            read_value[9:8] = mon_bank[n];
            read_value[7:0] = mon_latency[n];
          end
        end
      end
    endcase
  end

  clock_gate u_read_gate (
    .clk_in      (core_clk),
    .enable      (take_read),
    .test_enable (scan_en),
    .clk_out     (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
