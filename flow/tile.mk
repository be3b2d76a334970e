# Tile top level: partition views, synthesis to global routing

TILE_STAMP := $(PYTHON) flow/common/stamp.py
TILE_FLOW := flow/tile

# The platform overwrites DONT_USE_CELLS from a design's config, so it is set
# on the command line. DFFHQx4 has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Views of the partitions: those of the routed partitions by default. CI and
# early runs name the placed ones (build/tile/abstract) or estimates.
TILE_VIEWS ?= build/abstract
TILE_VIEW_FILES = $(foreach block,lomami_lane lomami_sweep,$(addprefix $(TILE_VIEWS)/$(block),.lef _slow.lib _typical.lib _fast.lib))

tile_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(TILE_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/build/tile TILE_VIEWS=$(abspath $(TILE_VIEWS)) DONT_USE_CELLS='$(TILE_DONT_USE)'
tile_rtl = $(shell $(PYTHON) flow/common/design_files.py designs/tile.json)

# Synthesis reads the partitions as black boxes and maps no path through them,
# so it always takes the views of the placed partitions, which exist as soon
# as the partitions are placed.
PLACED_VIEWS := build/tile/abstract
PLACED_VIEW_FILES = $(foreach block,lomami_lane lomami_sweep,$(addprefix $(PLACED_VIEWS)/$(block),.lef _slow.lib _typical.lib _fast.lib))
tile_synth_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(TILE_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/build/tile TILE_VIEWS=$(CURDIR)/$(PLACED_VIEWS) DONT_USE_CELLS='$(TILE_DONT_USE)'

# Partition views
# Each comes from the partition's placed database, its timing from the
# partition's SDC less set_driving_cell, which would otherwise count a driver
# into every arc. One session per corner, so that each view keeps its own
# corner's clock-to-output.
partition_db = build/$(1)/results/asap7/$(1)/base/3_place
define partition_views
	$(TILE_STAMP) build/tile/abstract/$(1).stamp $(call partition_db,$(1)).odb $(call partition_db,$(1)).sdc \
	  $(TILE_FLOW)/abstract.tcl -- \
	  "mkdir -p build/tile/abstract && \
	   grep -v '^set_driving_cell' $(call partition_db,$(1)).sdc > build/tile/abstract/lomami_$(1).sdc && \
	   for corner in slow typical fast; do \
	     $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	       WORK_HOME=$(CURDIR)/build/tile/abstract/$(1) DONT_USE_CELLS='$(TILE_DONT_USE)' run \
	       RUN_SCRIPT=$(CURDIR)/$(TILE_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=abstract_\$$corner \
	       ABSTRACT_DB=$(CURDIR)/$(call partition_db,$(1)).odb \
	       ABSTRACT_SDC=$(CURDIR)/build/tile/abstract/lomami_$(1).sdc \
	       ABSTRACT_CORNER=\$$corner ABSTRACT_OUT=$(CURDIR)/build/tile/abstract || exit 1; \
	   done"
endef

.PHONY: tile-abstracts
tile-abstracts: lane-place sweep-place
	$(call partition_views,lane)
	$(call partition_views,sweep)

# Synthesis, with the partitions as black boxes
.PHONY: tile-synth
tile-synth: tile-abstracts
	$(TILE_STAMP) build/tile/synth.stamp $(tile_rtl) designs/tile.json $(TILE_FLOW)/config.mk \
	  $(TILE_FLOW)/flow.sdc $(TILE_FLOW)/func.sdc $(TILE_FLOW)/blackbox.py $(PLACED_VIEW_FILES) -- \
	  "mkdir -p build/tile && \
	   $(PYTHON) $(TILE_FLOW)/blackbox.py build/tile/blackbox.sv rtl/lomami_lane.sv rtl/lomami_sweep.sv && \
	   $(tile_synth_orfs) clean_synth && $(tile_synth_orfs) synth"

# Floorplan, sized from the partitions' abstracts
# The netlist is read again with the views of this run, since synthesis wrote
# its database with the placed partitions' LEF.
.PHONY: tile-floorplan
tile-floorplan: tile-synth $(if $(filter build/abstract,$(TILE_VIEWS)),partition-abstracts)
	$(TILE_STAMP) build/tile/floorplan.stamp build/tile/synth.stamp $(TILE_FLOW)/config.mk $(TILE_FLOW)/floorplan.py \
	  $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/pins.tcl $(TILE_FLOW)/pdn.tcl flow/common/scan_swap.tcl \
	  scripts/south_pin_order.py $(TILE_VIEW_FILES) -- \
	  "$(PYTHON) $(TILE_FLOW)/floorplan.py --lane $(TILE_VIEWS)/lomami_lane.lef \
	     --sweep $(TILE_VIEWS)/lomami_sweep.lef --out build/tile/floorplan && \
	   $(PYTHON) scripts/south_pin_order.py build/tile/floorplan/south_pins.txt && \
	   $(tile_orfs) do-1_synth && $(tile_orfs) do-floorplan"

# Placement
.PHONY: tile-place
tile-place: tile-floorplan
	$(TILE_STAMP) build/tile/place.stamp build/tile/floorplan.stamp $(TILE_FLOW)/config.mk $(TILE_FLOW)/scan_stitch.tcl \
	  $(TILE_FLOW)/fence_release.tcl flow/common/report_place.tcl -- \
	  "$(tile_orfs) do-place"

# Clock tree and global routing
# The global route step stops on any overflow (GRT-0116), so its success
# means none. The top's timing is reported after detailed routing.
.PHONY: tile-groute
tile-groute: tile-place
	$(TILE_STAMP) build/tile/groute.stamp build/tile/place.stamp $(TILE_FLOW)/config.mk $(TILE_FLOW)/pre_cts.tcl $(TILE_FLOW)/post_cts.tcl \
	  $(TILE_FLOW)/clock_pin_buffers.tcl $(TILE_FLOW)/port_skew.tcl $(TILE_FLOW)/scan_restitch.tcl \
	  $(TILE_FLOW)/fastroute.tcl $(TILE_FLOW)/pre_global_route.tcl $(TILE_FLOW)/flow.sdc $(TILE_FLOW)/func.sdc -- \
	  "$(tile_orfs) do-cts do-5_1_grt"

# Detailed routing and filler cells
# The router stops after 20 iterations. In tile-route-10 the last two or three
# violations stood from the 40th iteration to the end, 90 minutes later; the
# ECO stage mends whatever is left by explicit routes.
.PHONY: tile-route
tile-route: tile-groute
	$(TILE_STAMP) build/tile/route.stamp build/tile/groute.stamp $(TILE_FLOW)/config.mk -- \
	  "$(tile_orfs) DETAILED_ROUTE_END_ITERATION=20 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

# ECO on the routed top, as scripted stages on the routed database:
# flow/tile/route_fix.py mends the routing violations that the detailed route
# left, by explicit routes that it checks against the nets it edits, and
# flow/tile/eco_swap.tcl repairs hold and port-register skew by threshold-
# voltage swaps alone, which move no cell and change no wire, on parasitics
# that flow/tile/eco_extract.tcl extracts in a session of its own: first under
# the functional mode's constraints, then under scan shift's, guarded by the
# functional slack that the first pass writes. flow/tile/eco_check.tcl then
# times the result in each mode and fails the stage on a miss in either. The
# router's own ECO stopped on DRT-1231 in all three tries of tile-eco-13.
tile_results := build/tile/results/asap7/tile/base
.PHONY: tile-eco
tile-eco: tile-route
	$(TILE_STAMP) build/tile/eco.stamp build/tile/route.stamp $(TILE_FLOW)/config.mk $(TILE_FLOW)/route_fix.py \
	  $(TILE_FLOW)/eco_extract.tcl $(TILE_FLOW)/eco_swap.tcl $(TILE_FLOW)/eco_check.tcl $(TILE_FLOW)/eco_named.tsv \
	  $(TILE_FLOW)/port_skew.tcl $(TILE_FLOW)/func.sdc \
	  $(TILE_FLOW)/scan_off.sdc $(TILE_FLOW)/shift.sdc -- \
	  "openroad -python -exit $(TILE_FLOW)/route_fix.py $(tile_results)/5_3_fillcell.odb \
	     build/tile/reports/asap7/tile/base/5_route_drc.rpt $(tile_results)/5_4_fix.odb \
	     > build/tile/logs/asap7/tile/base/5_4_route_fix.log 2>&1 || { cat build/tile/logs/asap7/tile/base/5_4_route_fix.log; exit 1; }; \
	   $(tile_orfs) run RUN_SCRIPT=$(CURDIR)/$(TILE_FLOW)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	     ECO_INPUT=5_4_fix.odb ECO_SPEF=5_4_eco.spef && \
	   $(tile_orfs) run RUN_SCRIPT=$(CURDIR)/$(TILE_FLOW)/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_eco_swap_func \
	     ECO_MODE=func ECO_INPUT=5_4_fix.odb ECO_OUTPUT=5_4_eco_func.odb ECO_SPEF=5_4_eco.spef \
	     ECO_SDC='$(CURDIR)/$(TILE_FLOW)/func.sdc $(CURDIR)/$(TILE_FLOW)/scan_off.sdc' \
	     ECO_GUARD_OUT=$(CURDIR)/$(tile_results)/5_4_eco_func_slack.txt ECO_NAMED=$(CURDIR)/$(TILE_FLOW)/eco_named.tsv && \
	   $(tile_orfs) run RUN_SCRIPT=$(CURDIR)/$(TILE_FLOW)/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_eco_swap_shift \
	     ECO_MODE=shift ECO_INPUT=5_4_eco_func.odb ECO_OUTPUT=5_route.odb ECO_SPEF=5_4_eco.spef \
	     ECO_SDC='$(CURDIR)/$(TILE_FLOW)/shift.sdc' \
	     ECO_GUARD_IN=$(CURDIR)/$(tile_results)/5_4_eco_func_slack.txt && \
	   $(tile_orfs) run RUN_SCRIPT=$(CURDIR)/$(TILE_FLOW)/eco_check.tcl RUN_LOG_NAME_STEM=5_4_eco_check_func \
	     ECO_MODE=func ECO_INPUT=5_route.odb ECO_SPEF=5_4_eco.spef \
	     ECO_SDC='$(CURDIR)/$(TILE_FLOW)/func.sdc $(CURDIR)/$(TILE_FLOW)/scan_off.sdc' && \
	   $(tile_orfs) run RUN_SCRIPT=$(CURDIR)/$(TILE_FLOW)/eco_check.tcl RUN_LOG_NAME_STEM=5_4_eco_check_shift \
	     ECO_MODE=shift ECO_INPUT=5_route.odb ECO_SPEF=5_4_eco.spef \
	     ECO_SDC='$(CURDIR)/$(TILE_FLOW)/shift.sdc'"

# Extraction, final timing and the GDS with the partitions' layouts merged
.PHONY: tile-final
tile-final: tile-eco
	$(TILE_STAMP) build/tile/final.stamp build/tile/eco.stamp $(TILE_FLOW)/config.mk $(TILE_FLOW)/layer_rc.tcl -- \
	  "$(tile_orfs) do-finish && $(tile_orfs) do-gds"

# The tile's own views for integration: LEF with the south pins in the
# router's order, and Liberty at each corner, one session a corner
.PHONY: tile-abstract
tile-abstract: tile-final
	$(TILE_STAMP) build/tile/tile_abstract.stamp build/tile/final.stamp flow/common/abstract.tcl -- \
	  "mkdir -p build/tile/views && \
	   grep -v '^set_driving_cell' build/tile/results/asap7/tile/base/6_final.sdc > build/tile/views/lomami_tile.sdc && \
	   for corner in slow typical fast; do \
	     $(tile_orfs) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_\$$corner \
	       ABSTRACT_SDC=$(CURDIR)/build/tile/views/lomami_tile.sdc ABSTRACT_CORNER=\$$corner \
	       ABSTRACT_OUT=$(CURDIR)/build/tile/views || exit 1; \
	   done"

# Layout picture of the placed top, and the small copy the README shows
.PHONY: tile-image
tile-image: tile-place
	IMAGE_DB=build/tile/results/asap7/tile/base/3_place.odb IMAGE_PNG=build/tile/tile_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(TILE_FLOW)/image.tcl
	convert build/tile/tile_place.png -resize 400x -colors 48 -set comment "Generated by make tile-image" \
	  doc/images/tile_placed.png

# Layout picture of the routed top, and the small copy the README shows
.PHONY: tile-route-image
tile-route-image: tile-final
	IMAGE_DB=build/tile/results/asap7/tile/base/6_final.odb IMAGE_PNG=build/tile/tile_route.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/common/route_image.tcl
	convert build/tile/tile_route.png -resize 400x -colors 48 -set comment "Generated by make tile-route-image" \
	  doc/images/tile_routed.png
