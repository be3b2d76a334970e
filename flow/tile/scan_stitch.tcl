# Scan chains of the top's own flops, stitched by location after global placement
# The partitions' chains are wired in the RTL, and the chains it leaves open
# are the top's own: the last of them takes the mgmt_clk flops of the
# register port, the others the core_clk flops, in bands of equal count from
# south to north. Each band is walked in strips of 5.4 um, turning at every
# strip end. SDFH has only QN, so every stage inverts the shifted data.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# open chains
set open_chains {}
for {set k 0} {[set port [$block findBTerm "scan_in\[$k\]"]] ne "NULL"} {incr k} {
  set net [$port getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    lappend open_chains $k
  }
}
if {[llength $open_chains] < 2} {
  utl::error FLW 932 "scan: the RTL leaves [llength $open_chains] chains open, the top needs two or more"
}
set core_chains [lrange $open_chains 0 end-1]
set mgmt_chains [lrange $open_chains end end]

# A net by name, made if it does not exist yet
proc scan_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Remove the ties and buffers that drove a net nothing reads any more
proc remove_dead_driver {net} {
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
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} {
      return
    }
    set upstream NULL
    if {[string match BUF* $master]} {
      set upstream [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# A buffer at a scan port, placed at the core edge next to the pin
proc scan_port_buffer {block master name input output bterm} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Flops in serpentine order, split into one band per chain
proc chain_order {flops chains} {
  set strip [expr {round(5.4 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  set order {}
  for {set k 0} {$k < $chains} {incr k} {
    set band [lrange $flops [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
    set bottom [lindex $band 0 2]
    set keyed {}
    foreach flop $band {
      lassign $flop inst x y
      set row [expr {($y - $bottom) / $strip}]
      lappend keyed [list $inst [expr {$row % 2 ? -$x : $x}] $row $x $y]
    }
    set keyed [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]

    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach a second flop.
    if {[regexp {_sync\W+stage1} [[lindex $keyed end 0] getName]]} {
      set keyed [concat [lrange $keyed 0 end-2] [list [lindex $keyed end] [lindex $keyed end-1]]]
    }
    lappend order $keyed
  }
  return $order
}

# scan flops by domain
set core_flops {}
set mgmt_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[string match u_mgmt/* [$inst getName]]} {
    lappend mgmt_flops [list $inst $x $y]
  } else {
    lappend core_flops [list $inst $x $y]
  }
}
if {![llength $core_flops] || ![llength $mgmt_flops]} {
  utl::error FLW 930 "scan: [llength $core_flops] core and [llength $mgmt_flops] mgmt scan flops"
}
regexp {_75t_(\w+)$} [[[lindex $core_flops 0 0] getMaster] getName] -> flavour
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report [format "%-6s %-12s %-12s %6s %10s  %s" chain input output flops wire_um "first / last flop"]
puts $listing "chain\tposition\tinstance"
foreach {flops chains} [list $core_flops $core_chains $mgmt_flops $mgmt_chains] {
  foreach k $chains chain [chain_order $flops [llength $chains]] {
    set in_port [$block findBTerm "scan_in\[$k\]"]
    set out_port [$block findBTerm "scan_out\[$k\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [scan_net $block "scan_in\[$k\]"]
      $in_port connect $in_net
    }
    set previous [scan_net $block "scan_chain${k}_in"]
    scan_port_buffer $block $buffer_master "scan_in${k}_buffer" $in_net $previous $in_port

    set wire 0
    set last_x ""
    set position 0
    foreach entry $chain {
      lassign $entry inst key row x y
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [scan_net $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
      if {$last_x ne ""} {
        set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last_x $x
      set last_y $y
      puts $listing "$k\t$position\t[$inst getName]"
      incr position
    }

    # The RTL ties these outputs low until the chain is stitched.
    set old [$out_port getNet]
    $out_port disconnect
    remove_dead_driver $old
    set output [scan_net $block "scan_chain${k}_out"]
    $out_port connect $output
    scan_port_buffer $block $buffer_master "scan_out${k}_buffer" $previous $output $out_port
    puts $report [format "%-6d %-12s %-12s %6d %10.1f  %s / %s" $k [$in_port getName] [$out_port getName] \
      [llength $chain] [expr {double($wire) / $dbu}] [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
  }
}
puts $report "\nEvery stage inverts (SDFH has only QN): a bit shifted in appears at scan_out"
puts $report "after N clocks, inverted when the chain length N is odd."
close $report
close $listing
utl::info FLW 931 "scan: [llength $core_flops] core flops on chains $core_chains, [llength $mgmt_flops] mgmt flops on chain $mgmt_chains"

# The port buffers come without supply connections.
global_connect
