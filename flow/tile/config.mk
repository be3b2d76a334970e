# Tile top level

export DESIGN_NAME = lomami_tile
export DESIGN_NICKNAME = tile
export PLATFORM = asap7

ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TILE_FLOW := $(ROOT)/flow/tile
TILE_BUILD ?= $(ROOT)/build/tile

# Partition views: those of the routed partitions, unless a run names others
TILE_VIEWS ?= $(ROOT)/build/abstract
PARTITIONS = lomami_lane lomami_sweep

# The partitions' own modules are replaced by black boxes with their ports.
TILE_RTL = $(addprefix $(ROOT)/,$(shell $(PYTHON_EXE) $(ROOT)/flow/common/design_files.py $(ROOT)/designs/tile.json))
export VERILOG_FILES = $(filter-out $(foreach block,$(PARTITIONS),$(ROOT)/rtl/$(block).sv),$(TILE_RTL)) $(TILE_BUILD)/blackbox.sv
export SDC_FILE = $(TILE_FLOW)/flow.sdc
export TILE_SDC = $(SDC_FILE)

# partitions as hardened blocks
# The SRAM is not placed at the top, but the RTL names it in its wrapper.
export ADDITIONAL_LEFS = $(foreach block,$(PARTITIONS),$(TILE_VIEWS)/$(block).lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(foreach block,$(PARTITIONS),$(TILE_VIEWS)/$(block)_slow.lib) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach block,$(PARTITIONS),$(TILE_VIEWS)/$(block)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach block,$(PARTITIONS),$(TILE_VIEWS)/$(block)_fast.lib)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(foreach block,$(PARTITIONS),$(TILE_VIEWS)/$(block)_typical.lib)
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
# The partitions are read as black boxes from their Liberty views. The top's
# units keep their own modules so that the floorplan can fence them by name.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
TILE_UNITS = reset mgmt registers south distributor vector crossbar
export SYNTH_KEEP_MODULES = $(foreach unit,$(TILE_UNITS),tile_$(unit)$$lomami_tile.u_$(unit))
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Floorplan
export TILE_PLAN = $(TILE_BUILD)/floorplan/plan.tcl
export TILE_SOUTH_PINS = $(TILE_BUILD)/floorplan/south_pins.txt
export DIE_AREA = $(shell cat $(TILE_BUILD)/floorplan/die_area)
export CORE_AREA = $(shell cat $(TILE_BUILD)/floorplan/core_area)
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TILE_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# At 0.6 the distributor piled up along its edges toward the lanes' pins and
# overflowed in global routing; every fence still fits its cells at 0.5.
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(TILE_FLOW)/fence_release.tcl
export POST_DETAIL_PLACE_TCL = $(ROOT)/flow/common/report_place.tcl

# Repair puts some buffers of long nets over a lane, up to 60 um from the
# nearest free row, so the legalizer may move cells up to 100 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 100}

# Repair margins
# Extraction after routing raised some high-fanout nets past the 320 ps slew
# limit in the partitions, so the top's repairs aim inside the limits. At the
# top, 20% was not enough: after the first detailed route, long nets from the
# distributor and the crossbar to the lanes' pins carried about 1.8 times the
# wire capacitance that the platform's layer values gave (47.5 fF on 181 um,
# against 0.147 fF/um estimated on M7), and 114 pins reached up to 425 ps at
# SS in the first whole sign-off run. The slew margin is therefore 40%.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

# Clock tree
# Port budgets count from the tree's mean arrival, so the SDC is read again
# once the tree exists and timing is repaired there instead.
export PRE_CTS_TCL = $(TILE_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Small leaf clusters: the stock settings left the gated registers up to
# 160 ps after the free ones. The stock macro clusters reach 270 um, and a
# lane's clock pin hung 105 um from its leaf buffer in tile-route-10, where
# the lane's clock arrived at 201 ps of slew at FF. Clusters of partitions
# and clock gates are kept within 20 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
  -macro_clustering_max_diameter 20
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
# Hold margin in ps: flat timing reads hold inside a level a few ps worse
# than the level alone, and the routed top of make-signoff-3 read hold 8 ps
# worse on extracted parasitics than at global route (-3.0 ps at FF in the
# crossbar, repaired to +5 there).
export HOLD_SLACK_MARGIN = 10
# Setup margin in ps for the repairs after the tree and at global route: the
# enables of requester 4's clock-gate clones lost 50 ps from global route
# (+6.4 ps, tile-groute-12) to detailed route (-43.9 ps, tile-route-12),
# behind two BUFx2 with over 20 loads each, so the routed top needed a setup
# ECO. Repair aims that far inside the clock.
export SETUP_SLACK_MARGIN = 50

# Global route
export FASTROUTE_TCL = $(TILE_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/pre_global_route.tcl

# Layouts of the partitions for the merged GDS
export ADDITIONAL_GDS = $(foreach block,$(PARTITIONS),$(TILE_VIEWS)/$(block).gds)

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(TILE_FLOW)/layer_rc.tcl

export SKIP_REPORT_METRICS = 1
