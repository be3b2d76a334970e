# The platform estimates clock wires at 51 ohm/um, where the tree's M5 has
# 19, so the tree is built and timed with M5's values.
set_wire_rc -clock -layer M5

# Clock gates, one per cluster of their registers
# The tree builder hangs a gate that clocks hundreds of registers high in the
# tree and balances the three buffer levels below it, so the gate's clock
# arrives up to 240 ps before that of the register launching its enable
# (requester 4 in the top's second whole run). Each gate whose registers
# number more than gate_limit, or span more than span_limit in x or in y, is
# split by recursive bisection of their positions into clones that share its
# enable and test enable, until each cluster is within both limits. A clone
# stands at the centre of its registers and the legalizer after the tree
# moves it onto a row.
# The span limit: in make-signoff-6 one clone's 37 registers spanned 78 um,
# and one of them (u_distributor/gen_lane_feed[3].u_feed.side[16]) stood
# 100 um from the other eleven of its leaf net, whose 12 sinks the tree
# builder left in one cluster; its clock pin reached 81.9 ps of slew at TT
# (limit 60), with four more pins over the limit (tile-signoff-9). Ten
# clones spanned more than 50 um there, and eighteen more than 30 um.
set gate_limit 48
set block [ord::get_db_block]
set span_limit [expr {40 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

proc split_sinks {sinks limit span_limit} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit &&
      ([llength $sinks] < 2 || ($width <= $span_limit && $height <= $span_limit))} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index [lsort -dictionary -index 0 $sinks]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $limit $span_limit] \
    [split_sinks [lrange $sorted $half end] $limit $span_limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set report [open $::env(REPORTS_DIR)/clock_gate_clones.rpt w]
puts $report [format "%-64s %6s %6s" gate sinks clones]
set clone_count 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $gate} {
      lassign [$inst getLocation] x y
      lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] $x $y $iterm]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set clusters [split_sinks $sinks $gate_limit $span_limit]
  if {[llength $clusters] == 1} {
    continue
  }
  set master [$gate getMaster]
  set inputs {}
  foreach pin {CLK ENA SE} {
    lappend inputs $pin [[$gate findITerm $pin] getNet]
  }

  # The original gate keeps the first cluster.
  set number 0
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    if {$number == 0} {
      $gate setLocation $x $y
      incr number
      continue
    }
    set clone [odb::dbInst_create $block $master "[$gate getName]_clone$number"]
    foreach {pin net} $inputs {
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block "[$gated getName]_clone$number"]
    [$clone findITerm GCLK] connect $net
    foreach sink $cluster {
      set iterm [lindex $sink 3]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr number
    incr clone_count
  }
  puts $report [format "%-64s %6d %6d" [$gate getName] [llength $sinks] [llength $clusters]]
}
close $report
utl::info FLW 940 "clock gates: $clone_count clones of gates over $gate_limit registers or [expr {$span_limit / [[ord::get_db_tech] getDbUnitsPerMicron]}] um"
global_connect

# The enables now reach every clone of their gate. The flow sets the cells
# it must not use only after this hook, and the delay cells that repair
# would otherwise take slow the enables down.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
