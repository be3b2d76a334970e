# Flat timing of lomami_tile with its partitions' netlists, one mode and one corner

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {name path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$name $path is missing"
  }
  return $path
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT]
set with_spef [expr {[setting FLAT_PARASITICS] eq "spef"}]
set allow_port_mismatch [expr {[info exists ::env(FLAT_ALLOW_PORT_MISMATCH)] && $::env(FLAT_ALLOW_PORT_MISMATCH) eq "1"}]
file mkdir $out
set started [clock seconds]

# Runs a step and returns what it printed. OpenSTA's own with_output_to_variable
# swallows errors, so this one stops on them.
proc captured {step body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} message]
  set log [sta::redirect_string_end]
  if {$code} {
    puts -nonewline $log
    fail "$step: $message"
  }
  return $log
}

# Warnings of the link and the SPEF reader that we accept
# Physical-only cells have no Liberty and become empty black boxes. A port
# width that differs between the tile and a partition is a development
# leftover, let through only when asked for.
proc check_messages {step log} {
  set problems 0
  foreach line [split $log "\n"] {
    if {![regexp {^(Warning|Error)} $line]} {
      continue
    }
    if {[regexp {module (\S+) not found\. Creating black box} $line -> module]
        && [regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
      continue
    }
    if {$::allow_port_mismatch
        && [regexp {does not match net size|not connected to net|pin \S+ not found} $line]} {
      puts "WARN $step: $line"
      continue
    }
    puts "FAIL $step: $line"
    incr problems
  }
  if {$problems} {
    fail "$step gave $problems warnings that the flat timing does not accept"
  }
}

# Liberty of one corner
# The ASAP7 cells carry timing groups on output pins, which the flow also
# silences.
suppress_msg 1212
foreach lib [setting FLAT_LIBERTY] {
  read_liberty [input_file Liberty $lib]
}
read_liberty [input_file "SRAM Liberty" [setting FLAT_SRAM_LIB]]

# netlists, the lane's serving all four copies
set lane_netlist [input_file "lane netlist" [setting FLAT_LANE_NETLIST]]
set sweep_netlist [input_file "sweep netlist" [setting FLAT_SWEEP_NETLIST]]
set tile_netlist [input_file "tile netlist" [setting FLAT_TILE_NETLIST]]
set link_log [captured link {
  read_verilog $lane_netlist
  read_verilog $sweep_netlist
  read_verilog $tile_netlist
  link_design lomami_tile
}]
puts -nonewline $link_log
check_messages link $link_log

set partitions {u_lane0 lomami_lane u_lane1 lomami_lane u_lane2 lomami_lane u_lane3 lomami_lane u_sweep lomami_sweep}
foreach {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne $module
      || ![get_property $cell is_hierarchical]} {
    fail "$instance is not linked to the $module netlist"
  }
}

# parasitics
if {$with_spef} {
  set tile_spef [input_file "tile SPEF" [setting FLAT_TILE_SPEF]]
  set lane_spef [input_file "lane SPEF" [setting FLAT_LANE_SPEF]]
  set sweep_spef [input_file "sweep SPEF" [setting FLAT_SWEEP_SPEF]]
  set spef_log [captured read_spef {
    read_spef $tile_spef
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
      read_spef -path $lane $lane_spef
    }
    read_spef -path u_sweep $sweep_spef
  }]
  puts -nonewline $spef_log
  check_messages read_spef $spef_log

  # Every driver that has a load must be annotated. Clock tree dummy loads
  # and unused input bits drive nothing, so they are left out.
  set annotation_log [captured annotation {
    report_parasitic_annotation -report_unannotated
  }]
  set missing {}
  set listing 0
  foreach line [split $annotation_log "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
      set listing 1
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set listing 0
      if {$count > 0} {
        fail "$count drivers are partly annotated, so a SPEF does not match its netlist"
      }
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
      fail "unannotated driver $name is not in the netlist"
    }
    if {[llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] drivers with loads have no parasitics, first [lindex $missing 0]"
  }
  set parasitics "extracted parasitics"
} else {
  puts "NO-SPEF figures without parasitics, for development only"
  set parasitics "no parasitics"
}

# Port reference of the tile
# The tile's SDC counts its ports from the mean clock arrival at the tile's
# registers. Its sign-off reads the partitions as macros, whose registers are
# then no sinks of the tree, so that mean is over the top's own registers.
# Here the partitions' registers are cells as well, and at_mean_arrival would
# count them: in flat-timing-2 that moved the south ports' reference 49 ps
# from the sign-off's. The same mean is therefore taken here over the
# registers outside the partitions (clock gates left out, as the tree's
# sinks are), each at the midpoint of its early and late arrival of the
# rising edge, and the register nearest it is handed to the SDC as
# tile_port_reference. The clocks made for the measurement are deleted
# before the SDC makes its own.
set partition_prefixes {u_lane0/ u_lane1/ u_lane2/ u_lane3/ u_sweep/}
set reference_file [open $out/port_reference.tsv w]
puts $reference_file "clock\tregisters\tmean_ps\treference_pin\treference_ps"
foreach {clock_name clock_period} {core_clk 1250 mgmt_clk 4000} {
  create_clock -name $clock_name -period $clock_period [get_ports $clock_name]
}
set_propagated_clock [all_clocks]
foreach clock_name {core_clk mgmt_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set name [get_full_name $pin]
    set inside 0
    foreach prefix $partition_prefixes {
      if {[string first $prefix $name] == 0} {
        set inside 1
        break
      }
    }
    if {$inside || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "port reference: no clock arrival at $name"
    }
    lappend arrivals [list $name [expr {($early + $late) / 2.0}]]
  }
  if {![llength $arrivals]} {
    fail "port reference: $clock_name reaches no register of the top"
  }
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set best ""
  foreach entry [lsort -index 0 $arrivals] {
    lassign $entry name arrival
    set off [expr {abs($arrival - $mean)}]
    if {$best eq "" || $off < $best_off} {
      set best $name
      set best_off $off
      set best_arrival $arrival
    }
  }
  set ::tile_port_reference($clock_name) [list -clock $clock_name -reference_pin $best]
  puts $reference_file [format "%s\t%d\t%.1f\t%s\t%.1f" $clock_name [llength $arrivals] $mean $best $best_arrival]
  puts [format "port reference %s: mean %.1f ps over %d top registers, %s at %.1f ps" \
    $clock_name $mean [llength $arrivals] $best $best_arrival]
}
close $reference_file
foreach clock_name {core_clk mgmt_clk} {
  delete_clock [get_clocks $clock_name]
}

# constraints of the mode
# Port budgets count from the tree's mean arrival, which the SDC measures
# only once it is told that the tree is built.
set ::clock_tree_built 1
foreach sdc [setting FLAT_SDC] {
  set sdc_file [input_file SDC $sdc]
  set sdc_log [captured read_sdc {
    read_sdc $sdc_file
  }]
  puts -nonewline $sdc_log
  check_messages "read_sdc [file tail $sdc_file]" $sdc_log
}
set_propagated_clock [all_clocks]

# The SRAM Liberty is typical only. The partitions' own SDCs derate it by 10%
# at every corner, and they are not read here, so the derate is set again.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# setup and hold of the whole tile
set summary [open $out/summary.tsv w]
puts $summary "mode\tcorner\tcheck\twns_ps\ttns_ps\tviolations\tparasitics"
foreach {check min_max} {setup max hold min} {
  set worst [sta::worst_slack_cmd $min_max]
  if {abs($worst) > 1e10} {
    fail "$mode $corner: no constrained $check path"
  }
  set worst_ps [format %.1f [sta::time_sta_ui $worst]]
  set total_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]]
  set violations [sta::endpoint_violation_count $min_max]
  puts $summary "$mode\t$corner\t$check\t$worst_ps\t$total_ps\t$violations\t$parasitics"
  puts [format "%-5s %-2s %-5s wns %9s ps  tns %11s ps  %6d violating endpoints" \
    $mode $corner $check $worst_ps $total_ps $violations]
}
close $summary
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  > $out/hold_paths.rpt

if {$mode ne "func"} {
  set done [open $out/complete w]
  puts $done "$mode $corner [expr {[clock seconds] - $started}] s"
  close $done
  exit 0
}

# Crossbar read stations
# Setup is taken at SS and hold at FF. The stations are found from the
# partitions' ports, so that the queries do not depend on the names that
# synthesis gives the top's cells. Requester 4 is the sweep while the solver
# runs and the vector port during a vector transfer, so it is timed from both.
if {$corner eq "SS"} {
  set check setup
  set path_delay max
} else {
  set check hold
  set path_delay min
}

proc port_pins {instance ports} {
  set pins {}
  foreach port $ports {
    set found [get_pins -quiet $instance/$port]
    if {![llength $found]} {
      fail "port $instance/$port is not in the netlist"
    }
    lappend pins {*}$found
  }
  return $pins
}

# Objects whose names start with one of the prefixes, or with none of them
proc by_prefix {objects prefixes inside} {
  set kept {}
  foreach object $objects {
    set name [get_full_name $object]
    set found 0
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} {
        set found 1
      }
    }
    if {$found == $inside} {
      lappend kept $object
    }
  }
  return $kept
}

# The scan inputs are left out of every endpoint, because the chain hop from
# one register's output into the next one's SI is no station path.
proc without_scan {pins} {
  set kept {}
  foreach pin $pins {
    if {[get_property $pin lib_pin_name] ni {SI SE}} {
      lappend kept $pin
    }
  }
  return $kept
}

proc data_inputs {cells} {
  return [without_scan [get_pins -of_objects $cells -filter "direction == input"]]
}

proc registers {what cells} {
  if {![llength $cells]} {
    fail "no $what found"
  }
  return $cells
}

set lanes {lane0 u_lane0 lane1 u_lane1 lane2 u_lane2 lane3 u_lane3}
foreach {name instance} [concat $lanes {sweep u_sweep}] {
  set request_ports {rq_valid rq_bank[*] rq_addr[*]}
  if {$name eq "sweep"} {
    lappend request_ports rq_sel rq_write rq_wdata[*]
  }
  set request_pins($name) [port_pins $instance $request_ports]
  set ready_pins($name) [port_pins $instance {rq_ready}]
  set data_pins($name) [port_pins $instance {rs_valid rs_data[*]}]
  set crossbar_request($name) [registers "crossbar request register of $name" \
    [get_fanout -from $request_pins($name) -endpoints_only -flat -only_cells]]
  set crossbar_return($name) [registers "crossbar return register of $name" \
    [get_fanin -to $data_pins($name) -startpoints_only -flat -only_cells]]
}

# The vector port has no partition ports. Its request registers are those of
# the vector engine and the south port that feed requester 4's crossbar
# register, and its data registers are the store queue entries that the
# return register of requester 4 feeds.
set crossbar_prefix u_crossbar/
set vector_prefixes {u_vector/ u_south/}
set crossbar_request(vector) $crossbar_request(sweep)
set request4_inputs [without_scan [get_fanout -from $request_pins(sweep) -endpoints_only -flat]]
set vector_request [registers "vector port request register" \
  [by_prefix [get_fanin -to $request4_inputs -startpoints_only -flat -only_cells] $vector_prefixes 1]]
set ready4 [registers "crossbar ready register of requester 4" \
  [get_fanin -to $ready_pins(sweep) -startpoints_only -flat -only_cells]]
set return4_outputs [get_pins -of_objects $crossbar_return(sweep) -filter "direction == output"]
set vector_data_inputs [without_scan [by_prefix \
  [get_fanout -from $return4_outputs -endpoints_only -flat] $vector_prefixes 1]]
set vector_data [registers "vector port data register" [get_cells -of_objects $vector_data_inputs]]
set crossbar_return(vector) [registers "crossbar return register of the vector port" \
  [by_prefix [get_fanin -to $vector_data_inputs -startpoints_only -flat -only_cells] $crossbar_prefix 1]]

foreach {name instance} $lanes {
  set bank [string index $name end]
  set bank_in($bank) [port_pins $instance {bk_valid bk_write bk_sel bk_addr[*] bk_wdata[*]}]
  set bank_out($bank) [port_pins $instance {bk_rvalid bk_rdata[*]}]
  set grant($bank) [registers "grant register of bank $bank" \
    [get_fanin -to $bank_in($bank) -startpoints_only -flat -only_cells]]
  set bank_input($bank) [registers "bank input register of bank $bank" \
    [get_fanout -from $bank_in($bank) -endpoints_only -flat -only_cells]]
  set bank_output($bank) [registers "bank output register of bank $bank" \
    [get_fanin -to $bank_out($bank) -startpoints_only -flat -only_cells]]
  set sram($bank) [get_cells -quiet -filter "ref_name == fakeram_256x128" $instance/*]
  if {[llength $sram($bank)] != 2} {
    fail "bank $bank has [llength $sram($bank)] SRAMs, not the x and b SRAMs"
  }
}

# One query, its worst path and its figure
set station_report $out/stations.rpt
close [open $station_report w]
set failures 0
proc query {key label args} {
  global path_delay station_report failures result
  if {[info exists result($key)]} {
    return
  }
  set ends [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    puts "FAIL station query $key ($label) finds no path"
    incr failures
    set result($key) {}
    return
  }
  set worst [lindex $ends 0]
  set slack [format %.1f [sta::time_sta_ui [$worst slack]]]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  set result($key) [list $slack $start $end]
  set file [open $station_report a]
  puts $file "# $key: $label"
  close $file
  sta::redirect_file_append_begin $station_report
  sta::report_path_end $worst
  sta::redirect_file_end
}

set requesters {lane0 0 lane1 1 lane2 2 lane3 3 sweep 4 vector 4}
foreach {name number} $requesters {
  if {$name eq "vector"} {
    query 1/vector "vector port to crossbar" -from $vector_request -to [data_inputs $crossbar_request(sweep)]
    query 1r/vector "crossbar ready to vector port" -from $ready4 -to [data_inputs $vector_request]
    query 7/vector "crossbar return to vector port" -from $crossbar_return(vector) -to [data_inputs $vector_data]
  } else {
    query 1/$name "request out of $name" -through $request_pins($name)
    query 1r/$name "ready into $name" -through $ready_pins($name)
    query 7/$name "data into $name" -through $data_pins($name)
  }
  foreach bank {0 1 2 3} {
    set source [expr {$name eq "vector" ? "sweep" : $name}]
    query 2/$source/$bank "arbitration of $source in bank $bank" \
      -from $crossbar_request($source) -to [data_inputs $grant($bank)]
    query 6/$name/$bank "bank $bank return to $name" \
      -through $bank_out($bank) -to [data_inputs $crossbar_return($name)]
  }
}
foreach bank {0 1 2 3} {
  query 3/$bank "grant into bank $bank" -through $bank_in($bank)
  query 4/$bank "bank $bank input register to SRAM" -from $bank_input($bank) -to [data_inputs $sram($bank)]
  query 5/$bank "bank $bank SRAM to output register" -from $sram($bank) -to [data_inputs $bank_output($bank)]
}

# One row for each station of each requester and bank
set table [open $out/stations.tsv w]
puts $table "station\trequester\tnumber\tbank\tcheck\tslack_ps\tquery\tstartpoint\tendpoint"
foreach {name number} $requesters {
  set source [expr {$name eq "vector" ? "sweep" : $name}]
  foreach bank {0 1 2 3} {
    foreach station {1 2 3 4 5 6 7} {
      switch $station {
        1 { set keys [list 1/$name 1r/$name] }
        2 { set keys [list 2/$source/$bank] }
        3 - 4 - 5 { set keys [list $station/$bank] }
        6 { set keys [list 6/$name/$bank] }
        7 { set keys [list 7/$name] }
      }
      set worst {}
      set worst_key {}
      foreach key $keys {
        if {![llength $result($key)]} {
          set worst {}
          break
        }
        if {![llength $worst] || [lindex $result($key) 0] < [lindex $worst 0]} {
          set worst $result($key)
          set worst_key $key
        }
      }
      if {[llength $worst]} {
        lassign $worst slack start end
        puts $table "$station\t$name\t$number\t$bank\t$check\t$slack\t$worst_key\t$start\t$end"
      }
    }
  }
}
close $table

if {$failures} {
  fail "station queries with no path: $failures"
}

# Partition port budgets, for scripts/port_budgets.sh
if {[info exists ::env(FLAT_PORT_BUDGETS)] && $::env(FLAT_PORT_BUDGETS) ne ""} {
  source [file join [file dirname [info script]] port_budgets.tcl]
}

set done [open $out/complete w]
puts $done "$mode $corner [expr {[clock seconds] - $started}] s"
close $done
