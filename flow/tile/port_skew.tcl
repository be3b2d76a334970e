# Port registers clocked late, moved up the tree
# The tree builder balances the top's registers as a whole, and a leaf near
# the clock port (the core reset synchronizer's, on the west edge) arrived
# 69 ps after the port registers' mean in the second whole run, against a
# limit of 62.5 ps. Each port register more than port_skew_target after the
# mean of its clock at the slow corner is hung on the net that feeds its leaf
# buffer, and up to two levels higher, while that brings it nearer the mean.
# A raised register hangs at the end of a longer net: in make-signoff-3 five
# south port registers raised so reached 144 ps of clock-pin slew at TT after
# routing (limit 60). A level is therefore taken only where the net's driver
# stands within port_skew_reach of the register and the pin's slew, estimated
# at the slow corner, stays within port_skew_slew_rise of its slew on its own
# leaf and under port_skew_slew_limit.
#
# Where no driver up the register's own tree stands within reach, its leaf
# buffer itself hangs far from its parent: in make-signoff-7 the tree hung
# two leaves of the south edge on a branch of the crossbar band, 142 um away,
# and five south port registers came 81 ps after the mean at the tree stage
# and 97.6 ps after routing (limit 62.5). Such a register is hung instead on
# another leaf net of the same clock and the same clock gates, driven within
# port_skew_reach of it, where that brings it nearest the mean within the
# same slew bounds; the nearest port_skew_candidates such nets are tried.
# Before that, each such leaf buffer whose parent stands farther than
# port_skew_reach is itself fed from a nearer net of the tree, one that drives
# clock buffers and clock gates alone, with a cell within port_skew_leaf_reach
# of it, where that brings its late port registers nearest the mean and keeps
# its sinks within the same slew bounds.
set port_skew_target 40.0
set port_skew_reach 40.0
set port_skew_slew_rise 10.0
set port_skew_slew_limit 50.0
set port_skew_candidates 8
set port_skew_leaf_reach 60.0
set block [ord::get_db_block]

# The clock port at the root of a register's tree
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set next NULL
    foreach candidate [$net getITerms] {
      set inst [$candidate getInst]
      if {[$candidate isOutputSignal] && [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc clock_slew {pin} {
  return [get_property [get_pins $pin] slew_max]
}

# Manhattan distance in um from a register to the driver of a net
proc driver_distance {inst net} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      lassign [[$candidate getInst] getLocation] driver_x driver_y
      return [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    }
  }
  return 1e9
}

# Registers reached from the functional ports through logic alone
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"}]
}
# The clock gates on the way from a clock net up to its root
proc clock_gates {net} {
  set gates {}
  while {$net ne "NULL"} {
    set next NULL
    foreach candidate [$net getITerms] {
      set inst [$candidate getInst]
      set master [[$inst getMaster] getName]
      if {[$candidate isOutputSignal] && [regexp {^(BUF|INV|ICG)} $master]} {
        if {[string match ICG* $master]} {
          lappend gates [$inst getName]
        }
        set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        set next [$input getNet]
      }
    }
    set net $next
  }
  return $gates
}

# Leaf nets of the same clock and clock gates as a register's own, other than
# its own, whose buffer stands within reach of it, nearest first
proc nearby_leaf_nets {register reach count} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set home [[$register findITerm CLK] getNet]
  set root [clock_root [$register findITerm CLK]]
  set gates [clock_gates $home]
  lassign [$register getLocation] x y
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] driver_x driver_y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [$output getNet] eq $home} {
      continue
    }
    set net [$output getNet]
    set leaf 0
    foreach sink [$net getITerms] {
      if {![$sink isOutputSignal] && [[$sink getMTerm] getName] eq "CLK" && [is_register [$sink getInst]]} {
        set leaf 1
        break
      }
    }
    if {$leaf && [clock_root $output] eq $root && [clock_gates $net] eq $gates} {
      lappend found [list $net $distance]
    }
  }
  return [lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]]
}

# Nets of the tree that drive clock buffers and clock gates alone, of the
# same clock and clock gates as a leaf buffer's own parent net, with a cell
# on them (driver or sink) within reach of it, nearest first
proc nearby_tree_nets {leaf reach count} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set input [$leaf findITerm A]
  set home [$input getNet]
  set root [clock_root $input]
  set gates [clock_gates $home]
  lassign [$leaf getLocation] x y
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || $inst eq $leaf} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [$output getNet] eq $home} {
      continue
    }
    set net [$output getNet]
    set tree_only 1
    set sinks 0
    set distance 1e9
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      lassign [$cell getLocation] cell_x cell_y
      set distance [expr {min($distance, (abs($x - $cell_x) + abs($y - $cell_y)) / double($dbu))}]
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr sinks
      if {![regexp {^(BUF|ICG)} [[$cell getMaster] getName]] || $cell eq $leaf} {
        set tree_only 0
        break
      }
    }
    if {$tree_only && $sinks && $distance <= $reach && [clock_root $output] eq $root \
          && [clock_gates $net] eq $gates} {
      lappend found [list $net $distance]
    }
  }
  return [lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [clock_slew $pin])}]
  }
  return $worst
}

set port_registers {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[regexp {^(core_clk|mgmt_clk|scan_en|scan_in|scan_out)} $name] || [$port getNet] eq "NULL"} {
    continue
  }
  set input [expr {[$port getIoType] eq "INPUT"}]
  set nets [list [$port getNet]]
  set visited {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == $input} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set port_registers [$inst getName] 1
      } elseif {![[$inst getMaster] isBlock]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] == $input && [$pin getNet] ne "NULL" && [$pin getSigType] eq "SIGNAL"} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
}

set arrivals {}
foreach name [dict keys $port_registers] {
  set inst [$block findInst $name]
  set iterm [$inst findITerm CLK]
  set pin $name/CLK
  set clock [clock_root $iterm]
  if {$clock ne ""} {
    dict lappend arrivals $clock [list $pin [clock_arrival $pin]]
  }
}

set report [open $::env(REPORTS_DIR)/port_skew.rpt w]
dict for {clock entries} $arrivals {
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [llength $entries]}]
  puts $report [format "%s: %d port registers, mean arrival %.1f ps at the slow corner" $clock [llength $entries] $mean]

  # Late leaves hung far from their parent, fed from a nearer net
  set late_leaves {}
  foreach entry $entries {
    lassign $entry pin arrival
    if {$arrival - $mean <= $port_skew_target} {
      continue
    }
    set register [$block findInst [string range $pin 0 end-4]]
    set leaf ""
    foreach candidate [[[$register findITerm CLK] getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set leaf [$candidate getInst]
      }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    if {[driver_distance $leaf [[$leaf findITerm A] getNet]] > $port_skew_reach} {
      dict lappend late_leaves [$leaf getName] $pin
    }
  }
  dict for {leaf_name pins} $late_leaves {
    set leaf [$block findInst $leaf_name]
    set input [$leaf findITerm A]
    set home [$input getNet]
    set sinks {}
    foreach sink [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$sink isOutputSignal]} {
        lappend sinks "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
      }
    }
    set start [mean_arrival $pins]
    set start_slew [worst_slew $sinks]
    set best ""
    set best_arrival $start
    foreach candidate [nearby_tree_nets $leaf $port_skew_leaf_reach $port_skew_candidates] {
      lassign $candidate net distance
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set moved [mean_arrival $pins]
      set slew [worst_slew $sinks]
      if {abs($moved - $mean) < abs($best_arrival - $mean) && $slew <= $start_slew + $port_skew_slew_rise \
            && $slew <= $port_skew_slew_limit} {
        set best $net
        set best_arrival $moved
        set best_distance $distance
      }
      $input disconnect
      $input connect $home
    }
    if {$best ne ""} {
      $input disconnect
      $input connect $best
      utl::info FLW 967 [format "port skew: leaf %s fed from %s, %.0f um away; its %d late port registers %+.1f ps after the mean (%+.1f ps before)" \
        $leaf_name [$best getName] $best_distance [llength $pins] [expr {$best_arrival - $mean}] [expr {$start - $mean}]]
      puts $report [format "  leaf %s fed from %s, %.0f um away: %d late port registers %+.1f ps, now %+.1f ps" \
        $leaf_name [$best getName] $best_distance [llength $pins] [expr {$start - $mean}] [expr {$best_arrival - $mean}]]
    } else {
      puts $report [format "  leaf %s: %d late port registers %+.1f ps, no nearer net within %.0f um brings them nearer the mean" \
        $leaf_name [llength $pins] [expr {$start - $mean}] $port_skew_leaf_reach]
    }
    estimate_parasitics -placement
  }
  set entries [lmap entry $entries {list [lindex $entry 0] [clock_arrival [lindex $entry 0]]}]

  set moves 0
  foreach entry [lsort -real -decreasing -index 1 $entries] {
    lassign $entry pin arrival
    if {$arrival - $mean <= $port_skew_target} {
      break
    }
    if {[incr moves] > 50} {
      utl::warn FLW 965 "port skew: more than 50 $clock port registers over [format %.0f $port_skew_target] ps late, the rest left"
      break
    }
    set register [$block findInst [string range $pin 0 end-4]]
    set iterm [$register findITerm CLK]
    set start $arrival
    set leaf_slew [clock_slew $pin]
    set raised 0
    set stop ""
    for {set level 0} {$level < 3 && $arrival - $mean > $port_skew_target} {incr level} {
      set net [$iterm getNet]
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set parent [[$driver findITerm A] getNet]
      set distance [driver_distance $register $parent]
      if {$distance > $port_skew_reach} {
        set stop [format ", next driver %.0f um away" $distance]
        break
      }
      $iterm disconnect
      $iterm connect $parent
      estimate_parasitics -placement
      set moved [clock_arrival $pin]
      set slew [clock_slew $pin]
      if {abs($moved - $mean) >= abs($arrival - $mean) || $slew > $leaf_slew + $port_skew_slew_rise \
            || $slew > $port_skew_slew_limit} {
        if {$slew > $leaf_slew + $port_skew_slew_rise || $slew > $port_skew_slew_limit} {
          set stop [format ", slew %.1f ps one level up (%.1f ps on its leaf)" $slew $leaf_slew]
        }
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        break
      }
      set arrival $moved
      incr raised
    }
    if {$arrival - $mean > $port_skew_target} {
      set home [$iterm getNet]
      set best ""
      set best_arrival $arrival
      foreach candidate [nearby_leaf_nets $register $port_skew_reach $port_skew_candidates] {
        lassign $candidate net distance
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        set moved [clock_arrival $pin]
        set slew [clock_slew $pin]
        if {abs($moved - $mean) < abs($best_arrival - $mean) && $slew <= $leaf_slew + $port_skew_slew_rise \
              && $slew <= $port_skew_slew_limit} {
          set best $net
          set best_arrival $moved
          set best_distance $distance
        }
        $iterm disconnect
        $iterm connect $home
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        set arrival $best_arrival
        set stop [format "%s, hung on a leaf net whose buffer stands %.0f um away" $stop $best_distance]
        utl::info FLW 966 [format "port skew: %s hung on %s, %+.1f ps after the mean (%+.1f ps on its own leaf)" \
          $pin [$best getName] [expr {$arrival - $mean}] [expr {$start - $mean}]]
      }
      estimate_parasitics -placement
    }
    puts $report [format "  %-64s %+7.1f ps, %d levels up to %s, now %+7.1f ps, clock slew %.1f ps%s" $pin \
      [expr {$start - $mean}] $raised [[$iterm getNet] getName] [expr {$arrival - $mean}] [clock_slew $pin] $stop]
  }
}
close $report
