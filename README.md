# Lomami-SGS

Lomami-SGS is the block-sparse Gauss-Seidel and SpMV solver tile of a
scientific-computing accelerator, in ASAP7 at 800 MHz. It runs one symmetric
Gauss-Seidel smoother pass in FP32 over a matrix that streams in as dense 4x4
blocks in blocked CSR. Four lane partitions multiply the off-diagonal blocks
by x and sum their rows, the sweep partition reduces the lanes' sums, stacks
them and solves each diagonal block, and the top holds the south-edge ports,
the stream distributor, the five-by-four bank crossbar, the vector port and
the register port. The tile has nine 256x128 SRAMs.

![Tile after placement: lanes in blue, sweep at the top middle, crossbar band across the centre, distributor below it, south port strip](doc/images/tile_placed.png)

**Status: not signed off.** Every level is synthesized and placed at
1.25 ns, and the testbench passes all twelve runs. The top was placed on
early partition views and its global route still overflows in the
distributor column. The sweep reached global routing with no overflow; the
lane's global route did not legalize its hold buffers. Routing, GDS and the
whole sign-off run are the next work, and `signoff/pending` lists every open
item with its figure.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.25 ns, setup slack at least 0 | lane +208 ps, sweep +57 ps after placement, ideal clocks | `make lane-place`, `make sweep-place` |
| top placement and global route | setup slack at least 0; no overflow at the lane corners and in the south strip | +100.6 ps after placement on early partition views; global route overflows (1,437, in the distributor column) | `make tile-place`, `make tile-groute` |
| off-diagonal throughput | 4 x MULTS multiply-adds per cycle; the locked bound is 15.5 (written for MULTS = 4) | 8.15 at MULTS = 2 (ceiling 8) | bench `+test=workload` |
| uncontended read, all 20 requester-bank pairs | at most 7 cycles | 7 for every pair, 20 pairs | bench `+test=read_pairs` |
| diagonal row to row | at most 11 cycles | 11 | bench `+test=workload` |
| cells per lane | estimate 22,000, limit 44,000 | 25,111 at MULTS = 2 (33,359 at MULTS = 4) | `make cell-counts` |
| cells in the sweep | estimate 21,000, limit 42,000 | 35,559 | `make cell-counts` |
| starting utilization | lanes 52%, sweep 54% | 51.9%, 53.7% | `make lane-place`, `make sweep-place` |
| SLVT share | at most 35% per partition | lane 6.9%, sweep 10.3% | `make lane-place`, `make sweep-place` |
| scan | full scan, chains of about 1,000 flops | lane 5 x 1,030, sweep 6 x 1,050 | flow chain reports |
| outline | square, aspect 0.9 to 1.1 | not measured yet | |
| static IR drop | 2% per rail (1.5% top, 0.5% partition) | not measured yet | |
| mutants | 85% of 30, 70% of 20 control | pass at every level: lane, sweep 29 of 30, tile 27 of 30 | `signoff run signoff/LEVEL.toml --only mutants` |

Figures from placement use ideal clocks. Figures that rest on the SRAM's
typical-only Liberty (derated by 10%) are estimates.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `/opt/orfs/flow` with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.

The test command is `bash .ci/run`. It checks the lock, runs the design,
testbench and mutant checks of every level through `signoff`, synthesizes the
partitions, takes the lane through global placement with the flow's own
checks, runs the early sign-off of every level, and holds the placed lane to
the floorplan and scan targets. It prints `N passed, M failed` and took
16 minutes on a clean checkout of this machine (15 cores), most of it in the
three mutant runs, which go side by side.

| command | what it does |
|---|---|
| `make lane-place`, `make sweep-place` | synthesis, floorplan, scan, power grid and placement of a partition |
| `make cell-counts` | the first-synthesis counts in `runs/cell_counts.csv` |
| `make tile-place` | the top on the partitions' abstracts |
| `tb/run_bench.sh` | all twelve testbench runs, outside `signoff` |
| `python3 model/test_model.py` | the reference model against float64 Gauss-Seidel |
| `python3 tests/cases/generate.py` | rewrites the testbench cases |
| `scripts/check_x_after_reset.sh` | four-state simulation: no control output unknown after reset |
| `python3 scripts/scan_shift_check.py LEVEL` | shifts a pattern through every scan chain at 100 MHz |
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
