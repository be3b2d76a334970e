# The project's SDC carried forward past global routing
source [file join [file dirname [info script]] sdc_forward.tcl]

# Legalizer reach
# Hold repair at global routing fills the lane's channel between its SRAMs,
# where the top-edge ports' registers sit, and the stock reach (100 rows) then
# leaves some cells nowhere to go (DPL-0036). The stock script calls the
# legalizer bare, so its reach is widened here for the whole stage.
if {[info procs ::detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement {args} {
    ::detailed_placement_stock -max_displacement {100 100} {*}$args
  }
}
