# ECO on the routed top: slew and hold repair on extracted parasitics
#
# The flow repairs the top on global-route parasitics, and extraction after
# detailed routing found long nets to the partitions over the slew limit and
# hold misses of a few ps at FF. Only new and resized cells move, and only
# their nets, and the nets of cells beside them, lose their wires and are
# routed again.
#
# The stage runs in two rounds, each on parasitics extracted from its input
# by flow/tile/eco_extract.tcl. Nets that the first round's repairs create
# have no parasitics in that round (EST-0027), and one such net was left at
# 437 ps of slew in tile-eco-10b. The second round sees them extracted and
# routes again whatever violations the first left. Round 1 reads
# 5_3_fillcell.odb and writes 5_4_eco1.odb; round 2 reads that and writes
# 5_route.odb, so that running the stage again starts from the same database.
set round $::env(ECO_ROUND)
set input [expr {$round == 1 ? "5_3_fillcell.odb" : "5_4_eco1.odb"}]
set output [expr {$round == 1 ? "5_4_eco1.odb" : "5_route.odb"}]
set previous_drc [expr {$round == 1 ? "5_route_drc.rpt" : "5_4_eco1_drc.rpt"}]

source $::env(SCRIPTS_DIR)/load.tcl
load_design $input 5_1_grt.sdc

# On extracted parasitics the south inputs are repaired to sign-off's own
# minimum and HOLD_SLACK_MARGIN, without the flow's extra margin there.
set ::clock_tree_built 1
set ::south_hold_margin 0
source $::env(TILE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Extracted parasitics, from flow/tile/eco_extract.tcl
# One set of extraction rules serves both corners, and each corner reads it,
# since a SPEF read once fills the first corner only.
set spef $::env(RESULTS_DIR)/5_4_eco${round}_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -min
report_worst_slack -max

# Routing layers as in the flow
source $::env(FASTROUTE_TCL)
source $::env(TILE_FLOW)/pre_global_route.tcl

remove_fillers
global_route -start_incremental

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repairs
# Setup is repaired too: after the route of tile-route-10 two clock gates of
# requester 4 missed their enable check by up to 12.1 ps at SS, behind three
# BUFx2 with fanouts of 18 to 23.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 5 -verbose
# The ECO repairs hold to a margin of its own: the flow's margin allows for
# the change from global-route estimates to extracted parasitics, which this
# stage already reads.
repair_timing -hold -hold_margin 3 -verbose

# New and resized cells
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
utl::info FLW 951 "ECO: [dict size $changed] new or resized cells"

# Legalize the changed cells alone
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
# A changed cell can take the only access points of a neighbour's pins, and
# the router then stops (DRT-1231) on nets that were not touched, so the nets
# of the cells within 1 um of a changed cell in its own row go too. A reach of
# 3 um in both directions took 27,735 nets for 457 changed cells. Cells are
# binned by 10 um to find their neighbours.
set bin [expr {10 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $inst
}
# Cells whose pins the router found without an access point (DRT-1231) in
# an earlier try of this round, written by the make target that retries the
# round: their nets and their neighbours' nets are routed again as well.
set around $changed
if {[info exists ::env(ECO_ACCESS_FILE)] && [file exists $::env(ECO_ACCESS_FILE)]} {
  set stream [open $::env(ECO_ACCESS_FILE)]
  set access_names [split [string trim [read $stream]] "\n"]
  close $stream
  foreach name $access_names {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 957 "ECO: cell $name of an earlier DRT-1231 is not in the design"
    }
    dict set around [$inst getName] $inst
  }
  utl::info FLW 958 "ECO: [llength $access_names] cells of earlier DRT-1231 errors and their neighbours routed again"
}
set reroute [dict create]
set reach [expr {round(1.0 * $dbu)}]
set inside [expr {round(0.05 * $dbu)}]
dict for {name inst} $around {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] + $inside}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] - $inside}]
  for {set column [expr {$x0 / $bin - 1}]} {$column <= $x1 / $bin} {incr column} {
    for {set row [expr {$y0 / $bin - 1}]} {$row <= $y1 / $bin} {incr row} {
      if {![dict exists $bins "$column $row"]} continue
      foreach other [dict get $bins "$column $row"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set reroute [$net getName] $net
          }
        }
      }
    }
  }
}
# Nets in the violations that the flow's detailed route left, if any, and
# the nets of the partition pins within 5 um of each, so that the router gets
# room where it stopped.
set route_report $::env(REPORTS_DIR)/$previous_drc
if {[file exists $route_report]} {
  set stream [open $route_report]
  set text [read $stream]
  close $stream
  set left 0
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set reroute [$net getName] $net
      incr left
    }
  }
  set spots {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend spots [expr {($x0 + $x1) / 2 * $dbu}] [expr {($y0 + $y1) / 2 * $dbu}]
  }
  set near 0
  set radius [expr {5.0 * $dbu}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || $spots eq {}} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} continue
      foreach {spot_x spot_y} $spots {
        if {abs($x - $spot_x) <= $radius && abs($y - $spot_y) <= $radius} {
          dict set reroute [$net getName] $net
          incr near
          break
        }
      }
    }
  }
  utl::info FLW 955 "ECO: $left net names in the detailed route's violations, $near partition pins beside them"
}
utl::info FLW 952 "ECO: [dict size $reroute] nets routed again"
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# With nothing to route again (no repair and no violation left by the
# route before), the router is not started and the round writes its input
# back with its fillers; its report then lists no violation.
if {[dict size $reroute] == 0} {
  utl::info FLW 950 "ECO round $round: no cell changed and no violation to route again, detailed route skipped"
  set report [open $::env(REPORTS_DIR)/5_4_eco${round}_drc.rpt w]
  close $report
} else {
# Router settings of the flow's own detailed route
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco${round}_drc.rpt -verbose 1 {*}$arguments
}

filler_placement $::env(FILL_CELLS)
check_placement
if {![design_is_routed]} {
  utl::error FLW 953 "ECO: unrouted nets remain"
}
# The database is written before the violation count, so that a failed
# stage can still be looked at; the stage fails all the same.
orfs_write_db $::env(RESULTS_DIR)/$output
set report [open $::env(REPORTS_DIR)/5_4_eco${round}_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
utl::info FLW 956 "ECO round $round: $violations routing violations"
if {$violations > 0 && $round == 2} {
  utl::error FLW 954 "ECO: $violations routing violations remain"
}
