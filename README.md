# Lomami-SGS

Lomami-SGS is the block-sparse Gauss-Seidel and SpMV solver tile of a
scientific-computing accelerator, in ASAP7 at 800 MHz. It runs one symmetric
Gauss-Seidel smoother pass in FP32 over a matrix that streams in as dense 4x4
blocks in blocked CSR. Four lane partitions multiply the off-diagonal blocks
by x and sum their rows, the sweep partition reduces the lanes' sums, stacks
them and solves each diagonal block, and the top holds the south-edge ports,
the stream distributor, the five-by-four bank crossbar, the vector port and
the register port. The tile has nine 256x128 SRAMs.

![Routed tile (make-signoff-2, before the ECO stage): lanes at the corners, the sweep at the top middle, the crossbar band across the centre, the distributor below it and the south port strip](doc/images/tile_routed.png)

**Status: not signed off.** The tile is not released. Run
`make-signoff-3` (`make -j2 signoff NUM_CORES=7` on an empty build folder at
commit ff585bd, resumed with its stamps at 32ee15d) closed the lane on the
partition port budgets derived from the routed top: `lane-signoff-11`,
SIGNOFF PASS. Its sweep failed on one slew net and one hold path
(`sweep-signoff-10`); with the fix of commit b3303e9 the sweep, rebuilt by
`make sweep-signoff` on an empty build folder of a second checkout, passes
(`sweep-signoff-11`). The top of `make-signoff-3`, built on the sweep
before that fix, routed clean in 1 h 15 min. Its ECO stage's router ran
about 20 minutes a pass on 266 nets and stopped on DRT-1231 at its second
pass, as in `make-signoff-2`, and the run was then stopped, so the top has
no final database from it. Its routed database before the ECO, finished by
the flow on a copy (`tile-final-12n`), was run through slack, electrical
and clocks (`tile-signoff-5`, partial): the south inputs now meet hold, and
it misses setup by 43.9 ps at requester 4's clock-gate enables, hold by
3.0 ps, slew at one output (342.3 ps) and clock-pin slew at five south port
registers (144.0 ps at TT). Flat timing on it now reads the same worst paths
as the sign-off (`flat-timing-3`), and no partition port group exceeds its
new setup budget (`port-budgets-2`). `signoff/pending` lists every open
item of the sign-off.

## Targets and results

Runs are rows of `runs/runs.csv`, which gives each run's commit. The lane's
figures are from `make-signoff-3` (`lane-signoff-11`, commit 32ee15d with
the lane's inputs of ff585bd), the sweep's from `sweep-signoff-11` (commit
b3303e9), the top's tree and route from `make-signoff-3`, and the top's
sign-off figures from `tile-signoff-4`, on the routed database of
`make-signoff-2` before its ECO stage (`tile-final-11`, commit 7ef9775).
Figures that rest on the SRAM's typical-only Liberty (derated by 10%) are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, setup slack at least 0 | lane +36.3 ps, sweep +42.3 ps, met at every corner; top of `make-signoff-3` before its ECO -43.9 ps at requester 4's clock-gate enables (open; +37.6 ps in `tile-signoff-4`) | `lane-signoff-11`, `sweep-signoff-11`, `tile-signoff-5` |
| hold, every corner | slack at least 0 | lane +0.5 ps, sweep +3.3 ps; top of `make-signoff-3` before its ECO -3.0 ps at FF in the crossbar, the south inputs met (open; -19.4 ps at the south inputs in `tile-signoff-4`) | `lane-signoff-11`, `sweep-signoff-11`, `tile-signoff-5` |
| flat timing, both modes, SS and FF, 20 pairs | slack at least 0 | on the top of `make-signoff-3` before its ECO: setup -43.9 ps (the clock-gate enables); hold +6.6 ps (SS) and -3.0 ps (FF) in func, -1.3 ps at FF in shift, the same worst paths as the sign-off now that the flat run counts the tile's ports from the top's own registers (-52.1 ps at SS in `flat-timing-2`); all 168 station rows timed (the 20 pairs, with the sweep and the vector port both on requester 4), worst station hold -3 ps (open) | `flat-timing-3` |
| slew | at most 320 ps | lane, sweep pass; top 342.3 ps at `vst_data[5]` before its ECO (open) | `lane-signoff-11`, `sweep-signoff-11`, `tile-signoff-5` |
| top routing | no overflow, no violations | global route without overflow; detailed route 0 violations in 1 h 15 min 18 s on 7 threads (1 h 12 min 39 s in `tile-route-11`) | `tile-groute-12`, `tile-route-12` |
| hold buffers at the top's tree | cause fixed (review finding) | 3,352 with the south inputs repaired 35 ps beyond sign-off (3,004 in `tile-cts-11`, 7,273 before the fix) | `tile-cts-12`, `tile-cts-11`, `tile-groute-10` |
| off-diagonal throughput | 4 x MULTS multiply-adds per cycle; at least 7.75 at MULTS = 2 | 7.838 at MULTS = 2 over the lanes' busy cycles (ceiling 8, asserted) | bench `+test=workload` in `lane-signoff-11` |
| uncontended read, all 20 requester-bank pairs | at most 7 cycles | 7 for every pair, 20 pairs | bench `+test=read_pairs` |
| diagonal row to row | at most 11 cycles | 11 | bench `+test=workload` |
| cells per lane | estimate 22,000, limit 44,000 | 25,111 synthesized at MULTS = 2 (33,359 at MULTS = 4), 29,547 placed | `make cell-counts`, `lane-signoff-11` |
| cells in the sweep | estimate 21,000, limit 42,000 | 37,230 synthesized, 41,834 placed | `sweep-signoff-11` |
| starting utilization | lanes 52%, sweep 54% | 52.0%, 54.0% at the start; 56.8% and 58.6% routed | `lane-signoff-11`, `sweep-signoff-11` |
| SLVT share | at most 35% of cells per partition and overall | lane 6.2%, sweep 9.5%, top 9.9%, overall 7.6% of cells | `scripts/check_physical.py` on `tile-final-11` |
| outline and channels | tile 322.65 x 322.65 um; channels at most 12 um | tile 322.65 x 322.65 um; lane 99.52 x 135.00 um, sweep 97.04 x 135.00 um; channels 11.69 to 11.84 um measured on the placed partitions | `scripts/check_physical.py` on `tile-final-11` |
| port registers against the mean clock arrival | within 62.5 ps | lane 18.5 ps, sweep 23.4 ps; top 38.8 ps and clock slew 59.1 ps against 60 in `tile-signoff-4`; in `tile-signoff-5` port skew passes and five raised south port registers' clock pins reach 144.0 ps at TT (open) | `lane-signoff-11`, `sweep-signoff-11`, `tile-signoff-4`, `tile-signoff-5` |
| static IR drop | 0.5% in each partition, 1.5% at the top | lane 0.18%, sweep 0.17%; top 1.14% (VSS) and 1.04% (VDD), measured by `signoff` | `lane-signoff-11`, `sweep-signoff-11`, `tile-signoff-4` |
| power, sustained workload | none given | lane 16.34 mW, sweep 13.95 mW (4 mW per SRAM); tile 85.47 mW for the whole tile at TT, each partition copy at its own run's power | `lane-signoff-11`, `sweep-signoff-11`, `tile-signoff-4` |
| DRC and LVS | clean | lane and sweep clean; top LVS passes; DRC has no marker in a judged rule in the 218 of 1,089 windows the deck ran | `lane-signoff-11`, `sweep-signoff-11`, `tile-signoff-4` |
| scan shift through every chain | every chain | lane 5, sweep 6, tile 35 chains pass on the final netlists | `scripts/scan_shift_check.py` on `lane-final-12`, `sweep-final-10`, `tile-final-11` |
| mutants | 26 of 30, 14 of 20 control | lane 26 and 14, sweep 29 and 17, tile 27 and 18 | `lane-signoff-11`, `sweep-signoff-11`, `tile-signoff-4` |
| coverage | 90% of lines and of branches | lane 96.9% and 90.8%, sweep 100% and 97.6%, tile 98.3% and 95.6% | `lane-signoff-11`, `sweep-signoff-11`, `tile-signoff-4` |

## Closed and open

Closed in `make-signoff-3`: the partitions' port budgets are derived from
the routed top (`port-budgets-1`; table and record in runs/, Partition port
budgets from the routed top) and both partitions sign off on them
(`lane-signoff-11`, `sweep-signoff-11`); the top's south inputs meet hold
after routing (-19.4 ps in `make-signoff-2`), and the worst hold before the
ECO is -3.3 ps elsewhere; the sweep's slew margin and its ECO's scan successor are
fixed at their cause. Closed earlier (`make-signoff-2`): hold buffers at the
top's tree, the top's detailed route convergence, the channel check, and the
throughput figure's definition.

Open:
- The top has no signed-off database. In `make-signoff-3` its ECO stage's
  router ran long on 266 nets (2,534 violations after its first pass of
  17 minutes, 1,715 after its second) and stopped at its next pass on
  DRT-1231 (`tile-eco-12b`), as in `make-signoff-2`. Each ECO pass walks the
  whole routed top, so the stage costs an hour or more whatever it repairs
  (record Top closure in the make signoff run, in runs/).
- Clock-pin slew at five south port registers that the flow raises up the
  tree to bring them near the mean arrival: 144.0 ps at TT against 60
  (`tile-signoff-5`); 59.1 ps after the same step in `make-signoff-2`.
- Setup at requester 4's clock-gate enables: -43.9 ps on extracted
  parasitics before the ECO in `make-signoff-3`, met in `make-signoff-2`.
  The gate is clocked 176 ps before the register that launches its enable,
  and the enable path has two BUFx2 that each drive over 20 loads. The ECO
  sizes it; a fix in the structure or a setup margin at the top's global
  route is not yet made (review finding 3).
- The sweep fix (b3303e9) came after the top of `make-signoff-3` had
  started, so no `make signoff` has yet run all three levels on the same
  commit since the budgets changed.
- Flat timing misses where the top's sign-off does (`flat-timing-3`: the
  clock-gate enables, and hold by 3.0 ps at FF and 1.3 ps in shift). The
  flat script now counts the tile's ports from the top's own registers'
  mean clock arrival, as the tile's sign-off does (commit 2ecb59e), and the
  two read the same worst paths. It has not run on a final top after an
  ECO.
- The budget table on the new budgets (`port-budgets-2`): no group over its
  setup budget; three groups under their hold figure by 1 to 11 ps (the
  lane's bank inputs and `blk_ready`, the sweep's `rr_ready`), which the
  budgets do not yet cover.
- `make handoff` and release 1.0 wait for a signed-off top.
- At `MULTS` = 2 the crossbar's refusal logic, the distributor's held row
  record and the lanes' output queues are reached by no legal stream (Lomami-SGS
  verification plan); whether they serve the function at `MULTS` = 4 is not
  checked.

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
bench with its self-test and the sweep's full record queue. It prints
`N passed, M failed`. On a clean checkout of commit 19fbe6f on this machine
(15 cores) it printed `20 passed, 0 failed` after 841 s, beside a flat
timing run.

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
| `make tile-final`, `make tile-abstract` | the top's detailed route, its ECO stage (`make tile-eco`: `flow/tile/eco_extract.tcl`, then `flow/tile/eco.tcl`, in two rounds), GDS and its own views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level, the tile's south pin order with its check, and the flat timing reports, in `build/handoff` with a manifest |
| `make lane-route-image sweep-route-image tile-route-image` | the small layout pictures in `doc/images` |
| `tb/run_bench.sh` | all twelve testbench runs, outside `signoff`; `--self-test` must fail on the port window |
| `tests/unit/tile/run_whole.sh` | the whole tile under its inside bench; `--self-test` |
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
