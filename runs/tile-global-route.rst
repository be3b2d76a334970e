Tile placement and global route
===============================

Runs: ``make tile-place`` and ``make tile-groute`` in the flow variants
``base``, ``pins2``, ``pins3`` and ``band30`` under ``build/tile/``, all on
early partition views of 100 x 118 um lanes and the first sweep. The die was
294.1 x 283.0 um, with a 30 um band in ``band30`` (294.1 x 288.1 um).

Placement of ``base`` met setup with +100.6 ps at SS (ideal clocks, OCV and
scan in; worst endpoints in the distributor's lane 2 staging) and missed hold
by 39 ps in the crossbar's requester-4 buffer before any repair.

Global routing overflowed in every variant, and always in the same place:
the middle column under the band, where the distributor's four 128-bit lane
feeds leave for the lanes and cross the bank and requester wires of the two
lower lanes. The fifth congestion iteration listed:

=========  ==================
variant    congested gcells
=========  ==================
base       502
pins2      1,617
pins3      784
band30     12
=========  ==================

``band30`` then finished its extra iterations with this report, and stopped
with GRT-0116 after the incremental repair::

   M5      769179   258350   33.59%   0 /  2 /  129
   M6      538365   116175   21.58%   5 /  0 /  183
   M7      545147   104117   19.10%   0 /  5 / 1119
   Total  4485789  1285914   28.67%   6 /  7 / 1437

Most of the remaining overflow is on M7, the only top layer over a
partition, next to the column. The design review's R1 (lane corners) and R2
(south strip) are therefore not closed. The next run takes the current
partition views (lanes 99.5 x 135 um, die about 320 x 317 um), which widen
the middle column, and spreads the lane feeds over the band.
