# Lane partition

export DESIGN_NAME = lomami_lane
export DESIGN_NICKNAME = lane

include $(dir $(DESIGN_CONFIG))../common/synth.mk
include $(dir $(DESIGN_CONFIG))../common/floorplan.mk
include $(dir $(DESIGN_CONFIG))../common/place.mk
include $(dir $(DESIGN_CONFIG))../common/cts.mk
