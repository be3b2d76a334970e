# Scan chains: the placed scan flops stitched by location, one chain per scan_in bit

proc scan_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Remove the tie or buffer left driving a net that nothing reads any more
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

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Scan flops and ports
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {!$chains || ![llength $flops]} {
  utl::error FLW 920 "scan: $chains scan inputs and [llength $flops] scan flops"
}
regexp {_75t_(\w+)$} [[[lindex $flops 0 0] getMaster] getName] -> flavour
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
if {$buffer_master eq "NULL"} {
  utl::error FLW 922 "scan: no BUFx2 of flavour $flavour"
}

# Order
# The flops are split into bands of equal count from south to north. Within
# a band they are taken one clock net at a time, nets in the order of their
# centroids, because a hop between two branches of the tree (a gated and a
# free one, say) carries their skew into a hold check. Each net's flops are
# walked row strip by row strip, turning at every strip end.
set strip [expr {round(5.4 * $dbu)}]
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
set order {}
for {set k 0} {$k < $chains} {incr k} {
  set band [lrange $flops [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
  set bottom [lindex $band 0 2]
  set groups {}
  foreach flop $band {
    dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
  }
  set centroids {}
  dict for {clock members} $groups {
    set sum 0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop 2] + [lindex $flop 1]}]
    }
    lappend centroids [list $clock [expr {$sum / [llength $members]}]]
  }
  set chain {}
  foreach entry [lsort -integer -index 1 $centroids] {
    set keyed {}
    foreach flop [dict get $groups [lindex $entry 0]] {
      lassign $flop inst x y
      set row [expr {($y - $bottom) / $strip}]
      lappend keyed [list $inst [expr {$row % 2 ? -$x : $x}] $row $x $y]
    }
    lappend chain {*}[lsort -integer -index 2 [lsort -integer -index 1 $keyed]]
  }
  lappend order $chain
}

# Stitch
# SDFH has only QN, so every stage inverts the shifted data.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report [format "%-6s %-12s %-12s %6s %10s  %s" chain input output flops wire_um "first / last flop"]
puts $listing "chain\tposition\tinstance"
for {set k 0} {$k < $chains} {incr k} {
  set chain [lindex $order $k]
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set out_port [$block findBTerm "scan_out\[$k\]"]
  set previous [scan_net $block "scan_chain${k}_in"]
  scan_port_buffer $block $buffer_master "scan_in${k}_buffer" [$in_port getNet] $previous $in_port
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
  set old [$out_port getNet]
  $out_port disconnect
  remove_dead_driver $old
  set output [scan_net $block "scan_chain${k}_out"]
  $out_port connect $output
  scan_port_buffer $block $buffer_master "scan_out${k}_buffer" $previous $output $out_port
  puts $report [format "%-6d %-12s %-12s %6d %10.1f  %s / %s" $k [$in_port getName] [$out_port getName] \
    [llength $chain] [expr {double($wire) / $dbu}] [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}
puts $report "\nEvery stage inverts (SDFH has only QN): a bit shifted in appears at scan_out"
puts $report "after N clocks, inverted when the chain length N is odd."
close $report
close $listing
utl::info FLW 921 "scan: $count flops stitched into $chains chains"

# Placement buffers and the scan port buffers come without supply connections.
global_connect
