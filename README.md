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

**Status: not signed off.** The lane and the sweep pass their whole
sign-off runs (`lane-signoff-9`, `sweep-signoff-8`), and were rebuilt from a
clean checkout by `make -j2 signoff` in run `make-signoff-1` (commits
6e130ea and 8e2b5cd), routing clean in 31 minutes each. The top has not yet
been signed off. Its last whole run (`tile-signoff-2`, on `tile-route-10`)
failed setup by 12.1 ps, hold by 13.2 ps, routing (two violations) and the
port-register skew (69.2 ps against 62.5). The fixes for those causes (clock
gates split per register cluster, scan chains stitched again in clock-tree
order, late port registers raised in the tree, the channel mouths kept free
of cells, a slew limit on the whole design) are in the flow and were tried
at the clock tree only (`tile-cts-trial-1`: 2,640 hold buffers against
7,273). The top's part of `make-signoff-1` stopped twice in detailed
placement, on two faults of the new channel blockages that are now fixed
(record Top placement in the make signoff run, in runs/), and it had not
reached detailed routing when this state was recorded. The throughput figure is now taken over the lanes' busy cycles (register
PERF_BUSY): 7.838 multiply-adds per cycle at `MULTS` = 2 against at least
7.75 and the lanes' ceiling of 8, which the testbench asserts (`signoff run
signoff/tile.toml --only lock,design,bench`, commit 862aee0; the old port
count read 8.145). `signoff/pending` lists every open item.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, setup slack at least 0 | lane +69.1 ps, sweep +56.5 ps; top -12.1 ps at two clock-gate enables (open; +18.6 ps on `tile-route-9`) | `lane-signoff-8`, `sweep-signoff-7`, `tile-signoff-2` |
| hold, FF | slack at least 0 | lane +7.3 ps, sweep +4.6 ps; top -13.2 ps (55 endpoints, open); flat -18.1 ps on `tile-route-9` (not yet rerun) | `lane-signoff-8`, `sweep-signoff-7`, `tile-signoff-2`, `flat-timing-1` |
| top global route (R1, R2) | no overflow at the lane corners and in the south strip | none on any layer; detailed route left 2 spacing violations beside the sweep's west edge (open) | `tile-groute-10`, `tile-route-10` (record Tile on the routed partitions, in runs/) |
| off-diagonal throughput | 4 x MULTS multiply-adds per cycle; at least 7.75 at MULTS = 2 | 7.838 at MULTS = 2 over the lanes' busy cycles (ceiling 8, asserted) | bench `+test=workload`, commit 862aee0 |
| uncontended read, all 20 requester-bank pairs | at most 7 cycles | 7 for every pair, 20 pairs | bench `+test=read_pairs` |
| diagonal row to row | at most 11 cycles | 11 | bench `+test=workload` |
| cells per lane | estimate 22,000, limit 44,000 | 25,111 synthesized at MULTS = 2 (33,359 at MULTS = 4), 29,474 placed | `make cell-counts`, `lane-signoff-8` |
| cells in the sweep | estimate 21,000, limit 42,000 | 35,559 at first synthesis, 42,092 placed | `make cell-counts`, `sweep-signoff-7` |
| starting utilization | lanes 52%, sweep 54% | 52.0%, 54.0% at the start; 56.7% and 58.7% routed | `lane-signoff-8`, `sweep-signoff-7` |
| SLVT share | at most 35% of cells per partition and overall | lane 6.2%, sweep 9.5%, top 8.8%, overall 7.4% of cells (routed) | `scripts/check_physical.py tile --stage final` on `tile-route-10` |
| outline | square, aspect 0.9 to 1.1; channels at most 12 um | tile 322.65 x 322.65 um (1.00); lane 99.52 x 135.00 um, sweep 97.04 x 135.00 um; channels 11.688 to 11.838 um | `make tile-floorplan` (`tile-place-10`), `scripts/check_physical.py` |
| port registers against the mean clock arrival | within 62.5 ps | lane 20.1 ps, sweep 27.3 ps; top 69.2 ps at the core reset synchronizer (open) | `lane-signoff-8`, `sweep-signoff-7`, `tile-signoff-2` |
| static IR drop | 0.5% in each partition, 1.5% at the top | lane 0.21%, sweep 0.17%; top 1.04% (VDD) and 0.95% (VSS) by the project's own check, which stands in for `signoff` at the top | `lane-signoff-8`, `sweep-signoff-7`, `tile-ir-1` |
| power, sustained workload | none given | lane 16.4 mW, sweep 13.9 mW (4 mW per SRAM); top 113.5 mW with its own cells at 0.2 toggles a cycle (an estimate that errs high) | `lane-signoff-8`, `sweep-signoff-7`, `tile-ir-1` |
| DRC and LVS | clean | lane and sweep clean; top LVS passes, DRC has no marker in a judged rule in the 218 windows the deck ran (557 of M6.W.2 before the grid change) | `lane-signoff-8`, `sweep-signoff-7`, `tile-signoff-2` |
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
commit 862aee0 on this machine (15 cores) it printed `17 passed, 0 failed`
after 930 s, beside a routing run.

| command | what it does |
|---|---|
| `make lane-abstract`, `make sweep-abstract` | a partition from synthesis to its GDS, LEF and Liberty at SS, TT and FF; the sweep's goes through its ECO stage |
| `make sweep-eco` | the sweep's ECO on its routed database (`flow/common/eco.tcl`, with the changes and their reasons in `flow/sweep/eco.tcl`) |
| `make cell-counts` | the first-synthesis counts in `runs/cell_counts.csv` |
| `make tile-abstracts tile-groute` | the top's synthesis, floorplan, placement, clock tree and global route on the routed partitions |
| `make tile-final`, `make tile-abstract` | the top's detailed route, its ECO stage (`make tile-eco`: `flow/tile/eco_extract.tcl`, then `flow/tile/eco.tcl`), GDS and its own views |

| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level in `build/handoff` |
| `make lane-route-image sweep-route-image tile-route-image` | the small layout pictures in `doc/images` (`make tile-image` draws the placed top) |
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
of it (`build/handoff/tile`) was last made from `tile-route-9`; the top's
later run (`tile-route-10`) has its GDS, netlist and SPEF but not yet its own
views or hand-off copy, since its ECO stage has not finished clean (record
Tile on the routed partitions, in runs/).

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
