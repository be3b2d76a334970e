Top closure in the make signoff run
===================================

Run ``make-signoff-2``: ``make -j2 signoff NUM_CORES=7`` on an empty build
folder at commit 7ef9775, lane and sweep side by side, then the top. The
flow's changes for the review's findings on the top (clock gates split per
register cluster, scan chains stitched again in clock-tree order, late port
registers moved up the tree, the channel mouths kept free of cells, one slew
limit on the whole design, the router stopped at its 20th iteration) had been
tried at the clock tree only (``tile-cts-trial-1``). This is their first run
to the end. The figures before are those of the top's previous whole run
(``tile-groute-10``, ``tile-route-10``, ``tile-eco-10b``,
``tile-signoff-2``).

Hold buffers and the tree
-------------------------

The tool's lines at the tree (``4_1_cts.log``)::

  [INFO FLW-0940] clock gates: 192 clones of gates over 48 registers
  [INFO RSZ-0046] Found 1580 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3004 hold buffers.

Before, 3,500 of the chains of hold buffers traced in ``tile-final-9`` ended
at a scan input: the chains were stitched by placement, so neighbours in a
chain sat on different leaves of a tree 530 to 600 ps deep. The chains are
now stitched again after the tree, in the order of the tree's leaves
(``flow/tile/scan_restitch.tcl``), and the clock gates with more than 48
registers are cloned per cluster of their registers before the tree
(``flow/tile/pre_cts.tcl``), so each gate sits with its registers.

The tree is still deep: the top's port registers arrive at 672.9 ps on
average at SS (``port_skew.rpt`` of the run). The top balances its flops to
the partitions' flops, and each partition adds about 271 ps of its own
(lane 271.2 ps, sweep 273.5 ps at SS, ``scripts/clock_report.sh`` on
``lane-final-12`` and ``sweep-final-10``), so the top's own flops sit that
much below the partitions' clock pins.

Routing
-------

Global route had no overflow on any layer (``tile-groute-11``). The detailed
route converged in 7 iterations, to 0 violations, in 1 h 12 min 39 s on 7
threads (22.6 GB peak)::

  [INFO DRT-0199]   Number of violations = 16364.    (iteration 0)
  [INFO DRT-0199]   Number of violations = 3347.
  [INFO DRT-0199]   Number of violations = 2641.
  [INFO DRT-0199]   Number of violations = 173.
  [INFO DRT-0199]   Number of violations = 20.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.      (iteration 7)
  [INFO DRT-0198] Complete detail routing.

Before, the route of ``tile-route-10`` took 3 h 02 min on 8 threads and left
two spacing violations to the sweep's obstruction at its west edge from about
its 43rd iteration. Two changes reach that corner: the top has less than
half the hold buffers, and the lowest 15 um of the channel mouths take no
logic. Which of them made the corner routable was not separated by a run of
its own.

Before and after
----------------

==================================  =============================  =============================
figure                              before                         ``make-signoff-2``
==================================  =============================  =============================
hold buffers at the tree            7,273 (``tile-groute-10``)     3,004 (``tile-cts-11``)
hold buffers at global route        not recorded                   171 (``tile-groute-11``)
top cells after the tree            not recorded                   36,427
detailed route                      3 h 02 min, 8 threads,         1 h 12 min 39 s, 7 threads,
                                    2 violations                   0 violations
setup at SS, before any ECO         -12.1 ps (``tile-signoff-2``)  met at every corner
                                                                   (``tile-signoff-4``)
hold at FF, before any ECO          -13.2 ps (``tile-signoff-2``)  -19.4 ps (``tile-signoff-4``)
port registers against the mean     69.2 ps (limit 62.5)           38.8 ps
clock-pin slew at TT                62.3 ps (limit 60)             clocks group passes
top cell area                       6,288.2 um2                    6,342.5 um2
==================================  =============================  =============================

Both before figures and both after figures are of databases that had not
been through the ECO stage (``tile-final-10`` and ``tile-final-11``).

The ECO stage stopped
---------------------

The ECO stage's first round extracted the routed top and found, before its
repairs (``5_4_eco1.log``)::

  scan_out[15]                          320.00  366.93  -46.93 (VIOLATED)
  wire15437/A                           320.00  321.51   -1.51 (VIOLATED)
  worst slack min -16.45
  worst slack max 37.55
  [INFO RSZ-0032] Inserted 164 hold buffers.
  [INFO FLW-0952] ECO: 729 nets routed again

Its router went from 3,229 violations to 1,671 in two passes (44 minutes)
and then stopped at the start of its third::

  [ERROR DRT-1231] Pin u_distributor/gen_lane_feed\[3\].u_feed.block\[16\]$_DFF_P_/SI does not have access point

That flop is not a changed cell, nor within the 1 um reach around one that
the stage routes again, so ``make-signoff-2`` ended there, without the top's
final database. The stage now tries a round again, up to three times, with
the cell named by DRT-1231 added to the cells whose nets and neighbours'
nets lose their wires (commit 0e2fa16). A run of it (``make tile-eco`` on
the routed database of ``make-signoff-2``, run ``tile-eco-11b``) repeated
the first try exactly and stopped on the same pin at the same pass; its
second try read the cell back::

  [INFO FLW-0958] ECO: 1 cells of earlier DRT-1231 errors and their neighbours routed again
  [INFO FLW-0952] ECO: 737 nets routed again

Whether that try routes past the third pass was not known when this record
was written.

Sign-off of the routed top before its ECO
-----------------------------------------

With no final database from the run, the routed top of ``make-signoff-2``
(its ``5_route.odb``, written before the ECO stage) was copied to
``build/tile-noeco`` and taken through the flow's ``do-finish`` and
``do-gds`` by hand (``tile-final-11``), then through the whole sign-off with
``-D results=build/tile-noeco/results/asap7/tile/base`` (``tile-signoff-4``).
It fails two groups, both of them what the ECO stage repairs::

  fail slew/func/SS: 2 pins over; worst scan_out[15] 0.3669 ns (at most 0.32), wire15437/A 0.3215 ns (at most 0.32)
  fail hold/func/FF: -0.019394 ns (at least 0), mtx_data[384] to u_south/u_mtx_skid.spare_data[384]$_DFF_P_/D; 123 of 19478 endpoints miss

The routing and clocks groups pass, so the pending rows ``tile:routing`` and
``tile:clocks`` are removed. Static drop is 1.14% on VSS and 1.04% on VDD
against 1.5%. Flat timing on the same netlists (``flat-timing-2``) misses
hold at the south inputs by up to 52.1 ps at SS, against a clock reference
of 507.5 ps where the sign-off's reads -3.0 ps on the same path, and at
requester 4's arbitration station by 13 to 16 ps at FF. The port budget
script ran for the first time on these netlists (``port-budgets-1``, table
in the Lomami-SGS integration notes, section Partition port budgets).

The top in make-signoff-3
-------------------------

``make-signoff-3`` (empty build folder at ff585bd, resumed at 32ee15d after
the sweep's ECO stopped on DRT-1231) built the top on ``lane-final-13`` and
the sweep of ``sweep-signoff-10``, with the south inputs repaired in the flow
against an earliest arrival 35 ps before sign-off's (``flow/tile/flow.sdc``),
since ``tile-signoff-4`` had missed hold there by 19.4 ps after routing.

==================================  =============================  =============================
figure                              make-signoff-2                 make-signoff-3
==================================  =============================  =============================
hold buffers at the tree            3,004 (``tile-cts-11``)        3,352 (``tile-cts-12``)
hold buffers at global route        171                            111
setup / hold at global route        +9.3 ps / met                  +6.4 ps / +5.0 ps (margin)
detailed route                      0 violations, 1 h 12 min 39 s  0 violations, 1 h 15 min 18 s
before the ECO's repairs, hold FF   -16.5 ps                       -3.3 ps (41 endpoints)
before the ECO's repairs, setup SS  +37.6 ps                       -43.9 ps (8 endpoints)
before the ECO's repairs, slew      scan_out[15] 366.9 ps          vst_data[5] 342.3 ps
ECO round 1                         164 hold buffers, 729 nets     28 hold buffers, 6 resized, 266 nets
==================================  =============================  =============================

The 35 ps at the south inputs did what it was for: hold before the ECO is
-3.3 ps at FF, at the top's own ``scan_in[26]`` into
``u_registers/ack_level``, and no longer at the south skid.

Setup, met after the route of ``make-signoff-2``, now misses at the enables
of requester 4's spare clock gate and its clones (finding 3). A separate
OpenROAD session on ``5_3_fillcell.odb`` with the ECO's extraction
(``5_4_eco1_before.spef``, slow corner, the flow's SDC) reports::

  Startpoint: u_crossbar/last_granted[4]$_SDFFE_PN0P_
  Endpoint: u_crossbar/u_request4.gen_gated.u_spare_gate.u_icg_clone2
    636.2 ^ u_crossbar/last_granted[4]$_SDFFE_PN0P_/CLK
     23   23.1  156.2   89.4  834.4 ^ u_crossbar/place9296/Y (BUFx2_ASAP7_75t_L)
     22   25.0  166.4   79.6 1419.4 ^ u_crossbar/place6118/Y (BUFx2_ASAP7_75t_L)
    1638.8 ^ .../u_icg_clone2/ENA (ICGx1_ASAP7_75t_R)
    1710.7 ^ .../u_icg_clone2/CLK
     -86.8 library setup time
     -43.9 slack (VIOLATED)

The gate is clocked 176 ps before the register that launches its enable,
because the tree puts the gated registers' latency below it, and the enable
path is about 1,000 ps of arbitration logic with two BUFx2 that each drive
over 20 loads at 156 to 166 ps of slew. The ECO's repair sized 6 cells and
read +11.7 ps in the flow's view. The flow repairs setup at global route
with no margin, and this path lost 50 ps from global to detailed route; in
``make-signoff-2`` the design gained 28 ps over the same step. The cause is
therefore not settled by one structure run: a setup margin at the top's
global route, and the gate's place in the tree, are the next candidates.

The ECO stage's router took its 266 nets from 2,534 violations after its
first pass (17 minutes) to 1,715 after its second, and stopped at the start
of its third on DRT-1231, as the stage of ``make-signoff-2`` did
(``tile-eco-12b``)::

  [ERROR DRT-1231] Pin u_south/vst_data\[98\]$_DFF_P_/SI does not have access point

Its retry started, and the whole run was stopped, since a second try of
an hour or more could not end within the working session. Each ECO pass
walks the whole routed top: at 28 hold buffers and 6 resized cells it costs
about as much as the 729 nets of ``make-signoff-2``.

The routed database before the ECO was copied and finished by the flow
(``tile-final-12n``, ``do-finish`` and ``do-gds``), then run through the
sign-off's slack, electrical and clocks groups (``tile-signoff-5``, so no
sign-off) and through flat timing and the port budget script::

  fail setup/func/SS: -0.043918 ns, u_crossbar/last_granted[4]$_SDFFE_PN0P_/QN to u_crossbar/u_request4.gen_gated.u_spare_gate.u_icg_clone2/ENA; 6 of 19478 endpoints miss
  fail hold/func/FF: -0.002962 ns, u_crossbar/u_request4.out_data[16]$_DFF_P_/QN to u_crossbar/grant_time[6]$_DFFE_PP_/D; 5 of 19478 endpoints miss
  fail slew/func/SS: 1 pins over; worst vst_data[5] 0.3423 ns (at most 0.32)
  fail slew/func/TT: 144.03 ps (at most 60), u_south/segment_wait$_SDFF_PN0_/CLK; 5 of 8348 pins over

The south inputs meet hold. The clock-pin slew is new: ``segment_wait`` is
one of the south port registers that ``flow/tile/port_skew.tcl`` raised one
level up the tree (``port_skew.rpt``: +41.2 ps late, now -2.1 ps), and its
clock pin now hangs on a longer wire from the higher buffer. Flat timing
(``flat-timing-3``) reads the same worst setup and hold paths as the
sign-off, now that it counts the tile's ports from the top's own registers:
hold +6.6 ps at SS and -3.0 ps at FF against -52.1 and -36.1 ps in
``flat-timing-2``. The budget table on the new budgets (``port-budgets-2``)
has no group over its setup budget.

make-signoff-4: margins at the top's repairs, long-wire repeaters
-----------------------------------------------------------------

Run ``make-signoff-4`` rebuilt the top at commit 70456b3 on the partitions
of ``make-signoff-3``: the lane of ``lane-final-13`` (built at ff585bd; its
stamps are up to date at 70456b3) and the sweep of ``sweep-signoff-11``
(built on an empty build folder of a second checkout at b3303e9, whose sweep
inputs are the same at 70456b3). The sweep's build folder was moved into
this checkout's and its stamps written again for the new folder's path,
since a stamp hashes the command with the checkout's path in it. Both
partitions' sign-offs ran again at 70456b3 (``lane-signoff-12``,
``sweep-signoff-12``: SIGNOFF PASS, every figure equal to the runs before)
and so did their release runs (``lane-release-1``, ``sweep-release-1``:
SIGNOFF PASS). The top ran by ``make tile-final NUM_CORES=7`` from its
synthesis, since its flow settings changed.

Changes, each at a cause that ``make-signoff-3`` showed:

- Repairs after the tree and at global route aim 50 ps inside setup
  (``SETUP_SLACK_MARGIN``) and 10 ps inside hold: the clock-gate enables of
  requester 4 lost 50 ps from global to detailed route, and hold 8 ps.
- ``flow/tile/port_skew.tcl`` raises a port register only to a driver
  within 40 um, and only while its clock-pin slew at the slow corner stays
  within 10 ps of its own leaf's and under 50 ps (144 ps at TT before).
- Repeaters on every wire over 100 um after the tree: the output buffer of
  ``vst_data[5]`` stood 158 um from its pin (342 ps of slew after routing).
- The ECO repairs hold to 3 ps on extracted parasitics, not to the flow's
  margin, so that it changes only what the sign-off would see.

==================================  =============================  =============================
figure                              make-signoff-3                 make-signoff-4
==================================  =============================  =============================
port registers raised up the tree   5 (south)                      0 (``taken_kind[1]``, +45.9 ps,
                                                                   next driver 151 um away)
repeaters on wires over 100 um      none                           1,109 on 861 nets
hold buffers at the tree            3,352 (``tile-cts-12``)        2,066 (``tile-cts-13``)
hold buffers at global route        111                            62
setup / hold at global route        +6.4 ps / +5.0 ps              +50.8 ps / +10.0 ps (margins)
cells after global route            not recorded                   41,041 (31,109 placed)
detailed route                      0 violations, 1 h 15 min 18 s  1 violation after 20 iterations,
                                                                   2 h 00 min 28 s
extracted, before the ECO, setup    -43.9 ps                       +3.4 ps
extracted, before the ECO, hold     -3.3 ps                        -3.0 ps (13 endpoints)
extracted, before the ECO, slew     vst_data[5] 342.3 ps           none over the ECO's target
ECO round 1                         28 hold buffers, 6 resized,    11 hold buffers, 1 Vt swap,
                                    266 nets                       117 nets
==================================  =============================  =============================

The detailed route counted 17,752 violations after its first iteration,
then 3,950, 3,270, 407, 128, 81, 74, 74, 5, 5, 5, 2 and 1 from its 12th
iteration to its 20th, where it stops. Until the 7th iteration the
violations stood at the mouth of the channel between lane 2 and the sweep
(around x = 102 um, y = 180 um), where bank 2's 128 return registers of the
crossbar stand packed below lane 2's corner; the one left is a spacing on M2
to the sweep's east edge::

  violation type: Metal Spacing
    srcs: inst:u_sweep net:net10119
    bbox = (209.9340, 216.5310) - (209.9470, 216.5490) on Layer M2

The route took 45 minutes longer than in ``make-signoff-3``; the 1,109
repeaters and the denser corner are the candidates, and the two were not
separated.

Setup on extracted parasitics is +3.4 ps at the same enables as before
(``u_crossbar/u_request4.gen_gated.u_main_gate.u_icg_clone3/ENA``), after
+50.8 ps at global route: the path still loses about 47 ps from the flow's
estimate to extraction. The margin kept it met, so finding 3 is answered by
margin on this build, not in the structure. The loss follows the estimate:
the platform's layer values gave long nets to the lanes about 1.8 times less
wire capacitance than extraction (the slew margin's note in
``flow/tile/config.mk``), so the flow's estimates at the top are optimistic
on every long net; calibrating them to the extraction rules is the next
step, not taken here.

The ECO stage's first round repaired on its own extraction (1 Vt swap at
the enable above, 11 hold buffers for the 13 hold endpoints from -3.0 ps to
+3.7 ps in the flow's view) and routed again the nets of the changed cells,
of their neighbours and of the violation left (``tile-eco-13``). Each of its
three tries stopped on DRT-1231 at a pin of a cell that the ECO had not
touched, each time a different one::

  try 1, after pin access:  Pin u_south/u_mtx_skid.out_data\[233\]$_DFF_P_/SE does not have access point
  try 2, at its 2nd pass:   Pin u_distributor/gen_lane_feed\[0\].u_feed.block\[420\]$_DFF_P_/SI does not have access point
  try 3, in its 2nd pass:   Pin u_distributor/rr_mask\[2\]$_DFFE_PP_/D does not have access point

Tries 2 and 3 routed the failing cells of the tries before them and their
neighbours' nets again, as the stage's retry does; their passes counted
2,128 and 2,147 violations after the first, 1,675 after the second, about
20 minutes each. The stage failed after its third try (about 1 h 50 min in
all), as in ``make-signoff-2`` and ``make-signoff-3``, so the top of
``make-signoff-4`` has no final database. The cause lies in the router's
incremental run on a routed top, which finds no access point on pins that
its first route reached; which cells it picks was not found, and a retry
that adds them does not converge. Not tried: routing the changed nets
alone in a session where every other net is held as special wiring, or
repairing before detailed routing on calibrated estimates so that no ECO
is needed.

Sign-off of the routed top before its ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed database was copied before the ECO stage began and finished by
the flow (``tile-final-13n``: ``do-finish`` and ``do-gds`` in
``build/tile-noeco``), then run through the whole sign-off
(``tile-signoff-6``: ``signoff run signoff/tile.toml -D
results=build/tile-noeco/results/asap7/tile/base --out
build/signoff/tile-noeco -j 7``; not recorded in runs/signoff.csv, since the
database is not the run's final one). Excerpt in
runs/excerpts/tile-signoff-6.txt.

==========================  ===============================  ==============================
group                       ``tile-signoff-5`` (partial)     ``tile-signoff-6``
==========================  ===============================  ==============================
slack, setup at SS          -43.9 ps                         +3.4 ps
slack, hold at FF           -3.0 ps (5 endpoints)            -3.0 ps (5 endpoints, both modes)
electrical                  ``vst_data[5]`` 342.3 ps         pass
clocks, clock-pin slew      144.0 ps at TT                   pass
clocks, port skew           pass                             68.2 ps at ``taken_kind[1]``
routing                     not run                          1 M2 spacing
IR drop, VSS / VDD          not run                          1.13% / 1.04% (limit 1.5%)
power at TT                 not run                          85.56 mW
DRC, LVS                    not run                          pass (218 of 1,089 windows), pass
mutants, coverage           not run                          27 of 30, 18 of 20; 98.3%, 95.6%
verdict                     partial                          SIGNOFF FAIL, 25 passed
==========================  ===============================  ==============================

The electrical group failed only on its stale pending row (removed), and
the record group on the tile's rows of runs/signoff.csv, which a recorded
run on a final top will write. On the same database, flat timing
(``flat-timing-4``) reads setup +3.4 ps and hold -3.7 ps at FF in both
modes, the scan shift passes through all 35 chains (35,258 scan flops), the
physical checks pass 18 of 18 (top SLVT 9.0% of cells) and the four-state
check passes; each ran alone, not through ``scripts/own_checks.sh``.

The hold miss, -3.0 ps at ``u_crossbar/bk_addr[20]``, is 13 ps below what
the flow's repair at global route left (+10 ps); the port register's
68.2 ps is 22 ps above the tree's estimate. Both lie in what the estimates
miss, which the ECO was to mend.

The ECO by explicit routes and threshold-voltage swaps
------------------------------------------------------

Run ``tile-eco-14`` (commit f5e76d8): the ECO stage replaced, on the routed
top of ``make-signoff-4`` (``tile-route-13``), the earlier stages kept;
``make tile-final NUM_CORES=8`` found every stage before the ECO up to date.

Why the router's ECO was dropped. Two trial sessions on a copy of the
routed top destroyed the wire of the one net in violation and started
``detailed_route``, with and without ``-no_pin_access``. Both counted 587
violations at 20% and 689 at 30% of their first pass, with one net to route,
as the stage's tries had counted 1,675 after their first pass: the router
does not take the loaded routed database as clean, whatever it routes again.
Both trials were stopped there.

Routing. The one violation, an M2 spacing of 13 nm between the VIA23 of
net10119 at x = 209.961 um and the sweep's obstruction (M2 needs 18), sits
on the M3 track beside the sweep's east edge, where any via within the
sweep's height meets the obstruction's M2 or M4 (M4 to M7 keep 72 nm from a
shape that wide; a first edit that moved the net to the M5 track at
x = 210.012 um left two M5 and one M6 violations of that rule, read by
``signoff run signoff/tile.toml --only routing`` on the edited database).
``flow/tile/route_fix.py`` moves the net one M3 track east below the
sweep's south edge, and the one-track jog of ``u_crossbar/net8523`` that held
that track 2.628 um east to the first free track; the second edit read 0
routing violations in the same check. The script compares each net's wire
with the route it replaces and stops on any difference (seen on the edited
database: "net10119 is not routed as the edit expects ... no edit made").

Swaps. ``flow/tile/eco_swap.tcl`` times the edited database on its own
extraction under the sign-off's constraints of each mode. Its lines::

  [INFO FLW-0970] ECO swaps, func mode: worst setup 3.4 ps, worst hold -3.0 ps before
  [INFO FLW-0974] ECO swaps: u_south/taken_kind\[1\]$_SDFF_PN0_ +65.5 ps after the mean of core_clk, leaf clkbuf_leaf_74_core_clk_regs to BUFx24_ASAP7_75t_SL, now +52.9 ps
  [INFO FLW-0976] ECO swaps, func mode: 30 swaps; worst setup 3.4 ps, worst hold 3.2 ps after
  [INFO FLW-0976] ECO swaps, shift mode: 0 swaps; worst setup 721.3 ps, worst hold 4.2 ps after

The late port register's leaf buffer stands at the south edge 142 um from
the buffer that drives it; its LVT-to-SLVT swap moved its four sinks 12.6 ps
earlier. The 29 hold swaps took 13 gates and buffers of the crossbar and
the register port's scan input one or two Vt steps slower and 6 launching
registers one step, each with at least 20 ps of setup slack at its output
and the worst setup slack unchanged. A first version of the script
read the timer's ps as seconds in its thresholds and stopped at +0.2 ps;
its unit is now checked at the start.

==================================  ==============================  ==============================
figure                              ``tile-signoff-6`` (before)     ``tile-signoff-7``
==================================  ==============================  ==============================
setup at SS                         +3.4 ps                         +3.4 ps
hold at FF, both modes              -3.0 ps (5 endpoints)           +3.2 ps
port registers against the mean     68.2 ps (limit 62.5)            56.5 ps
routing violations                  1                               0
DRC                                 218 of 1,089 windows            0 violations, 258 rules
cells changed by the ECO            (no final database)             20 swapped, 0 added, 0 moved
verdict                             SIGNOFF FAIL, 25 passed         SIGNOFF PASS, 29 passed
==================================  ==============================  ==============================

``tile-signoff-7`` is ``signoff run signoff/tile.toml --record -j 8`` on
``tile-final-14`` (excerpt in runs/excerpts/tile-signoff-7.txt); the run
wrote the tile's rows of runs/signoff.csv.

Flat timing and budgets on the final top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/own_checks.sh`` (``checks-5``): 12 passed, 2 failed. The
four-state check, the scan shift through every chain of every level and the
physical checks pass. Flat timing (``flat-timing-5``) meets setup
(+3.4 ps) and misses hold by 3.7 ps at FF in both modes on one path, where
it read 6 endpoints before: ``u_sweep/u_solve.rq_valid`` to
``u_crossbar/waiting[4]``, through the sweep's output buffer and two top
cells that are RVT already, so no swap slows it further. The sign-off,
which reads the sweep's Liberty view, passes that path: the view keeps the
clock-to-output of the latest arrival, so its earliest output is later than
the flat netlist's. Mending it needs a hold buffer on the top's side (a
placed cell and new wires, which the ECO stage does not make) or a hold
swap stage that reads the flat timing. The port budgets (``port-budgets-4``)
miss as in ``port-budgets-3``: the sweep's ``scan_in`` takes 0.751 ns of
its 0.750 ns, and its ``rr_ready`` output reads 11 ps under its hold
minimum; closing them means tightening the sweep's SDC and building the
sweep again. Excerpts in runs/excerpts/flat-timing-5.txt.

make-signoff-5: every level from an empty build folder
------------------------------------------------------

Commit 503087e set the sweep's budgets from ``port-budgets-4`` (``scan_in``
0.800 ns; ``rr_ready`` -0.050 ns of hold; the request and status outputs
-0.075 ns), made ``flow/tile/route_fix.py`` read the detailed route's
violation report (no violation, no edit; a violation that no fix names
stops the stage), gave ``flow/tile/eco_swap.tcl`` setup swaps one Vt faster
(a trial at a 15 ps margin on the routed top of ``make-signoff-4`` took
setup from +3.4 to +20.6 ps with two repeaters to SLVT), and named the top's
chain first in ``make signoff``. ``make -j2 signoff NUM_CORES=7`` then ran on
a clean checkout of 503087e with an empty build folder (``make-signoff-5``),
beside the CI dry run of the same commit (20 passed, 0 failed, 1,124 s).

==================================  ==============================================
step                                result
==================================  ==============================================
lane, 15:37 to 16:26                ``lane-final-14``: its netlist byte for byte that
                                    of ``lane-final-13``; ``lane-signoff-13`` SIGNOFF
                                    PASS, 28 passed, every figure as before
sweep, 15:37 to 17:01               ``sweep-final-11``: 419 hold buffers at global
                                    route; ``sweep-signoff-13`` SIGNOFF FAIL
                                    (electrical): 37 pins of scan_en's placement
                                    tree up to 360.1 ps at SS, limit 320
top to global route, to 17:22       153 hold buffers at the tree (repair stopped at
                                    -21.7 ps on a synchronizer's SI, RSZ-0064), 454
                                    at global route to the 10 ps margin; setup
                                    +52.8 ps; no overflow
top detailed route, to 18:59        2 violations after 20 iterations, 1 h 36 min
top ECO stage                       stopped by route_fix.py: 2 of 2 violations have
                                    no fix; exit 2 after 3 h 22 min
==================================  ==============================================

The two violations stand at the sweep's west edge (x = 112.896 um), both at
y = 199.4 um, where two nets that climb beside the sweep turn west:
``net10387`` on M3 at x = 112.869 um (27 nm from the edge) turns to M2 by a
VIA23 whose M2 end comes within 13 nm of the obstruction, and
``bk_wdata[21]`` on M5 at x = 112.812 um turns to M4 by a VIA45 whose M4 end
comes within 61 nm (M4 needs 72 beside a shape that wide). Over the 13 um
that they climb, every M3 track from x = 112.581 to 112.833 um and every M5
track from 112.620 to 112.812 um holds another net, so neither moves one
track as ``net10119`` did in ``make-signoff-4``; explicit routes for them
were not written in this session. The class is the same as there (a via on
the last free track beside a partition's obstruction): the router fills the
channel's tracks up to the edge and cannot then place a via there. The cause
lies in the floorplan and the router's view of the edge, not in these nets,
and is open (review finding 4).

The top's pre-ECO database was taken through the flow's finish
(``tile-final-15n``) and timed:

==================================  ==================================  ==================================
figure                              ``make-signoff-4`` (before ECO)     ``make-signoff-5`` (before ECO)
==================================  ==================================  ==================================
flat setup at SS                    +3.4 ps                             +6.2 ps (``flat-timing-6``)
flat hold at FF, func               -3.7 ps, 6 endpoints                -1.1 ps, 4 endpoints
flat hold at FF, shift              -3.7 ps                             +3.6 ps
worst flat hold path                sweep rq_valid into crossbar        distributor, top-internal
sweep requester stations, hold FF   -3.7 ps at station 1                +5 ps or more
sign-off hold at FF                 -3.0 ps (``tile-signoff-6``)        -1.1 ps, the same 4 endpoints
                                                                        as flat (``tile-signoff-8``)
port budgets                        3 groups miss                       PASS, 25 rows (``port-budgets-5``)
port registers against the mean     68.2 ps                             clocks pass (u_south/taken_kind[1]
                                                                        +45.9 ps at the tree)
==================================  ==================================  ==================================

With the sweep's request outputs held 25 ps inside the top's share, flat
timing and the sign-off now agree at the top: the four hold misses are
top-internal paths of the distributor (``u_stream_skid.out_data[57]`` to
the lane feeds' ``block[57]``), which the ECO's hold swaps mend as they did
in ``tile-eco-14``, and no boundary path misses. Those swaps, the ECO and
the top's whole sign-off did not run, since the stage stopped first.

The sweep's slew miss: ``place2976`` (BUFx5) drives 39 scan-enable loads,
61 fF after extraction of which 24 fF is wire; the placement estimate on the
global-route database reads 23 fF of wire but 268 ps of slew at
``place2967/A``, against 360 ps extracted, so the flow's 20% margin (target
256 ps) did not cover the step. Commit e50c143 sets the sweep's repairs 40%
inside the limit, as the top's are. The sweep built so from an empty folder
(``sweep-signoff-14``, stopped after these results) passes electrical, and
misses hold by 1.6 ps at FF from ``scan_in[3]`` into its first scan flop,
whose port buffer drives 17.9 fF of wire straight to the flop's SI (82 ps of
slew there), where the flow had repaired to 8 ps: the step that made the
lane repair hold to 15 ps. Commit dd3a0ba gives the sweep the lane's 15 ps.
Excerpts in runs/excerpts/flat-timing-6.txt.

make-signoff-6: the edge keep-out, and the lanes' clock pins
------------------------------------------------------------

Commit cca9ce4 puts strips of M3 and M5, 0.075 um wide, along each
partition's west and east edges before global route
(``flow/tile/pre_global_route.tcl``), at the layer's minimum width for
spacing. On those tracks a wire fits beside the partition's obstruction but a
via does not: a VIA23's M2 end reaches 14 nm either side and needs 18 nm to
the obstruction, and a VIA34's or VIA45's M4 end reaches 23 nm and needs
72 nm beside a shape that wide; the two spacings that stopped
``make-signoff-5`` (and the one of ``make-signoff-4``) were such vias. The
strips' code was tried on a scratch database (one macro: four strips at the
expected coordinates, effective width 18 and 24 nm; no macro: FLW-0991).
``make -j2 signoff NUM_CORES=7`` then ran on a clean checkout of cca9ce4
with an empty build folder (``make-signoff-6``, 4 h 47 min, exit 2), beside
the CI dry run of the same commit (20 passed, 0 failed, 928 s) and, in its
last hour, the partitions' release runs.

==================================  ==============================================
step                                result
==================================  ==============================================
lane, 21:28 to 22:22                ``lane-final-15``; ``lane-signoff-14`` SIGNOFF
                                    PASS, 28 passed, every figure as in
                                    ``lane-signoff-13``; ``lane-release-3`` PASS
sweep, 21:28 to 22:58               ``sweep-final-12`` (6,578 hold buffers at the
                                    tree, 547 at global route); ``sweep-signoff-16``
                                    SIGNOFF PASS, 28 passed, every figure as in
                                    ``sweep-signoff-15``; ``sweep-release-3`` PASS
top to global route, to 23:46       192 clock-gate clones; 356 hold buffers at the
                                    tree (repaired to +10.0 ps); 20 keep-out strips;
                                    no overflow; setup +50.8 ps; 926 hold buffers at
                                    global route, hold +10.0 ps
top detailed route, to 01:16        0 violations after 9 iterations (18,466, 3,565,
                                    2,941, 245, 51, 12, 6, 6, 0), 1 h 30 min 04 s on
                                    7 threads, 23.3 GB
top ECO stage                       route_fix.py: 0 violations, 0 edits; func:
                                    setup -17.4 to +7.3 ps (2 swaps to SLVT at
                                    requester 4's clone enables), hold -3.4 to
                                    +3.1 ps (20 swaps), one leaf swap for a south
                                    port register (53.4 to 42.3 ps); shift: none
top sign-off                        ``tile-signoff-9`` SIGNOFF FAIL, 27 passed;
                                    failed: electrical, clocks
own checks                          ``checks-6``: 12 passed, 2 failed (flat timing,
                                    port budgets); scan shift through every chain,
                                    the four-state check and the physical checks pass
==================================  ==============================================

For the first time the top's detailed route ended clean by itself, in 9 of
its 20 iterations and 1 h 30 min (2 h 00 min and 1 h 36 min with one and
two violations left in ``make-signoff-4`` and ``make-signoff-5``), so the
ECO stage had no route to write. The top meets setup (+7.3 ps at SS) and hold
(+3.1 ps at FF), its DRC deck and LVS pass, and it draws 85.67 mW with 1.13%
of static drop, all in ``tile-signoff-9``.

Two failures of the top's clock tree remain, and both raise the flat run's
misses:

- ``electrical``: ``u_lane0/core_clk`` and ``u_lane2/core_clk`` reach 399.2
  and 393.5 ps of slew at SS (limit 320). The tree hung both lanes on
  ``clknet_3_2_0_core_clk``, whose BUFx24 at (104, 121) um stands 96 and
  126 um from their pins and gives 16.6 ps at its output. The global router
  keeps the clock layers (M4 to M7) only for clock nets that drive buffers
  alone; a net that reaches a register's or a partition's clock pin is routed
  as a signal, and this one went on 63 um of M2 and 49 um of M3. The slow
  edge then spreads the lanes' own trees: flat timing reads lane 0's
  ``u_queue`` to ``u_reduce`` paths with the capture clock 75 ps after the
  launch and misses hold by 9.3 ps at FF (51 endpoints, all inside lanes 0
  and 2), and banks 0 and 2's SRAM-input stations by 2 to 3 ps. The
  sign-off times the lanes by their Liberty views and does not see those
  paths. ``port-budgets-6`` misses in 8 groups, 7 of them at lanes 0 and 2
  (for instance hold -23 ps at ``ps_ready``, -20 ps at ``rs_data``); the
  eighth is the sweep's ``blk_ready`` into the distributor, whose hold
  share reads -3 ps at FF against a budget of 0 (+40 ps in
  ``port-budgets-5``), not examined.
- ``clocks``: ``u_distributor/gen_lane_feed[3].u_feed.side[16]`` has 81.9 ps
  of clock-pin slew at TT (limit 60), with four more pins over. Its clock
  gate's clone hangs 37 registers that span 78 um; this one stands 100 um
  from the other eleven of its leaf net, and the tree builder left the 12
  sinks in one cluster. Ten clones spanned more than 50 um.

``make-signoff-5`` passed both checks on its own tree (``tile-signoff-8``):
the lanes' clock nets there happened to be short. The fixes are structural
(commit b0cbd15): ``flow/tile/clock_pin_buffers.tcl``, run after the tree,
puts a buffer of the driver's type 3 um outside each partition's clock pin
whose driver stands more than 30 um away, so that the long net drives only
buffers and keeps to the clock layers; ``flow/tile/pre_cts.tcl`` splits a
clock gate's registers until each clone's span is within 40 um in x and y,
besides the 48 registers it already allowed.

A trial of b0cbd15 from the clock tree to global route on a copy of
``make-signoff-6``'s placed top (``tile-groute-16t``; not a ``make
signoff``, since the copy's stamps name another folder) gave:

==================================  ==============================  ==============================
figure                              ``make-signoff-6``              ``tile-groute-16t``
==================================  ==============================  ==============================
clock-gate clones                   192                             241
widest clone (x or y)               78.1 um                         37.4 um
clones over 40 um                   11                              0
clock-pin buffers                   none                            4 (lanes 0 to 3: 96, 33, 126
                                                                    and 98 um from their drivers)
lanes 0 and 2's clock net, guides   M2 and M3 (routed: 63 um of     M5 39 um, M6 64 um, M7 30 um
                                    M2, 49 um of M3)                (2 um a layer at the driver)
hold buffers at the tree            356 (repaired to +10.0 ps)      138 (stopped at -15.1 ps on
                                                                    u_registers/perf_cycles[31]
                                                                    SI, RSZ-0064)
global route                        no overflow, setup +50.8 ps,    no overflow, setup +54.1 ps,
                                    926 hold buffers, +10.0 ps      357 hold buffers, +10.0 ps
==================================  ==============================  ==============================

The tree-stage hold repair stopped short again in the trial, as in
``make-signoff-5``, on a counter's scan input; global route repairs it, and
its cause is still not examined. Excerpts in
runs/excerpts/make-signoff-6.txt.

make-signoff-7: the clock pins mended, flat timing met, one late leaf
---------------------------------------------------------------------

``make -j2 signoff NUM_CORES=7`` on a clean checkout of commit 2a6b3c3 with
an empty build folder (record ``make-signoff-7`` in runs/runs.csv). That
commit carries the clock-pin buffers and the 40 um clone span of b0cbd15
and holds the sweep's ready outputs to a -50 ps hold minimum
(``port-budgets-6``: ``blk_ready`` -3 ps, ``ps2_ready`` -18 ps against 0).

- The lane signs off with every figure of ``lane-signoff-14``
  (``lane-signoff-15``); the sweep signs off with setup +78.1 ps and hold
  +8.8 ps (``sweep-signoff-17``); both pass their release runs
  (``lane-release-4``, ``sweep-release-4``, 29 passed each).
- The top's tree puts a BUFx24 beside each lane's clock pin (96 to 147 um
  from the drivers) and makes 229 clones; its detailed route ends clean
  after 10 iterations in 2 h 15 min (``tile-route-16``; the last 16
  violations stood for two iterations and went in the stubborn-tiles pass),
  and the ECO's swaps leave setup +16.4 ps and hold +4.9 ps.
- Electrical passes at the top (the lanes' clock pins were 399 and 393 ps
  in ``tile-signoff-9``), and so do the clock-pin slews at TT.
- The project's flat timing passes for the first time, in both modes at SS
  and FF, with all 168 station rows timed (``flat-timing-8``: setup
  +16.4 ps; hold +4.9 ps at FF in func, +7.9 ps in shift).
- The port budgets miss on two lane groups (``port-budgets-7``):
  ``blk_ready`` takes 869 ps of its 850 ps setup budget and the bank
  outputs' hold share is -21 ps against 0. The sweep's ready outputs pass on
  their new minimum (``blk_ready`` -27 ps against -50). Commit 1850d91
  gives the lane 900 ps and -50 ps there.
- The sign-off (``tile-signoff-10``) misses port-register skew: five south
  port registers (``u_south/segment_wait``, ``taken_any``,
  ``taken_kind[0]`` and ``[1]``, ``mtx_allow``) are clocked 76.7 ps after
  the port registers' mean at SS (limit 62.5), 70.4 ps at TT and 67.3 ps at
  FF.

The late leaf, read from the final database with its SPEF at SS: the
register tree's level-3 buffer ``clkbuf_3_4__f_core_clk_regs`` stands at
(101.0, 158.2) um in the crossbar band and drives six leaves of the band and,
through a BUFx16f that the long-wire repair put beside it, two leaves at the
south edge, ``clkbuf_leaf_75_core_clk_regs`` at (91.6, 16.7) um and its
neighbour, 142 um away. The wire adds 87 ps to the leaf, so its registers
came +81.0 ps after the mean at the tree stage (``port_skew.rpt``) and
+97.6 ps after routing in the ECO's figure. ``flow/tile/port_skew.tcl``
could not raise them: their only way up the tree is that 142 um wire, and the
ECO swaps cell types only. Commit 8fc80b7 therefore feeds such a leaf buffer
from a nearer net of the tree (one that drives clock buffers and clock gates
alone, same clock and gates, within 60 um), chosen among the eight nearest
for the arrival nearest the mean within the slew bounds, and hangs a still
late register on a nearby leaf net of the same clock and gates. On a copy of
this run's placed top (``tile-cts-17t``) the south leaf is fed from
``clknet_leaf_65_core_clk``, 41 um away, and its five registers come
-43.6 ps from the mean; the leaf beside it (eight port registers, +42.3 ps)
comes -38.9 ps. Global route of that trial has no overflow, setup +50.3 ps
against the 50 ps margin and hold +10.0 ps (``tile-groute-17t``). It has not
been routed; the routed skew is not known.

The tree-stage hold repair stall of earlier builds (``tile-groute-16t``:
-15.1 ps at ``u_registers/perf_cycles[31]`` SI, RSZ-0064) did not occur in
this run. Read on the trial database, its cause was a scan input port whose
capture register hangs on a leaf 92 ps after the input's reference at FF
(``clkbuf_leaf_4_core_clk_regs``, fed over a 44 ps wire); setup on that path
had +448 ps, so the repair was not setup-bound, and global route's repair
closed it.

make-signoff-8: every level signed off
--------------------------------------

``make -j2 signoff NUM_CORES=7`` on a clean checkout of commit f8eb489 with
an empty build folder (record ``make-signoff-8`` in runs/runs.csv; excerpts
in runs/excerpts/make-signoff-8.txt). That commit carries the far-leaf feed
of 8fc80b7 and the lane budgets of 1850d91 (``blk_ready`` 900 ps, bank
outputs' hold minimum -50 ps). At 11:04, during the top's detailed route,
the checkout was fast-forwarded to d9522d3, which removes the
``tile:clocks`` row of ``signoff/pending`` and changes records, CI and the
whole-tile bench's ``MULTS`` option; no RTL, flow, constraint or sign-off
configuration file differs. A pending row whose check passes fails the
sign-off ("nothing fails under the pending row"), so with the row the top
could not have read SIGNOFF PASS. The run ended with exit 0 after 4 h 22 min
44 s.

- The lane rebuilds on its new budgets and signs off (``lane-signoff-16``:
  setup +35.4 ps, hold +6.6 ps, 29,655 placed cells); the sweep's build
  equals ``make-signoff-7``'s (``sweep-signoff-18``). Both pass their
  release runs (``lane-release-5``, ``sweep-release-5``, 29 passed each).
- The top's tree has no far leaf this time: the latest port registers are
  +43.2 ps after the mean at the tree stage (+81.0 in ``tile-cts-16``). The
  far-leaf feed looks at leaf 72 (eight south registers, +42.6 ps, parent
  134 um away) and finds no nearer net that brings them nearer the mean;
  four registers move onto nearer leaf nets (FLW-0966, +30.2 to +34.7 ps).
  So the feed itself has still not been routed.
- Global route: no overflow, setup +50.9 ps, hold +10.0 ps
  (``tile-groute-18``). Detailed route: 0 violations after 10 iterations in
  1 h 31 min 19 s (``tile-route-17``).
- ECO: requester 4's clock-gate clone enables miss setup by 18.0 ps on the
  extracted top; two swaps (a NAND2 and a BUFx2 to SLVT, FLW-0979) give
  +7.1 ps. Five hold swaps take hold from -2.0 to +3.3 ps. No port register
  is past the ECO's skew target (``tile-eco-18``).
- Sign-off: SIGNOFF PASS, 29 passed (``tile-signoff-11``); port registers
  within 41.4 ps of their mean at SS (38.3 TT, 35.9 FF) at
  ``u_south/u_vld_skid.spare_valid``; clock-pin slew 24.2 ps; DRC (258
  rules) and LVS clean; 86.18 mW; IR 1.14% and 1.04%. With the release
  bars: 30 passed (``tile-release-2``).
- Own checks: 14 of 14 (``checks-8``): flat timing (``flat-timing-9``:
  setup +7.1 ps, hold +2.4 ps at FF in func, +7.5 ps in shift, 168
  station rows), port budgets on all 25 groups (``port-budgets-8``), scan
  shift of every chain of every level, the four-state check and the
  physical checks (18 of 18).

=====================================  ================  ================
figure                                 make-signoff-7    make-signoff-8
=====================================  ================  ================
port-register skew at SS (limit 62.5)  76.7 ps           41.4 ps
top setup after the ECO                +16.4 ps          +7.1 ps
top hold after the ECO                 +4.9 ps           +3.3 ps
flat timing, worst hold                +4.9 ps           +2.4 ps
top detailed route                     2 h 15 min        1 h 31 min
top placed cells                       41,236            40,812
hold buffers in the top's netlist      5,264             5,226
whole run                              5 h 05 min        4 h 22 min
verdicts                               lane, sweep pass  all pass
=====================================  ================  ================

The RSZ-0032 line of the tree-stage hold repair counts only its last pass:
it reads 12 here and 721 in ``make-signoff-7``, while the final netlists
hold 5,226 and 5,264 hold buffers. Counts in earlier sections taken from
that line are not the buffers inserted.
