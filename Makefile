# Lomami-SGS build

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 4

.PHONY: all
all: lane-place sweep-place

include flow/partition.mk
-include flow/tile.mk
include flow/handoff.mk

# Sign-off of every level, in order, each run recorded in runs/signoff.csv.
# A failing level does not stop the next one; the target fails at the end.
.PHONY: signoff
signoff: lane-abstract sweep-abstract tile-final
	status=0; \
	for level in lane sweep tile; do \
	  signoff run signoff/$$level.toml --record -j $(NUM_CORES) || status=1; \
	done; \
	exit $$status
