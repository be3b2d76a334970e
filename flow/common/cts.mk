# Clock tree

# Port budgets count from the tree's mean arrival, so the SDC is read again
# once the tree exists and timing is repaired there instead of in the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(COMMON)/pre_cts.tcl
export POST_CTS_TCL = $(COMMON)/post_cts.tcl
# Hold inside a partition reads a few ps worse in flat timing than alone, so
# the repair keeps 8 ps in hand.
export HOLD_SLACK_MARGIN = 8

include $(COMMON)/route.mk
