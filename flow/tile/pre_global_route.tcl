# Global routing capacity of the top
# The channels beside the sweep carry the upper lanes' wires on the vertical
# layers alone, and the stock 25% reserve there left the channel mouths
# overflowing. The vertical layers keep a smaller reserve, the horizontal ones
# the stock one.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.05

# Routing keep-out beside the partitions' west and east edges
# The partitions' abstracts obstruct M1 to M6 over their whole outline. On the
# vertical layers, the last track beside that obstruction can carry a wire but
# no via: a VIA23's M2 end reaches 14 nm to each side of the track and needs
# 18 nm to the obstruction's M2, and a VIA34's M4 end or a VIA45's M4 end
# reaches 23 nm and needs 72 nm to a shape as wide as the obstruction. The
# detailed route of the last two whole runs left such vias on those tracks at
# the sweep's edges, with every neighbouring track taken (one VIA23 in
# make-signoff-4; one VIA23 and one VIA45 in make-signoff-5). A strip of M3
# and of M5 along each partition's west and east edges therefore takes those
# tracks out of use, so that every vertical track left beside a partition
# holds a via: with the strip's effective width set to the layer's minimum,
# a wire's centre stands at least 0.075 + 0.018 + 0.009 = 0.102 um (M3) or
# 0.075 + 0.024 + 0.012 = 0.111 um (M5) from the partition, beyond the
# 0.095 um that a VIA34 or VIA45 needs (further still if the router reads the
# strip at its drawn width). About two tracks of each layer go at each edge. The partitions' pins on these edges
# are on M6 and enter across the strips, which hold no M6; the pins on their
# north and south edges are on M3 and M5, more than the strip's width from
# the corners, and are left free. The strips reach past the corners by their
# width, where a via would meet the obstruction's corner.
namespace eval ::lomami {}
proc ::lomami::edge_keepout {layer_names width_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set width [expr {round($width_um * [$tech getDbUnitsPerMicron])}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    foreach layer_name $layer_names {
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} {
        utl::error FLW 990 "edge keep-out: $layer_name is not a vertical routing layer"
      }
      foreach {left right} [list [expr {$x0 - $width}] $x0 $x1 [expr {$x1 + $width}]] {
        set obstruction [odb::dbObstruction_create $block $layer \
          $left [expr {$y0 - $width}] $right [expr {$y1 + $width}]]
        $obstruction setEffectiveWidth [$layer getWidth]
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 991 "edge keep-out: no partition instance in the block"
  }
  utl::info FLW 992 "edge keep-out: $count strips of $width_um um on $layer_names"
  return $count
}
::lomami::edge_keepout {M3 M5} 0.075
