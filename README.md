# Lomami-SGS

Lomami-SGS is the block-sparse Gauss-Seidel and SpMV solver tile of a
scientific-computing accelerator, in ASAP7 at 800 MHz. It runs one symmetric
Gauss-Seidel smoother pass in FP32 over a matrix that streams in as dense 4x4
blocks in blocked CSR. Four lane partitions multiply the off-diagonal blocks
by x and sum their rows, the sweep partition reduces the lanes' sums, stacks
them and solves each diagonal block, and the top holds the south-edge ports,
the stream distributor, the five-by-four bank crossbar, the vector port and
the register port. The tile has nine 256x128 SRAMs.

![Routed tile (tile-final-18, make-signoff-8): lanes at the corners, the sweep at the top middle, the crossbar band across the centre, the distributor below it and the south port strip](doc/images/tile_routed.png)

**Status: signed off as a whole in `make-signoff-8`.** `make -j2 signoff
NUM_CORES=7` ran as one command on a clean checkout of commit f8eb489 with
an empty build folder and ended with exit 0 after 4 h 22 min 44 s on this
machine (15 cores). At 11:04, while the top was in detailed route, that
checkout was fast-forwarded to commit d9522d3, which removes the one row of
`signoff/pending` (the top's port-register skew of `make-signoff-7`) and
changes records, CI and an option of the whole-tile bench, but no RTL,
flow, constraint or sign-off configuration file. The partitions were built
and signed off at f8eb489; the top's ECO stage, final stage, views and
sign-off and the project's own checks ran at d9522d3. Results:
- SIGNOFF PASS at every level: lane (`lane-signoff-16`, 28 passed), sweep
  (`sweep-signoff-18`, 28 passed) and tile (`tile-signoff-11`, 29
  passed); `signoff/pending` holds no row;
- the partitions' release runs pass (`lane-release-5`, `sweep-release-5`,
  29 passed each); the top's release run is `tile-release-2` (Release 1.1
  below);
- the project's own checks pass, 14 of 14 (`checks-8`): flat timing in
  both modes at SS and FF with all 168 station rows (`flat-timing-9`:
  setup +7.1 ps, hold +2.4 ps), the port budgets on all 25 groups
  (`port-budgets-8`), scan shift through every chain of every level on the
  final netlists, the four-state check and the physical checks, each after
  its self-test fails on its bad input;
- the top routes clean after 10 iterations in 1 h 31 min
  (`tile-route-17`), the ECO's swaps leave setup +7.1 ps and hold +3.3 ps
  (`tile-eco-18`), and the port registers are within 41.4 ps of their mean
  at SS (limit 62.5);
- `make handoff` on that checkout builds the hand-off views (`handoff-3`).

A clean `make signoff` that starts and ends at one commit has not run
since; the content of every file that the run read is the same at
f8eb489 and d9522d3 except `signoff/pending`, which the top's sign-off
read after the move. Runs before this one and the path to it are in
runs/tile-closure.rst (sections "make-signoff-7: the clock pins mended,
flat timing met, one late leaf" and "make-signoff-8: every level signed
off") and in runs/runs.csv; release 1.0 (below) was not signed off as a
whole.

## Targets and results

Runs are rows of `runs/runs.csv`, which gives each run's commit. Every
figure below is from `make-signoff-8` (f8eb489 for the partitions, d9522d3
for the top's later stages, as above): `lane-signoff-16`,
`sweep-signoff-18`, `tile-signoff-11` and the own checks in `checks-8`.
Figures that rest on the SRAM's typical-only Liberty (derated by 10%) are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, setup slack at least 0 | lane +35.4 ps, sweep +78.1 ps, top +7.1 ps at requester 4's clock-gate clone enables (-18.0 ps before the ECO's two swaps, +50.9 ps at global route); met at every corner in both modes | `lane-signoff-16`, `sweep-signoff-18`, `tile-signoff-11`, `tile-eco-18` |
| hold, every corner | slack at least 0 | lane +6.6 ps, sweep +8.8 ps, top +3.3 ps at FF (-2.0 ps before the ECO's five hold swaps) | `lane-signoff-16`, `sweep-signoff-18`, `tile-signoff-11` |
| flat timing, both modes, SS and FF, 20 pairs | slack at least 0 | PASS: setup +7.1 ps; hold +25.7 ps at SS and +2.4 ps at FF in func, +7.5 ps at FF in shift; all 168 station rows timed (the 20 pairs, with the sweep and the vector port both on requester 4) | `flat-timing-9` |
| partition port budgets | the top's share within each budget | PASS, 25 groups; least setup margin 37 ps (sweep `scan_in`), least hold margin 9 ps (lane `blk_ready`) | `port-budgets-8` |
| slew | at most 320 ps | lane, sweep and top pass (top 283.9 ps at `u_lane2/rs_data[37]`) | `lane-signoff-16`, `sweep-signoff-18`, `tile-signoff-11` |
| top routing | no overflow, no violations | global route without overflow (19.5% usage); detailed route 0 violations after 10 iterations, 1 h 31 min 19 s on 7 threads; the ECO's route check found nothing to mend | `tile-groute-18`, `tile-route-17`, `tile-eco-18` |
| hold buffers at the top | cause fixed (review finding) | 5,226 hold buffers in the top's final netlist (5,264 in `make-signoff-7`), after the scan chains are stitched again in clock-tree order. The repair's RSZ-0032 line counts only its last pass (12 at the tree here, against thousands inserted), so the counts of earlier rows taken from that line are not comparable | `tile-final-18`, `tile-final-17` |
| off-diagonal throughput | 4 x MULTS multiply-adds per cycle; at least 7.75 at MULTS = 2 | 7.838 at MULTS = 2 over the lanes' busy cycles (ceiling 8, asserted); 15.65 of 16 at MULTS = 4 in the whole-tile bench | bench `+test=workload` in `tile-signoff-11`; `whole-tile-mults4-1` |
| uncontended read, all 20 requester-bank pairs | at most 7 cycles | 7 for every pair, 20 pairs | bench `+test=read_pairs` in `tile-signoff-11` |
| diagonal row to row | at most 11 cycles | 11 | bench `+test=workload` in `tile-signoff-11` |
| cells per lane | estimate 22,000, limit 44,000 | 25,111 synthesized at MULTS = 2 (33,359 at MULTS = 4), 29,655 placed | `make cell-counts`, `lane-signoff-16` |
| cells in the sweep | estimate 21,000, limit 42,000 | 37,230 synthesized, 45,221 placed | `sweep-signoff-18` |
| cells at the top | (level of the plan) | 26,292 synthesized, 40,812 placed; 163,966 synthesized over all levels | `tile-signoff-11` |
| starting utilization | lanes 52%, sweep 54% | 52.0%, 54.0% at the start; 56.8% and 60.7% routed | `checks-8` |
| SLVT share | at most 35% of cells per partition and overall | lane 6.2%, sweep 8.8%, top 9.0%, overall 7.3% of cells | `scripts/check_physical.py` in `checks-8` |
| outline and channels | tile 322.65 x 322.65 um; channels at most 12 um | tile 322.65 x 322.65 um; lane 99.52 x 135.00 um, sweep 97.04 x 135.00 um; channels 11.69 to 11.84 um measured on the placed partitions | `scripts/check_physical.py` in `checks-8` |
| port registers against the mean clock arrival | within 62.5 ps | lane 18.6 ps, sweep 19.9 ps, top 41.4 ps at SS (38.3 TT, 35.9 FF) at `u_south/u_vld_skid.spare_valid`; clock-pin slew passes at every level (top 24.2 ps at TT) | `lane-signoff-16`, `sweep-signoff-18`, `tile-signoff-11` |
| static IR drop | 0.5% in each partition, 1.5% at the top | lane 0.19%, sweep 0.18%; top 1.14% (VSS) and 1.04% (VDD), measured by `signoff` | `lane-signoff-16`, `sweep-signoff-18`, `tile-signoff-11` |
| power, sustained workload | none given | lane 16.35 mW, sweep 13.97 mW (4 mW per SRAM); tile 86.18 mW for the whole tile at TT, each partition copy at its own run's power | `lane-signoff-16`, `sweep-signoff-18`, `tile-signoff-11` |
| DRC and LVS | clean | clean at every level; the top's deck ran all 258 rules with no violation | `lane-signoff-16`, `sweep-signoff-18`, `tile-signoff-11` |
| scan shift through every chain | every chain | lane, sweep and tile pass on the final netlists | `scripts/scan_shift_check.py` in `checks-8` |
| mutants | 26 of 30, 14 of 20 control | lane 26 and 14, sweep 29 and 17, tile 27 and 18 | `lane-signoff-16`, `sweep-signoff-18`, `tile-signoff-11` |
| coverage | 90% of lines and of branches | lane 96.9% and 90.8%, sweep 100% and 97.6%, tile 98.3% and 95.6% | `lane-signoff-16`, `sweep-signoff-18`, `tile-signoff-11` |

## Release 1.1

Release 1.1 is the commit tagged `v1.1`, the last commit of the records of
`make-signoff-8`; it holds the design and flow of d9522d3 unchanged. Its levels are signed off as
a whole by that run (status above), and they pass the release bars
(`lane-release-5`, `sweep-release-5`, `tile-release-2`, SIGNOFF PASS).
`make handoff` built the hand-off views from that run's databases
(`handoff-3`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of
every level, the tile's south pin order with its check, the flat timing
reports and a manifest of 44 files). The integration notes (Lomami-SGS
integration notes) give the views, clocks, resets, scan, power and the
partitions' port budgets with `port-budgets-8`'s margins.

## Release 1.0

Release 1.0 is commit 2481bfd, tagged `v1.0`: SIGNOFF PASS at every level
and with the release bars (`lane-release-2`, `sweep-release-2`,
`tile-release-1`), hand-off views in `handoff-2`, but not signed off as a
whole: flat timing missed hold by 3.7 ps at FF (`flat-timing-5`), two
sweep port budgets missed (`port-budgets-4`), and no `make signoff` had
run as one command.

## Closed and open

Closed in `make-signoff-8`: one `make signoff` from an empty build folder
ends with SIGNOFF PASS at lane, sweep and tile and the own checks passing
(review findings 3 and 4 stay open in parts, as the design review table
says); the top's
port-register skew (41.4 ps at SS; 76.7 ps in `make-signoff-7`); the lane's
`blk_ready` and bank-output budgets (1850d91, `port-budgets-8`).
Closed in `make-signoff-7` (commit 2a6b3c3): flat timing in both modes at
SS and FF with all 20 pairs (`flat-timing-8`, review finding 5); the lanes'
clock-pin slew at the top; the sweep's ready-output hold budgets. Earlier
closures are recorded in runs/tile-closure.rst.

Open, and listed as weaknesses:
- The top's later stages and sign-off in `make-signoff-8` ran after its
  checkout moved from f8eb489 to d9522d3 (status above); a run that starts
  and ends at one commit has not been made since.
- Setup at the top is met by 7.1 ps, and only after the ECO's two cell
  swaps: at requester 4's clock-gate clone enables the routed top misses
  by 18.0 ps, against +50.9 ps at global route. The flow's estimate at the
  top is not calibrated to extraction (review finding 3), so each build
  leans on the ECO's swaps there.
- The far-leaf feed of 8fc80b7 (flow/tile/port_skew.tcl) found no leaf to
  feed in `make-signoff-8` (its tree had no such leaf; four registers were
  moved onto nearer leaf nets). It has run on a routed top only as a trial
  to global route (`tile-cts-17t`, `tile-groute-17t`).
- The top's tree-stage hold repair stalls in most builds (RSZ-0064; here at
  `u_registers/perf_cycles[0]` SI at -8.8 ps) and global route's repair
  finishes it; the top's netlist holds 5,226 hold buffers, 12.8% of its
  placed cells.
- The top's detailed route time varies by build: 1 h 31 min here, 2 h
  15 min in `make-signoff-7`; `flow/tile/route_fix.py` stays as the guard
  that stops the ECO stage on any violation that it has no route for.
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
bench with its self-test and at `MULTS` = 4, the pass-boundary bench at
both sizes, and the sweep's full record queue. Every step runs on every
checkout, and a missing flow file or target fails it. It prints `N passed,
M failed`. On a clean checkout of commit add562e on this machine (15
cores), with an empty HOME, it printed `22 passed, 0 failed` after 912 s,
beside the top's global route of `make-signoff-9` (`ci-dry-add562e`; its
step list is runs/excerpts/ci-dry-add562e.txt); earlier dry runs are rows
of runs/runs.csv.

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
| `make tile-final`, `make tile-abstract` | the top's detailed route, its ECO stage (`make tile-eco`: `flow/tile/route_fix.py`, `flow/tile/eco_extract.tcl`, `flow/tile/eco_swap.tcl` in functional and then shift mode, the shift pass guarded by the functional slack that the first writes, and `flow/tile/eco_check.tcl`, which fails the stage on a miss in either mode), GDS and its own views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level (each mode's SDC written by `flow/common/handoff_sdc.tcl` from the sign-off's files for that mode, loadable alone, and read back), the tile's south pin order with its check, and the flat timing reports, in `build/handoff` with a manifest |
| `make lane-route-image sweep-route-image tile-route-image` | the small layout pictures in `doc/images` |
| `tb/run_bench.sh` | all twelve testbench runs, outside `signoff`; `--self-test` must fail on the port window |
| `tests/unit/tile/run_whole.sh` | the whole tile under its inside bench; `--self-test`; `MULTS=4` in the environment builds it with four multipliers per lane |
| `tests/unit/tile/run_boundary.sh` | the whole tile at `MULTS` = 2 and 4 with vector commands swept across one-beat passes and rows left open at a pass end; `RTL_DIR` names another RTL folder |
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
