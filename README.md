# Lomami-SGS

Lomami-SGS is the block-sparse Gauss-Seidel and SpMV solver tile of a
scientific-computing accelerator, in ASAP7 at 800 MHz. It runs one symmetric
Gauss-Seidel smoother pass in FP32 over a matrix that streams in as dense 4x4
blocks in blocked CSR. Four lane partitions multiply the off-diagonal blocks
by x and sum their rows, the sweep partition reduces the lanes' sums, stacks
them and solves each diagonal block, and the top holds the south-edge ports,
the stream distributor, the five-by-four bank crossbar, the vector port and
the register port. The tile has nine 256x128 SRAMs.

![Routed tile (tile-final-14, make-signoff-4 after its ECO stage): lanes at the corners, the sweep at the top middle, the crossbar band across the centre, the distributor below it and the south port strip](doc/images/tile_routed.png)

**Status: release 1.0, not signed off as a whole.** Every level passes the
machine's `signoff` with SIGNOFF PASS: the lane and the sweep in
`make-signoff-4` at commit 70456b3 (`lane-signoff-12`, `sweep-signoff-12`,
and their release runs `lane-release-1`, `sweep-release-1`), and the top on
the routed database of that run through the ECO stage of commit f5e76d8
(`tile-final-14`, `tile-signoff-7`, 29 passed). The lane's and the sweep's
flow files are the same at both commits. Three things keep the tile from
being signed off as a whole:
- the project's flat timing of the tile misses hold by 3.7 ps at FF on one
  path from the sweep into the crossbar (`flat-timing-5`), which the
  sign-off, reading the sweep's Liberty view, passes;
- the partitions' port budgets miss on two sweep groups by 1 ps (setup) and
  11 ps (hold) (`port-budgets-4`);
- no `make signoff` has run as one command from an empty build folder at
  one commit: the levels were built by their own targets in
  `make-signoff-3` and `make-signoff-4`, and the top's ECO stage ran on the
  routed top of `make-signoff-4`.

The top's ECO stage no longer calls the router, whose ECO stopped on
DRT-1231 in every try of three runs: it mends the routing violations that
the detailed route leaves by explicit routes written out in
`flow/tile/route_fix.py`, which checks each net's wire against the route it
replaces, and repairs hold and port-register skew by threshold-voltage swaps
alone (`flow/tile/eco_swap.tcl`), which move no cell and change no wire.
`signoff/pending` is empty.

**After release 1.0.** `make -j2 signoff NUM_CORES=7` has now run as one
command on a clean checkout of commit 503087e with an empty build folder
(`make-signoff-5`, 3 h 22 min, exit 2; record make-signoff-5 in
runs/tile-closure.rst). That commit holds the sweep's request outputs 25 ps
inside the top's hold share and widens its `scan_in` and `rr_ready`
budgets from `port-budgets-4`. Its results:
- the lane rebuilt byte for byte and signed off again (`lane-signoff-13`,
  SIGNOFF PASS);
- the sweep failed its sign-off on slew (`sweep-signoff-13`: 37 pins of
  scan_en's placement tree at up to 360.1 ps at SS, limit 320);
- the top's detailed route left two spacings at the sweep's west edge that
  `flow/tile/route_fix.py` has no route for, so the top's ECO stage stopped
  as written and the top's sign-off and the own checks did not run;
- on that routed top before its ECO stage, flat timing and the sign-off
  agree: hold -1.1 ps at FF on the same 4 top-internal distributor paths
  (which the ECO's hold swaps mend), setup +6.2 ps, no boundary path under
  zero, the sweep's requester stations +5 ps or more, shift +3.6 ps; the
  port budgets pass on all 25 groups (`flat-timing-6`, `tile-signoff-8`
  partial, `port-budgets-5`).

Commit e50c143 sets the sweep's repairs 40% inside the slew limit; a sweep
built on it from an empty folder passes electrical and misses hold by
1.6 ps at one scan input (`sweep-signoff-14`). Commit dd3a0ba repairs the
sweep's hold to 15 ps, as the lane's: the sweep built on it from an empty
folder signs off (`sweep-signoff-15`, SIGNOFF PASS, 28 passed; setup
+77.9 ps, hold +5.5 ps).

**Latest whole run.** `make -j2 signoff NUM_CORES=7` on a clean checkout of
commit 2a6b3c3 with an empty build folder (`make-signoff-7`, 5 h 05 min,
exit 2; record in
runs/tile-closure.rst, section "make-signoff-7: the clock pins mended, flat
timing met, one late leaf"; excerpts in runs/excerpts/make-signoff-7.txt):
- the lane and the sweep sign off (`lane-signoff-15`, `sweep-signoff-17`,
  SIGNOFF PASS, 28 passed each) and pass their release runs
  (`lane-release-4`, `sweep-release-4`, 29 passed each);
- the top's detailed route ends clean after 10 iterations in 2 h 15 min
  (`tile-route-16`); after the ECO's swaps setup is +16.4 ps and hold
  +4.9 ps;
- the clock-pin buffers of b0cbd15 mend the lanes' clock pins: electrical
  and the clock-pin slews pass at the top (the verdict lists electrical
  as failed only because its pending row no longer fails; a744450 removes
  the row), and the project's flat timing
  passes for the first time, both modes at SS and FF, all 168 station rows
  (`flat-timing-8`);
- the top's sign-off misses port-register skew (`tile-signoff-10`): five
  south port registers are clocked 76.7 ps after the mean at SS (limit
  62.5), because the tree hung their leaf 142 um from a branch of the
  crossbar band;
- the port budgets miss on two lane groups (`port-budgets-7`: `blk_ready`
  869 ps of its 850 ps setup budget, the bank outputs -21 ps of hold
  against 0); the own checks give 13 passed, 1 failed (`checks-7`).

Commit 8fc80b7 feeds such a far leaf from a nearer net of the tree: on a
copy of that run's placed top the five registers come -43.6 ps from the
mean at the tree stage, and global route has no overflow, setup +50.3 ps
and hold +10.0 ps (`tile-cts-17t`, `tile-groute-17t`; not routed). Commit
1850d91 widens the two lane budgets from `port-budgets-7` with 25 ps to
spare. No `make signoff` has run on these commits. The tile is therefore
still not signed off as a whole; release 1.0 stands as tagged.

## Targets and results

Runs are rows of `runs/runs.csv`, which gives each run's commit. The lane's
and the sweep's figures are from `make-signoff-4` at commit 70456b3
(`lane-signoff-12`, `sweep-signoff-12`), and the top's from the routed
database of `make-signoff-4` through the ECO stage of commit f5e76d8
(`tile-final-14`, `tile-signoff-7`; flat timing and the project's own checks
in `checks-5`). Figures that rest on the SRAM's typical-only Liberty
(derated by 10%) are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, setup slack at least 0 | lane +36.3 ps, sweep +42.3 ps; top +3.4 ps at requester 4's clock-gate enables (+50.8 ps at global route); met at every corner in both modes | `lane-signoff-12`, `sweep-signoff-12`, `tile-signoff-7` |
| hold, every corner | slack at least 0 | lane +0.5 ps, sweep +3.3 ps, top +3.2 ps at FF (was -3.0 ps before the ECO's 29 hold swaps) | `lane-signoff-12`, `sweep-signoff-12`, `tile-signoff-7` |
| flat timing, both modes, SS and FF, 20 pairs | slack at least 0 | setup +3.4 ps; hold +20.2 ps at SS and -3.7 ps at FF in func, -3.7 ps at FF in shift, one path (`u_sweep/u_solve.rq_valid` to `u_crossbar/waiting[4]`; 6 endpoints before the ECO); all 168 station rows timed (the 20 pairs, with the sweep and the vector port both on requester 4) (open). On the top of `make-signoff-5` before its ECO: setup +6.2 ps, hold -1.1 ps at FF in func on 4 top-internal endpoints, +3.6 ps in shift, no boundary path under zero. On the final top of `make-signoff-7` (2a6b3c3): PASS, setup +16.4 ps, hold +4.9 ps at FF in func and +7.9 ps in shift, 168 station rows | `flat-timing-5`, `flat-timing-6`, `flat-timing-8` |
| slew | at most 320 ps | lane, sweep and top pass | `lane-signoff-12`, `sweep-signoff-12`, `tile-signoff-7` |
| top routing | no overflow, no violations | global route without overflow; the detailed route left one M2 spacing to the sweep's east edge after its 20 iterations (2 h 00 min 28 s on 7 threads), mended by the ECO's explicit routes of two nets: 0 violations | `tile-groute-13`, `tile-route-13`, `tile-eco-14`, `tile-signoff-7` |
| hold buffers at the top's tree | cause fixed (review finding) | 2,066 at the tree and 62 at global route, none in the ECO (7,273 at the tree before the fix) | `tile-cts-13`, `tile-groute-13`, `tile-groute-10` |
| off-diagonal throughput | 4 x MULTS multiply-adds per cycle; at least 7.75 at MULTS = 2 | 7.838 at MULTS = 2 over the lanes' busy cycles (ceiling 8, asserted) | bench `+test=workload` in `tile-signoff-7` |
| uncontended read, all 20 requester-bank pairs | at most 7 cycles | 7 for every pair, 20 pairs | bench `+test=read_pairs` |
| diagonal row to row | at most 11 cycles | 11 | bench `+test=workload` |
| cells per lane | estimate 22,000, limit 44,000 | 25,111 synthesized at MULTS = 2 (33,359 at MULTS = 4), 29,547 placed | `make cell-counts`, `lane-signoff-12` |
| cells in the sweep | estimate 21,000, limit 42,000 | 37,230 synthesized, 41,834 placed | `sweep-signoff-12` |
| cells at the top | (level of the plan) | 26,292 synthesized, 41,041 placed; 154,367 synthesized over all levels | `tile-signoff-7` |
| starting utilization | lanes 52%, sweep 54% | 52.0%, 54.0% at the start; 56.8% and 58.6% routed | `lane-signoff-12`, `sweep-signoff-12` |
| SLVT share | at most 35% of cells per partition and overall | lane 6.2%, sweep 9.5%, top 8.9%, overall 7.4% of cells | `scripts/check_physical.py` in `checks-5` |
| outline and channels | tile 322.65 x 322.65 um; channels at most 12 um | tile 322.65 x 322.65 um; lane 99.52 x 135.00 um, sweep 97.04 x 135.00 um; channels 11.69 to 11.84 um measured on the placed partitions | `scripts/check_physical.py` in `checks-5` |
| port registers against the mean clock arrival | within 62.5 ps | lane 18.5 ps, sweep 23.4 ps, top 56.5 ps at `u_south/taken_kind[1]` (68.2 ps before its leaf buffer's swap to SLVT); clock-pin slew passes at every level (top 55.4 ps at TT). In `make-signoff-7` the top misses: 76.7 ps at SS at five south port registers (open) | `lane-signoff-12`, `sweep-signoff-12`, `tile-signoff-7`, `tile-signoff-10` |
| static IR drop | 0.5% in each partition, 1.5% at the top | lane 0.18%, sweep 0.17%; top 1.13% (VSS) and 1.04% (VDD), measured by `signoff` | `lane-signoff-12`, `sweep-signoff-12`, `tile-signoff-7` |
| power, sustained workload | none given | lane 16.34 mW, sweep 13.95 mW (4 mW per SRAM); tile 85.57 mW for the whole tile at TT, each partition copy at its own run's power | `lane-signoff-12`, `sweep-signoff-12`, `tile-signoff-7` |
| DRC and LVS | clean | clean at every level; the top's deck ran all 258 rules with no violation | `lane-signoff-12`, `sweep-signoff-12`, `tile-signoff-7` |
| scan shift through every chain | every chain | lane 5, sweep 6, tile 35 chains pass on the final netlists | `scripts/scan_shift_check.py` in `checks-5` |
| mutants | 26 of 30, 14 of 20 control | lane 26 and 14, sweep 29 and 17, tile 27 and 18 | `lane-signoff-12`, `sweep-signoff-12`, `tile-signoff-7` |
| coverage | 90% of lines and of branches | lane 96.9% and 90.8%, sweep 100% and 97.6%, tile 98.3% and 95.6% | `lane-signoff-12`, `sweep-signoff-12`, `tile-signoff-7` |

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. It holds the RTL, the testbench,
the flow of every level with the top's ECO stage, and the records in
`runs/` of the runs above; `make handoff` builds the hand-off views from it
(`handoff-2`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of
every level, the tile's south pin order with its check, the flat timing
reports and a manifest). Its sign-off state: SIGNOFF PASS at every level,
and with the release bars at every level (`lane-release-2`,
`sweep-release-2`, `tile-release-1`, SIGNOFF PASS; the partitions' also at
70456b3, `lane-release-1`, `sweep-release-1`); not signed off as a whole,
for the three items in the status above.

## Closed and open

Closed with the ECO stage of f5e76d8 (`tile-signoff-7`): the top's hold
(+3.2 ps), its port-register skew (56.5 ps) and its last routing
violation, so that the top passes its sign-off; review findings 2, 4 and 6
on this build. Closed in `make-signoff-4`: both partitions sign off and
pass their release runs at one commit (70456b3); the top's slew limit
(repeaters on every wire over 100 um after the tree); the top's clock-pin
slew; setup on the routed top (+3.4 ps, met by the repairs' 50 ps margin,
review finding 3). Closed in `make-signoff-3`: the partitions' port budgets
derived from the routed top (`port-budgets-1`) and the top's south inputs
meeting hold after routing. Closed earlier (`make-signoff-2`): hold buffers
at the top's tree, the channel check, and the throughput figure's
definition.

Closed in `make-signoff-7` (commit 2a6b3c3): flat timing in both modes at
SS and FF with all 20 pairs (`flat-timing-8`, review finding 5); the lanes'
clock-pin slew at the top (electrical passes in `tile-signoff-10`); the
sweep's ready-output hold budgets (`port-budgets-7`).

Open:
- Port-register skew at the top (`tile-signoff-10`: 76.7 ps at SS against
  62.5 at five south port registers on a leaf hung 142 um from its
  parent): fixed in the flow by 8fc80b7 and tried to global route only
  (`tile-groute-17t`); listed in `signoff/pending`.
- Budgets: `port-budgets-7` misses on the lane's `blk_ready` setup (869 ps
  against 850) and the lane's bank-output hold (-21 ps against 0);
  1850d91 widens both, and no lane has been built on them yet.
- `make signoff` has run as one command from an empty build folder
  (`make-signoff-5` to `make-signoff-7`) but has not ended with every
  level passing.
- The top's detailed route ends clean by itself (`tile-route-15`,
  `tile-route-16`) but took 2 h 15 min in `make-signoff-7` against 1 h
  30 min in `make-signoff-6`; `flow/tile/route_fix.py` stays as the guard
  that stops the ECO stage on any violation that it has no route for.
- The top's tree-stage hold repair stopped short on a scan input in some
  builds (-21.7 ps in `make-signoff-5`, -15.1 ps in `tile-groute-16t`;
  RSZ-0064), not in `make-signoff-7`; its capture register hung on a leaf
  92 ps after the input's reference at FF. Global route repairs it.
- The setup margin covers a loss of about 47 ps from the flow's estimate
  to extraction at requester 4's clock-gate enables; the estimates at the
  top are not calibrated (review finding 3).
- At `MULTS` = 2 the crossbar's refusal logic, the distributor's held row
  record and the lanes' output queues are reached by no legal stream
  (Lomami-SGS verification plan). At `MULTS` = 4 the whole-tile bench
  (`MULTS=4 tests/unit/tile/run_whole.sh`) reaches none of them either, and
  its one-block rows fill the record queue to 31 of 32; whether any legal
  stream fills it at `MULTS` = 4 is not shown.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `/opt/orfs/flow` with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick's
`convert` for the small pictures, and Python 3.

The test command is `bash .ci/run`. It checks the lock, runs the design,
testbench, mutant and coverage checks of every level through `signoff`,
synthesizes and places both partitions, takes the lane through global
placement with the flow's own checks, synthesizes the top on the placed
partitions' views, runs the early sign-off of every level, holds the placed
partitions to the floorplan and physical targets with each check's failing
bad input, and runs the testbench's throughput self-test, the whole-tile
bench with its self-test and at `MULTS` = 4, and the sweep's full record queue. It prints
`N passed, M failed`. On a clean checkout of commit 5e088f0 on this machine
(15 cores) it printed `20 passed, 0 failed` after 1,034 s, beside the
release runs (946 s at e4b829c), and on 503087e after 1,124 s, beside
`make-signoff-5`, on 3268009 after 1,138 s, on cca9ce4 after 928 s,
beside `make-signoff-6`, and on db5ea88 after 1,056 s.

`make -j2 signoff NUM_CORES=7` rebuilds every level from the RTL, runs
`signoff run signoff/LEVEL.toml --record` on each level as soon as its build
is done, and runs the project's own checks on the final databases
(`scripts/own_checks.sh`: the four-state reset check, the scan shift of
every level, the physical checks, flat timing with `--require-met` and the
port budgets, each with its self-test). It fails if any of them fails.

| command | what it does |
|---|---|
| `make -j2 signoff NUM_CORES=7` | every level from the RTL to its sign-off, and the project's own checks |
| `make lane-abstract`, `make sweep-abstract` | a partition from synthesis to its GDS, LEF and Liberty at SS, TT and FF (each corner in a session of its own); the sweep's goes through its ECO stage |
| `make tile-abstracts tile-groute` | the top's synthesis, floorplan, placement, clock tree and global route on the routed partitions |
| `make tile-final`, `make tile-abstract` | the top's detailed route, its ECO stage (`make tile-eco`: `flow/tile/route_fix.py`, `flow/tile/eco_extract.tcl`, then `flow/tile/eco_swap.tcl` in each mode), GDS and its own views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level, the tile's south pin order with its check, and the flat timing reports, in `build/handoff` with a manifest |
| `make lane-route-image sweep-route-image tile-route-image` | the small layout pictures in `doc/images` |
| `tb/run_bench.sh` | all twelve testbench runs, outside `signoff`; `--self-test` must fail on the port window |
| `tests/unit/tile/run_whole.sh` | the whole tile under its inside bench; `--self-test`; `MULTS=4` in the environment builds it with four multipliers per lane |
| `tests/unit/sweep/run.sh fill` | the sweep's record queue held full |
| `python3 model/test_model.py` | the reference model against float64 Gauss-Seidel |
| `scripts/own_checks.sh` | the project's own checks on the final databases |
| `scripts/check_x_after_reset.sh` | four-state simulation: no control output unknown after reset |
| `python3 scripts/scan_shift_check.py LEVEL` | shifts a pattern through every scan chain at 100 MHz |
| `python3 scripts/check_physical.py LEVEL... --stage final` | utilization, SLVT share, channels, outline, pin sides and layers |
| `scripts/clock_report.sh LEVEL DB --spef FILE` | insertion delay, skew and port registers of a level |
| `scripts/flat_timing.sh --out DIR` | flat timing of the tile from every level's netlist and SPEF, with the seven read stations of all 20 pairs |
| `scripts/port_budgets.sh --out DIR` | the partitions' port groups: the top's share against each budget, from flat sessions at SS and FF |
| `signoff run signoff/LEVEL.toml` | the whole sign-off of a level |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking tile testbench |
| `model/` | the Python reference model |
| `tests/` | testbench cases (generated), unit tests, simulation models of the SRAM and clock gate |
| `flow/` | ORFS settings, SDC by mode, Tcl hooks and floorplan scripts of every level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` is the open list |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | run table and records of the runs that decided something |
| `scripts/` | the project's own checks |
