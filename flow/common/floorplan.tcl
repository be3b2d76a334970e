# Floorplan procedures of the partitions: SRAM lookup and pin tables

# Ports whose names match the patterns, in pattern order and bit order
proc ports_matching {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $found $name] < 0} {
        set bit 0
        regexp {\[([0-9]+)\]$} $name -> bit
        lappend group [list [regsub {\[[0-9]+\]$} $name ""] $bit $name]
      }
    }
    if {![llength $group]} {
      utl::error FLW 901 "pin table: no port matches $pattern"
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $group]] {
      lappend found [lindex $entry 2]
    }
  }
  return $found
}

# First track of a layer at or beyond a coordinate, in the given direction
proc track_from {layer coordinate step} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set target [expr {round($coordinate * $dbu)}]
  set best ""
  foreach position $positions {
    if {($step > 0 && $position >= $target) || ($step < 0 && $position <= $target)} {
      if {$best eq "" || abs($position - $target) < abs($best - $target)} {
        set best $position
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 902 "pin table: no $layer track beyond $coordinate um"
  }
  return [expr {double($best) / $dbu}]
}

# Spans along an edge that the supply straps of a layer take, with a pitch of
# clearance on either side; only straps that reach the edge count
proc strap_spans {edge layer} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [$tech_layer getPitch]
  set core [$block getCoreArea]
  set reach [expr {5 * $pitch}]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        switch $edge {
          north { set near [expr {[$box yMax] >= [$core yMax] - $reach}] }
          south { set near [expr {[$box yMin] <= [$core yMin] + $reach}] }
          east  { set near [expr {[$box xMax] >= [$core xMax] - $reach}] }
          west  { set near [expr {[$box xMin] <= [$core xMin] + $reach}] }
        }
        if {!$near} {
          continue
        }
        if {$edge in {north south}} {
          lappend spans [list [expr {[$box xMin] - $pitch}] [expr {[$box xMax] + $pitch}]]
        } else {
          lappend spans [list [expr {[$box yMin] - $pitch}] [expr {[$box yMax] + $pitch}]]
        }
      }
    }
  }
  return $spans
}

# Place ports along one edge from a start coordinate, every other free track
# of each layer in turn, and return the coordinate after the last pin. The
# alternate tracks stay free so that at most half of the tracks reaching the
# edge carry pins, and tracks in line with a supply strap are skipped.
proc place_edge_pins {edge layers start step patterns {end ""}} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set names [ports_matching $patterns]
  set next {}
  set blocked {}
  foreach layer $layers {
    dict set next $layer [track_from $layer $start $step]
    dict set blocked $layer [strap_spans $edge $layer]
  }
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    incr index
    set tech_layer [$tech findLayer $layer]
    set pitch [expr {double([$tech_layer getPitch]) / $dbu}]
    set width [expr {double([$tech_layer getWidth]) / $dbu}]
    set length [expr {max(0.096, 4 * $width)}]
    set position [dict get $next $layer]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span [dict get $blocked $layer] {
        set here [expr {round($position * $dbu)}]
        if {$here >= [lindex $span 0] && $here <= [lindex $span 1]} {
          set position [expr {$position + $step * $pitch}]
          set moved 1
        }
      }
    }
    if {$end ne "" && ($step > 0 ? $position > $end : $position < $end)} {
      utl::error FLW 903 "pin table: $name passes $end um on the $edge edge"
    }
    dict set next $layer [expr {$position + 2 * $step * $pitch}]
    set inset [expr {$length / 2}]
    switch $edge {
      north { set location [list $position [expr {[$die yMax] / double($dbu) - $inset}]]; set size [list $width $length] }
      south { set location [list $position [expr {[$die yMin] / double($dbu) + $inset}]]; set size [list $width $length] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $inset}] $position]; set size [list $length $width] }
      west  { set location [list [expr {[$die xMin] / double($dbu) + $inset}] $position]; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
  set last $start
  dict for {layer coordinate} $next {
    set last [expr {$step > 0 ? max($last, $coordinate) : min($last, $coordinate)}]
  }
  return $last
}

# The one SRAM instance whose name matches the pattern
proc find_sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 904 "floorplan: [llength $found] SRAMs match $pattern"
  }
  return [lindex $found 0]
}

# Core edges in microns: xMin yMin xMax yMax
proc core_edges {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

# An SRAM's outline in microns: xMin yMin xMax yMax
proc sram_box {pattern} {
  set box [[find_sram $pattern] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Pin table as placed: each edge and layer with its port groups, their span
# along the edge and the share of the edge's tracks that carry pins
proc report_pin_table {file} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set table {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
          south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        set along [expr {$edge in {north south} ? $x : $y}]
        set group [regsub {_.*$} [$bterm getName] "_"]
        dict lappend table "$edge $layer" [list $group $along]
      }
    }
  }
  set out [open $file w]
  puts $out [format "%-6s %-5s %5s %7s  %s" edge layer pins tracks "groups (from, to in um)"]
  foreach key [lsort [dict keys $table]] {
    lassign $key edge layer
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    set length [expr {$edge in {north south} ? [$die dx] : [$die dy]}]
    set pins [dict get $table $key]
    set groups {}
    foreach pin $pins {
      lassign $pin group along
      if {![dict exists $groups $group]} {
        dict set groups $group [list $along $along]
      }
      lassign [dict get $groups $group] low high
      dict set groups $group [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
    }
    set spans {}
    dict for {group span} $groups {
      lappend spans [format "%s %.1f-%.1f" $group [expr {[lindex $span 0] / double($dbu)}] [expr {[lindex $span 1] / double($dbu)}]]
    }
    puts $out [format "%-6s %-5s %5d %6.1f%%  %s" $edge $layer [llength $pins] \
      [expr {100.0 * [llength $pins] * $pitch / $length}] [join $spans ", "]]
  }
  close $out
}
