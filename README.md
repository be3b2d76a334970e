# Lomami-SGS

Lomami-SGS is the block-sparse Gauss-Seidel and SpMV solver tile of a
scientific-computing accelerator, in ASAP7 at 800 MHz. It runs one symmetric
Gauss-Seidel smoother pass in FP32 over a matrix that streams in as dense 4x4
blocks in blocked CSR. Four lane partitions multiply the off-diagonal blocks
by x and sum their rows, the sweep partition reduces the lanes' sums, stacks
them and solves each diagonal block, and the top holds the south-edge ports,
the stream distributor, the five-by-four bank crossbar, the vector port and
the register port. The tile has nine 256x128 SRAMs.

![Routed tile (make-signoff-10): lanes at the corners, the sweep at the top middle, the crossbar band across the centre, the distributor below it and the south port strip](doc/images/tile_routed.png)

**Status: signed off as a whole in `make-signoff-10`, at commit 3c32500.**
`make -j2 signoff NUM_CORES=7` ran at 3c32500 in the checkout and build
folder of `make-signoff-9` and ended with exit 0 after 1 h 22 min: the
content stamps reused every stage up to the top's detailed route, which
`make-signoff-9` had built from an empty build folder at 9748f6c (4 h 28
min, start to end at that commit), and the top's ECO stage, its final
stage, every level's sign-off and the own checks ran again. Between the
two commits only the top's ECO changed (a named swap, a lower skew target
and a higher hold margin) and records. Results:
- SIGNOFF PASS at every level: lane (`lane-signoff-18`, 28 passed), sweep
  (`sweep-signoff-20`, 28 passed) and tile (`tile-signoff-13`, 29
  passed); `signoff/pending` holds no row;
- the project's own checks pass, 14 of 14 (`checks-10`): flat timing in
  both modes at SS and FF with all 168 station rows (`flat-timing-11`:
  setup +18.7 ps, hold +2.2 ps), the port budgets on all 25 groups
  (`port-budgets-10`), scan shift through every chain of every level, the
  four-state check and the physical checks, each after its self-test fails
  on its bad input;
- the top routes clean within 5 iterations in 1 h 28 min
  (`tile-route-18`); setup is met on the extracted top with no ECO swap
  (+18.7 ps), and the ECO's swaps leave hold +2.9 ps in its own timing
  (`tile-eco-20`);
- `make handoff` built the hand-off views from these databases
  (`handoff-4`), with each mode's SDC written from the sign-off's own files.

`make-signoff-9` itself ended with every level signed off and one own check
missed: the top's share of hold at lane 0's `blk_ready` read -4.7 ps
against the lane's budget (`port-budgets-9`), which the ECO's named swap
mends. The runs and the path to them are in runs/tile-closure.rst (sections
"make-signoff-9" and "make-signoff-10") and runs/runs.csv.

## Targets and results

Runs are rows of `runs/runs.csv`, which gives each run's commit. Every
figure below is from `make-signoff-10` (commit 3c32500): `lane-signoff-18`,
`sweep-signoff-20`, `tile-signoff-13` and the own checks in `checks-10`,
unless the row names another run.
Figures that rest on the SRAM's typical-only Liberty (derated by 10%) are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, setup slack at least 0 | lane +35.4 ps, sweep +78.1 ps, top +18.7 ps (no ECO setup swap; +39.3 ps at global route); met at every corner in both modes | `lane-signoff-18`, `sweep-signoff-20`, `tile-signoff-13`, `tile-groute-19` |
| hold, every corner | slack at least 0 | lane +6.6 ps, sweep +8.8 ps, top +2.2 ps at FF (-3.5 ps before the ECO's hold swaps; release 1.1 +3.3 ps) | `lane-signoff-18`, `sweep-signoff-20`, `tile-signoff-13`, `tile-eco-20` |
| flat timing, both modes, SS and FF, 20 pairs | slack at least 0 | PASS: setup +18.7 ps; hold +22.7 ps at SS and +2.2 ps at FF in func, +8.8 ps at FF in shift; all 168 station rows timed | `flat-timing-11` |
| partition port budgets | the top's share within each budget | PASS, 25 groups; least hold margin +0.4 ps (lane 0 `blk_ready`, after the ECO's named swap; -4.7 ps in `port-budgets-9`; +9 ps in release 1.1), least setup margin 6 ps (lane row-beat inputs) | `port-budgets-10`, `port-budgets-9` |
| slew | at most 320 ps | lane, sweep and top pass | `lane-signoff-18`, `sweep-signoff-20`, `tile-signoff-13` |
| top routing | no overflow, no violations | global route without overflow (19.83% usage); detailed route 0 violations within 5 iterations, 1 h 28 min 13 s on 7 threads; the ECO's route check found nothing to mend | `tile-groute-19`, `tile-route-18`, `tile-eco-20` |
| hold buffers at the top | cause fixed (review finding) | 5,109 hold buffers in the top's final netlist (5,226 in release 1.1), 12.4% of its placed cells | `tile-signoff-13` |
| off-diagonal throughput | 4 x MULTS multiply-adds per cycle; at least 0.97 x 4 x MULTS (7.75 at MULTS = 2, 15.5 at MULTS = 4) | 7.838 at MULTS = 2 over the lanes' busy cycles (ceiling 8, asserted); 15.65 of 16 at MULTS = 4 in the whole-tile bench | bench `+test=workload` in `tile-signoff-13`; `whole-tile-mults4-1` |
| uncontended read, all 20 requester-bank pairs | at most 7 cycles | 7 for every pair, 20 pairs | bench `+test=read_pairs` in `tile-signoff-13` |
| diagonal row to row | at most 11 cycles | 11 | bench `+test=workload` in `tile-signoff-13` |
| cells per lane | estimate 22,000, limit 44,000 | 25,111 synthesized at MULTS = 2 (33,359 at MULTS = 4), 29,655 placed | `make cell-counts`, `lane-signoff-18` |
| cells in the sweep | estimate 21,000, limit 42,000 | 37,230 synthesized, 45,221 placed | `sweep-signoff-20` |
| cells at the top | (level of the plan) | 26,315 synthesized, 41,094 placed (40,812 in release 1.1) | `tile-signoff-13` |
| starting utilization | lanes 52%, sweep 54% | 52.0%, 54.0% at the start; 56.8% and 60.7% routed | `checks-10` |
| SLVT share | at most 35% of cells per partition and overall | lane 6.2%, sweep 8.8%, top 8.2%, overall 7.2% of cells | `scripts/check_physical.py` in `checks-10` |
| outline and channels | tile 322.65 x 322.65 um; channels at most 12 um | tile 322.65 x 322.65 um; lane 99.52 x 135.00 um, sweep 97.04 x 135.00 um; channels 11.69 to 11.84 um measured on the placed partitions | `scripts/check_physical.py` in `checks-10` |
| port registers against the mean clock arrival | within 62.5 ps | lane 18.6 ps, sweep 19.9 ps, top 43.4 ps at SS (41.4 ps in release 1.1); clock-pin slew passes at every level (top 23.0 ps) | `lane-signoff-18`, `sweep-signoff-20`, `tile-signoff-13` |
| static IR drop | 0.5% in each partition, 1.5% at the top | lane 0.19%, sweep 0.18%; top 1.14%, measured by `signoff` | `lane-signoff-18`, `sweep-signoff-20`, `tile-signoff-13` |
| power, sustained workload | none given | lane 16.35 mW, sweep 13.97 mW (4 mW per SRAM); tile 86.54 mW for the whole tile at TT (86.18 mW in release 1.1), each partition copy at its own run's power | `lane-signoff-18`, `sweep-signoff-20`, `tile-signoff-13` |
| DRC and LVS | clean | clean at every level | `lane-signoff-18`, `sweep-signoff-20`, `tile-signoff-13` |
| scan shift through every chain | every chain | lane, sweep and tile pass on the final netlists | `scripts/scan_shift_check.py` in `checks-10` |
| mutants | 26 of 30, 14 of 20 control | lane 26 and 14, sweep 29 and 17, tile 28 and 18 | `lane-signoff-18`, `sweep-signoff-20`, `tile-signoff-13` |
| coverage | 90% of lines and of branches | lane 96.9% and 90.8%, sweep 100% and 97.6%, tile 98.3% and 95.6% | `lane-signoff-18`, `sweep-signoff-20`, `tile-signoff-13` |

## Release 1.2

Release 1.2 is the commit tagged `v1.2`, the last commit of the records of
`make-signoff-10`; its design, flow and constraints are those of 3c32500.
Against release 1.1 it mends two hangs of the stream distributor at pass
boundaries (a START that meets a one-beat pass, and a row left open at a
pass end; shown by `tests/unit/tile/run_boundary.sh`, which fails on
release 1.1's RTL and passes on this one), writes each hand-off SDC from
the files that the sign-off reads for its mode so that it loads on its own,
and guards the ECO's shift pass by functional slack and ends the ECO with a
check of both modes. Its levels are signed off as a whole by
`make-signoff-10` (status above). `make handoff` built the views from that
run's databases (`handoff-4`). The release bars (`signoff run --release`)
have not been run on this release; release 1.1's ran on other top
databases.

Figures that are worse than release 1.1's: top hold +2.2 ps (+3.3), flat
hold +2.2 ps at FF (+2.4), the least port-budget hold margin +0.4 ps at
lane 0's `blk_ready` (+9 ps), port registers within 43.4 ps of their mean
(41.4), 41,094 placed cells at the top (40,812) and 86.54 mW (86.18). The
new top is a new layout of changed RTL; the ECO's swaps brought hold,
skew and the budget back only as far as these figures (Closed and open
below). Setup at the top is better (+18.7 ps against +7.1), and so are the
hold buffers (5,109 against 5,226); throughput (7.838), the row interval
(11) and the read latency (7) are unchanged.

## Release 1.1

Release 1.1 is the commit tagged `v1.1`, the last commit of the records of
`make-signoff-8`, signed off as a whole by that run, with the release bars
passing (`lane-release-5`, `sweep-release-5`, `tile-release-2`) and its
hand-off views in `handoff-3`. Its distributor has the two hangs that
release 1.2 mends, and its functional hand-off SDC lacks the case analysis
on `scan_en`.

## Release 1.0

Release 1.0 is commit 2481bfd, tagged `v1.0`: SIGNOFF PASS at every level
and with the release bars (`lane-release-2`, `sweep-release-2`,
`tile-release-1`), hand-off views in `handoff-2`, but not signed off as a
whole: flat timing missed hold by 3.7 ps at FF (`flat-timing-5`), two
sweep port budgets missed (`port-budgets-4`), and no `make signoff` had
run as one command.

## Closed and open

Closed in `make-signoff-10`: the two distributor hangs at pass boundaries,
the hand-off SDCs, the ECO's unguarded shift pass, and the port budget that
`make-signoff-9` missed at lane 0's `blk_ready`. Closed in
`make-signoff-8`: one `make signoff` from an empty build folder ending with
SIGNOFF PASS at every level and the own checks passing. Earlier closures
are recorded in runs/tile-closure.rst.

Open, and listed as weaknesses:
- `make-signoff-10` reused `make-signoff-9`'s stages up to the top's
  detailed route through its content stamps; the whole flow from an empty
  folder ran at 9748f6c, whose files differ from 3c32500's only in the
  top's ECO stage (flow/tile/eco_swap.tcl, flow/tile/eco_named.tsv,
  flow/tile.mk) and in records, tests and documents.
- The port budget at lane 0's `blk_ready` passes by 0.4 ps and lane 1's by
  1.4 ps: the lane 0 feed's clock arrives 108 ps after lane 0's registers
  at FF, and every top cell of the path is now RVT, so more margin needs a
  buffer and a routing ECO, or a tree that clocks the feed earlier.
- The named swap of flow/tile/eco_named.tsv holds for this layout only: a
  rebuild with another top layout stops at the ECO stage (FLW-0989) until
  the list is made again from that layout's port budgets.
- Top hold is +2.2 ps at sign-off: the ECO's hold pass, at a margin of
  6 ps, found no slower twin left on the worst path's cells.
- The release bars have not been run on release 1.2.
- A START written while a row is left open at a pass end waits for a row
  end that the held stream cannot bring, so only a core reset ends it, as
  the interface's Errors section allows; the producer must end every row.
- The top's estimate is not calibrated to extraction (review finding 3);
  in this build the routed top met setup with 18.7 ps to spare.
- The far-leaf feed of 8fc80b7 found no leaf to feed here either, and has
  run on a routed top only as a trial to global route.
- The top's tree-stage hold repair stalls in most builds and global
  route's repair finishes it; the top's netlist holds 5,109 hold buffers.
- The ECO's functional guard of the shift pass has not been seen to refuse
  a swap: the shift pass made none in `make-signoff-9` or `-10`.
- The testbench and its cases are fixed, and neither its `specials` case
  (largest overflow 2 x largest) nor its `core_reset` run (no PERF_BUSY
  read after the reset) catches the two known faults under tests/faults/.
  The extra tile bench (`tests/unit/tile/tile_extra_tb.sv`) catches both at
  `MULTS` = 2 and 4; it has run on the RTL only, not on any netlist.
- At `MULTS` = 2 the crossbar's refusal logic, the distributor's held row
  record and the lanes' output queues are reached by no legal stream
  (Lomami-SGS verification plan); at `MULTS` = 4 the whole-tile bench
  fills the record queue to 31 of 32, and whether any legal stream fills it
  is not shown.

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
both sizes, the sweep's full record queue, the tile's extra bench at both
sizes, and `signoff`'s faults check on the tile, which plants each known
fault of tests/faults/ in a copy and requires the extra bench to fail. Every step runs on every
checkout, and a missing flow file or target fails it. It prints `N passed,
M failed`. On a clean checkout of commit b3f42ce on this machine (15
cores), with an empty HOME, it printed `24 passed, 0 failed` after 1,152 s
(`ci-dry-b3f42ce`; its step list is runs/excerpts/ci-dry-b3f42ce.txt);
earlier dry runs are rows of runs/runs.csv.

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
| `tests/` | testbench cases (generated), unit tests, the tile's extra bench and its cases (generated), known faults as patches, simulation models of the SRAM and clock gate |
| `flow/` | ORFS settings, SDC by mode, Tcl hooks and floorplan scripts of every level |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/pending` is the open list |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | run table and records of the runs that decided something |
| `scripts/` | the project's own checks |
