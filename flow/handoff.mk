# Hand-off to chip integration
# Each level's GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and
# SDC, and the tile's south pin order. The targets stand even where the runs
# behind them are not clean; the sign-off reports say what is open.

HANDOFF := build/handoff

define handoff_level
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

.PHONY: handoff handoff-lane handoff-sweep handoff-tile
handoff: handoff-lane handoff-sweep handoff-tile

handoff-lane: lane-abstract
	$(call handoff_level,lane,$(call results,lane),build/lane/abstract,flow/lane/$$mode.sdc flow/lane/lane.sdc)

handoff-sweep: sweep-abstract
	$(call handoff_level,sweep,$(call results,sweep),build/sweep/abstract,flow/sweep/$$mode.sdc flow/sweep/sweep.sdc)

handoff-tile: tile-abstract
	$(call handoff_level,tile,build/tile/results/asap7/tile/base,build/tile/views,flow/tile/$$mode.sdc)
	cp build/tile/floorplan/south_pins.txt $(HANDOFF)/tile/south_pin_order.txt
