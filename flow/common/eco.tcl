# ECO on the routed database: a local clock buffer ahead of each listed
# clock sink whose leaf wire is too long for the clock slew limit, and delay
# buffers ahead of listed pins that miss hold.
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
  # With eco_clock_from_parent, the new buffer is a leaf of its own: its
  # input moves from the leaf net to the net that feeds the leaf's driver, so
  # that the sink keeps about the latency of the leaf's other sinks.
  if {[info exists eco_clock_from_parent] && $eco_clock_from_parent} {
    set buffer {}
    foreach other [$new_net getITerms] {
      if {[$other isOutputSignal]} {
        set buffer [$other getInst]
      }
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && $buffer ne {} && [$other getInst] ne $buffer} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {} || $buffer eq {}} {
      utl::error FLW 929 "ECO: no leaf driver or buffer for $name"
    }
    set parent "NULL"
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        set parent [$other getNet]
      }
    }
    if {$parent eq "NULL" || [$parent getSigType] ne "CLOCK"} {
      utl::error FLW 930 "ECO: the leaf driver [$driver getName] has no clock input net"
    }
    foreach other [$buffer getITerms] {
      if {[$other isInputSignal]} {
        $other disconnect
        $other connect $parent
      }
    }
    lappend changed $parent
    lappend moved_sinks [[$block findITerm $name] getInst]
    utl::info FLW 931 "ECO: [$buffer getName] now fed from [$parent getName], ahead of [$driver getName]"
  }
  utl::info FLW 922 "ECO: $buffer_cell $buffer_name ahead of $name on [$net getName]"
}
# A sink fed from ahead of its leaf buffer launches that buffer's delay
# earlier. With eco_moved_scan_hold_cell, each scan input that such a
# register drives (its successor in the chain, which the flow's hold repair
# had left a few ps of margin) gets one cell of that kind ahead of it.
if {[info exists eco_moved_scan_hold_cell] && [info exists moved_sinks]} {
  foreach inst $moved_sinks {
    set scan_loads {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SI"} {
          lappend scan_loads "[[$load getInst] getName]/SI"
        }
      }
    }
    foreach name $scan_loads {
      lappend eco_hold_pins [list $name $eco_moved_scan_hold_cell 1]
      utl::info FLW 937 "ECO: scan input $name follows the moved sink [$inst getName]"
    }
  }
}
# Hold: eco_hold_pins lists {pin cell count}, and count cells of that kind go
# in series ahead of the pin, beside it.
if {[info exists eco_hold_pins]} {
  foreach entry $eco_hold_pins {
    lassign $entry name cell count
    for {set step 0} {$step < $count} {incr step} {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 932 "ECO: no connected pin $name"
      }
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] ok x y
      insert_buffer -buffer_cell $cell -load_pins [list [get_pins $name]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_holdbuf_$index -net_name eco_holdnet_$index
      incr index
      set new_net [[$block findITerm $name] getNet]
      if {$new_net eq "NULL" || [$new_net getName] eq [$net getName]} {
        utl::error FLW 933 "ECO: no buffer ahead of $name"
      }
      lappend changed $net $new_net
      utl::info FLW 934 "ECO: $cell ahead of $name on [$net getName]"
    }
  }
}
if {$changed eq {}} {
  utl::error FLW 923 "ECO: no clock sink or hold pin listed"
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
foreach index_name [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^eco_(clk|hold)buf_}] {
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
# Cells whose pins the router found without an access point (DRT-1231) in
# an earlier try of this run, written to ECO_ACCESS_FILE by the make target
# that retries the stage: the nets of each such cell and of the cells within
# 1 um of it in its row are routed again as well.
if {[info exists ::env(ECO_ACCESS_FILE)] && [file exists $::env(ECO_ACCESS_FILE)]} {
  set stream [open $::env(ECO_ACCESS_FILE)]
  set access_names [split [string trim [read $stream]] "\n"]
  close $stream
  set access_reach [expr {round(1.0 * $dbu)}]
  set access_inside [expr {round(0.05 * $dbu)}]
  foreach name $access_names {
    if {$name eq ""} continue
    set cell [$block findInst $name]
    if {$cell eq "NULL"} {
      set cell [$block findInst [string map {\\ {}} $name]]
    }
    if {$cell eq "NULL"} {
      utl::error FLW 935 "ECO: cell $name of an earlier DRT-1231 is not in the design"
    }
    set box [$cell getBBox]
    set x0 [expr {[$box xMin] - $access_reach}]
    set y0 [expr {[$box yMin] + $access_inside}]
    set x1 [expr {[$box xMax] + $access_reach}]
    set y1 [expr {[$box yMax] - $access_inside}]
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
  utl::info FLW 936 "ECO: [llength $access_names] cells of earlier DRT-1231 errors and their neighbours routed again"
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
