# Partition port budgets against the routed top

proc budget_fail {message} {
  puts "FAIL port budgets: $message"
  exit 1
}

proc budget_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    budget_fail "$name is not set"
  }
  return $::env($name)
}

proc budget_read {path} {
  if {![file isfile $path] || ![file readable $path]} {
    budget_fail "$path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# A time in the session's unit, or "" where the timer has none
proc budget_time {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

if {[info exists ::env(BUDGET_STEP)] && $::env(BUDGET_STEP) eq "constraints"} {

  # Budgets as the partition was signed off
  # The partition's netlist is read alone with the SDC files of its sign-off
  # mode, and write_sdc gives every port's delays as numbers.
  set module [budget_setting BUDGET_MODULE]
  set partition [budget_setting BUDGET_PARTITION]
  set budget_out [budget_setting BUDGET_OUT]
  file mkdir $budget_out

  # RTL ports
  set rtl [budget_read [budget_setting BUDGET_RTL]]
  if {![regexp "module\\s+$module\\y(.*?)\\);" $rtl -> header]} {
    budget_fail "no module $module in [budget_setting BUDGET_RTL]"
  }
  set rtl_ports {}
  foreach line [split $header "\n"] {
    if {[regexp {^\s*(input|output|inout)\s+(?:logic|wire)?\s*(?:\[[^\]]*\]\s*)?(\w+)} $line -> direction name]} {
      dict set rtl_ports $name $direction
    }
  }
  if {![dict size $rtl_ports]} {
    budget_fail "no ports parsed from module $module"
  }

  # groups of this partition
  set patterns {}
  set line_number 0
  foreach line [split [budget_read [budget_setting BUDGET_GROUPS]] "\n"] {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] < 3} {
      budget_fail "groups line $line_number is not 'partition group pattern...': $line"
    }
    if {[lindex $line 0] eq $partition} {
      foreach pattern [lrange $line 2 end] {
        lappend patterns [list [lindex $line 1] $pattern]
      }
    }
  }
  if {![llength $patterns]} {
    budget_fail "the groups file has no group of $partition"
  }
  set problems 0
  set port_group {}
  foreach entry $patterns {
    lassign $entry group pattern
    set matched 0
    dict for {name direction} $rtl_ports {
      if {[string match $pattern $name]} {
        incr matched
        if {[dict exists $port_group $name]} {
          puts "FAIL port budgets: $module port $name is in groups [dict get $port_group $name] and $group"
          incr problems
        }
        dict set port_group $name $group
      }
    }
    if {!$matched} {
      puts "FAIL port budgets: group $group pattern $pattern matches no port of $module"
      incr problems
    }
  }
  dict for {name direction} $rtl_ports {
    if {![dict exists $port_group $name]} {
      puts "FAIL port budgets: $module port $name is in no group"
      incr problems
    }
  }
  if {$problems} {
    budget_fail "$problems problems in the groups of $partition"
  }

  # netlist and the sign-off SDC
  suppress_msg 1212
  foreach lib [budget_setting BUDGET_LIBERTY] {
    read_liberty $lib
  }
  read_liberty [budget_setting BUDGET_SRAM_LIB]
  read_verilog [budget_setting BUDGET_NETLIST]
  link_design $module
  cd [budget_setting BUDGET_ROOT]
  foreach sdc [budget_setting BUDGET_SDC] {
    if {[catch {read_sdc $sdc} message]} {
      budget_fail "read_sdc $sdc: $message"
    }
  }
  set written $budget_out/$module.sdc
  write_sdc -no_timestamp $written

  set clock [get_clocks -quiet core_clk]
  if {![llength $clock]} {
    budget_fail "the SDC of $module makes no clock core_clk"
  }
  set period [get_property $clock period]
  set setup_uncertainty ""
  set hold_uncertainty ""
  set delays {}
  foreach line [split [budget_read $written] "\n"] {
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\{core_clk\}|core_clk)$} $line -> side value]} {
      set ${side}_uncertainty $value
    }
    if {![regexp {^set_(input|output)_delay (\S+) .*\[get_ports \{(.+)\}\]$} $line -> kind value port]} {
      continue
    }
    set sides {}
    if {[regexp { -max( |$)} $line] || ![regexp { -min( |$)} $line]} {
      lappend sides max
    }
    if {[regexp { -min( |$)} $line] || ![regexp { -max( |$)} $line]} {
      lappend sides min
    }
    # A rise and a fall delay that differ keep the one that is harder on the top.
    foreach side $sides {
      set key [list $port $kind $side]
      if {![dict exists $delays $key]} {
        dict set delays $key $value
      } elseif {$side eq "max"} {
        dict set delays $key [expr {min($value, [dict get $delays $key])}]
      } else {
        dict set delays $key [expr {max($value, [dict get $delays $key])}]
      }
    }
  }
  if {$setup_uncertainty eq "" || $hold_uncertainty eq ""} {
    budget_fail "no setup and hold uncertainty of core_clk in the SDC of $module"
  }

  # one row for each port bit
  set problems 0
  set table [open $budget_out/$module.ports.tsv w]
  puts $table "module\tport\tgroup\tdirection\tmax_ps\tmin_ps"
  set bases {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    regsub {\[\d+\]$} $name {} base
    dict set bases $base 1
    if {![dict exists $rtl_ports $base]} {
      puts "FAIL port budgets: netlist port $name of $module is not in the RTL"
      incr problems
      continue
    }
    set direction [get_property $port direction]
    if {$direction ne [dict get $rtl_ports $base]} {
      puts "FAIL port budgets: $module port $name is $direction in the netlist"
      incr problems
    }
    set group [dict get $port_group $base]
    if {$group eq "-"} {
      continue
    }
    set values {}
    foreach side {max min} {
      if {![dict exists $delays [list $name $direction $side]]} {
        puts "FAIL port budgets: $module $direction $name has no -$side delay in its SDC"
        incr problems
        lappend values ""
      } else {
        lappend values [dict get $delays [list $name $direction $side]]
      }
    }
    puts $table [join [concat $module $name $group $direction $values] "\t"]
  }
  close $table
  dict for {name direction} $rtl_ports {
    if {![dict exists $bases $name]} {
      puts "FAIL port budgets: RTL port $name of $module is not in the netlist"
      incr problems
    }
  }
  if {$problems} {
    budget_fail "$problems problems in the ports and constraints of $module"
  }

  set file [open $budget_out/$module.clock.tsv w]
  puts $file "clock\tperiod_ps\tsetup_uncertainty_ps\thold_uncertainty_ps"
  puts $file "core_clk\t$period\t$setup_uncertainty\t$hold_uncertainty"
  close $file
  puts "port budgets of $module: [llength [get_ports *]] ports, period $period ps"
  exit 0
}

# Top's share at the partition pins
# Sourced in a func session of scripts/flat_timing.tcl, after its own reports.
# The net that crosses the boundary has no timing point at the pin, so the
# whole net is counted on the top's side: an input is taken at the first
# cell inside the partition, an output at the partition's driver. That is
# pessimistic by the partition's own stub, a few ps behind its port buffer.
set budget_dir [budget_setting FLAT_PORT_BUDGETS]
if {$corner eq "SS"} {
  set budget_check setup
  set budget_side max
} elseif {$corner eq "FF"} {
  set budget_check hold
  set budget_side min
} else {
  budget_fail "no check at corner $corner"
}
sta::find_requireds

# Mean clock arrival at each copy's registers, which the SDC budgets count
# from. Each register is taken midway between its early and late arrival,
# and the SRAMs are left out as in the sign-off.
set budget_copies {}
foreach {instance module} $partitions {
  dict set budget_copies $instance $module
  set budget_sum($instance) 0.0
  set budget_count($instance) 0
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set instance [lindex [split $name /] 0]
  if {![dict exists $budget_copies $instance]
      || [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set early [budget_time [get_property $pin arrival_min_rise]]
  set late [budget_time [get_property $pin arrival_max_rise]]
  if {$early eq "" || $late eq ""} {
    continue
  }
  set budget_sum($instance) [expr {$budget_sum($instance) + ($early + $late) / 2.0}]
  incr budget_count($instance)
}

# Leaf pins of the copy on the net of one of its ports
proc budget_inner_pins {pin instance direction} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[string first $instance/ [get_full_name $other]] == 0
        && ![get_property $other is_hierarchical]
        && [get_property $other direction] eq $direction} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

# Latest (max) or earliest (min) arrival at any of the pins, over the paths
# that end at a check, so that a false path does not count
proc budget_arrival {pins side} {
  set worst ""
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set time [budget_time [sta::time_sta_ui [$path arrival]]]
        if {$time eq "" || [budget_time [sta::time_sta_ui [$path required]]] eq ""} {
          continue
        }
        if {$worst eq "" || ($side eq "max" ? $time > $worst : $time < $worst)} {
          set worst $time
        }
      }
      $paths finish
    }
  }
  return $worst
}

# Tightest required time at a driver: the earliest for setup, the latest
# for hold
proc budget_required {pin side} {
  set worst ""
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set time [budget_time [sta::time_sta_ui [$path required]]]
      if {$time eq ""} {
        continue
      }
      if {$worst eq "" || ($side eq "max" ? $time < $worst : $time > $worst)} {
        set worst $time
      }
    }
    $paths finish
  }
  return $worst
}

set budget_report $out/port_budgets.rpt
close [open $budget_report w]
sta::set_report_path_format full
set budget_table [open $out/port_budgets.tsv w]
puts $budget_table "module\tinstance\tgroup\tdirection\tcheck\tports\ttimed\tbudget_ps\tfigure_ps\tmargin_ps\tmean_ps\tport\tfrom\tto"
set budget_untimed [open $out/port_budgets_untimed.tsv w]
puts $budget_untimed "instance\tport\tdirection\tcheck"
set budget_problems 0
foreach {instance module} $partitions {
  if {!$budget_count($instance)} {
    budget_fail "no clocked register in $instance"
  }
  set mean [expr {$budget_sum($instance) / $budget_count($instance)}]

  set clock_lines [split [string trim [budget_read $budget_dir/$module.clock.tsv]] "\n"]
  if {[llength $clock_lines] != 2} {
    budget_fail "$budget_dir/$module.clock.tsv has no clock row"
  }
  lassign [split [lindex $clock_lines 1] "\t"] clock period setup_uncertainty hold_uncertainty
  set flat_period [get_property [get_clocks $clock] period]
  if {abs($flat_period - $period) > 0.01} {
    budget_fail "$clock has $flat_period ps here and $period ps in the SDC of $module"
  }

  # the worst port of each group and direction
  set worst {}
  set count {}
  set timed {}
  set lines [lrange [split [string trim [budget_read $budget_dir/$module.ports.tsv]] "\n"] 1 end]
  if {![llength $lines]} {
    budget_fail "$budget_dir/$module.ports.tsv lists no port"
  }
  foreach line $lines {
    lassign [split $line "\t"] - port group direction budget_max budget_min
    set key [list $group $direction]
    dict incr count $key
    set pin [get_pins -quiet $instance/$port]
    if {![llength $pin]} {
      budget_fail "port $instance/$port is not in the netlist"
    }
    if {$direction eq "input"} {
      set inner [budget_inner_pins $pin $instance input]
      set arrival [budget_arrival $inner $budget_side]
      if {$arrival eq ""} {
        puts $budget_untimed "$instance\t$port\t$direction\t$budget_check"
        continue
      }
      set figure [expr {$arrival - $mean}]
      set point [lindex $inner 0]
      foreach candidate $inner {
        if {[budget_arrival [list $candidate] $budget_side] == $arrival} {
          set point $candidate
        }
      }
    } else {
      set point [lindex [budget_inner_pins $pin $instance output] 0]
      if {$point eq ""} {
        set required ""
      } else {
        set required [budget_required $point $budget_side]
      }
      if {$required eq ""} {
        puts $budget_untimed "$instance\t$port\t$direction\t$budget_check"
        continue
      }
      if {$budget_side eq "max"} {
        set figure [expr {$period + $mean - $setup_uncertainty - $required}]
      } else {
        set figure [expr {$mean + $hold_uncertainty - $required}]
      }
    }
    if {$budget_side eq "max"} {
      set budget $budget_max
      set margin [expr {$budget_max - $figure}]
    } else {
      set budget $budget_min
      set margin [expr {$figure - $budget_min}]
    }
    dict incr timed $key
    if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 2]} {
      dict set worst $key [list $budget $figure $margin $port $point]
    }
  }

  dict for {key total} $count {
    lassign $key group direction
    if {![dict exists $worst $key]} {
      puts "FAIL port budgets: $instance has no $budget_check path through its $direction ports of group $group"
      incr budget_problems
      continue
    }
    lassign [dict get $worst $key] budget figure margin port point

    # the worst port's path, for the report and its two ends
    set ends [find_timing_paths -path_delay $budget_side -through $point -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts "FAIL port budgets: no $budget_check path through $instance/$port"
      incr budget_problems
      continue
    }
    set end [lindex $ends 0]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set file [open $budget_report a]
    puts $file "# $instance $group $direction $budget_check: $port, figure [format %.1f $figure] ps, budget $budget ps"
    close $file
    sta::redirect_file_append_begin $budget_report
    sta::report_path_end $end
    sta::redirect_file_end

    puts $budget_table [join [list $module $instance $group $direction $budget_check $total [dict get $timed $key] \
      [format %.1f $budget] [format %.1f $figure] [format %.1f $margin] [format %.1f $mean] $port $from $to] "\t"]
  }
}
close $budget_table
close $budget_untimed
if {$budget_problems} {
  budget_fail "$budget_problems groups without a path"
}
puts "port budgets: [llength $partitions] partition copies at $corner"
