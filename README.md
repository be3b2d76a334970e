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

**Status: not signed off.** The tile is not released. The lane and the
sweep pass their whole sign-off runs (`lane-signoff-10`, `sweep-signoff-9`)
on the databases that `make -j2 signoff` rebuilt from an empty build folder
in run `make-signoff-2` (commit 7ef9775). In the same run the top's tree took
3,004 hold buffers (7,273 before) and its detailed route converged to 0
violations in 1 h 12 min (3 h 02 min with 2 left before). The run then
stopped in the top's ECO stage: its router found a pin without an access
point (DRT-1231) and the stage had no retry, so the top has no final
database of that run. The flow now retries such a round (commit 0e2fa16); a
run of it (`tile-eco-11b`) stopped on the same pin and started its second
try with that cell's nets routed again, and had not finished when this was
written. The top's routed
database before its ECO was taken to the final stage by hand and run through
the whole sign-off (`tile-signoff-4`, SIGNOFF FAIL: 25 groups pass, among them DRC, LVS, IR, power and the
benches; slack and electrical fail; routing and clocks failed only because
their old pending rows found nothing to excuse, and those rows are removed;
the record check failed because the run was not recorded). It misses hold (-19.4 ps at
FF, 123 endpoints at the south port's input registers) and the slew limit at
one scan output (366.9 ps against 320), which are what the ECO stage repairs.
Flat timing misses hold, and the flat run and the sign-off read the south
inputs from different clock references (see Open below). `signoff/pending`
lists every open item of the sign-off.

## Targets and results

Runs are rows of `runs/runs.csv`, which gives each run's commit. The
partitions' figures and the top's tree and route are from `make-signoff-2`
(commit 7ef9775); the top's sign-off figures are from `tile-signoff-4`, on
the routed database of that run before its ECO stage (`tile-final-11`).
Figures that rest on the SRAM's typical-only Liberty (derated by 10%) are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, setup slack at least 0 | lane +69.1 ps, sweep +56.5 ps, top +37.6 ps, met at every corner | `lane-signoff-10`, `sweep-signoff-9`, `tile-signoff-4` |
| hold, every corner | slack at least 0 | lane +7.3 ps, sweep +4.6 ps; top -19.4 ps at FF, -10.1 ps at TT, -3.0 ps at SS (open, before the ECO stage) | `lane-signoff-10`, `sweep-signoff-9`, `tile-signoff-4` |
| flat timing, both modes, SS and FF, 20 pairs | slack at least 0 | setup +37.6 ps; hold -52.1 ps (SS) and -36.1 ps (FF) in func, -6.3 and -9.1 ps in shift; all 168 station rows timed (the 20 pairs, with the sweep and the vector port both on requester 4), requester 4's arbitration station -16 ps at FF (open) | `flat-timing-2` |
| slew | at most 320 ps | lane, sweep pass; top 366.9 ps at `scan_out[15]` (open) | `tile-signoff-4` |
| top routing | no overflow, no violations | global route without overflow; detailed route 0 violations after 7 iterations in 1 h 12 min 39 s on 7 threads | `tile-groute-11`, `tile-route-11` |
| hold buffers at the top's tree | cause fixed (review finding) | 3,004 (7,273 before) | `tile-cts-11`, `tile-groute-10` |
| off-diagonal throughput | 4 x MULTS multiply-adds per cycle; at least 7.75 at MULTS = 2 | 7.838 at MULTS = 2 over the lanes' busy cycles (ceiling 8, asserted) | bench `+test=workload` in `lane-signoff-10` |
| uncontended read, all 20 requester-bank pairs | at most 7 cycles | 7 for every pair, 20 pairs | bench `+test=read_pairs` |
| diagonal row to row | at most 11 cycles | 11 | bench `+test=workload` |
| cells per lane | estimate 22,000, limit 44,000 | 25,111 synthesized at MULTS = 2 (33,359 at MULTS = 4), 29,474 placed | `make cell-counts`, `lane-signoff-10` |
| cells in the sweep | estimate 21,000, limit 42,000 | 37,230 synthesized, 42,092 placed | `sweep-signoff-9` |
| starting utilization | lanes 52%, sweep 54% | 52.0%, 54.0% at the start; 56.7% and 58.7% routed | `lane-signoff-10`, `sweep-signoff-9` |
| SLVT share | at most 35% of cells per partition and overall | lane 6.2%, sweep 9.5%, top 9.9%, overall 7.6% of cells | `scripts/check_physical.py` on `tile-final-11` |
| outline and channels | tile 322.65 x 322.65 um; channels at most 12 um | tile 322.65 x 322.65 um; lane 99.52 x 135.00 um, sweep 97.04 x 135.00 um; channels 11.69 to 11.84 um measured on the placed partitions | `scripts/check_physical.py` on `tile-final-11` |
| port registers against the mean clock arrival | within 62.5 ps | lane 20.1 ps, sweep 27.3 ps; top 38.8 ps, clock slew 59.1 ps against 60 | `lane-signoff-10`, `sweep-signoff-9`, `tile-signoff-4` |
| static IR drop | 0.5% in each partition, 1.5% at the top | lane 0.21%, sweep 0.17%; top 1.14% (VSS) and 1.04% (VDD), measured by `signoff` | `lane-signoff-10`, `sweep-signoff-9`, `tile-signoff-4` |
| power, sustained workload | none given | lane 16.36 mW, sweep 13.94 mW (4 mW per SRAM); tile 85.47 mW for the whole tile at TT, each partition copy at its own run's power | `lane-signoff-10`, `sweep-signoff-9`, `tile-signoff-4` |
| DRC and LVS | clean | lane and sweep clean; top LVS passes; DRC has no marker in a judged rule in the 218 of 1,089 windows the deck ran | `lane-signoff-10`, `sweep-signoff-9`, `tile-signoff-4` |
| scan shift through every chain | every chain | lane 5, sweep 6, tile 35 chains pass on the final netlists | `scripts/scan_shift_check.py` on `lane-final-12`, `sweep-final-10`, `tile-final-11` |
| mutants | 26 of 30, 14 of 20 control | lane 26 and 14, sweep 29 and 17, tile 27 and 18 | `lane-signoff-10`, `sweep-signoff-9`, `tile-signoff-4` |
| coverage | 90% of lines and of branches | lane 96.9% and 90.8%, sweep 100% and 97.6%, tile 98.3% and 95.6% | `lane-signoff-10`, `sweep-signoff-9`, `tile-signoff-4` |

## Closed and open

Closed in `make-signoff-2`: the lane and the sweep sign off; the top's hold
buffers at the tree fell from 7,273 to 3,004 with the scan chains stitched in
tree order; the top's detailed route converges clean in 7 iterations; the
channel check measures the placed partitions and passes; the throughput
figure is taken over the lanes' busy cycles and cannot pass the ceiling.

Open:
- The top's ECO stage stopped on DRT-1231 (record Top closure in the make
  signoff run, in runs/). Its hold and slew misses above stand until the
  stage with its retry runs to the end and the top is signed off.
- Flat timing misses hold. The flat run takes the south inputs' external
  delay from a mean clock arrival of 507.5 ps at SS, while the skid's
  registers are clocked at 650 to 661 ps, so its input-hold figures are far
  worse than the sign-off's (-52.1 ps against -3.0 ps at SS on the same
  path). Which reference is right for the integration budget has not been
  settled. Requester 4's arbitration station reads -16 ps of hold at FF flat,
  which the top's sign-off through the sweep's Liberty view does not show.
- The partitions' port budget table (`scripts/port_budgets.sh`) has not been
  run on a final top; the partitions keep the first floorplan's 0.55 ns.
- `make handoff` was not run on `make-signoff-2`, since the top has no final
  database from it; the hand-off views of the top are not current.
- Release 1.0 is not made, since no `make signoff` run has given SIGNOFF PASS
  at every level.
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
`N passed, M failed`. On a clean checkout of commit 2426f0f on this machine
(15 cores) it printed `20 passed, 0 failed` after 1,540 s, beside a routing
run and a sign-off run.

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
