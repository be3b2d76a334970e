# Sweep partition

export DESIGN_NAME = lomami_sweep
export DESIGN_NICKNAME = sweep

include $(dir $(DESIGN_CONFIG))../common/synth.mk
include $(dir $(DESIGN_CONFIG))../common/floorplan.mk
include $(dir $(DESIGN_CONFIG))../common/place.mk
include $(dir $(DESIGN_CONFIG))../common/cts.mk
