# Sweep partition

export DESIGN_NAME = lomami_sweep
export DESIGN_NICKNAME = sweep

include $(dir $(DESIGN_CONFIG))../common/synth.mk
include $(dir $(DESIGN_CONFIG))../common/floorplan.mk
include $(dir $(DESIGN_CONFIG))../common/place.mk
include $(dir $(DESIGN_CONFIG))../common/cts.mk

# Hold margin
# With the repairs 40% inside the slew limit, extraction after detailed
# routing read the hold of scan_in[3] into its first scan flop at -1.6 ps at
# FF (the port's BUFx2 on 17.9 fF of wire, 82 ps of slew at the flop's SI),
# where the flow had repaired hold to its 8 ps margin (the sign-off of the
# sweep at e50c143). The lane met the same step on a scan-in port; the sweep
# repairs hold to 15 ps, as the lane does.
export HOLD_SLACK_MARGIN = 15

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
