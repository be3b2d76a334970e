# Tile floorplan: partitions at their places, and fences for the top's units

source $::env(TILE_PLAN)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Instances of a master, in name order
proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# partitions
# Lanes 0 to 3 go bottom left, bottom right, top left and top right. The
# mirrored copies bring every lane's crossbar corner next to the centre.
set lanes [instances_of lomami_lane]
if {[llength $lanes] != 4} {
  utl::error FLW 910 "expected four lomami_lane instances, found [llength $lanes]"
}
foreach name $lanes place [dict get $plan lanes] {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

set sweeps [instances_of lomami_sweep]
if {[llength $sweeps] != 1} {
  utl::error FLW 911 "expected one lomami_sweep instance, found [llength $sweeps]"
}
lassign [dict get $plan sweep] x y orientation
place_macro -macro_name [lindex $sweeps 0] -location [list $x $y] -orientation $orientation

# Rows of partitions kept clear of the band and the strip
# place_macro moves a copy onto the track of its pins, by up to a pitch, and
# moved the lower lanes 0.06 um up into the band in the second whole run. A
# copy moved past its planned row edge is put one M6 track back, where its
# pins stay on track.
set m6_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
set m6_pitch [lindex [$m6_grid getGridPatternY 0] 2]
lassign [dict get $plan band] - band_bottom - band_top
foreach name [concat $lanes $sweeps] place [concat [dict get $plan lanes] [list [dict get $plan sweep]]] {
  lassign $place x y orientation
  set inst [$block findInst $name]
  set bbox [$inst getBBox]
  lassign [$inst getLocation] placed_x placed_y
  $inst setPlacementStatus PLACED
  if {$y < $band_bottom && [$bbox yMax] > round($band_bottom * $dbu)} {
    $inst setLocation $placed_x [expr {$placed_y - $m6_pitch}]
  } elseif {$y >= $band_top && [$bbox yMin] < round($band_top * $dbu)} {
    $inst setLocation $placed_x [expr {$placed_y + $m6_pitch}]
  }
  set bbox [$inst getBBox]
  if {($y < $band_bottom && [$bbox yMax] > round($band_bottom * $dbu)) ||
      ($y >= $band_top && [$bbox yMin] < round($band_top * $dbu))} {
    utl::error FLW 914 "$name reaches into the band after its move onto the tracks"
  }
}

foreach name [concat $lanes $sweeps] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set bbox [$inst getBBox]
  puts [format "%-8s %-5s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] \
    [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}] \
    [expr {[$bbox xMax] / double($dbu)}] [expr {[$bbox yMax] / double($dbu)}]]
}

# Channels as placed: the plan's channels are narrower than the limit by an
# allowance for place_macro's move onto tracks, and the run stops here if a
# move took more than that.
proc placed_box {name} {
  set bbox [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox xMax] / double($dbu)}]]
}
lassign [placed_box [lindex $lanes 0]] - lane0_east
lassign [placed_box [lindex $lanes 1]] lane1_west -
lassign [placed_box [lindex $lanes 2]] - lane2_east
lassign [placed_box [lindex $lanes 3]] lane3_west -
lassign [placed_box [lindex $sweeps 0]] sweep_west sweep_east
lassign [dict get $plan fence distributor] middle_west - middle_east -
foreach {label gap} [list \
    "lane 0 to the middle column" [expr {$middle_west - $lane0_east}] \
    "the middle column to lane 1" [expr {$lane1_west - $middle_east}] \
    "lane 2 to the sweep" [expr {$sweep_west - $lane2_east}] \
    "the sweep to lane 3" [expr {$lane3_west - $sweep_east}]] {
  puts [format "channel %-28s %7.3f um" $label $gap]
  if {$gap > [dict get $plan channel_max] + 0.0005} {
    utl::error FLW 913 "channel from $label is [format %.3f $gap] um, over [dict get $plan channel_max] um"
  }
}

# Partition outlines as placed
# place_macro puts each copy's pins on the top's tracks, which can move it by
# up to a track pitch from the plan, so the fences below give way to the
# partitions as placed.
set partition_boxes {}
foreach name [concat $lanes $sweeps] {
  set bbox [[$block findInst $name] getBBox]
  lappend partition_boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}

proc clear_of_partitions {fence_box boxes} {
  lassign $fence_box x1 y1 x2 y2
  foreach box $boxes {
    lassign $box px1 py1 px2 py2
    set overlap_x [expr {min($x2, $px2) - max($x1, $px1)}]
    set overlap_y [expr {min($y2, $py2) - max($y1, $py1)}]
    if {$overlap_x <= 0 || $overlap_y <= 0} {
      continue
    }
    if {$overlap_y < $overlap_x} {
      if {$py1 < $y1} { set y1 $py2 } else { set y2 $py1 }
    } else {
      if {$px1 < $x1} { set x1 $px2 } else { set x2 $px1 }
    }
  }
  return [list $x1 $y1 $x2 $y2]
}

# fences
set fence_units {
  crossbar {u_crossbar u_vector}
  register_port {u_mgmt u_registers}
  distributor {u_distributor}
  south {u_south}
}
foreach {fence units} $fence_units {
  lassign [dict get $plan fence $fence] x1 y1 x2 y2
  set region [odb::dbRegion_create $block $fence]
  $region setRegionType EXCLUSIVE
  lassign [clear_of_partitions [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]] $partition_boxes] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $fence]
  set members 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach unit $units {
      if {[string match "$unit/*" $name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 912 "fence $fence holds no instance of $units"
  }
  puts "fence $fence: $members instances in {[expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]}"
}
