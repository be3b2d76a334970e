# ECO on the routed database: a local clock buffer ahead of each listed
# clock sink whose leaf wire is too long for the clock slew limit.
#
# Reads 5_3_fillcell.odb and writes 5_route.odb, so that running it again
# starts from the same routed database. ECO_LIST names the level's own Tcl
# file, which sets eco_clock_sinks (instance/pin names) and eco_clock_buffer,
# optionally eco_reroute_pins or eco_reroute_all, and gives the reason for
# each. Every other cell stays where it is, and only the changed nets, the
# nets of cells beside a new buffer and those of eco_reroute_pins lose their
# wires and are routed again. The stage fails on any routing violation left.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $::env(ECO_LIST)
set buffer_cell $eco_clock_buffer

# Routing layers as in the flow
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

remove_fillers
global_route -start_incremental

# Hold every existing cell in place; only the new buffers are legalized.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

set changed {}
set index 0
foreach name $eco_clock_sinks {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 920 "ECO: no pin $name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    utl::error FLW 921 "ECO: $name is not on a clock net"
  }
  lassign [$iterm getAvgXY] ok x y
  set buffer_name eco_clkbuf_$index
  set net_name eco_clknet_$index
  incr index
  insert_buffer -buffer_cell $buffer_cell -load_pins [list [get_pins $name]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $buffer_name -net_name $net_name
  set new_net [[$block findITerm $name] getNet]
  if {$new_net eq "NULL" || [$new_net getName] eq [$net getName]} {
    utl::error FLW 926 "ECO: no buffer ahead of $name"
  }
  $new_net setSigType CLOCK
  lappend changed $net $new_net
  utl::info FLW 922 "ECO: $buffer_cell $buffer_name ahead of $name on [$net getName]"
}
if {$changed eq {}} {
  utl::error FLW 923 "ECO: no clock sink listed"
}

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A new cell can take the only access points of a neighbour's pins, and the
# router then stops (DRT-1231) on nets that were not touched. The nets of
# every cell within 3 um of a new buffer are routed again with it.
set reach [expr {round(3.0 * $dbu)}]
foreach index_name [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] eco_clkbuf_*] {
  set buffer [$block findInst $index_name]
  set box [$buffer getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $changed $net] < 0} {
        lappend changed $net
      }
    }
  }
}
# Pins that the router found without an access point in an earlier run of
# this ECO (eco_reroute_pins): every net of their cells is routed again.
if {[info exists eco_reroute_pins]} {
  foreach name $eco_reroute_pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      utl::error FLW 928 "ECO: no pin $name"
    }
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $changed $net] < 0} {
        lappend changed $net
      }
    }
  }
}
# Or every signal and clock net, on the global route that the flow kept
# (eco_reroute_all).
if {[info exists eco_reroute_all] && $eco_reroute_all} {
  set listed [dict create]
  foreach net $changed {
    dict set listed $net 1
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $listed $net]} {
      lappend changed $net
    }
  }
}
utl::info FLW 927 "ECO: [llength $changed] nets routed again"

foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set arguments {}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set arguments $::env(DETAILED_ROUTE_ARGS)
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$arguments

if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
check_placement
if {![design_is_routed]} {
  utl::error FLW 924 "ECO: unrouted nets remain"
}
set report [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations > 0} {
  utl::error FLW 925 "ECO: $violations routing violations remain"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
