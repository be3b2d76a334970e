Tile on the routed partitions
=============================

Runs: ``make tile-abstracts tile-groute`` (``tile-place-6``, ``tile-groute-6``)
on the views of ``lane-route-7`` and ``sweep-route-4``, and one global route
of the same placed and clocked database with other layer reserves
(``tile-groute-adj``: the ORFS step ``do-5_1_grt`` with
``PRE_GLOBAL_ROUTE_TCL`` and ``SKIP_INCREMENTAL_REPAIR=1``), at the commits in
``runs/runs.csv``.

The floorplan script reads the partitions' abstracts and makes a die of
322.65 x 322.65 um (aspect 1.00), with a 30 um band, a 20 um south strip
and 11.99 um channels. All four lane copies, mirrored ones included, went on
the top's tracks with ``place_macro``::

   u_lane0  R0      1.296   21.120  100.818  156.120
   u_lane2  MX      1.296  186.056  100.818  321.056
   u_sweep  R0    112.848  186.048  209.886  321.048

Placement met setup with ideal clocks at SS:

==========================  ==============================================
figure                      ``tile-place-6``
==========================  ==============================================
setup slack, SS             +99.1 ps (``u_south/vst_data[121]`` to its pin)
hold slack before repair    +2.0 ps
top cells                   28,403 and 5,416 taps; 8,311 scan flops
SLVT share                  11.7% of cells
==========================  ==============================================

The tree balanced the partitions' clock pins against the views' own
insertion delay (219 to 302 ps), and the partitions' registers arrive 47 ps
before to 6 ps after the mean of the top's flops at SS
(``scripts/clock_report.sh``). The top's own tree is long: 584 ps on
average, 124 ps from its earliest to its latest flop, 12 to 19 stages. Hold
repair after the tree added 6,910 buffers, which we have not yet traced to
their paths.

Global routing overflowed at the mouths of the two channels beside the
sweep, about a third as much as on the earlier pin plan (2,317 congested
gcells after five iterations, 5,642 before the pin change), and ended after
its 30 extra iterations with::

   M6      683230    95675   14.00%   6 /  0 /  580
   M7      699705    59268    8.47%   0 /  7 / 1427
   Total  5742095  1356841   23.63%   9 / 15 / 2526

Of the 939 congested gcells in its last report, 917 lie at the two channel
mouths (x 75 to 125 and 195 to 245 um, y 170 to 215 um), on the nets
lane_ps_data, bk_rdata and lane_blk_data, and 22 in the band beside them.
None is in the south strip or the distributor column.

Each mouth still carries the upper lane's bank port (268 wires), its stream
(153) and the lower lane's partial sums (140), about 560 wires, where the
channel has some 770 vertical tracks before the router's 25% reserve and the
power straps. The bank write data is one register for all four lanes, so its
nets to the two upper lanes also try to cross the sweep, which no layer of
the top can do.

The overflow is all on the vertical layers and in the channels, where the
router's stock reserve of 25% of every layer's tracks is taken from the
only layers a channel has. In ``tile-groute-adj`` we routed the same
clocked database again with 10% reserve on M3 and M5, 5% on M7 and the
stock 25% on the horizontal layers, set in the stage's pre-route hook, and
without the stage's own repair. It ended with no overflow on any layer::

   M3     1561879   422338   27.04%   0 / 0 / 0
   M5     1105377   180733   16.35%   0 / 0 / 0
   M7      918742    52231    5.69%   0 / 0 / 0

The hook is now part of the top's flow (``flow/tile/pre_global_route.tcl``).
The whole flow with it, on the views of ``lane-route-8`` (``tile-place-7``,
``tile-groute-7``), placed with +128.5 ps, took 7,754 hold buffers at the
tree and then overflowed again::

   M7      918742    60559    6.59%   0 / 9 / 3472
   Total  6313320  1317759   20.87%   6 / 14 / 3822

Its congestion report lists only 7 gcells, at the mouth west of the sweep,
against that total, which we have not yet explained. One run without
overflow and one with it show that the channels sit at the edge of what the
router can do, so the reserve alone does not close them.

The sweep's lower-lane sums moved to its south edge (``sweep-groute-5``,
record Partition pin plan for the top's channels, in runs/). Before the sweep was routed, the top
ran on the routed lane's view and the placed sweep's (``tile-place-8``). Its
tree then stopped in hold repair at the buffer limit (RSZ-0060, 14,370
buffers, -1.73 ns at requester 4's skid): a placed view has no clock tree,
so its clock-to-output (74 ps against 233 ps routed) does not match what
the top's tree allows for. A global route of that placement without tree or
hold buffers (``tile-probe-8``, the stage's own layer settings, run by hand)
ended with no overflow after 9 extra iterations.

On the routed sweep's views (``tile-place-9``, ``tile-groute-9``) the whole
flow placed with +100.0 ps setup at SS (ideal clocks), added 7,293 hold
buffers at the tree, and ended global routing with no overflow on any
layer after 9 extra iterations::

   M3             1563664        376303           24.07%             0 /  0 /  0
   M5             1106927        171342           15.48%             0 /  0 /  0
   M7              920152         57244            6.22%             0 /  0 /  0
   Total          6322800       1204692           19.05%             0 /  0 /  0

Detailed routing then ran out of memory once, beside two runs of the
sweep's ECO (the kernel stopped it with signal 9 at 34 minutes, 23 GB
peak). Run again alone beside one ECO, from the same global route
(``tile-route-9``), it ended with no violation after 39 minutes on eight
threads::

   [INFO DRT-0199]   Number of violations = 0.

R1 of the design review is closed at global route and detailed route.

