# Lane partition

export DESIGN_NAME = lomami_lane
export DESIGN_NICKNAME = lane

include $(dir $(DESIGN_CONFIG))../common/synth.mk
include $(dir $(DESIGN_CONFIG))../common/floorplan.mk
include $(dir $(DESIGN_CONFIG))../common/place.mk
include $(dir $(DESIGN_CONFIG))../common/cts.mk

# Hold margin
# Extraction after detailed routing read one scan-in port's hold 8 ps worse
# than global routing's estimate, so the lane repairs hold to 15 ps.
export HOLD_SLACK_MARGIN = 15
