# After the tree: SRAM clock pins on the nearest register leaf
# Only a net that clocks flops directly will do. A net of the upper tree
# drew a long wire to the SRAM and slowed its whole branch by 130 ps.
set leaves {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match clknet_*_core_clk* [$net getName]]} {
    lappend leaves $net
  }
}
foreach sram_pin $::sram_clock_pins {
  lassign [$sram_pin getAvgXY] found pin_x pin_y
  set best_net NULL
  set best_distance inf
  foreach net $leaves {
    foreach sink [$net getITerms] {
      if {![regexp {^(DFF|SDF)} [[[$sink getInst] getMaster] getName]]} {
        continue
      }
      lassign [$sink getAvgXY] found sink_x sink_y
      set distance [expr {abs($sink_x - $pin_x) + abs($sink_y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_net $net
      }
    }
  }
  $sram_pin connect $best_net
  puts "SRAM clock pin [[$sram_pin getInst] getName] on [$best_net getName]"
}

# Port budgets move to the mean arrival, so the SDC is read again before repair
set ::clock_tree_built 1
read_sdc $::env(LOMAMI_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
