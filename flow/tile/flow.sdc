# Constraints the flow works to: the functional mode, with scan shift left free
source $::env(TILE_FLOW)/func.sdc

# scan_en changes only between shift and capture, on the tester's 10 ns
# clock, so its paths are bounded by one tester period and have no hold
# check. Sign-off holds it constant in both modes instead.
set_max_delay 10000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Partition boundaries as flat timing sees them
# The views' hold arcs are written without the derates and with an ideal
# edge at the partition's clock pin, and each output keeps the clock-to-output
# of its latest arrival. On the ECO'd top of tile-route-10, flat timing read
# the hold requirement into the lanes 10 to 25 ps larger, and the partitions'
# earliest outputs about 19 ps sooner, than the views. The flow repairs hold
# against these figures, and sign-off keeps the views as written.
set_clock_uncertainty -hold 25 [get_pins {u_lane0/core_clk u_lane1/core_clk u_lane2/core_clk u_lane3/core_clk u_sweep/core_clk}]
set_timing_derate -early 0.92 -cell_delay [get_cells {u_lane0 u_lane1 u_lane2 u_lane3 u_sweep}]

# South inputs: hold repaired to 35 ps more than sign-off asks
# The south skid registers' clock arrives later against the tree's mean after
# detailed routing than the flow estimates before it: on the routed top of
# make-signoff-2 (tile-signoff-4) 123 south inputs missed hold by up to
# 19.4 ps at FF where the flow had repaired them to 5 ps of slack, and the
# ECO stage that was to mend them is the slowest stage of the top. The flow
# repairs these inputs against an earliest arrival 35 ps before sign-off's,
# so that the routed top meets hold there without the ECO's repairs.
# The ECO stage, which times extracted parasitics, sets the margin to 0
# ahead of this file.
if {![info exists ::south_hold_margin]} {
  set ::south_hold_margin 35
}
set_input_delay {*}$router -min [expr {-$::south_hold_margin}] $south_in
