# Cells added since the fences were made (port and repair buffers, scan port
# buffers) belong to no group, and the legalizer would push every one of them
# out of the fences. Each joins the fence that global placement put it in.

set block [ord::get_db_block]
set joined 0
foreach region [$block getRegions] {
  set group [$block findGroup [$region getName]]
  set boxes [$region getBoundaries]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
}
utl::info FLW 940 "fences: $joined new cells joined the fence they were placed in"
