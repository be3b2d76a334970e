# Sweep partition

export DESIGN_NAME = lomami_sweep
export DESIGN_NICKNAME = sweep

include $(dir $(DESIGN_CONFIG))../common/synth.mk
include $(dir $(DESIGN_CONFIG))../common/floorplan.mk
include $(dir $(DESIGN_CONFIG))../common/place.mk
include $(dir $(DESIGN_CONFIG))../common/cts.mk

# Repair margins
# Extraction after routing took one placement buffer's net of 63 loads
# (BUFx6f) to 332 ps of slew at SS, over the 320 ps limit, in
# sweep-signoff-10, where the flow's repairs had aimed at the limit itself.
# The repairs then aimed 20% inside it. In make-signoff-5 another
# placement buffer of scan_en's tree (BUFx5 place2976, 39 scan-enable
# loads, 61 fF after extraction, of which 24 fF wire) reached 360 ps at SS
# with 37 pins over the limit (sweep signoff in make-signoff-5): 20% did not
# cover the step from the flow's estimate to extraction on that tree. The
# repairs now aim 40% inside the limit, as the top's do.
export SLEW_MARGIN = 40
