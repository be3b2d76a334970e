# Placement report: area, cell mix and slack at the slow corner, with the worst paths

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set counts [dict create cells 0 scan_flops 0 other_flops 0 clock_gates 0 slvt 0 taps 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match SDFH* $name]} { dict incr counts scan_flops }
  if {[regexp {^(DFF|DHL|DLL)} $name]} { dict incr counts other_flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
}

set report [open $::env(REPORTS_DIR)/place_summary.rpt w]
puts $report [format "core             %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "utilization      %.1f %% (cells, taps and SRAMs over the core)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "cell area        %.1f um2, SRAMs %.1f um2" $cell_area $macro_area]
dict for {key value} $counts {
  puts $report [format "%-16s %d" $key $value]
}
puts $report [format "slvt share       %.1f %% of cells" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
puts $report [format "setup wns        %.1f ps (worst corner, slow)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup tns        %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold wns         %.1f ps (worst corner, fast)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Tightest path of each class: slack, ends and the cells on the path
proc path_cells {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set start 0
  for {set i 0} {$i < [llength $pins]} {incr i} {
    if {[regexp {/(CLK|clk)$} [get_full_name [lindex $pins $i]]]} {
      set start $i
    }
  }
  set cells 0
  foreach pin [lrange $pins $start end] {
    if {[get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  return [list [get_full_name [lindex $pins $start]] [get_full_name [lindex $pins end]] $cells]
}

set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend inputs $port
  }
}
set classes [list \
  "input to register" $inputs [all_registers -data_pins] \
  "scan input to register" [get_ports {scan_en scan_in*}] [all_registers -data_pins] \
  "register to register" [all_registers -clock_pins] [all_registers -data_pins] \
  "register to output" [all_registers -clock_pins] [all_outputs]]
puts $report "\ntightest path of each class at the slow corner"
puts $report [format "%-22s %9s %6s  %s" class slack_ps cells "start -> end"]
foreach {label from to} $classes {
  set path_ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -scenes slow]
  if {![llength $path_ends]} {
    continue
  }
  # one path for each clock group; the tightest is reported
  set path_end [lindex $path_ends 0]
  foreach candidate $path_ends {
    if {[$candidate slack] < [$path_end slack]} {
      set path_end $candidate
    }
  }
  lassign [path_cells $path_end] start end cells
  puts $report [format "%-22s %9.1f %6d  %s -> %s" $label [sta::time_sta_ui [$path_end slack]] $cells $start $end]
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/place_worst_endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/place_worst_paths.rpt
