# Parasitics of the routed top for its ECO
# Extraction runs in a session of its own. Run in the ECO's own session, it
# was followed by a detailed route that counted over a million violations in
# its first pass (tile-eco-10, first try), where the sweep's ECO without it
# counted some hundreds.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
load_design [expr {$round == 1 ? "5_3_fillcell.odb" : "5_4_eco1.odb"}] 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco${round}_before.spef
