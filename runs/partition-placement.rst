Partition placement
===================

Runs: ``make lane-place`` and ``make sweep-place`` (rows lane-place-1 to
sweep-place-2 of ``runs/runs.csv``). Timing is at SS with 5% OCV on cells and
nets, 10% on the SRAM, 35 ps setup uncertainty, scan flops and clock gates in,
and ideal clocks.

The first placed results showed no OCV. ORFS rewrites the SDC between stages
with ``write_sdc``, which drops ``set_timing_derate`` and
``set_driving_cell``, so every stage after the floorplan timed without
derates. The flow now carries the project's own SDC forward through every
stage (``flow/common/sdc_forward.tcl``), and the runs were repeated.

The first picture of the lane showed the logic packed against the pin edges
at the stock placement density of 0.62. The density is now set about 0.05
above the cells' share of the free area (0.48 in the lane, 0.56 in the
sweep). The lane's slack moved from +191 to +178 ps at that step, and the
spread-out placement left room for the clock tree and hold buffers.

The first lane pin table put the bank pins over the b SRAM. A trial global
route overflowed there, so the bank pins moved over the x SRAM on M6, 0 to
43 um from the corner that faces the crossbar, and the requester pins to the
north edge over the pin channel. A trial global route with that table showed
no overflow.

The lane was then made taller (aspect 1.36), so that the tile comes out
square. The sweep took the 32-entry row-record queue, and then the
tag-checked pairing of row records. A dash marks a figure that was not kept.

==========================  =============  =====  ==========  ======  =====
run                         core (um)      util.  setup (ps)  cells   SLVT
==========================  =============  =====  ==========  ======  =====
lane, aspect 1.18           104.1 x 124.2  51.9%  +152        25,047  -
lane, aspect 1.36           97.4 x 132.8   51.9%  +208        25,066  6.9%
sweep, 4 records            96.4 x 124.2   53.7%  +43         -       -
sweep, 32 records           92.7 x 132.8   53.5%  +147        36,070  13.9%
sweep, tag-checked pairing  94.9 x 132.8   53.7%  +57         36,933  10.3%
==========================  =============  =====  ==========  ======  =====

The sweep's worst path runs from the row-record queue's head through the
tag compare and the fire decision into the first stage of a reduction
adder, 21 cells. It meets timing, but it is the first place to look when the
clock tree and wires take their share.

Not checked here: hold (the fast corner shows -12 ps before any repair),
the clock tree, routing and IR drop.
