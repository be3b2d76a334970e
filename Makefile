# Lomami-SGS build

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 4

.PHONY: all
all: lane-place sweep-place

include flow/partition.mk
-include flow/tile.mk
include flow/handoff.mk
