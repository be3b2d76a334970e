# Hand-off to chip integration
# Each level's GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and
# SDC, the tile's south pin order, and a manifest of them all. The targets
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
	for mode in func shift; do \
	  cat $(4) > $(HANDOFF)/$(1)/lomami_$(1)_$$mode.sdc; \
	done
endef

.PHONY: handoff handoff-lane handoff-sweep handoff-tile handoff-manifest
handoff: handoff-manifest

handoff-lane: lane-abstract
	$(call handoff_level,lane,$(call results,lane),build/lane/abstract,flow/lane/$$mode.sdc flow/lane/lane.sdc)

handoff-sweep: sweep-abstract
	$(call handoff_level,sweep,$(call results,sweep),build/sweep/abstract,flow/sweep/$$mode.sdc flow/sweep/sweep.sdc)

handoff-tile: tile-abstract
	$(call handoff_level,tile,build/tile/results/asap7/tile/base,build/tile/views,flow/tile/$$mode.sdc)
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
