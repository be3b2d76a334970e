# Parasitics of the routed top for its ECO
# Extraction runs in a session of its own: run in the ECO's own session, it
# was followed by a detailed route that counted over a million violations in
# its first pass (tile-eco-10, first try). The ECO by threshold-voltage swaps
# (flow/tile/eco_swap.tcl) changes no wire, so one extraction serves both of
# its sessions.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
