# Constraints the flow works to: the functional mode, with scan shift left free
source $::env(TILE_FLOW)/func.sdc

# scan_en changes only between shift and capture, on the tester's 10 ns
# clock, so its paths are bounded by one tester period and have no hold
# check. Sign-off holds it constant in both modes instead.
set_max_delay 10000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
