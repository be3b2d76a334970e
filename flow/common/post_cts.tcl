# After the tree: port budgets move to the mean arrival, so read the SDC again, then repair
set ::clock_tree_built 1
read_sdc $::env(LOMAMI_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
