# A buffer beside each partition's clock pin
# The global router keeps the clock layers (M4 to M7) for the clock nets that
# drive only buffers, and routes a clock net that reaches a register's or a
# partition's clock pin as a signal, from M2 up. In make-signoff-6 the tree
# hung lanes 0 and 2 on a net from a buffer at (104, 121) um, 60 um and more
# from their pins, with one buffer as its third load; routed on M2 and M3
# for about 112 of its 124 um, it brought 399 ps and 393 ps of slew to the
# lanes' core_clk at SS (limit 320, tile-signoff-9), where its driver's
# output had 17 ps. Each partition's clock pin whose driver stands more than
# max_distance away (in x plus y) gets a buffer of the driver's type 3 um
# outside the pin's edge, so that the long net drives only buffers and keeps
# to the clock layers. The timing repairs after this hook see the buffer.
namespace eval ::lomami {}
proc ::lomami::clock_pin_buffers {pin_name max_distance_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set partitions 0
  set inserted 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr partitions
    set name [$inst getName]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 993 "clock pin buffers: $name has no connected pin $pin_name"
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      utl::error FLW 994 "clock pin buffers: the net of $name/$pin_name has no driving cell"
    }
    lassign [$iterm getAvgXY] - pin_x pin_y
    lassign [$driver getAvgXY] - driver_x driver_y
    set distance [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu)}]
    if {$distance <= $max_distance_um} {
      utl::info FLW 995 [format "clock pin buffers: %s/%s %.1f um from its driver, none" $name $pin_name $distance]
      continue
    }
    # 3 um outside the partition's edge nearest to the pin
    set box [$inst getBBox]
    set gaps [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] \
      [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}]]
    set edge [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    set offset [expr {3 * $dbu}]
    switch $edge {
      0 { set x [expr {[$box xMin] - $offset}]; set y $pin_y }
      1 { set x [expr {[$box xMax] + $offset}]; set y $pin_y }
      2 { set x $pin_x; set y [expr {[$box yMin] - $offset}] }
      3 { set x $pin_x; set y [expr {[$box yMax] + $offset}] }
    }
    set cell [[[$driver getInst] getMaster] getName]
    set buffer_name "clkpin_buf_[string map {/ _ [ _ ] _} $name]"
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name/$pin_name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer_name -net_name "${buffer_name}_net"
    incr inserted
    utl::info FLW 996 [format "clock pin buffers: %s/%s %.1f um from its driver, %s (%s) at (%.1f, %.1f) um" \
      $name $pin_name $distance $buffer_name $cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {$partitions == 0} {
    utl::error FLW 997 "clock pin buffers: no partition instance in the block"
  }
  return $inserted
}
