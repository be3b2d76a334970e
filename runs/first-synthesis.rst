First synthesis and the choice of MULTS
=======================================

Run: ``make cell-counts`` (flow synthesis of each level, ASAP7, corner WC,
LVT, RVT and SLVT allowed), on commit 0404e54 for the lane and 1d729ce for the
sweep. The counts are in ``runs/cell_counts.csv``.

The specification fixes ``MULTS`` after the first synthesis, at the value
whose lane comes nearest the 22,000-cell estimate. We synthesized the lane at
both legal values:

=========  ======  ===========  =====  =========
MULTS      cells   logic cells  flops  SLVT
=========  ======  ===========  =====  =========
4          33,359  31,522       5,651  12.7 %
2          25,111  23,662       5,154  10.5 %
=========  ======  ===========  =====  =========

``MULTS`` = 2 is 3,111 cells from the estimate and ``MULTS`` = 4 is 11,359,
so ``MULTS`` is 2. The FP32 units make most of the lane: each fp32_mul is
about 3,400 cells and each fp32_add about 1,540. A lane now takes one block
every 8 cycles, and the off-diagonal throughput is 4 x ``MULTS`` = 8
multiply-adds per cycle.

The specification's throughput bound of 15.5 multiply-adds per cycle was
written for ``MULTS`` = 4, so it cannot be met at the chosen value. It stands
in ``signoff/pending`` with the measured figure. We did not pad or cut the
lane to move the count. (Later note: the locked bound is now at least 7.75
at ``MULTS`` = 2, and that pending row is gone.)

The same run gave the sweep 48,951 cells, over its 42,000-cell ceiling. See
Sweep area, in the run records.
