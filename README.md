# Lomami-SGS

Lomami-SGS is the block-sparse Gauss-Seidel and SpMV solver tile of a
scientific-computing accelerator, in ASAP7 at 800 MHz. It runs one symmetric
Gauss-Seidel smoother pass in FP32 over a matrix that streams in as dense 4x4
blocks in blocked CSR. Four lane partitions multiply the off-diagonal blocks
by x and sum their rows, the sweep partition reduces the lanes' sums, stacks
them and solves each diagonal block, and the top holds the south-edge ports,
the stream distributor, the five-by-four bank crossbar, the vector port and
the register port. The tile has nine 256x128 SRAMs.

![Tile placed on the routed partitions: lanes at the corners, the sweep at the top middle, the crossbar band across the centre, the distributor below it and the south port strip](doc/images/tile_placed.png)
![Routed lane](doc/images/lane_routed.png)
![Routed sweep](doc/images/sweep_routed.png)

**Status: the partitions are signed off, the tile is not.** The lane and
the sweep are routed, have their GDS and views at SS, TT and FF, and pass
their whole sign-off run (`SIGNOFF PASS` for both, runs `lane-signoff-8` and
`sweep-signoff-4b`). The top is placed on the routed partitions' views. Its
global route overflows at the mouths of the two channels beside the sweep.
With a smaller reserve on the vertical layers one run of the global route
had no overflow (`tile-groute-adj`), but the whole flow's run with it
overflowed again (`tile-groute-7`). The top has no
detailed route, GDS or whole sign-off run yet, so its checks stand open in
`signoff/pending`, and `runs/` has the run records.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, setup slack at least 0 | lane +69.1 ps, sweep +98.1 ps (routed, extracted); top +128.5 ps after placement with ideal clocks | `lane-signoff-8`, `sweep-signoff-4b`, `tile-place-7` |
| hold, FF | slack at least 0 | lane +7.3 ps, sweep +3.3 ps | `lane-signoff-8`, `sweep-signoff-4b` |
| top global route (R1, R2) | no overflow at the lane corners and in the south strip | none in the south strip; at the channel mouths 2,526 with the stock reserve; with 10% on M3 and M5 and 5% on M7 none in one run and 3,822 in the whole flow's | `tile-groute-6`, `tile-groute-adj`, `tile-groute-7` (record Tile on the routed partitions, in runs/) |
| off-diagonal throughput | 4 x MULTS multiply-adds per cycle; the locked bound is 15.5 (written for MULTS = 4) | 8.15 at MULTS = 2 (ceiling 8) | bench `+test=workload` |
| uncontended read, all 20 requester-bank pairs | at most 7 cycles | 7 for every pair, 20 pairs | bench `+test=read_pairs` |
| diagonal row to row | at most 11 cycles | 11 | bench `+test=workload` |
| cells per lane | estimate 22,000, limit 44,000 | 25,111 synthesized at MULTS = 2 (33,359 at MULTS = 4), 29,474 placed | `make cell-counts`, `lane-signoff-8` |
| cells in the sweep | estimate 21,000, limit 42,000 | 35,559 at first synthesis, 41,528 placed | `make cell-counts`, `sweep-signoff-4b` |
| starting utilization | lanes 52%, sweep 54% | 52.0%, 54.0% at the start; 56.7% and 58.4% routed | `lane-signoff-8`, `sweep-signoff-4b` |
| SLVT share | at most 35% of cells per partition and overall | lane 6.2%, sweep 9.6% routed; top 11.7% placed | `scripts/check_physical.py`, `tile-place-6` |
| outline | square, aspect 0.9 to 1.1 | tile 322.65 x 322.65 um (1.00); lane 99.52 x 135.00 um, sweep 97.04 x 135.00 um | `make tile-floorplan` |
| port registers against the mean clock arrival | within 62.5 ps | lane 20.1 ps, sweep 29.7 ps | `lane-signoff-8`, `sweep-signoff-4b` |
| static IR drop | 0.5% in each partition, 1.5% at the top | lane 0.21%, sweep 0.15%; top not measured | `lane-signoff-8`, `sweep-signoff-4b` |
| power, sustained workload | none given | lane 16.4 mW, sweep 13.9 mW (4 mW per SRAM) | `lane-signoff-8`, `sweep-signoff-4b` |
| DRC and LVS | clean | lane and sweep clean; top not routed | `lane-signoff-8`, `sweep-signoff-4b` |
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
commit b1e0ee9 on this machine (15 cores) it printed `17 passed, 0 failed`
after 1,216 s.

| command | what it does |
|---|---|
| `make lane-abstract`, `make sweep-abstract` | a partition from synthesis to its GDS, LEF and Liberty at SS, TT and FF |
| `make cell-counts` | the first-synthesis counts in `runs/cell_counts.csv` |
| `make tile-abstracts tile-groute` | the top's synthesis, floorplan, placement, clock tree and global route on the routed partitions |
| `make tile-final`, `make tile-abstract` | the top's detailed route, GDS and its own views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level in `build/handoff` |
| `make lane-route-image sweep-route-image tile-image` | the pictures above |
| `tb/run_bench.sh` | all twelve testbench runs, outside `signoff` |
| `python3 model/test_model.py` | the reference model against float64 Gauss-Seidel |
| `python3 tests/cases/generate.py` | rewrites the testbench cases |
| `scripts/check_x_after_reset.sh` | four-state simulation: no control output unknown after reset |
| `python3 scripts/scan_shift_check.py LEVEL` | shifts a pattern through every scan chain at 100 MHz |
| `python3 scripts/check_physical.py LEVEL... --stage final` | utilization, SLVT share, channels, outline, pin sides and layers |
| `scripts/clock_report.sh LEVEL DB --spef FILE` | insertion delay, skew and port registers of a level, at the tile with the partitions' own latency |
| `scripts/flat_timing.sh --out DIR` | flat timing of the tile from every level's netlist and SPEF, with the seven read stations of all 20 pairs |
| `signoff run signoff/LEVEL.toml` | the whole sign-off of a level |

The hand-off, flat timing and the top's own views need the routed top, which
does not exist yet.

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
