# Lane and sweep partitions, synthesis to placement

STAMP := $(PYTHON) flow/common/stamp.py
COMMON := flow/common

# The platform overwrites DONT_USE_CELLS from a design's config, so it is set
# here. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# The flow's steps are run in order, one make each. Without -j1 a parallel
# make of this file hands its job slots to the flow, which then starts a step
# before the one it reads has written its database.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) DONT_USE_CELLS='$(DONT_USE)'
results = build/$(1)/results/asap7/$(1)/base
rtl_files = $(shell $(PYTHON) $(COMMON)/design_files.py designs/$(1).json)

SYNTH_SETTINGS = flow/$(1)/config.mk $(COMMON)/synth.mk $(COMMON)/design_files.py flow/$(1)/$(1).sdc designs/$(1).json
FLOORPLAN_SCRIPTS = $(COMMON)/floorplan.mk flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl $(COMMON)/floorplan.py $(COMMON)/floorplan.tcl $(COMMON)/post_floorplan.tcl \
  $(COMMON)/scan_swap.tcl $(COMMON)/sdc_forward.tcl $(COMMON)/pdn.tcl
PLACE_SCRIPTS = $(COMMON)/place.mk $(COMMON)/scan_stitch.tcl $(COMMON)/check_flow.tcl
DETAIL_SCRIPTS = $(COMMON)/report_place.tcl
CTS_SCRIPTS = $(COMMON)/cts.mk $(COMMON)/pre_cts.tcl $(COMMON)/post_cts.tcl $(COMMON)/sdc_forward.tcl
GROUTE_SCRIPTS = $(COMMON)/route.mk $(COMMON)/pre_global_route.tcl $(COMMON)/sdc_forward.tcl $(COMMON)/post_global_route.tcl $(COMMON)/timing_summary.tcl
FINAL_SCRIPTS = $(COMMON)/final_timing.tcl

# Synthesis
.PHONY: lane-synth sweep-synth
lane-synth sweep-synth: %-synth:
	$(STAMP) build/$*/synth.stamp $(call rtl_files,$*) $(call SYNTH_SETTINGS,$*) -- \
	  "$(call orfs,$*) clean_synth && $(call orfs,$*) synth"

# Floorplan, sized from the synthesized area
# The sweep takes the lane's height, so both levels are synthesized first.
.PHONY: lane-floorplan sweep-floorplan
lane-floorplan: lane-synth
sweep-floorplan: sweep-synth lane-synth
lane-floorplan sweep-floorplan: %-floorplan:
	$(STAMP) build/$*/floorplan.stamp build/$*/synth.stamp build/lane/synth.stamp $(call FLOORPLAN_SCRIPTS,$*) -- \
	  "$(PYTHON) $(COMMON)/floorplan.py $* && $(call orfs,$*) do-floorplan"

# Global placement, scan stitching and the flow's own checks
.PHONY: lane-global-place sweep-global-place
lane-global-place: lane-floorplan
sweep-global-place: sweep-floorplan
lane-global-place sweep-global-place: %-global-place:
	$(STAMP) build/$*/global_place.stamp build/$*/floorplan.stamp $(PLACE_SCRIPTS) -- \
	  "$(call orfs,$*) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	   rm -f build/$*/flow_checks.txt && \
	   $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/$(COMMON)/check_flow.tcl CHECK_DB=3_3_place_gp.odb CHECK_STAGE=global && \
	   grep -q '^flow checks passed' build/$*/flow_checks.txt"

# Legalized placement and its timing report
.PHONY: lane-place sweep-place
lane-place: lane-global-place
sweep-place: sweep-global-place
lane-place sweep-place: %-place:
	$(STAMP) build/$*/place.stamp build/$*/global_place.stamp $(DETAIL_SCRIPTS) -- \
	  "$(call orfs,$*) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc"

# Clock tree and its timing repair
.PHONY: lane-cts sweep-cts
lane-cts: lane-place
sweep-cts: sweep-place
lane-cts sweep-cts: %-cts:
	$(STAMP) build/$*/cts.stamp build/$*/place.stamp $(CTS_SCRIPTS) -- \
	  "$(call orfs,$*) do-cts"

# Global routing, with repair on its parasitics
# Detailed routing is worth starting only from a global route without
# overflow, so this step stands alone.
.PHONY: lane-groute sweep-groute
lane-groute: lane-cts
sweep-groute: sweep-cts
lane-groute sweep-groute: %-groute:
	$(STAMP) build/$*/groute.stamp build/$*/cts.stamp $(GROUTE_SCRIPTS) -- \
	  "$(call orfs,$*) do-5_1_grt && grep -q '^setup' build/$*/reports/asap7/$*/base/5_1_grt_timing.rpt"

# Detailed routing and filler cells
.PHONY: lane-route sweep-route
lane-route: lane-groute
sweep-route: sweep-groute
lane-route sweep-route: %-route:
	$(STAMP) build/$*/route.stamp build/$*/groute.stamp -- \
	  "$(call orfs,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

# ECO on the routed sweep: flow/sweep/eco.tcl lists the clock sinks that get
# a local buffer and why. It reads the routed database and writes 5_route.odb.
.PHONY: sweep-eco
sweep-eco: sweep-route
	$(STAMP) build/sweep/eco.stamp build/sweep/route.stamp $(COMMON)/eco.tcl flow/sweep/eco.tcl -- \
	  "access=$(CURDIR)/build/sweep/eco_access.txt; rm -f \$$access; \
	   log=$(CURDIR)/build/sweep/logs/asap7/sweep/base/5_4_eco.log; \
	   for try in 1 2 3; do \
	     $(call orfs,sweep) run RUN_SCRIPT=$(CURDIR)/$(COMMON)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	       ECO_LIST=$(CURDIR)/flow/sweep/eco.tcl ECO_ACCESS_FILE=\$$access && break; \
	     cell=\$$(sed -n 's/.*DRT-1231\] Pin \(.*\)\/[^/ ]* does not have access point.*/\1/p' \$$log | head -1); \
	     [ -n \"\$$cell\" ] && [ \$$try -lt 3 ] || exit 1; \
	     cp \$$log \$$log.try\$$try; echo \"\$$cell\" >> \$$access; \
	   done"

# Extraction, final timing at each corner and the GDS
# The platform has no metal fill rules, so the fill step copies the database.
.PHONY: lane-final sweep-final
lane-final: lane-route
	$(STAMP) build/lane/final.stamp build/lane/route.stamp $(FINAL_SCRIPTS) -- \
	  "$(call orfs,lane) do-finish && $(call orfs,lane) do-gds"
sweep-final: sweep-eco
	$(STAMP) build/sweep/final.stamp build/sweep/eco.stamp $(FINAL_SCRIPTS) -- \
	  "$(call orfs,sweep) do-finish && $(call orfs,sweep) do-gds"

# Abstract views of the routed partitions
# Each corner is written in a session of its own, so that its view keeps its
# own clock-to-output, and from the SDC less set_driving_cell, which would count
# a driver into every arc. Both levels' views are also linked into one folder,
# which the tile reads as TILE_VIEWS=build/abstract.
.PHONY: lane-abstract sweep-abstract partition-abstracts
lane-abstract: lane-final
sweep-abstract: sweep-final
lane-abstract sweep-abstract: %-abstract:
	$(STAMP) build/$*/abstract.stamp build/$*/final.stamp $(COMMON)/abstract.tcl -- \
	  "mkdir -p build/$*/abstract build/abstract && \
	   grep -v '^set_driving_cell' $(call results,$*)/6_final.sdc > build/$*/abstract/lomami_$*.sdc && \
	   for corner in slow typical fast; do \
	     $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/$(COMMON)/abstract.tcl RUN_LOG_NAME_STEM=abstract_\$$corner \
	       ABSTRACT_SDC=$(CURDIR)/build/$*/abstract/lomami_$*.sdc ABSTRACT_CORNER=\$$corner \
	       ABSTRACT_OUT=$(CURDIR)/build/$*/abstract || exit 1; \
	   done && \
	   cp $(call results,$*)/6_final.gds build/$*/abstract/lomami_$*.gds && \
	   ln -sf ../$*/abstract/lomami_$*.lef ../$*/abstract/lomami_$*_slow.lib ../$*/abstract/lomami_$*_typical.lib \
	     ../$*/abstract/lomami_$*_fast.lib ../$*/abstract/lomami_$*.gds build/abstract/"

partition-abstracts: lane-abstract sweep-abstract

# The lane at each legal MULTS, for the cell counts only
.PHONY: lane-synth-mults2 lane-synth-mults4
lane-synth-mults2 lane-synth-mults4: lane-synth-mults%:
	$(STAMP) build/lane/synth_mults$*.stamp $(call rtl_files,lane) $(call SYNTH_SETTINGS,lane) -- \
	  "$(call orfs,lane) FLOW_VARIANT=mults$* VERILOG_TOP_PARAMS='MULTS $*' clean_synth && \
	   $(call orfs,lane) FLOW_VARIANT=mults$* VERILOG_TOP_PARAMS='MULTS $*' synth"

# Cell counts of the first synthesis
.PHONY: cell-counts
cell-counts: lane-synth-mults4 lane-synth-mults2 sweep-synth
	$(PYTHON) $(COMMON)/cell_counts.py

# Layout pictures
.PHONY: lane-image sweep-image lane-route-image sweep-route-image
lane-image: lane-place
sweep-image: sweep-place
lane-image sweep-image: %-image:
	IMAGE_DB=$(call results,$*)/3_place.odb IMAGE_PNG=build/$*/$*_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(COMMON)/image.tcl

lane-route-image: lane-final
sweep-route-image: sweep-final
# The small copy in doc/images is the one the README shows.
lane-route-image sweep-route-image: %-route-image:
	IMAGE_DB=$(call results,$*)/6_final.odb IMAGE_PNG=build/$*/$*_route.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(COMMON)/route_image.tcl
	convert build/$*/$*_route.png -resize 360x -colors 48 -set comment "Generated by make $*-route-image" \
	  doc/images/$*_routed.png
