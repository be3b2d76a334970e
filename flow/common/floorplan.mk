# Floorplan, scan replacement and power grid

# floorplan.py sizes die and core from the synthesized area.
-include $(WORK_HOME)/floorplan/sizes.mk
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export MAX_ROUTING_LAYER = M6
export MIN_ROUTING_LAYER = M2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(COMMON)/post_floorplan.tcl
export PDN_TCL = $(COMMON)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pins.tcl
