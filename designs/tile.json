{
  "top": "lomami_tile",
  "files": [
    "rtl/lomami_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_mul.sv",
    "rtl/lane_accumulate.sv",
    "rtl/lane_bank.sv",
    "rtl/lane_read_port.sv",
    "rtl/lane_reduce.sv",
    "rtl/lane_row_queue.sv",
    "rtl/lane_small_fifo.sv",
    "rtl/lomami_lane.sv",
    "rtl/lomami_sweep.sv",
    "rtl/lomami_tile.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sweep_block.sv",
    "rtl/sweep_queue.sv",
    "rtl/sweep_reduce.sv",
    "rtl/sweep_solve.sv",
    "rtl/sweep_stack.sv",
    "rtl/sweep_walker.sv",
    "rtl/synchronizer.sv",
    "rtl/tile_block_feed.sv",
    "rtl/tile_crossbar.sv",
    "rtl/tile_distributor.sv",
    "rtl/tile_mgmt.sv",
    "rtl/tile_registers.sv",
    "rtl/tile_reset.sv",
    "rtl/tile_skid.sv",
    "rtl/tile_south.sv",
    "rtl/tile_vector.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
             {"port": "mgmt_clk", "period_ns": 4.0, "target_ns": 4.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "mgmt_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "lomami_tile_tb", "files": ["tb/lomami_tile_tb.sv"], "inc": [],
            "plusargs": ["+test=workload", "+test=read_pairs", "+test=short_rows", "+test=diag_only", "+test=plain_sweep", "+test=multicolour", "+test=errors", "+test=vector_order", "+test=register_resets +seed=3", "+test=core_reset +seed=5", "+test=specials", "+test=backpressure +seed=7"]},
  "spec": "doc/specification.rst",
  "model": "model/lomami_model.py",
  "macros": ["lomami_lane", "lomami_sweep", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/tile/config.mk", "sdc": ["flow/tile/flow.sdc", "flow/tile/func.sdc"]},
  "goal": {"figure": "bench_offdiag_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
