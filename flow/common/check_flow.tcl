# Flow checks on a placed database: constraints, macros and supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)

set failures {}
set lines {}
proc verdict {item problems} {
  global failures lines
  if {[llength $problems]} {
    lappend failures $item
    lappend lines "FAIL $item"
    foreach problem [lrange $problems 0 19] {
      lappend lines "     $problem"
    }
    if {[llength $problems] > 20} {
      lappend lines "     ... [expr {[llength $problems] - 20}] more"
    }
  } else {
    lappend lines "PASS $item"
  }
}

# Constraints that match nothing
utl::teeStringBegin
read_sdc $::env(LOMAMI_SDC)
set sdc_log [utl::teeStringEnd]
set problems {}
foreach line [split $sdc_log \n] {
  if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
    lappend problems [string trim $line]
  }
}
verdict "sdc: every constraint matches" $problems

# Unconstrained endpoints and ports
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set problems {}
foreach line [split $setup_log \n] {
  if {[string trim $line] ne ""} {
    lappend problems [string trim $line]
  }
}
verdict "constraints: no unconstrained endpoint, port or register" $problems

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend problems "$name is turned [$inst getOrient], which puts its pins on a horizontal edge"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
if {![llength $macros]} {
  lappend problems "no macro found"
}
verdict "macros: fixed, inside the core, upright and apart" $problems

# Supply pins
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
# Before legalization cells sit off the rails, so only the grid's own
# connectivity is checked then.
set grid_mode [expr {$::env(CHECK_STAGE) eq "global" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  utl::teeStringBegin
  set status [catch {check_power_grid -net $net {*}$grid_mode} message]
  set grid_log [utl::teeStringEnd]
  if {$status} {
    lappend problems "$net: $message"
  }
  foreach line [split $grid_log \n] {
    if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
      lappend problems [string trim $line]
    }
  }
}
verdict "supplies: every supply pin on its net and the grid in one piece" $problems

set out [open $::env(WORK_HOME)/flow_checks.txt w]
puts $out [join $lines \n]
if {[llength $failures]} {
  puts $out "flow checks failed: [llength $failures]"
} else {
  puts $out "flow checks passed"
}
close $out
puts [join $lines \n]
