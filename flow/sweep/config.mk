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
# The repairs now aim 20% inside it.
export SLEW_MARGIN = 20
