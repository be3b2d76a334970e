# ECO on the routed top by threshold-voltage swaps alone
#
# An ASAP7 cell and its twins of the other threshold voltages (names ending
# _R, _L and _SL) share one footprint and one set of pin shapes, so a swap
# moves no cell and changes no wire: the routed database stays routed and
# only the GDS changes. The router-based ECO that this stage replaces stopped
# on DRT-1231 in all three tries of tile-eco-13, at pins of cells that it had
# not touched.
#
# The stage times the database on parasitics extracted from it by
# flow/tile/eco_extract.tcl, under the sign-off's own constraints of one mode
# (ECO_SDC), at the slow and fast corners, and repairs two things:
#
# 1. Port-register skew (functional mode only). A port register whose clock
#    arrives more than eco_skew_target after the mean of its clock's port
#    registers at the slow corner gets its leaf clock buffer swapped to the
#    fastest threshold voltage. In make-signoff-4 (tile-signoff-6) the
#    register u_south/taken_kind[1] arrived 68.2 ps after the mean (limit
#    62.5 ps): its leaf buffer stands at the south edge, 142 um from the
#    buffer that drives it, and the tree builder's balancing left it the
#    tree's latest leaf. The bounded raise of flow/tile/port_skew.tcl refused
#    it (driver 151 um away) for the slew that such a raise brought in
#    make-signoff-3.
# 2. Setup. Each endpoint under eco_setup_margin at the slow corner has the
#    cells of its worst path, from the endpoint back to the launching
#    register, swapped one threshold voltage faster (R to L, L to SL), one
#    swap at a time and the path timed again, where the cell's output keeps
#    eco_hold_guard of hold slack at the fast corner. The top's setup meets
#    on the repairs' 50 ps margin alone (review finding 3), and a rebuild
#    that loses more than that from the flow's estimate to extraction at
#    requester 4's clock-gate enables would otherwise end here unmended.
# 3. Hold. Each endpoint under eco_hold_margin at the fast corner has the
#    cells of its worst path, from the endpoint back to the launching
#    register, swapped one threshold voltage slower (SL to L, L to R), one
#    swap at a time and the path timed again, where the cell's output keeps
#    eco_setup_guard of setup slack. In tile-signoff-6 five endpoints in the
#    crossbar missed hold at FF by up to 3.0 ps.
#
# A setup swap that takes the design's worst hold slack under its value
# before the stage (or under zero, if it met) is undone, and so is a hold swap
# that takes the worst setup slack under its value after the setup swaps.
# The stage fails if hold is still under zero or setup under zero at its end.
#
# The shift pass runs on the functional pass's database, and its hold swaps
# slow cells that also launch or carry functional paths, which the shift
# mode's 10 ns period does not see. The functional pass therefore writes the
# functional setup slack of every cell output under eco_func_guard_window
# (ECO_GUARD_OUT), and the shift pass leaves alone any cell listed there with
# less than eco_setup_guard (ECO_GUARD_IN). Since several swaps on one path
# can add up, flow/tile/eco_check.tcl then times the stage's database in each
# mode in a session of its own, and fails the stage on a miss in either.
# Release 1.1 signed off with port registers within 41.4 ps of their mean and
# hold +3.3 ps; make-signoff-9's ECO, at targets of 50 ps and 3 ps, left
# 44.2 ps and +2.2 ps at sign-off. The targets stand below those figures.
set eco_skew_target 40.0
set eco_hold_margin 6.0
set eco_setup_guard 20.0
set eco_swap_limit 200
set eco_setup_margin 5.0
# A wider setup margin may be named for a trial run on a database that meets
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
set eco_hold_guard 10.0
set eco_func_guard_window 100.0

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
# One set of extraction rules serves both corners, and each corner reads it,
# since a SPEF read once fills the first corner only. The port budgets of the
# SDC count from the mean clock arrival at the registers, which it measures
# on the propagated tree when it is sourced, so the parasitics come first;
# they are read again after it, as the sign-off's own session does, since a
# timer that has been asked for an arrival keeps its reduced net models.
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
set block [ord::get_db_block]
set mode $::env(ECO_MODE)

# Times in ps: the timer's user unit, which the commands and properties
# below read and write, is the libraries' ps
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-18} {
  utl::error FLW 978 "ECO swaps: the timer's time unit is not ps"
}
proc worst {kind} {
  return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}

# The twin of a cell at another threshold voltage, or "" if the library has none
proc twin {master flavor} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem]} {
    return ""
  }
  set name $stem$flavor
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $name
}

proc flavor {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    return $flavor
  }
  return ""
}

set setup_start [worst max]
set hold_start [worst min]
set setup_floor $setup_start
utl::info FLW 970 [format "ECO swaps, %s mode: worst setup %.1f ps, worst hold %.1f ps before" $mode $setup_start $hold_start]
set swaps {}

# 0. Named swaps (functional mode only)
# flow/tile/eco_named.tsv lists swaps that the other steps cannot find,
# because the sign-off's timing of the top reads the partitions' own views
# and meets there: each is a cell, its master now and the twin it takes, for
# a figure that only flat timing shows. The names hold for one layout, so a
# listed cell that is missing or has another master stops the stage, and so
# does a swap that takes the worst setup slack under its value before it.
if {$mode eq "func" && [info exists ::env(ECO_NAMED)]} {
  set src [open $::env(ECO_NAMED)]
  set lines [split [read $src] "\n"]
  close $src
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3} {
      utl::error FLW 988 "ECO swaps: unreadable line in $::env(ECO_NAMED): $line"
    }
    lassign $line cell from to
    set found [get_cells -quiet $cell]
    if {[llength $found] != 1 || [get_property $found ref_name] ne $from || [twin $from [flavor $to]] ne $to} {
      utl::error FLW 989 "ECO swaps: $cell is not a $from with the twin $to in this layout, so the named swap no longer applies"
    }
    replace_cell $cell $to
    if {[worst max] < $setup_floor} {
      utl::error FLW 969 [format "ECO swaps: the named swap of %s to %s takes setup to %.1f ps" $cell $to [worst max]]
    }
    lappend swaps [list $cell $from $to]
    utl::info FLW 968 [format "ECO swaps: named swap, %s %s to %s; worst setup %.1f ps, worst hold %.1f ps" \
      $cell $from $to [worst max] [worst min]]
  }
}

# 1. Port-register skew
if {$mode eq "func"} {
  set src [open $::env(TILE_FLOW)/port_skew.tcl]
  set text [read $src]
  close $src
  # The port registers and their clock roots, found as the flow's own
  # port_skew.tcl finds them (its procedures and search, without its moves)
  set first [string first "# The clock port at the root" $text]
  set last [string first "set arrivals \{\}" $text]
  if {$first < 0 || $last < 0} {
    utl::error FLW 971 "ECO swaps: port_skew.tcl no longer has the parts this stage reads"
  }
  eval [string range $text $first [expr {$last - 1}]]
  set arrivals {}
  foreach name [dict keys $port_registers] {
    set inst [$block findInst $name]
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock ne ""} {
      dict lappend arrivals $clock [list $name [clock_arrival $name/CLK]]
    }
  }
  dict for {clock entries} $arrivals {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set mean [expr {$sum / [llength $entries]}]
    foreach entry [lsort -real -decreasing -index 1 $entries] {
      lassign $entry name arrival
      if {$arrival - $mean <= $eco_skew_target} {
        break
      }
      set net [[[$block findInst $name] findITerm CLK] getNet]
      set leaf ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set leaf [$iterm getInst]
        }
      }
      set master [expr {$leaf eq "" ? "" : [[$leaf getMaster] getName]}]
      set fast [twin $master SL]
      if {![string match BUF* $master] || $fast eq "" || $fast eq $master} {
        utl::warn FLW 972 [format "ECO swaps: %s arrives %.1f ps after the mean, and its leaf (%s) has no faster twin" \
          $name [expr {$arrival - $mean}] $master]
        continue
      }
      replace_cell [$leaf getName] $fast
      set moved [clock_arrival $name/CLK]
      if {[worst max] < $setup_floor || [worst min] < $hold_start} {
        replace_cell [$leaf getName] $master
        utl::warn FLW 973 "ECO swaps: leaf [$leaf getName] of $name swapped back, timing worsened"
        continue
      }
      lappend swaps [list [$leaf getName] $master $fast]
      utl::info FLW 974 [format "ECO swaps: %s %+.1f ps after the mean of %s, leaf %s to %s, now %+.1f ps" \
        $name [expr {$arrival - $mean}] $clock [$leaf getName] $fast [expr {$moved - $mean}]]
    }
  }
}

# The cells of a path's data side as {cell output-pin} pairs, from the
# endpoint back; the endpoint's own register is left alone
proc path_cells {end} {
  set cells {}
  foreach point [lreverse [lrange [get_property $end points] 0 end-1]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    lappend cells [list [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]]
  }
  return $cells
}

# 2. Setup
set hold_floor [expr {min($hold_start, 0.0)}]
set tried {}
for {set round 0} {[llength $swaps] < $eco_swap_limit} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $eco_setup_margin \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  # The paths are read out before any swap, since a swap leaves the timer's
  # path objects stale
  set work {}
  foreach end $ends {
    lappend work [list [get_full_name [get_property $end endpoint]] [path_cells $end]]
  }
  set progress 0
  foreach item $work {
    lassign $item endpoint cells
    if {[get_property [get_pins $endpoint] slack_max] >= $eco_setup_margin} {
      continue
    }
    foreach entry $cells {
      lassign $entry cell pin
      set master [get_property [get_cells $cell] ref_name]
      set next [dict get [dict create R L L SL SL "" "" ""] [flavor $master]]
      set to [expr {$next eq "" ? "" : [twin $master $next]}]
      if {$to eq "" || [dict exists $tried $cell,$to]} {
        continue
      }
      dict set tried $cell,$to 1
      if {[get_property [get_pins $pin] slack_min] < $eco_hold_guard} {
        continue
      }
      replace_cell $cell $to
      if {[worst min] < $hold_floor} {
        replace_cell $cell $master
        continue
      }
      lappend swaps [list $cell $master $to]
      set progress 1
      utl::info FLW 979 [format "ECO swaps: setup at %s, %s to %s" $endpoint $cell $to]
      break
    }
  }
  if {!$progress} {
    break
  }
}
set setup_floor [worst max]
utl::info FLW 980 [format "ECO swaps, %s mode: worst setup %.1f ps after the setup swaps" $mode [worst max]]

# Functional setup slack of the cells that the other mode's pass must guard
set func_slack {}
if {[info exists ::env(ECO_GUARD_IN)]} {
  set src [open $::env(ECO_GUARD_IN)]
  foreach line [split [string trim [read $src]] "\n"] {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      utl::error FLW 981 "ECO swaps: unreadable line in $::env(ECO_GUARD_IN): $line"
    }
    lassign $line cell slack
    if {![dict exists $func_slack $cell] || $slack < [dict get $func_slack $cell]} {
      dict set func_slack $cell $slack
    }
  }
  close $src
  utl::info FLW 982 [format "ECO swaps, %s mode: %d cells guarded by functional setup slack" $mode [dict size $func_slack]]
}

# 3. Hold
set tried {}
for {set round 0} {[llength $swaps] < $eco_swap_limit} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  # The paths are read out before any swap, since a swap leaves the timer's
  # path objects stale
  set work {}
  foreach end $ends {
    # The endpoint's register is left alone, since a slower capture register
    # also needs more hold
    lappend work [list [get_full_name [get_property $end endpoint]] [path_cells $end]]
  }
  set progress 0
  foreach item $work {
    lassign $item endpoint cells
    if {[get_property [get_pins $endpoint] slack_min] >= $eco_hold_margin} {
      continue
    }
    foreach entry $cells {
      lassign $entry cell pin
      set master [get_property [get_cells $cell] ref_name]
      set next [dict get [dict create SL L L R R "" "" ""] [flavor $master]]
      set to [expr {$next eq "" ? "" : [twin $master $next]}]
      if {$to eq "" || [dict exists $tried $cell,$to]} {
        continue
      }
      dict set tried $cell,$to 1
      if {[get_property [get_pins $pin] slack_max] < $eco_setup_guard} {
        continue
      }
      if {[dict exists $func_slack $cell] && [dict get $func_slack $cell] < $eco_setup_guard} {
        continue
      }
      replace_cell $cell $to
      if {[worst max] < $setup_floor} {
        replace_cell $cell $master
        continue
      }
      lappend swaps [list $cell $master $to]
      set progress 1
      utl::info FLW 975 [format "ECO swaps: hold at %s, %s to %s" $endpoint $cell $to]
      break
    }
  }
  if {!$progress} {
    break
  }
}

set setup_end [worst max]
set hold_end [worst min]
set report [open $::env(REPORTS_DIR)/5_4_eco_swaps_$mode.rpt w]
puts $report [format "ECO swaps, %s mode: worst setup %.1f ps before, %.1f ps after; worst hold %.1f ps before, %.1f ps after" \
  $mode $setup_start $setup_end $hold_start $hold_end]
foreach swap $swaps {
  puts $report [join $swap "  "]
}
close $report
utl::info FLW 976 [format "ECO swaps, %s mode: %d swaps; worst setup %.1f ps, worst hold %.1f ps after" \
  $mode [llength $swaps] $setup_end $hold_end]
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# Cell outputs under the guard window, for the next pass
if {[info exists ::env(ECO_GUARD_OUT)]} {
  set out [open $::env(ECO_GUARD_OUT) w]
  set listed 0
  foreach cell [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $eco_func_guard_window} {
        puts $out [list [get_full_name $cell] [format %.2f $slack]]
        incr listed
      }
    }
  }
  close $out
  utl::info FLW 983 [format "ECO swaps, %s mode: %d cell outputs under %.0f ps written for the next pass" \
    $mode $listed $eco_func_guard_window]
}

# The database is written before the verdict, so that a failed stage can
# still be looked at; the stage fails all the same.
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
if {$hold_end < 0 || $setup_end < 0} {
  utl::error FLW 977 [format "ECO swaps, %s mode: worst setup %.1f ps and hold %.1f ps left" $mode $setup_end $hold_end]
}
