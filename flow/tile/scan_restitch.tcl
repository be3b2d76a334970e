# Scan chains of the top in clock-tree order, stitched again once the tree exists
# Stitched by location alone, neighbours in a chain often hang on different
# leaves of the 530 to 600 ps tree, and the shift path from one to the next
# then needs hold buffers (3,500 of the 7,768 in the top's first whole run).
# Here each clock's tree is walked from its port, leaf by leaf and branch by
# branch, taking the nearest unvisited child first, and the flops found are
# cut into the same chains in that order. Most hops then stay on one leaf.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Remove buffers left driving a net that nothing reads any more
proc remove_dead_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Flops under a clock net, in walking order
proc tree_order {net cursor_name} {
  upvar $cursor_name cursor
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|ICG|CKINV)} $master]} {
      lappend children $inst
    }
  }

  set order {}
  foreach group [list $flops $children] {
    while {[llength $group]} {
      set best 0
      set best_distance ""
      lassign $cursor cx cy
      for {set k 0} {$k < [llength $group]} {incr k} {
        lassign [[lindex $group $k] getLocation] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      set inst [lindex $group $best]
      set group [lreplace $group $best $best]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend order $inst
        set cursor [$inst getLocation]
      } else {
        set below [output_net $inst]
        if {$below ne "NULL"} {
          set order [concat $order [tree_order $below cursor]]
        }
      }
    }
  }
  return $order
}

# Where a net leads in the shift path, through any repair buffers
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || [string match scan_out*_buffer [$inst getName]]} {
      lappend loads $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set loads [concat $loads [scan_loads [output_net $inst]]]
    }
  }
  return $loads
}

# chains as stitched in placement
set chains {}
for {set k 0} {[set port [$block findBTerm "scan_in\[$k\]"]] ne "NULL"} {incr k} {
  set in_net [$block findNet "scan_chain${k}_in"]
  set out_buffer [$block findInst "scan_out${k}_buffer"]
  if {$in_net eq "NULL" || $out_buffer eq "NULL"} {
    continue
  }
  set flops {}
  set net $in_net
  while 1 {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      utl::error FLW 961 "scan: chain $k leads to [llength $next] scan inputs after [llength $flops] flops"
    }
    if {$next eq $out_buffer} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  dict set chains $k [list $flops]
}
if {![dict size $chains]} {
  utl::error FLW 962 "scan: no chain of the top found"
}

# chains by clock domain: the mgmt_clk chain holds the register port's flops
set domains {}
dict for {k entry} $chains {
  set domain [expr {[string match u_mgmt/* [[lindex $entry 0 0] getName]] ? "mgmt_clk" : "core_clk"}]
  dict lappend domains $domain $k
}

# walk each tree and cut the order into the domain's chains
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report [format "%-6s %-12s %-12s %6s %10s  %s" chain input output flops wire_um "first / last flop"]
puts $listing "chain\tposition\tinstance"
set dead_nets {}
dict for {domain numbers} $domains {
  set expected {}
  foreach k $numbers {
    foreach flop [lindex [dict get $chains $k] 0] {
      dict set expected [$flop getName] 1
    }
  }
  set port [$block findBTerm $domain]
  set cursor [[lindex [$port getBPins] 0] getBBox]
  set cursor [list [$cursor xMin] [$cursor yMin]]
  set order {}
  foreach flop [tree_order [$port getNet] cursor] {
    if {[dict exists $expected [$flop getName]]} {
      lappend order $flop
      dict unset expected [$flop getName]
    }
  }
  if {[dict size $expected]} {
    utl::error FLW 963 "scan: [dict size $expected] flops of $domain chains are not under its tree, such as [lindex [dict keys $expected] 0]"
  }

  set count [llength $order]
  set chain_count [llength $numbers]
  set index 0
  foreach k $numbers {
    set flops [lrange $order [expr {$index * $count / $chain_count}] [expr {($index + 1) * $count / $chain_count - 1}]]

    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach a second flop.
    if {[regexp {_sync\W+stage1} [[lindex $flops end] getName]]} {
      set flops [concat [lrange $flops 0 end-2] [list [lindex $flops end] [lindex $flops end-1]]]
    }

    set previous [$block findNet "scan_chain${k}_in"]
    set wire 0
    set last ""
    set position 0
    foreach flop $flops {
      set si [$flop findITerm SI]
      set old [$si getNet]
      if {$old ne $previous} {
        $si disconnect
        lappend dead_nets [$old getName]
        $si connect $previous
      }
      set previous [[$flop findITerm QN] getNet]
      lassign [$flop getLocation] x y
      if {$last ne ""} {
        set wire [expr {$wire + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
      puts $listing "$k\t$position\t[$flop getName]"
      incr position
    }
    set out_pin [[$block findInst "scan_out${k}_buffer"] findITerm A]
    set old [$out_pin getNet]
    if {$old ne $previous} {
      $out_pin disconnect
      lappend dead_nets [$old getName]
      $out_pin connect $previous
    }
    puts $report [format "%-6d %-12s %-12s %6d %10.1f  %s / %s" $k "scan_in\[$k\]" "scan_out\[$k\]" \
      [llength $flops] [expr {double($wire) / $dbu}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr index
  }
}
puts $report "\nEvery stage inverts (SDFH has only QN): a bit shifted in appears at scan_out"
puts $report "after N clocks, inverted when the chain length N is odd."
close $report
close $listing

foreach name [lsort -unique $dead_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dead_buffers $net
  }
}
utl::info FLW 964 "scan: chains [dict keys $chains] stitched again in clock-tree order"
