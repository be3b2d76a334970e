# The fences have held each unit to its area through global placement. The
# legalizer fills a fence from its corners whatever the placement was, which
# moved most of the distributor and cost 31% of the wire length, so the
# fences are removed here and every cell is legalized where it stands.

set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  odb::dbGroup_destroy [$block findGroup [$region getName]]
  odb::dbRegion_destroy $region
  incr released
}
utl::info FLW 941 "fences: $released fences released before legalization"

# Mouths of the upper channels kept free of cells
# The channels beside the sweep carry 561 pins of each upper lane and 140 of
# the sweep, and every one of those wires enters from the band. In the second
# whole run the placer put about 150 cells in each channel, most of them
# within 10 um of the band, and the router's last two violations stood at
# that mouth. Hard blockages over the lowest 15 um leave the mouths to the
# wires from legalization on. Cells higher up stay beside the pins they
# serve: a blockage over a whole channel moved a buffer from a lane pin 108
# um down to the band, past the legalizer's reach. The blockages are made
# here and not with the floorplan, because the global placer counts every
# blockage into the fixed area of each fence, which left the register port's
# fence no room and stopped the placement.
set mouth [expr {round(15.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set lanes {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    lomami_lane { lappend lanes [$inst getName] }
    lomami_sweep { set sweep [$inst getName] }
  }
}
set lanes [lsort -dictionary $lanes]
set end_caps {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend end_caps $inst
  }
}
foreach {west east} [list [lindex $lanes 2] $sweep $sweep [lindex $lanes 3]] {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  set bottom [expr {max([$west_box yMin], [$east_box yMin])}]
  set top [expr {$bottom + $mouth}]
  set left [$west_box xMax]
  set right [$east_box xMin]
  set middle [expr {($left + $right) / 2}]

  # The rows' end caps stay outside the blockage, since the legalizer's
  # check counts a fixed cell under a blockage as off its row.
  foreach cap $end_caps {
    set box [$cap getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    if {[$box xMin] < $middle} {
      set left [expr {max($left, [$box xMax])}]
    } else {
      set right [expr {min($right, [$box xMin])}]
    }
  }
  odb::dbBlockage_create $block $left $bottom $right $top
  utl::info FLW 946 "mouth of the channel between $west and $east blocked for cells"
}
