# Hand-off to chip integration
# Each level's GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and
# SDC, the tile's south pin order, and a manifest of them all. Each mode's SDC
# is written by flow/common/handoff_sdc.tcl from the files that the sign-off
# reads for that mode, and loads on its own. The targets
# stand even where the runs behind them are not clean; the sign-off reports
# say what is open.

HANDOFF := build/handoff

# A manifest left from an earlier hand-off is removed first, so that it
# never lists files that have since been replaced.
define handoff_level
	rm -f $(HANDOFF)/manifest.tsv
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/lomami_$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/lomami_$(1).v
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/lomami_$(1).spef
	cp $(3)/lomami_$(1).lef $(3)/lomami_$(1)_slow.lib $(3)/lomami_$(1)_typical.lib $(3)/lomami_$(1)_fast.lib \
	  $(HANDOFF)/$(1)/
	mkdir -p build/$(1)/handoff_sdc
	for mode in func shift; do \
	  sdc=$(CURDIR)/build/$(1)/handoff_sdc/lomami_$(1)_$$mode.sdc; \
	  $(5) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    HANDOFF_SDCS="$(4)" HANDOFF_OUT=$$sdc || exit 1; \
	  $(5) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_check_$$mode \
	    HANDOFF_OUT=$$sdc HANDOFF_CHECK=1 || exit 1; \
	  cp $$sdc $(HANDOFF)/$(1)/; \
	done
endef

.PHONY: handoff handoff-lane handoff-sweep handoff-tile handoff-manifest
handoff: handoff-manifest

handoff-lane: lane-abstract
	$(call handoff_level,lane,$(call results,lane),build/lane/abstract,$(CURDIR)/flow/lane/$$mode.sdc $(CURDIR)/flow/lane/lane.sdc,$(call orfs,lane))

handoff-sweep: sweep-abstract
	$(call handoff_level,sweep,$(call results,sweep),build/sweep/abstract,$(CURDIR)/flow/sweep/$$mode.sdc $(CURDIR)/flow/sweep/sweep.sdc,$(call orfs,sweep))

handoff-tile: tile-abstract
	$(call handoff_level,tile,build/tile/results/asap7/tile/base,build/tile/views,$$(if [ $$mode = func ]; then echo $(CURDIR)/flow/tile/func.sdc $(CURDIR)/flow/tile/scan_off.sdc; else echo $(CURDIR)/flow/tile/shift.sdc; fi),$(tile_orfs))
	cp build/tile/floorplan/south_pins.txt $(HANDOFF)/tile/south_pin_order.txt
	$(PYTHON) scripts/check_pin_order.py --self-test $(HANDOFF)/tile/lomami_tile.lef $(HANDOFF)/tile/south_pin_order.txt
	$(PYTHON) scripts/check_pin_order.py $(HANDOFF)/tile/lomami_tile.lef $(HANDOFF)/tile/south_pin_order.txt

# Flat timing reports of the final netlists and SPEF: the summary, the seven
# read stations of all 20 requester and bank pairs, and the worst paths of
# each mode and corner. The reports are copied whether or not timing is met;
# verdict.txt says which.
# A run that is newer than every level's SPEF (the one of make checks) is
# reused; otherwise the script runs again here.
FLAT := build/checks/flat
FLAT_INPUTS := $(call results,lane)/6_final.spef $(call results,sweep)/6_final.spef \
  build/tile/results/asap7/tile/base/6_final.spef
.PHONY: handoff-flat
handoff-flat: lane-final sweep-final tile-final
	fresh=1; \
	for input in $(FLAT_INPUTS); do \
	  [ $(FLAT)/verdict.txt -nt $$input ] || fresh=0; \
	done; \
	[ $$fresh = 1 ] || scripts/flat_timing.sh --out $(FLAT) || true
	test -f $(FLAT)/verdict.txt
	rm -f $(HANDOFF)/manifest.tsv
	rm -rf $(HANDOFF)/flat_timing
	mkdir -p $(HANDOFF)/flat_timing
	cp $(FLAT)/verdict.txt $(FLAT)/summary.txt $(FLAT)/stations.txt $(FLAT)/stations.tsv $(HANDOFF)/flat_timing/
	for session in func_SS func_FF shift_SS shift_FF; do \
	  for report in setup_paths.rpt hold_paths.rpt; do \
	    cp $(FLAT)/$$session/$$report $(HANDOFF)/flat_timing/$${session}_$$report || exit 1; \
	  done; \
	  cp $(FLAT)/$$session/port_reference.tsv $(HANDOFF)/flat_timing/$${session}_port_reference.tsv || exit 1; \
	done

# Manifest
handoff-manifest: handoff-lane handoff-sweep handoff-tile handoff-flat
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)
