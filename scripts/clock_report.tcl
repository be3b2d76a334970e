# Clock tree report of one level at one corner

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {what path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$what $path is missing"
  }
  return $path
}

proc read_text {path} {
  if {[string match *.gz $path]} {
    set channel [open $path rb]
    set text [zlib gunzip [read $channel]]
  } else {
    set channel [open $path r]
    set text [read $channel]
  }
  close $channel
  return $text
}

# OpenDB escapes the brackets in names that OpenSTA prints plain.
proc db_name {object} {
  return [string map {\\[ [ \\] ]} [$object getName]]
}

proc ps {value} {
  return [format %.1f $value]
}

set root [file normalize [file join [file dirname [info script]] ..]]
set level [setting CLOCK_LEVEL]
set corner [setting CLOCK_CORNER]
set database [input_file database [file normalize [setting CLOCK_ODB]]]
set out [file normalize [setting CLOCK_OUT]]
set spef ""
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set spef [input_file SPEF [file normalize $::env(CLOCK_SPEF)]]
}
file mkdir $out

# Level settings
switch $level {
  lane {
    set sdc_files {flow/lane/func.sdc flow/lane/lane.sdc}
    set clocks {core_clk}
    set sram_count 2
    set partitions {}
  }
  sweep {
    set sdc_files {flow/sweep/func.sdc flow/sweep/sweep.sdc}
    set clocks {core_clk}
    set sram_count 1
    set partitions {}
  }
  tile {
    set sdc_files {flow/tile/func.sdc flow/tile/scan_off.sdc}
    set clocks {core_clk mgmt_clk}
    set sram_count 0
    set partitions {lomami_lane lomami_sweep}
  }
  default {
    fail "level $level is not lane, sweep or tile"
  }
}
switch $corner {
  slow { set corner_key WC; set corner_tag SS }
  fast { set corner_key BC; set corner_tag FF }
  typical { set corner_key TC; set corner_tag TT }
  default { fail "corner $corner is not slow, fast or typical" }
}

# Standard cells of one corner
# The file families are taken from the platform's own list, so that they
# follow the flow, with every threshold voltage that the flow uses.
set platform [file join [setting FLOW_HOME] platforms asap7]
set platform_config [read_text [input_file "platform configuration" $platform/config.mk]]
regsub -all {\\\n} $platform_config " " platform_config
if {![regexp -line "^export ${corner_key}_NLDM_LIB_FILES_T\\s*=(.*)\$" $platform_config -> templates]
    || [llength $templates] == 0} {
  fail "no ${corner_key}_NLDM_LIB_FILES_T in $platform/config.mk"
}
set libraries {}
foreach vt {L R SL} {
  foreach template $templates {
    set path [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $vt] $template]
    if {[string first {$(} $path] >= 0} {
      fail "library template $template has a variable that is not known here"
    }
    lappend libraries [input_file "$corner_tag Liberty" $path]
  }
}
lappend libraries [input_file "SRAM Liberty" $platform/lib/NLDM/fakeram_256x128.lib]

# Partition views of the same corner
set views {}
if {[llength $partitions]} {
  set view_folder [setting CLOCK_VIEWS]
  foreach partition $partitions {
    set view [input_file "$partition view" [file normalize $view_folder/${partition}_$corner.lib]]
    dict set views $partition $view
    lappend libraries $view
  }
}

# The ASAP7 cells carry timing groups on output pins, which the flow also
# silences.
suppress_msg 1212
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "read_liberty $library: $message"
  }
}
if {[catch {read_db $database} message]} {
  fail "read_db $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}
if {[$block getName] ne "lomami_$level"} {
  fail "$database holds [$block getName], not lomami_$level"
}

# OpenSTA crashes on a macro pin without a Liberty port, so a view that no
# longer matches its LEF is stopped here.
set macro_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  dict set macro_names [db_name $inst] [$master getName]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins -quiet "[db_name $inst]/[$mterm getName]"]
    if {![llength $pin] || [$pin liberty_port] eq "NULL"} {
      fail "[$master getName] pin [$mterm getName] of [db_name $inst] is not in its Liberty view"
    }
  }
}
foreach partition $partitions {
  if {$partition ni [dict values $macro_names]} {
    fail "no instance of $partition in $database"
  }
}

# Body of a Liberty group such as cell (NAME) or pin (NAME)
proc liberty_group {text kind name} {
  set pattern [format {(^|[^A-Za-z_])%s\s*\(\s*"?%s"?\s*\)\s*\x7b} $kind $name]
  if {![regexp -indices $pattern $text match]} {
    return ""
  }
  set start [lindex $match 1]
  set depth 1
  set index [expr {$start + 1}]
  set length [string length $text]
  while {$depth > 0 && $index < $length} {
    set next [string first "\}" $text $index]
    set open [string first "\{" $text $index]
    if {$next < 0} {
      return ""
    }
    if {$open >= 0 && $open < $next} {
      incr depth
      set index [expr {$open + 1}]
    } else {
      incr depth -1
      set index [expr {$next + 1}]
    }
  }
  return [string range $text [expr {$start + 1}] [expr {$index - 2}]]
}

# Insertion delay that a partition's view states on its clock pin, from
# min_clock_tree_path and max_clock_tree_path groups, in ps. The views that
# write_timing_model makes have none, because the tree is folded into their
# setup, hold and clock-to-output arcs.
proc view_tree_delay {path cell pin} {
  set text [read_text $path]
  regsub -all {/\*.*?\*/} $text "" text
  if {![regexp {time_unit\s*:\s*"?\s*(1|10|100)\s*(ps|ns)\s*"?} $text -> scale unit]} {
    fail "$path states no time unit that is read here"
  }
  set factor [expr {$scale * ($unit eq "ns" ? 1000.0 : 1.0)}]
  set cell_body [liberty_group $text cell $cell]
  if {$cell_body eq ""} {
    fail "$path has no cell $cell"
  }
  set pin_body [liberty_group $cell_body pin $pin]
  if {$pin_body eq ""} {
    fail "$path has no pin $pin in $cell"
  }
  set found [dict create found 0 source view]
  set rest $pin_body
  while {[regexp -indices {timing\s*\(\s*\)\s*\{} $rest match]} {
    set group [liberty_group [string range $rest [lindex $match 0] end] timing ""]
    set rest [string range $rest [expr {[lindex $match 1] + [string length $group] + 1}] end]
    if {![regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path} $group -> side]} {
      continue
    }
    set values {}
    foreach table {cell_rise cell_fall} {
      if {![regexp [format {%s\s*\([^)]*\)\s*\x7b\s*values\s*\(\s*"([^"]*)"} $table] $group -> numbers]} {
        fail "$path: $side clock tree path of $cell/$pin has no $table values"
      }
      set numbers [string map {, " "} $numbers]
      if {[llength $numbers] != 1 || ![string is double -strict [lindex $numbers 0]]} {
        fail "$path: $side clock tree path of $cell/$pin is a table ($numbers), which is not read here"
      }
      lappend values [expr {[lindex $numbers 0] * $factor}]
    }
    dict set found found 1
    dict set found $side [tcl::mathfunc::$side {*}$values]
  }
  if {[dict get $found found] && !([dict exists $found min] && [dict exists $found max])} {
    fail "$path gives only one side of the clock tree path of $cell/$pin"
  }
  return $found
}

# Mean insertion delay of a partition from its own clock report at this corner
proc own_insertion_delay {folder partition corner} {
  set path [input_file "clock report of $partition" $folder/$partition/summary_${partition}_$corner.tsv]
  foreach row [split [read_text $path] "\n"] {
    set fields [split $row "\t"]
    if {[lrange $fields 0 3] eq [list $partition $corner core_clk mean_ps]} {
      set value [lindex $fields 4]
      if {![string is double -strict $value]} {
        fail "$path: mean_ps is not a number ($value)"
      }
      return $value
    }
  }
  fail "$path has no core_clk mean_ps of $partition at $corner"
}

# Cell kinds, cached by master
proc cell_kind {master} {
  if {[info exists ::kind_of($master)]} {
    return $::kind_of($master)
  }
  set kind other
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {[string match ICG* $master]} {
    set kind gate
  } elseif {$cell ne "" && [get_property $cell is_buffer]} {
    set kind buffer
  } elseif {$cell ne "" && [get_property $cell is_inverter]} {
    set kind inverter
  }
  set ::kind_of($master) $kind
  return $kind
}

# Clock tree from one port
# The walk follows buffers, inverters and clock gates from the port and
# records for every other pin it reaches the buffer and inverter stages, the
# polarity, the last clock gate on the way and the net.
proc trace_tree {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port is not in the database or not connected"
  }
  set buffers 0
  set sinks {}
  set gates {}
  set nets {}
  set pending [list [list [$bterm getNet] 0 0 {} $port]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net stages inverted gate driver
    if {[dict exists $nets [db_name $net]]} {
      continue
    }
    dict set nets [db_name $net] $driver
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name "[db_name $inst]/[[$iterm getMTerm] getName]"
      set kind [cell_kind $master]
      if {$kind eq "other" || [dict exists $::macro_names [db_name $inst]]} {
        dict set sinks $name [list $stages $inverted $gate [db_name $net]]
        continue
      }
      set output NULL
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal]} {
          set output $candidate
        }
      }
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set next_stages $stages
      set next_gate $gate
      set next_inverted $inverted
      if {$kind eq "gate"} {
        set next_gate [db_name $inst]
        dict set gates [db_name $inst] [list $name "[db_name $inst]/[[$output getMTerm] getName]" $stages $inverted]
      } else {
        incr buffers
        incr next_stages
        if {$kind eq "inverter"} {
          set next_inverted [expr {!$inverted}]
        }
      }
      lappend pending [list [$output getNet] $next_stages $next_inverted $next_gate \
        "[db_name $inst]/[[$output getMTerm] getName]"]
    }
  }
  return [list $buffers $sinks $gates $nets]
}

# Parasitics
# Placement estimates use the platform's layer values with clock wires on M5,
# as the flow's clock tree step does, and are labelled as such throughout.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    fail "read_spef $spef: $message"
  }
  set parasitics "SPEF $spef"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates (no SPEF), clock wires as M5"
}

# Constraints of the functional mode
# The SDC measures port budgets from the tree's mean arrival only once it is
# told that the tree is built.
set ::clock_tree_built 1
cd $root
foreach sdc $sdc_files {
  if {[catch {read_sdc [input_file SDC $sdc]} message]} {
    fail "read_sdc $sdc: $message"
  }
}
set_propagated_clock [all_clocks]

# SPEF coverage of the clock nets
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set unannotated_drivers {}
  set listing 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set listing 1
    } elseif {[regexp {^Found} $line]} {
      set listing 0
    } elseif {$listing && [string trim $line] ne ""} {
      dict set unannotated_drivers [string trim $line] 1
    }
  }
  set parasitics "$parasitics ($unannotated unannotated drivers)"
}

# Where the clock path of an unclocked register ends, walking back through
# buffers, inverters and clock gates
proc clock_break {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  for {set step 0} {$step < 100} {incr step} {
    set here "[db_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "$here is not connected"
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      if {[llength $ports]} {
        return "net [db_name $net] comes from port [join $ports {, }], which is no clock source here"
      }
      return "net [db_name $net] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set kind [cell_kind $master]
    if {$kind eq "other" || [dict exists $::macro_names [db_name $inst]]} {
      return "net [db_name $net] is driven by [db_name $inst] ($master)"
    }
    set next NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && ($kind ne "gate" || [[$candidate getMTerm] getName] eq "CLK")} {
        set next $candidate
      }
    }
    if {$next eq "NULL"} {
      return "[db_name $inst] ($master) has no clock input"
    }
    set iterm $next
  }
  return "the clock path of $pin_name is over 100 stages long"
}

# Registers and their clock pins
# SRAMs, partitions and clock gates are not registers of the tree here, as in
# sign-off, and are reported on their own below.
set edge_of {}
proc active_edge {pin} {
  set key "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
  if {[dict exists $::edge_of $key]} {
    return [dict get $::edge_of $key]
  }
  set edge ""
  foreach timing_edge [get_timing_edges -from $pin] {
    if {[$timing_edge role] eq "Reg Clk to Q"} {
      set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
    }
  }
  if {$edge ni {rise fall}} {
    fail "no clock-to-output arc from $key, so its active edge is not known"
  }
  dict set ::edge_of $key $edge
  return $edge
}

# Early, late and middle arrival of the active edge, less the source edge's
# own time, in ps
proc arrival {pin clock inverted} {
  set edge [active_edge $pin]
  set source_edge $edge
  if {$inverted} {
    set source_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
  }
  set offset [sta::time_sta_ui [[sta::find_clock $clock] time $source_edge]]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e9 || abs($late) > 1e9} {
    fail "$clock arrival at [get_full_name $pin] is not a number (early $early, late $late)"
  }
  set early [expr {$early - $offset}]
  set late [expr {$late - $offset}]
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

proc statistics {values} {
  set count [llength $values]
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $sorted [expr {max(0, int(ceil(0.05 * $count)) - 1)}]]
  set high [lindex $sorted [expr {max(0, int(ceil(0.95 * $count)) - 1)}]]
  return [list [lindex $sorted 0] $low [expr {$sum / $count}] $high [lindex $sorted end]]
}

set registers {}
set register_arrival {}
set unclocked {}
set on_a_tree {}
foreach pin [all_registers -clock_pins] {
  set inst [get_full_name [get_cells -of_objects $pin]]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[dict exists $macro_names $inst] || [cell_kind $master] eq "gate"} {
    continue
  }
  set pin_clocks {}
  foreach clock [get_property $pin clocks] {
    lappend pin_clocks [get_name $clock]
  }
  if {[llength $pin_clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[llength $pin_clocks] > 1} {
    fail "[get_full_name $pin] is reached by [join $pin_clocks {, }], so its arrival is not one clock's"
  }
  dict lappend registers [lindex $pin_clocks 0] $pin
}

# Port registers
# A port register has its D (or scan input) reached from an input port, or
# its output reaching an output port, through combinational logic only. The
# fanout stops at pins held constant by case analysis, so scan enable
# reaches none in this mode.
set register_cells {}
dict for {clock pins} $registers {
  foreach pin $pins {
    dict set register_cells [get_full_name [get_cells -of_objects $pin]] $clock
  }
}

# A data pin has a setup check. The asynchronous set and reset of the reset
# synchronizers have recovery checks instead and are left out, because their
# inputs are bounded by a maximum delay and not by a port budget.
proc data_pin {pin} {
  set key "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
  if {![info exists ::is_data($key)]} {
    set ::is_data($key) 0
    foreach timing_edge [get_timing_edges -to $pin] {
      if {[$timing_edge role] eq "setup"} {
        set ::is_data($key) 1
      }
    }
  }
  return $::is_data($key)
}

proc port_groups {direction} {
  set ports [expr {$direction eq "in" ? [all_inputs -no_clocks] : [all_outputs]}]
  set groups {}
  foreach port $ports {
    regsub {\[\d+\]$} [get_full_name $port] "" base
    dict lappend groups $base $port
  }
  return $groups
}
set port_register {}
set port_pins {}
dict for {group ports} [port_groups in] {
  foreach pin [get_fanout -from $ports -endpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $register_cells $inst] || ![data_pin $pin]} {
      continue
    }
    dict set port_register $inst "$group in" 1
    dict set port_pins [get_full_name $pin] [list [get_property $pin lib_pin_name] [dict get $register_cells $inst]]
  }
}
dict for {group ports} [port_groups out] {
  foreach pin [get_fanin -to $ports -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $register_cells $inst]} {
      continue
    }
    dict set port_register $inst "$group out" 1
    dict set port_pins [get_full_name $pin] [list "clock pin to an output" [dict get $register_cells $inst]]
  }
}

# Report
set report_path $out/clock_${level}_$corner.rpt
set report [open $report_path w]
set register_table [open $out/registers_${level}_$corner.tsv w]
set gate_table [open $out/gates_${level}_$corner.tsv w]
set summary [open $out/summary_${level}_$corner.tsv w]
puts $register_table "clock\tpin\tearly_ps\tlate_ps\tarrival_ps\toffset_ps\tstages\tgate\tports"
puts $gate_table "clock\tgate\toutput_arrival_ps\toffset_ps\tregisters\tregister_mean_ps\tregister_offset_ps"
puts $summary "level\tcorner\tclock\tfigure\tvalue\tparasitics"

proc report_line {text} {
  puts $::report $text
}
proc figure {clock name value} {
  puts $::summary "$::level\t$::corner\t$clock\t$name\t$value\t$::parasitics"
}

report_line "Clock report of $level at the $corner corner ($corner_tag)"
report_line ""
report_line "database     $database"
report_line "libraries    [llength $libraries] Liberty files: ASAP7 $corner_tag NLDM, LVT, RVT and SLVT, and fakeram_256x128"
foreach {partition view} $views {
  report_line "view         $partition: $view"
}
report_line "constraints  [join $sdc_files { }], clocks propagated"
report_line "parasitics   $parasitics"
report_line ""
report_line "Arrivals are the clock latency of the active edge at the pin, in ps, midway"
report_line "between the early and late arrival under the SDC's 5% OCV. The mean is that"
report_line "of the level's own flops. SRAMs, partitions and clock gates are not counted"
report_line "in it, as in sign-off."

foreach clock $clocks {
  if {[sta::find_clock $clock] eq "NULL"} {
    fail "the SDC of $level makes no clock $clock"
  }
  if {![dict exists $registers $clock]} {
    fail "$clock reaches no register"
  }
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  set wide [expr {0.05 * $period}]
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    fail "$clock has [llength $sources] sources, not one port"
  }
  set port [get_full_name [lindex $sources 0]]
  lassign [trace_tree $port] buffers sinks gates nets
  if {$spef ne ""} {
    foreach driver [dict values $nets] {
      if {[dict exists $unannotated_drivers $driver]} {
        fail "$clock net driven by $driver has no parasitics in $spef"
      }
    }
  }

  # Flops
  set arrivals {}
  set early_values {}
  set late_values {}
  set depths {}
  set slews {}
  set gated {}
  set untraced {}
  foreach pin [dict get $registers $clock] {
    set name [get_full_name $pin]
    if {![dict exists $sinks $name]} {
      lappend untraced $name
      continue
    }
    lassign [dict get $sinks $name] depth inverted gate
    lassign [arrival $pin $clock $inverted] early late middle
    dict set register_arrival $name [list $early $late $middle $depth $gate]
    lappend arrivals $middle
    lappend early_values $early
    lappend late_values $late
    lappend depths $depth
    lappend slews [list [get_property $pin slew_max] $name]
    if {$gate ne ""} {
      dict lappend gated $gate $middle
    }
  }
  if {[llength $untraced]} {
    fail "$clock: [llength $untraced] register clock pins are not reached from $port through buffers, inverters and clock gates, first [lindex $untraced 0]"
  }
  lassign [statistics $arrivals] minimum low mean high maximum
  lassign [statistics $depths] fewest - - - most
  set stopped {}
  foreach name $unclocked {
    if {[dict exists $sinks $name]} {
      set gate [lindex [dict get $sinks $name] 2]
      dict lappend stopped [expr {$gate eq "" ? "no gate" : $gate}] $name
      dict set on_a_tree $name 1
    }
  }
  if {$most == 0} {
    fail "$clock has no clock tree: no buffer or inverter between $port and any of its registers"
  }
  set worst_slew [lindex [lsort -real -index 0 $slews] end]

  report_line ""
  report_line [string repeat = 78]
  report_line "$clock, period [ps $period] ps, from port $port"
  report_line [string repeat = 78]
  report_line ""
  report_line "Insertion delay"
  report_line ""
  report_line [format "  %-34s %10s" "registers" [llength $arrivals]]
  report_line [format "  %-34s %10s" "minimum" [ps $minimum]]
  report_line [format "  %-34s %10s" "5th percentile" [ps $low]]
  report_line [format "  %-34s %10s" "mean" [ps $mean]]
  report_line [format "  %-34s %10s" "95th percentile" [ps $high]]
  report_line [format "  %-34s %10s" "maximum" [ps $maximum]]
  report_line [format "  %-34s %10s" "spread, maximum less minimum" [ps [expr {$maximum - $minimum}]]]
  report_line [format "  %-34s %10s" "earliest early arrival" [ps [tcl::mathfunc::min {*}$early_values]]]
  report_line [format "  %-34s %10s" "latest late arrival" [ps [tcl::mathfunc::max {*}$late_values]]]
  report_line [format "  %-34s %10s" "buffers and inverters" $buffers]
  report_line [format "  %-34s %10s" "stages to a register" "$fewest to $most"]
  report_line [format "  %-34s %10s  %s" "worst clock-pin slew" [ps [lindex $worst_slew 0]] [lindex $worst_slew 1]]
  if {[dict size $stopped]} {
    report_line ""
    report_line "  Registers on this tree that the clock does not reach in this mode:"
    dict for {gate names} $stopped {
      report_line [format "  %10s  behind %s, first %s" [llength $names] $gate [lindex $names 0]]
    }
  }
  foreach {name value} [list registers [llength $arrivals] minimum_ps [ps $minimum] p5_ps [ps $low] \
      mean_ps [ps $mean] p95_ps [ps $high] maximum_ps [ps $maximum] clock_pin_slew_ps [ps [lindex $worst_slew 0]]] {
    figure $clock $name $value
  }

  # SRAM clock pins
  report_line ""
  report_line "SRAM clock pins"
  report_line ""
  set srams {}
  dict for {name info} $sinks {
    set inst [join [lrange [split $name /] 0 end-1] /]
    if {[dict exists $macro_names $inst] && [dict get $macro_names $inst] eq "fakeram_256x128"} {
      lappend srams $name
    }
  }
  set placed_srams 0
  dict for {inst master} $macro_names {
    if {$master eq "fakeram_256x128"} {
      incr placed_srams
    }
  }
  if {$clock eq "core_clk" && $placed_srams != $sram_count} {
    fail "$level holds $placed_srams SRAMs, not $sram_count"
  }
  if {$clock eq "core_clk" && [llength $srams] != $placed_srams} {
    fail "[expr {$placed_srams - [llength $srams]}] SRAM clock pins are not on the $clock tree"
  }
  set flops_on {}
  foreach pin [dict get $registers $clock] {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} {
      dict incr flops_on [lindex [dict get $sinks $name] 3]
    }
  }
  if {[llength $srams]} {
    report_line [format "  %-40s %8s %8s %8s %8s %6s  %s" pin early late arrival offset stages "net (flops on it)"]
    foreach name [lsort $srams] {
      lassign [dict get $sinks $name] depth inverted gate net
      set pin [get_pins $name]
      lassign [arrival $pin $clock $inverted] early late middle
      set flops [expr {[dict exists $flops_on $net] ? [dict get $flops_on $net] : 0}]
      report_line [format "  %-40s %8s %8s %8s %8s %6s  %s" $name [ps $early] [ps $late] [ps $middle] \
        [ps [expr {$middle - $mean}]] $depth "$net ($flops)"]
      figure $clock "sram_arrival_ps $name" [ps $middle]
    }
  } else {
    report_line "  none on $clock at this level"
  }

  # Clock gates
  report_line ""
  report_line "Clock gates"
  report_line ""
  if {[dict size $gates]} {
    set outputs {}
    set gated_values {}
    set stopped_gates {}
    dict for {gate info} $gates {
      lassign $info input output depth inverted
      set output_pin [get_pins $output]
      set early [get_property $output_pin arrival_min_rise]
      set late [get_property $output_pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "$clock arrival at $output is not a number (early $early, late $late)"
      }
      if {abs($early) > 1e9 || abs($late) > 1e9} {
        lappend stopped_gates $gate
        puts $gate_table "$clock	$gate	stopped		0		"
        continue
      }
      set source_time [sta::time_sta_ui [[sta::find_clock $clock] time [expr {$inverted ? "fall" : "rise"}]]]
      set output_middle [expr {($early + $late) / 2.0 - $source_time}]
      lappend outputs $output_middle
      set behind {}
      if {[dict exists $gated $gate]} {
        set behind [dict get $gated $gate]
        lappend gated_values {*}$behind
      }
      if {[llength $behind]} {
        lassign [statistics $behind] - - behind_mean
        puts $gate_table "$clock\t$gate\t[ps $output_middle]\t[ps [expr {$output_middle - $mean}]]\t[llength $behind]\t[ps $behind_mean]\t[ps [expr {$behind_mean - $mean}]]"
      } else {
        puts $gate_table "$clock\t$gate\t[ps $output_middle]\t[ps [expr {$output_middle - $mean}]]\t0\t\t"
      }
    }
    if {![llength $outputs]} {
      fail "every clock gate of $clock is stopped in this mode"
    }
    lassign [statistics $outputs] gate_minimum - gate_mean - gate_maximum
    report_line [format "  %-34s %10s" "gates" [dict size $gates]]
    if {[llength $stopped_gates]} {
      report_line [format "  %-34s %10s  first %s" "gates stopped in this mode" [llength $stopped_gates] [lindex $stopped_gates 0]]
    }
    report_line [format "  %-34s %10s" "output arrival, minimum" [ps $gate_minimum]]
    report_line [format "  %-34s %10s" "output arrival, mean" [ps $gate_mean]]
    report_line [format "  %-34s %10s" "output arrival, maximum" [ps $gate_maximum]]
    if {[llength $gated_values]} {
      lassign [statistics $gated_values] - - gated_mean
      set free_values {}
      dict for {name info} $register_arrival {
        if {[lindex $info 4] eq "" && [dict exists $sinks $name]} {
          lappend free_values [lindex $info 2]
        }
      }
      report_line [format "  %-34s %10s" "gated registers" [llength $gated_values]]
      report_line [format "  %-34s %10s" "gated registers, mean arrival" [ps $gated_mean]]
      if {[llength $free_values]} {
        lassign [statistics $free_values] - - free_mean
        report_line [format "  %-34s %10s" "free registers, mean arrival" [ps $free_mean]]
        figure $clock gated_less_free_ps [ps [expr {$gated_mean - $free_mean}]]
      }
    }
    report_line "  one line for each gate in [file tail $out]/gates_${level}_$corner.tsv"
    figure $clock gates [dict size $gates]
  } else {
    report_line "  none on $clock"
    figure $clock gates 0
  }

  # Port registers against the mean
  report_line ""
  report_line "Port registers"
  report_line ""
  set offsets {}
  set groups {}
  foreach pin [dict get $registers $clock] {
    set name [get_full_name $pin]
    set inst [join [lrange [split $name /] 0 end-1] /]
    lassign [dict get $register_arrival $name] early late middle depth gate
    set offset [expr {$middle - $mean}]
    set ports {}
    if {[dict exists $port_register $inst]} {
      set ports [dict keys [dict get $port_register $inst]]
      lappend offsets [list $offset $name]
      foreach group $ports {
        dict lappend groups $group $offset
      }
    }
    puts $register_table "$clock\t$name\t[ps $early]\t[ps $late]\t[ps $middle]\t[ps $offset]\t$depth\t$gate\t[join $ports ,]"
  }
  if {[llength $offsets]} {
    set outside_narrow 0
    set outside_wide 0
    foreach item $offsets {
      set offset [lindex $item 0]
      if {abs($offset) > 30.0} {
        incr outside_narrow
      }
      if {abs($offset) > $wide} {
        incr outside_wide
      }
    }
    set by_offset [lsort -real -index 0 $offsets]
    report_line [format "  %-34s %10s" "port registers" [llength $offsets]]
    report_line [format "  %-34s %10s" "earliest against the mean" [ps [lindex $by_offset 0 0]]]
    report_line [format "  %-34s %10s" "latest against the mean" [ps [lindex $by_offset end 0]]]
    report_line [format "  %-34s %10s" "outside +-30 ps" $outside_narrow]
    report_line [format "  %-34s %10s" "outside +-[ps $wide] ps (5%)" $outside_wide]
    report_line ""
    report_line [format "  %-28s %9s %9s %9s %8s %8s" "port group" registers earliest latest ">30 ps" ">[ps $wide] ps"]
    set rows {}
    dict for {group values} $groups {
      set narrow 0
      set far 0
      foreach value $values {
        if {abs($value) > 30.0} {
          incr narrow
        }
        if {abs($value) > $wide} {
          incr far
        }
      }
      set sorted [lsort -real $values]
      lappend rows [list $group [llength $values] [lindex $sorted 0] [lindex $sorted end] $narrow $far]
    }
    foreach row [lsort -index 0 $rows] {
      lassign $row group count earliest latest narrow far
      report_line [format "  %-28s %9s %9s %9s %8s %8s" $group $count [ps $earliest] [ps $latest] $narrow $far]
    }
    report_line ""
    report_line "  farthest from the mean"
    set ranked {}
    foreach item $offsets {
      lappend ranked [list [expr {abs([lindex $item 0])}] {*}$item]
    }
    foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
      report_line [format "  %9s  %s" [ps [lindex $item 1]] [lindex $item 2]]
    }
    set pin_counts {}
    foreach kind [dict values $port_pins] {
      if {[lindex $kind 1] eq $clock} {
        dict incr pin_counts [lindex $kind 0]
      }
    }
    report_line ""
    report_line "  register pins on port paths: [join [lmap {kind count} $pin_counts {string cat "$kind $count"}] {, }]"
    figure $clock port_registers [llength $offsets]
    figure $clock port_offset_min_ps [ps [lindex $by_offset 0 0]]
    figure $clock port_offset_max_ps [ps [lindex $by_offset end 0]]
    figure $clock port_outside_30ps $outside_narrow
    figure $clock port_outside_5pct $outside_wide
  } else {
    report_line "  none on $clock"
    figure $clock port_registers 0
  }

  # Partitions at the tile
  set partition_pins {}
  dict for {name info} $sinks {
    set inst [join [lrange [split $name /] 0 end-1] /]
    if {[dict exists $macro_names $inst] && [dict get $macro_names $inst] in $partitions} {
      lappend partition_pins $name
    }
  }
  if {[llength $partitions] && $clock eq "core_clk"} {
    report_line ""
    report_line "Partitions"
    report_line ""
    if {[llength $partition_pins] != 5} {
      fail "$clock reaches [llength $partition_pins] partition clock pins, not the five of u_lane0 to u_lane3 and u_sweep"
    }
    set inside {}
    foreach partition $partitions {
      set found [view_tree_delay [dict get $views $partition] $partition core_clk]
      dict set inside $partition $found
      if {[dict get $found found]} {
        report_line "  $partition view: min_clock_tree_path [ps [dict get $found min]] ps, max_clock_tree_path [ps [dict get $found max]] ps"
      } elseif {[info exists ::env(CLOCK_PARTITION_REPORTS)] && $::env(CLOCK_PARTITION_REPORTS) ne ""} {
        set own [own_insertion_delay $::env(CLOCK_PARTITION_REPORTS) [string map {lomami_ ""} $partition] $corner]
        dict set inside $partition [dict create found 1 min $own max $own source "own report"]
        report_line "  $partition view: no clock tree path groups on core_clk; mean insertion delay [ps $own] ps from the partition's own clock report in $::env(CLOCK_PARTITION_REPORTS)"
      } else {
        report_line "  $partition view: no clock tree path groups on core_clk, and no report of the partition was given, so its registers' arrival is not known here"
      }
    }
    report_line ""
    report_line [format "  %-18s %-13s %8s %8s %8s %8s %10s %8s" pin partition early late arrival inside registers offset]
    foreach name [lsort $partition_pins] {
      lassign [dict get $sinks $name] depth inverted gate
      set inst [join [lrange [split $name /] 0 end-1] /]
      set partition [dict get $macro_names $inst]
      lassign [arrival [get_pins $name] $clock $inverted] early late middle
      set found [dict get $inside $partition]
      figure $clock "partition_pin_ps $name" [ps $middle]
      if {[dict get $found found]} {
        set inside_early [dict get $found min]
        set inside_late [dict get $found max]
        set effective [expr {($early + $inside_early + $late + $inside_late) / 2.0}]
        report_line [format "  %-18s %-13s %8s %8s %8s %8s %10s %8s" $name $partition [ps $early] [ps $late] [ps $middle] \
          [ps [expr {($inside_early + $inside_late) / 2.0}]] [ps $effective] [ps [expr {$effective - $mean}]]]
        figure $clock "partition_registers_ps $name" [ps $effective]
      } else {
        report_line [format "  %-18s %-13s %8s %8s %8s %8s %10s %8s" $name $partition [ps $early] [ps $late] [ps $middle] - - -]
      }
    }
    report_line ""
    report_line "  The registers column is the pin's arrival plus the partition's own insertion delay,"
    report_line "  and its offset is against the mean of the top's flops."
  }

  # Plain skew
  report_line ""
  report_line "Skew (report_clock_skew)"
  report_line ""
  set variants {{}}
  if {[llength $partition_pins]} {
    lappend variants -include_internal_latency
  }
  # Its -clocks option reads an unset variable in this OpenSTA, so every
  # clock is reported and the block of this one is picked out.
  foreach variant $variants {
    foreach check {setup hold} {
      sta::redirect_string_begin
      report_clock_skew -$check -digits 1 {*}$variant
      set text [sta::redirect_string_end]
      set block_lines {}
      set in_block 0
      foreach text_line [split $text "\n"] {
        if {[regexp {^Clock (\S+)} $text_line -> name]} {
          set in_block [expr {$name eq $clock}]
        }
        if {$in_block} {
          lappend block_lines $text_line
        }
      }
      if {![regexp -line "^\\s*(-?\[0-9.\]+) $check skew" [join $block_lines "\n"] -> skew]} {
        fail "report_clock_skew -$check $variant gave no $check skew of $clock"
      }
      set label [expr {$variant eq "" ? "$check" : "$check, with the partitions' internal latency"}]
      report_line [format "  %-50s %8s" $label $skew]
      figure $clock "skew_${check}[expr {$variant eq "" ? "" : "_internal"}]_ps" $skew
      foreach text_line $block_lines {
        if {[regexp {latency} $text_line]} {
          report_line "      [string trim $text_line]"
        }
      }
    }
  }
  report_line ""
  report_line "  This skew counts the clock gates' and the macros' clock pins as ends too."
}

set off_trees {}
foreach name $unclocked {
  if {![dict exists $on_a_tree $name]} {
    lappend off_trees $name
  }
}
report_line ""
report_line "Registers on no clock tree"
report_line ""
if {[llength $off_trees]} {
  set breaks {}
  foreach name $off_trees {
    dict lappend breaks [clock_break $name] $name
  }
  dict for {cause names} $breaks {
    report_line [format "  %6s  %s, first %s" [llength $names] $cause [lindex $names 0]]
  }
} else {
  report_line "  none"
}
figure - registers_on_no_clock_tree [llength $off_trees]

report_line ""
report_line "end of report"
close $report
close $register_table
close $gate_table
close $summary

# Sections that the report must hold
set text [read_text $report_path]
set expected {"Insertion delay" "SRAM clock pins" "Clock gates" "Port registers" "Skew (report_clock_skew)" "end of report"}
if {[llength $partitions]} {
  lappend expected Partitions
}
foreach section $expected {
  if {[string first "\n$section\n" "\n$text\n"] < 0} {
    fail "$report_path has no section $section"
  }
}
puts "clock report of $level at $corner written to $report_path"
