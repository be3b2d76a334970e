// Core reset synchronizer, stretch and partition reset registers
module tile_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       core_sync_n,
  output logic       core_run,
  output logic [3:0] lane_rst_n,
  output logic       sweep_rst_n
);

  localparam int STRETCH_BITS = $clog2(lomami_pkg::RESET_STRETCH);
  localparam logic [STRETCH_BITS-1:0] STRETCH_LAST = STRETCH_BITS'(lomami_pkg::RESET_STRETCH - 1);

  logic [STRETCH_BITS-1:0] stretch_count;

  // One register per partition, each placed at its own boundary, so we keep
  // synthesis from merging them.
  (* keep *) logic [3:0] lane_boundary;
  (* keep *) logic       sweep_boundary;

  reset_synchronizer u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_sync_n)
  );

  // We hold the core in reset for RESET_STRETCH more cycles, so that even a
  // 1 ns pulse on core_rst_n lasts long enough for the mgmt half to see it.
  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      stretch_count <= '0;
      core_run <= 1'b0;
    end else begin
      if (stretch_count != STRETCH_LAST) begin
        stretch_count <= stretch_count + 1'b1;
      end
      core_run <= core_run | (stretch_count == STRETCH_LAST);
    end
  end

  // partition boundary
  always_ff @(posedge core_clk) begin
    lane_boundary <= {4{core_run}};
    sweep_boundary <= core_run;
  end

  assign lane_rst_n = lane_boundary;
  assign sweep_rst_n = sweep_boundary;

endmodule
