# Slack at each corner, cell area and the worst paths
proc timing_summary {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_timing.rpt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      puts $report [format "%-6s %-5s wns %8.1f ps  tns %10.1f ps" $check $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
    }
  }
  set cell_area 0.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts $report [format "cell area %.1f um2 (no SRAMs or fill)" $cell_area]
  close $report
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $::env(REPORTS_DIR)/${stage}_setup_paths.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $::env(REPORTS_DIR)/${stage}_hold_paths.rpt
}
