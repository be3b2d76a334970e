# Timing repair after the tree, against port budgets at the tree's mean arrival

set ::clock_tree_built 1
source $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# A buffer beside each partition's clock pin that hangs far from its driver
source $::env(TILE_FLOW)/clock_pin_buffers.tcl
::lomami::clock_pin_buffers core_clk 30
estimate_parasitics -placement

source $::env(TILE_FLOW)/port_skew.tcl
source $::env(TILE_FLOW)/scan_restitch.tcl
estimate_parasitics -placement

# Long wires get repeaters: with the south pins spread along the whole edge,
# the output buffer of vst_data[5] stood 158 um from its pin and reached
# 342 ps of slew at SS after routing (limit 320) in make-signoff-3, and
# scan_out[15] 367 ps in make-signoff-2, where the estimates stayed inside the
# flow's slew target. No wire longer than 100 um is left unbuffered.
repair_design -max_wire_length 100 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
detailed_placement
estimate_parasitics -placement

# Hold repair of the shift paths and the south inputs has taken up to 6,600
# buffers, past the stock allowance of 20% of the instances, so it is raised.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
