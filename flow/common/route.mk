# Global and detailed routing, fill and the final report

export PRE_GLOBAL_ROUTE_TCL = $(COMMON)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON)/post_global_route.tcl
export POST_FINAL_REPORT_TCL = $(COMMON)/final_timing.tcl
