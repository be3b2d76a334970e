# A level's constraints of one mode, for integration
#
# The sign-off reads each mode's SDC files on the routed layout, and those
# files source the sign-off command's own sdc.tcl to find the register
# nearest the mean clock arrival. This session does the same at the slow
# corner and writes what it then holds with write_sdc: clocks, derates, case
# analysis, drivers, loads, exceptions, and port delays with their reference
# pins resolved, so that the file loads on its own. A second session
# (HANDOFF_CHECK) reads the written file alone and fails unless it gives
# the same worst setup and hold slack as the first.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set out $::env(HANDOFF_OUT)
if {[info exists ::env(HANDOFF_CHECK)]} {
  read_sdc $out
  set_propagated_clock [all_clocks]
} else {
  set ::clock_tree_built 1
  foreach sdc $::env(HANDOFF_SDCS) {
    source $sdc
  }
  set_propagated_clock [all_clocks]
  # read again after the reference search, as the sign-off does, since a
  # timer that has been asked for an arrival keeps its reduced net models
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
foreach {kind value} [list setup $setup hold $hold] {
  if {![string is double -strict $value] || abs($value) > 1.0} {
    utl::error FLW 990 "Hand-off SDC: no $kind slack could be read from $out ($value)"
  }
}
set line [format "worst setup %.2f ps, worst hold %.2f ps at the slow corner" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

if {[info exists ::env(HANDOFF_CHECK)]} {
  set src [open $out.slack]
  set expected [string trim [read $src]]
  close $src
  if {$expected ne $line} {
    utl::error FLW 991 "Hand-off SDC: $out alone gives $line, the sign-off's files gave $expected"
  }
  utl::info FLW 992 "Hand-off SDC: $out alone gives $line, as the sign-off's files did"
} else {
  write_sdc -no_timestamp $out
  set src [open $out]
  set text [read $src]
  close $src
  if {[regexp -line {^\s*source\s} $text]} {
    utl::error FLW 993 "Hand-off SDC: $out still sources a file"
  }
  set dst [open $out.slack w]
  puts $dst $line
  close $dst
  utl::info FLW 994 "Hand-off SDC: $out written, $line"
}
