# Tile top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 22000                  # twice the top's own 11,000-cell estimate: a ceiling, not the plan

[timing]
max_delay_ns = 1.25            # crossings and asynchronous inputs: one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# South edge, against the router
[[timing.port]]
name = ["mtx_*", "vld_*", "vst_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Register port, on mgmt_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 1.5              # this level's share of the 2% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0

# Off-diagonal throughput at MULTS = 4 (16 multiply-adds per cycle)
[[goal]]
figure = "bench_offdiag_macs_per_cycle"
min = 15.5

# Uncontended bank read, requester's register to registered data
[[goal]]
figure = "bench_read_latency_max_cycles"
max = 7

[[goal]]
figure = "bench_read_pairs_checked"
min = 20

# Diagonal sweep, row to row
[[goal]]
figure = "bench_sweep_row_interval_max_cycles"
max = 11
