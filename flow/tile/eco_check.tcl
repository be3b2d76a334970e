# Verdict on the ECO's database in one mode
#
# Each pass of flow/tile/eco_swap.tcl times one mode, and the shift pass
# writes the database that the final stage finishes. This session reads that
# database with the parasitics of the ECO and the sign-off's constraints of
# one mode (ECO_SDC), and fails if setup at the slow corner or hold at the
# fast corner is under zero, so that a swap of either pass that costs the
# other mode is caught here and not hours later at sign-off.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]
read_parasitics
set mode $::env(ECO_MODE)

if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-18} {
  utl::error FLW 984 "ECO check: the timer's time unit is not ps"
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
foreach {kind value} [list setup $setup hold $hold] {
  if {![string is double -strict $value] || abs($value) > 1.0} {
    utl::error FLW 985 "ECO check, $mode mode: no $kind slack could be read ($value)"
  }
}
set setup [expr {$setup * 1e12}]
set hold [expr {$hold * 1e12}]
set report [open $::env(REPORTS_DIR)/5_4_eco_check_$mode.rpt w]
puts $report [format "ECO check, %s mode: worst setup %.1f ps, worst hold %.1f ps" $mode $setup $hold]
close $report
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end
utl::info FLW 986 [format "ECO check, %s mode: worst setup %.1f ps, worst hold %.1f ps" $mode $setup $hold]
if {$setup < 0 || $hold < 0} {
  utl::error FLW 987 [format "ECO check, %s mode: worst setup %.1f ps, worst hold %.1f ps: the ECO's database misses timing" \
    $mode $setup $hold]
}
