# Lomami-SGS

Lomami-SGS is the block-sparse Gauss-Seidel and SpMV solver tile of a
scientific-computing accelerator, in ASAP7 at 800 MHz. It runs one symmetric
Gauss-Seidel smoother pass in FP32 over a matrix that streams in as dense 4x4
blocks in blocked CSR. Four lane partitions multiply the off-diagonal blocks
by x and sum their rows, the sweep partition reduces the lanes' sums, stacks
them and solves each diagonal block, and the top holds the south-edge ports,
the stream distributor, the five-by-four bank crossbar, the vector port and
the register port. The tile has nine 256x128 SRAMs.

![Routed tile: lanes at the corners, the sweep at the top middle, the crossbar band across the centre, the distributor below it and the south port strip](doc/images/tile_routed.png)
![Routed lane](doc/images/lane_routed.png)
![Routed sweep](doc/images/sweep_routed.png)

**Status: the partitions are signed off; the tile is routed and has its GDS
and a whole sign-off run, which fails.** The lane and the sweep pass their
whole sign-off run (`SIGNOFF PASS`, runs `lane-signoff-8` and
`sweep-signoff-7`). The top routes globally with no overflow and in detail
with no violation on their views (`tile-groute-9`, `tile-route-9`), and its
whole run in both modes at SS, TT and FF (`tile-signoff-1`) meets setup but
fails hold at the top's own registers (52 endpoints at FF, worst -14.5 ps),
the slew limit on nets in the distributor (114 pins at SS, worst 425 ps
against 320), the comparison of the sweep's LEF with the one the top was
routed on (the sweep's ECO lowered its obstructions by 0.07 um after the
top's route), and further items listed in `signoff/pending` with their
figures. The top was not repaired after detailed routing. Flat timing of
the whole hierarchy (`flat-timing-1`) meets setup (+38.7 ps at SS) and misses
hold by up to 26.6 ps at the south port's input registers. `runs/` has the
run records.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, setup slack at least 0 | lane +69.1 ps, sweep +56.5 ps, top +18.6 ps (routed, extracted; the top on the partitions' views); flat +38.7 ps | `lane-signoff-8`, `sweep-signoff-7`, `tile-signoff-1`, `flat-timing-1` |
| hold, FF | slack at least 0 | lane +7.3 ps, sweep +4.6 ps; top -14.5 ps (52 endpoints, open); flat -18.1 ps | `lane-signoff-8`, `sweep-signoff-7`, `tile-signoff-1`, `flat-timing-1` |
| top global route (R1, R2) | no overflow at the lane corners and in the south strip | none on any layer (whole flow); detailed route with no violation | `tile-groute-9`, `tile-route-9` (record Tile on the routed partitions, in runs/) |
| off-diagonal throughput | 4 x MULTS multiply-adds per cycle; the locked bound is 15.5 (written for MULTS = 4) | 8.15 at MULTS = 2 (ceiling 8) | bench `+test=workload` |
| uncontended read, all 20 requester-bank pairs | at most 7 cycles | 7 for every pair, 20 pairs | bench `+test=read_pairs` |
| diagonal row to row | at most 11 cycles | 11 | bench `+test=workload` |
| cells per lane | estimate 22,000, limit 44,000 | 25,111 synthesized at MULTS = 2 (33,359 at MULTS = 4), 29,474 placed | `make cell-counts`, `lane-signoff-8` |
| cells in the sweep | estimate 21,000, limit 42,000 | 35,559 at first synthesis, 42,092 placed | `make cell-counts`, `sweep-signoff-7` |
| starting utilization | lanes 52%, sweep 54% | 52.0%, 54.0% at the start; 56.7% and 58.7% routed | `lane-signoff-8`, `sweep-signoff-7` |
| SLVT share | at most 35% of cells per partition and overall | lane 6.2%, sweep 9.5%, top 8.9%, overall 7.4% of cells (routed) | `scripts/check_physical.py lane tile --stage final` on `tile-route-9` |
| outline | square, aspect 0.9 to 1.1 | tile 322.65 x 322.65 um (1.00); lane 99.52 x 135.00 um, sweep 97.04 x 135.00 um; channels 12.078 um at most against 12 (open) | `make tile-floorplan`, `scripts/check_physical.py` |
| port registers against the mean clock arrival | within 62.5 ps | lane 20.1 ps, sweep 27.3 ps, top 33.6 ps | `lane-signoff-8`, `sweep-signoff-7`, `tile-signoff-1` |
| static IR drop | 0.5% in each partition, 1.5% at the top | lane 0.21%, sweep 0.17%; top not measured (open: signoff stops on the locked SRAM power at a level without SRAMs) | `lane-signoff-8`, `sweep-signoff-7`, `tile-signoff-1` |
| power, sustained workload | none given | lane 16.4 mW, sweep 13.9 mW (4 mW per SRAM); top not measured | `lane-signoff-8`, `sweep-signoff-7` |
| DRC and LVS | clean | lane and sweep clean; top LVS passes, DRC 557 markers of M6.W.2 at the top grid's M5-to-M8 vias (open) | `lane-signoff-8`, `sweep-signoff-7`, `tile-signoff-1` |
| mutants | 26 of 30, 14 of 20 control | lane 26 and 14, sweep 29 and 17, tile 27 and 18 | `signoff run signoff/LEVEL.toml --only mutants` |
| coverage | 90% of lines and of branches | lane 96.9% and 90.8%, sweep 100% and 97.6%, tile 98.3% and 95.6% | `signoff run signoff/LEVEL.toml --only coverage` |

Run names are rows of `runs/runs.csv`, which gives each run's commit. Figures
that rest on the SRAM's typical-only Liberty (derated by 10%) are estimates.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `/opt/orfs/flow` with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick's
`convert` for the small pictures, and Python 3.

The test command is `bash .ci/run`. It checks the lock, runs the design,
testbench, mutant and coverage checks of every level through `signoff`,
synthesizes and places both partitions, takes the lane through global
placement with the flow's own checks, synthesizes the top on the placed
partitions' views, runs the early sign-off of every level, and holds the
placed partitions to the floorplan and physical targets, with each check's
failing bad input. It prints `N passed, M failed`. On a clean checkout of
commit 62700a8 on this machine (15 cores) it printed `17 passed, 0 failed`
after 848 s.

| command | what it does |
|---|---|
| `make lane-abstract`, `make sweep-abstract` | a partition from synthesis to its GDS, LEF and Liberty at SS, TT and FF; the sweep's goes through its ECO stage |
| `make sweep-eco` | the sweep's ECO on its routed database (`flow/common/eco.tcl`, with the changes and their reasons in `flow/sweep/eco.tcl`) |
| `make cell-counts` | the first-synthesis counts in `runs/cell_counts.csv` |
| `make tile-abstracts tile-groute` | the top's synthesis, floorplan, placement, clock tree and global route on the routed partitions |
| `make tile-final`, `make tile-abstract` | the top's detailed route, GDS and its own views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level in `build/handoff` |
| `make lane-route-image sweep-route-image tile-route-image` | the pictures above (`make tile-image` draws the placed top) |
| `tb/run_bench.sh` | all twelve testbench runs, outside `signoff` |
| `python3 model/test_model.py` | the reference model against float64 Gauss-Seidel |
| `python3 tests/cases/generate.py` | rewrites the testbench cases |
| `scripts/check_x_after_reset.sh` | four-state simulation: no control output unknown after reset |
| `python3 scripts/scan_shift_check.py LEVEL` | shifts a pattern through every scan chain at 100 MHz |
| `python3 scripts/check_physical.py LEVEL... --stage final` | utilization, SLVT share, channels, outline, pin sides and layers |
| `scripts/clock_report.sh LEVEL DB --spef FILE` | insertion delay, skew and port registers of a level, at the tile with the partitions' own latency |
| `scripts/flat_timing.sh --out DIR` | flat timing of the tile from every level's netlist and SPEF, with the seven read stations of all 20 pairs |
| `signoff run signoff/LEVEL.toml` | the whole sign-off of a level |

`make handoff` builds the hand-off from the routed levels. The top's part
of it (`build/handoff/tile`) was last made from `tile-route-9` by the steps
of `make tile-final tile-abstract` run one by one, since the top was routed
on the sweep's views from before its ECO and `make` would rebuild the top
from its floorplan (record Tile on the routed partitions, in runs/).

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
