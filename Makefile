# Lomami-SGS build

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 4

.PHONY: all
all: lane-place sweep-place

include flow/partition.mk
include flow/tile.mk
include flow/handoff.mk

# Sign-off of every level, each run recorded in runs/signoff.csv. A level's
# run starts as soon as its own build is done (with -j2, the partitions' runs
# go side by side with the top's flow). The top's chain is named first, so
# that make starts the top's synthesis ahead of a partition's sign-off once
# both partitions are built: the top is the longest chain. A failing level
# does not stop the others: each writes its exit status, and the target
# fails at the end if any level failed or left no status.
.PHONY: signoff lane-signoff sweep-signoff tile-signoff
lane-signoff: lane-abstract
sweep-signoff: sweep-abstract
tile-signoff: tile-final
lane-signoff sweep-signoff tile-signoff: %-signoff:
	mkdir -p build/$*
	rm -f build/$*/signoff.rc
	signoff run signoff/$*.toml --record -j $(NUM_CORES); echo $$? > build/$*/signoff.rc
# The project's own checks on the final databases (scripts/own_checks.sh).
.PHONY: checks
checks: lane-final sweep-final tile-final
	rm -f build/checks.rc
	scripts/own_checks.sh; echo $$? > build/checks.rc
signoff: tile-signoff lane-signoff sweep-signoff checks
	status=0; \
	for rc_file in build/lane/signoff.rc build/sweep/signoff.rc build/tile/signoff.rc build/checks.rc; do \
	  rc=$$(cat $$rc_file 2>/dev/null || echo missing); \
	  echo "$$rc_file: exit $$rc"; \
	  [ "$$rc" = 0 ] || status=1; \
	done; \
	exit $$status
