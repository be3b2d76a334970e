Partition routing and sign-off
==============================

Runs: ``make sweep-abstract`` and ``make lane-abstract`` (routing, final
report, GDS and the views of each corner), then
``signoff run signoff/LEVEL.toml --record -j 4``, at the commits that
``runs/runs.csv`` gives for ``sweep-route-2``, ``sweep-route-4``,
``lane-route-7`` and the runs that follow them.

Both partitions route clean in detailed routing. The sweep took 49 minutes
on six threads and the lane 38 minutes on seven, each from about 13,000
violations after the first pass to none::

   [INFO DRT-0199]   Number of violations = 0.

The first routed sweep (``sweep-route-2``, the pin plan before the top's
channel fix) failed two items of its whole run. One net of fanout 112,
driven by a BUFx10 that placement had added, rose past the 320 ps slew limit
once extracted (0.371 ns at SS), and one partial-sum input missed hold at FF
by 1.8 ps. The second sweep (``sweep-route-4``) met both, and its run failed
only on rows of the open list that no longer applied. The first routed lane
(``lane-route-7``) passed everything but hold at FF, missed by 0.16 ps from
``scan_in[3]`` to the first flop of its chain. Global routing had repaired that
path to its 8 ps margin on estimated wires, so the lane now repairs hold to
15 ps (``lane-groute-8``: +14.8 ps at FF, 3,004 hold buffers at the tree
against 1,628). That lane routed clean in 58 minutes and passes the whole
run, and so does the second sweep once the open list names only the top::

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS sweep: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

We tried to repair such leftovers by an ECO on the routed database (repair
on extracted parasitics, incremental global route, detailed route of the
changed nets). On the sweep the repair touched 235 nets, but the detailed
router's first pass then reported 485,118 markers at 40% and took 16 GB, so
we stopped it. The margins above took its place for timing.

=============================  ==================  ==================
figure (sign-off)              lane-signoff-8      sweep-signoff-4b
=============================  ==================  ==================
setup slack, SS                +69.1 ps            +98.1 ps
hold slack, FF                 +7.3 ps             +3.3 ps
clock latency, SS              271 ps              279 ps
clock skew                     32.2 ps             51.4 ps
port registers from the mean   20.1 ps             29.7 ps
clock-pin slew                 35.3 ps             42.0 ps
utilization                    56.7%               58.4%
placed cells                   29,474              41,528
wire length                    173,573 um          201,094 um
router and DRC violations      0 and 0             0 and 0
power, workload at 800 MHz     16.4 mW             13.9 mW
static IR drop                 0.21%               0.15%
mutants, all and control       86.7%, 70%          96.7%, 85%
lines and branches covered     96.9%, 90.8%        100%, 97.6%
=============================  ==================  ==================

Sign-off holds the port registers to 62.5 ps of the mean (5% of the period)
in the functional mode, so both partitions keep more than half of it. Power counts 4 mW for each SRAM, as the
specification states, and the drop is fed over each partition's own M6 pins,
so the top's drop adds to it.

Global routing of the sweep gave another database on a second run at the
same six threads (its first 20 hex digits of SHA-1 4c0ece72 in
``sweep-groute-4``, d6da0e39 on the rerun), from the same clocked database,
so a rebuild of the sweep routes differently and must be signed off again.

Sweep with the lower lanes' sums on its south edge
--------------------------------------------------

Runs: ``make sweep-abstract`` (``sweep-groute-5``, ``sweep-route-5``, then
the ECO stage ``sweep-eco-5`` to ``sweep-eco-7``) and
``signoff run signoff/sweep.toml --record -j 4`` (``sweep-signoff-5`` to
``sweep-signoff-7``), at the commits in ``runs/runs.csv``.

The new pin plan (record Partition pin plan for the top's channels, in
runs/) routed clean in 49 minutes on six threads, and its whole run failed
one item::

   fail slew/func/TT: 94.22 ps (at most 60), u_stack_control.ram_write$_SDFF_PN0_/CLK; 1 of 6298 pins over

The register sits 44 um from its leaf buffer, on a leaf that also reaches
the stack SRAM's clock pin 50 um away. The flow now has an ECO stage on the
routed database (``make sweep-eco``, ``flow/common/eco.tcl``, with the
sweep's list and reasons in ``flow/sweep/eco.tcl``). It reads
``5_3_fillcell.odb``, inserts the listed cells, holds every other cell in
place, routes again the changed nets and those of every cell within 3 um of
a new one, and writes ``5_route.odb``; it fails on any routing violation
left. Its first two runs stopped in detailed routing on a pin without an
access point, away from the change::

   [ERROR DRT-1231] Pin u_solve.element\[183\]$_DFF_P_/SE does not have access point

and one stopped on its own check of a pin name that the list had
mis-escaped (FLW-0928), so the list now names that cell too and its nets
are routed again. Three rounds followed, each from the same routed
database and each routed clean in about 36 minutes on four threads:

=================  ==============================================  ===========================================
run                change                                          result
=================  ==============================================  ===========================================
``sweep-eco-5``    BUFx4 beside the register, fed from its leaf    slew passes; the register's clock 80.0 ps
                                                                   after the port registers' mean at SS
                                                                   against 62.5 (``sweep-signoff-6``)
``sweep-eco-6``    the same buffer fed from the net ahead of the   write enable to the stack SRAM misses the
                   leaf buffer                                     SRAM's 50 ps hold by 12.3 ps at FF (flow)
``sweep-eco-7``    as ``sweep-eco-6``, and two BUFx2 ahead of the   +43.5 ps setup, +4.6 ps hold (flow)
                   SRAM's write enable
=================  ==============================================  ===========================================

A weakness of the stage: its log line FLW-0922 names the buffer as asked
(``eco_clkbuf_0``), but the inserter appends a number (the cell is
``eco_clkbuf_07276``, named right in FLW-0931). The stage does not check
that it stays within the margins of the flow's own repairs; sign-off does.

The whole run on ``sweep-eco-7`` passes every check::

   SIGNOFF PASS sweep: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================  ==================
figure (sign-off)              sweep-signoff-7
=============================  ==================
setup slack, SS                +56.5 ps
hold slack, FF                 +4.6 ps
clock latency, SS              274 ps
clock skew                     47.3 ps
port registers from the mean   27.3 ps
clock-pin slew                 25.4 ps
utilization                    58.7%
placed cells                   42,092
wire length                    201,768 um
router and DRC violations      0 and 0
power, workload at 800 MHz     13.9 mW
static IR drop                 0.17%
mutants, all and control       96.7%, 85%
lines and branches covered     100%, 97.6%
=============================  ==================

Hold at FF has 4.6 ps here, under the 4 to 6 ps by which flat timing can
read a block worse than the block alone. The flat run of the tile (record
Tile on the routed partitions, in runs/) lists only its five worst hold
paths in each mode and corner, none of them inside the sweep, so a smaller
miss inside the sweep is not ruled out there.

Flat timing across the levels is recorded with the top (record Tile on the
routed partitions, in runs/).
