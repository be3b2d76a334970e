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

Not run here: flat timing across the levels, which needs the routed top.
