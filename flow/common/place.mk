# Placement, scan stitching and the placement report
# PLACE_DENSITY comes with the floorplan's sizes.

export POST_GLOBAL_PLACE_TCL = $(COMMON)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON)/report_place.tcl
