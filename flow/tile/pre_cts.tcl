# Clock tree setup

# The fences have placed the top's units. The tree and the later repairs add
# cells that belong to no unit, so the fences are removed here and those
# cells are legalized where they stand.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  odb::dbGroup_destroy [$block findGroup [$region getName]]
  odb::dbRegion_destroy $region
  incr released
}
utl::info FLW 941 "fences: $released fences released before the clock tree"

# The platform estimates clock wires at 51 ohm/um, where the tree's M5 has
# 19, so the tree is built and timed with M5's values.
set_wire_rc -clock -layer M5
