Top placement in the make signoff run
=====================================

``make -j2 signoff NUM_CORES=7`` was started on an empty build folder to
rebuild every level from a clean checkout, lane and sweep side by side, then
the top (run ``make-signoff-1``). It stopped three times before the top's
clock tree, each time on a fault of the flow rather than of the design.

The first start ran the flow's steps out of order. A parallel make hands its
job slots to every ``make`` it starts, so the flow's own makefile started
filling the lane while its detailed route was still running::

  [ERROR ORD-0007] .../lane/base/5_2_route.odb does not exist.

Every call of the flow now passes ``-j1``, and the build folder was emptied
and the run started again (commit 6e130ea).

In the second start both partitions routed clean (31 minutes each on seven
threads) and the top stopped in its legalizer. The channel blockages had
moved from the whole upper channels to their lowest 15 um (commit 54e8678),
because a blockage over a whole channel had pushed a buffer of a lane pin
108 um down, past the legalizer's reach. The 15 um blockage covered the end
caps of the 56 rows in each channel mouth, and the legalizer's check counts a
fixed cell under a blockage as off its row::

  [WARNING DPL-0004] Placed in rows check failed (224).
   PHY_EDGE_ROW_685_2_Left_518

The blockages now stop at the end caps on both sides of each channel. The
legalizer then passed on the same database (39 s), and the run went on from
the top's placement (commit 8e2b5cd).

==========================  ==============  ===================
level                       second start    after the fix
==========================  ==============  ===================
lane, detailed route        0 violations    (not rerun)
sweep, detailed route       0 violations    (not rerun)
top, legalization           224 end caps    0
==========================  ==============  ===================

Not yet run at the time of this record: the top's clock tree, routing, ECO
and final stages, and its sign-off.
