# Timing repair after the tree, against port budgets at the tree's mean arrival

set ::clock_tree_built 1
source $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source $::env(TILE_FLOW)/port_skew.tcl
source $::env(TILE_FLOW)/scan_restitch.tcl
estimate_parasitics -placement

# Hold repair of the shift paths and the south inputs has taken up to 6,600
# buffers, past the stock allowance of 20% of the instances, so it is raised.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
