# Sweep partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 42000                  # twice the 21,000-cell estimate: a ceiling, not the plan

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 0.5              # this level's share of the 2% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0

# Outline fixed at RTL freeze: die 97.04 x 135.00 um (core 94.88 x 132.84 um at 54%)
[[goal]]
figure = "die_area_um2"
min = 13085
max = 13115
