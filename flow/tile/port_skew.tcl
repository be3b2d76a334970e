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
set port_skew_target 40.0
set port_skew_reach 40.0
set port_skew_slew_rise 10.0
set port_skew_slew_limit 50.0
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
    puts $report [format "  %-64s %+7.1f ps, %d levels up to %s, now %+7.1f ps, clock slew %.1f ps%s" $pin \
      [expr {$start - $mean}] $raised [[$iterm getNet] getName] [expr {$arrival - $mean}] [clock_slew $pin] $stop]
  }
}
close $report
