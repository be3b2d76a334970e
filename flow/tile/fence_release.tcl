# The fences have held each unit to its area through global placement. The
# legalizer fills a fence from its corners whatever the placement was, which
# moved most of the distributor and cost 31% of the wire length, so the
# fences are removed here and every cell is legalized where it stands.

set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  odb::dbGroup_destroy [$block findGroup [$region getName]]
  odb::dbRegion_destroy $region
  incr released
}
utl::info FLW 941 "fences: $released fences released before legalization"
