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

# No SRAM is a macro of the top: each partition copy counts with its own
# run's power, which takes 4 mW per SRAM.

# Off-diagonal throughput at MULTS = 2: 4 x 2 = 8 multiply-adds per cycle,
# less 3% for phase ends
[[goal]]
figure = "bench_offdiag_macs_per_cycle"
min = 7.75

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

# Outline fixed at RTL freeze: die 322.65 x 322.65 um, aspect 1.00
[[goal]]
figure = "die_area_um2"
min = 104000
max = 104210
