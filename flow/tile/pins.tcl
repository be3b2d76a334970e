# Tile pins: the router's order along the south edge, the rest on the west edge

source $::env(TILE_PLAN)

# Place a pin on the track of its layer nearest to a coordinate along the edge
proc place_on_track {name layer edge coordinate} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$tech getDbUnitsPerMicron]
  set tech_layer [$tech findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$edge eq "south"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set track [expr {$origin + round(($coordinate * $dbu - $origin) / double($step)) * $step}]
  set position [expr {double($track) / $dbu}]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  set die [$block getDieArea]
  if {$edge eq "south"} {
    set location [list $position [expr {double([$die yMin]) / $dbu + 0.1}]]
    set size [list $width 0.2]
  } else {
    set location [list [expr {double([$die xMin]) / $dbu + 0.1}] $position]
    set size [list 0.2 $width]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# south edge, in the router's order, spread over the core's width
set order {}
set layers {}
set handle [open $::env(TILE_SOUTH_PINS)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line index name layer
  lappend order $name
  lappend layers $layer
}
close $handle

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set south_left [expr {[$core xMin] / double($dbu) + 0.5}]
set south_right [expr {[$core xMax] / double($dbu) - 0.5}]
set south_step [expr {($south_right - $south_left) / [llength $order]}]
set index 0
foreach name $order layer $layers {
  place_on_track $name $layer south [expr {$south_left + ($index + 0.5) * $south_step}]
  incr index
}

# west edge: core_clk at the middle, the rest in the band above it
lassign [dict get $plan band] band_left band_bottom band_right band_top
set middle [dict get $plan west_middle]
place_on_track core_clk M4 west $middle
place_on_track core_rst_n M6 west [expr {$middle - 0.4}]
place_on_track scan_en M4 west [expr {$middle - 0.8}]

set west {mgmt_clk mgmt_rst_n reg_req reg_write}
foreach {bus width} {reg_addr 12 reg_wdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend west "$bus\[$bit\]"
  }
}
lappend west reg_ack
for {set bit 0} {$bit < 32} {incr bit} {
  lappend west "reg_rdata\[$bit\]"
}
set chains [llength [get_ports scan_in*]]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set west_bottom [expr {$middle + 0.5}]
set west_step [expr {($band_top - 0.5 - $west_bottom) / [llength $west]}]
set index 0
foreach name $west {
  set layer [lindex {M6 M4} [expr {$index % 2}]]
  place_on_track $name $layer west [expr {$west_bottom + ($index + 0.5) * $west_step}]
  incr index
}
