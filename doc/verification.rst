Lomami-SGS verification plan
============================

Every result of the tile is compared with a reference model that executes the
matrix stream one beat at a time, in stream order. The model is itself checked
against a plain float64 Gauss-Seidel, and it writes the expected results of a
set of cases that the self-checking testbench plays through the tile's ports.
The testbench is written from the Lomami-SGS interface and the
specification, apart from the RTL, and it sees only the ports and the
registers. Sign-off runs it on the RTL and on the netlists and grades it with
coverage and mutants. A few short scripts of the project cover what the sign-off
command does not.

Reference model
---------------

``model/lomami_model.py`` holds x, b, the stack, the lanes' running values,
the error bits and the counters, and steps through the stream as the
Lomami-SGS interface defines it in section Passes and segments. The lane
dealing, the addition orders and the absent operands of the reduction are
modelled exactly, so that the model is bit-exact with the RTL for ``MULTS`` =
2, the value in the package, and would be for ``MULTS`` = 4. Timing is not
modelled. ``model/fp32.py`` does the FP32 arithmetic on bit patterns with the rules of the interface's section
Arithmetic.

``model/test_model.py`` checks the arithmetic rules one by one (rounding,
flushing, zero signs, NaN and infinity) and against the host's float where the
rules agree, then the descriptor and block layout, the lane dealing, the
addition orders, each error's outcome and the independence of the results
from ``MULTS``. It also runs a plain and a multicolour symmetric sweep and
compares them with float64 Gauss-Seidel. The largest difference must be at
most 1e-5 of the larger of 1 and the largest value of x. One check feeds a
segment whose rows depend on each other and must see that comparison fail. It runs
with ``python3 model/test_model.py`` or under pytest.

Case files
----------

``python3 tests/cases/generate.py`` builds each case with the model and writes
it to ``tests/cases/NAME/``: the stream (``stream.hex``, one beat with its
descriptor on a line), the initial x and b, the expected x after the stream,
and ``info.hex`` with the expected ERROR bits, the block counts and the
position of a load during a pass. Before writing, it checks that no sum is
left on the stack at the end, and it holds ``diag_only``, ``plain_sweep`` and
``multicolour_1024`` to the same float64 comparison as above. The files are
kept in the repository, so the testbench needs no Python.

====================  =====================================================================
case                  contents
====================  =====================================================================
workload              320 rows of one to eight blocks with columns rotating over the
                      banks, a forward pass in segments of 256 and 64 rows, then a
                      backward pass
short_rows            256 rows of one and two blocks in three segments
diag_only             40 rows, 12 of them diagonal-only, a plain forward pass and a
                      backward pass in colour pieces of up to 8 rows
plain_sweep           64 rows, every row its own segment, forward and backward
multicolour_1024      1,024 rows in two colours, in segments of 256
overflow_257          a segment of 257 one-block rows
underflow             two diagonal-only rows whose blocks lack no_sum
reserved_kind         reserved beats in an off-diagonal phase, among diagonal blocks and
                      at a pass end, and flags and fields that a beat's kind ignores
leftover              a segment that omits a diagonal block, and a no_sum on a row that
                      had a sum
back_to_back_load     two passes back to back, with a load of 24 words of x written
                      while about 30 diagonal blocks of the first pass are still to come
specials              NaN, infinities, subnormal inputs and results, signed zeros,
                      overflow and ties through the lanes and the sweep
====================  =====================================================================

Testbench runs
--------------

``tb/lomami_tile_tb.sv`` instantiates the tile once, drives both clocks and
both resets, and plays the host and the router. A run is chosen with
``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. In every case
run the testbench loads x, then loads b (with the first matrix beat already
offered, unless the case has a load during a pass), streams the case, waits for the tile to be idle, checks ERROR and
the block counters, and stores x to compare it with the expected words. The
runs must stay short, because sign-off repeats them for every netlist and
mutant.

.. list-table::
   :header-rows: 1
   :widths: 16 56 12

   * - run
     - what it does and checks
     - review rows
   * - ``workload``
     - The ``workload`` case at full rate, with PERF_CYCLES read during
       streaming and checked to rise and to lie within each access. Prints
       ``offdiag_macs_per_cycle`` from PERF_OFFDIAG and PERF_BUSY and fails
       when it is above 4 x ``MULTS``. Also prints
       ``sweep_row_interval_max_cycles`` and gives the activity for power.
     - DR-3, DR-10, DR-11, DR-14
   * - ``read_pairs``
     - One uncontended read for each of the twenty requester and bank pairs,
       with short streams dealt so that each lane reads the chosen bank, and
       one-word stores for requester 4. Every READ_MON must show VALID, the bank and a latency
       of 7. Prints ``read_latency_max_cycles`` and ``read_pairs_checked``.
     -
   * - ``short_rows``
     - The ``short_rows`` case, where a row ends on every beat or every
       second beat.
     - DR-3, DR-14
   * - ``diag_only``
     - The ``diag_only`` case.
     - DR-4
   * - ``plain_sweep``
     - The ``plain_sweep`` case, with no error bit set.
     - DR-5
   * - ``multicolour``
     - The ``multicolour_1024`` and ``overflow_257`` cases.
     - DR-5, DR-6
   * - ``errors``
     - The ``underflow``, ``reserved_kind`` and ``leftover`` cases, each with
       its ERROR bits and outcome.
     - DR-5
   * - ``vector_order``
     - The ``back_to_back_load`` case, with the load written mid-pass and a
       store written at the final pass end, then ``plain_sweep`` with a store
       pending before the last pass ends. No load word may be taken before
       the pass end, no beat during the load, and no store word before the
       final pass end.
     - DR-7, DR-12
   * - ``register_resets``
     - Each reset alone in each of the four handshake phases, for a register
       write, a store command and a read, with an access in the first cycle
       after the release. Then eight 1 ns core reset pulses at spread phases
       of both clocks against a request in flight, each answered within
       200 ns.
     - DR-8, DR-13, DR-15
   * - ``core_reset``
     - A core reset at a random point of a cycle in which a beat is offered
       and taken, then during a store and during a load. The three gated
       outputs must fall at once, the first beat after the release must be
       taken in the first cycle after it, and a dropped command must offer
       no word. Then the ``short_rows`` case with a mgmt reset in its middle.
     - DR-8, DR-9
   * - ``specials``
     - The ``specials`` case, bit-exact.
     -
   * - ``backpressure``
     - ``short_rows`` and ``specials`` with random gaps on the matrix and
       load ports, stalls on the store port and CTRL.ENABLE cleared for a
       while, during which no beat may be taken.
     -

All twelve runs pass on the RTL, in about 18 s of simulation together. The
testbench prints four figures, defined in the Lomami-SGS interface, section
Monitors and figures. Sign-off reads each as ``bench_NAME`` and holds it to
the specification's bound. The results are from ``signoff run
signoff/tile.toml --only lock,design,bench`` on the RTL:

=================================  ===========  ===============  ========
figure                             run          bound            result
=================================  ===========  ===============  ========
``offdiag_macs_per_cycle``         workload     at least 7.75    7.84
``read_latency_max_cycles``        read_pairs   at most 7        7
``read_pairs_checked``             read_pairs   at least 20      20
``sweep_row_interval_max_cycles``  workload     at most 11       11
=================================  ===========  ===============  ========

At ``MULTS`` = 2 the lanes can do at most 8 multiply-adds per cycle, and
the bound of 7.75 leaves 3% for the phase ends. Over the workload
PERF_OFFDIAG rises by 2,858 blocks and PERF_BUSY by 5,834 cycles, which
gives 7.84. The testbench also prints the older port window as a diagnostic
line. It reads 8.145 (5,614 cycles from each phase's first to its last block
taken), above the ceiling, because a phase's window closes while up to 16
row beats of each lane still wait in its row queue. ``tb/run_bench.sh
--self-test`` runs the workload with ``+window=port``, which puts that window
in place of PERF_BUSY, and passes only when the testbench fails on the
ceiling. It prints ``FAIL offdiag_macs_per_cycle 8.145 is above 4 x MULTS =
8`` and then ``SELF-TEST PASS``. The testbench tests the ``MULTS`` in the
package, because it cannot override a parameter, so ``MULTS`` = 4 is checked
in the model only.

The sweep partition also has a unit testbench under ``tests/unit/sweep/``,
which drives it alone from cases that a script makes with the same model.
``tests/unit/sweep/run.sh SEED`` plays a random case, whose row-record queue
peaks at 27 of 32 entries for seed 1. ``tests/unit/sweep/run.sh fill`` holds
the lanes' sums back for 300 cycles at the start of a 48-row segment. The
queue fills to all 32 entries, a record waits at the port for 257 cycles,
and after the queue drains all 55 writes of x match the model.

``tests/unit/tile/run_whole.sh`` builds the whole tile, with its real
partitions, under ``tests/unit/tile/whole_tile_tb.sv``. Unlike the
testbench, it looks inside. It plays four streams that press hardest on the
lanes' request ports and the sweep's record queue, with 200 rows each in one
segment, and then the ``workload`` stream at full rate. It fails when a
lane's request is refused or when the lanes' rate is above 4 x ``MULTS``.
With ``--self-test`` it holds lane 0's request ready low for one cycle and
ends the workload's windows at the port. Both must be reported, and they
are (9 refused request cycles, 8.145 multiply-adds per cycle). The build
takes about 20 s and each run about 2 s. The table is from
``tests/unit/tile/run_whole.sh``:

=============================================  =======  =================  ===========  ================
stream                                         beats    refused requests   record peak  records or sums
                                                                                        held back
=============================================  =======  =================  ===========  ================
one-block rows, every column in bank 0         400      0                  28 of 32     never
rows of five blocks, every column in bank 0    1,200    0                  6 of 32      never
one-block rows, banks in turn                  400      0                  28 of 32     never
rows of one to eight blocks, all in bank 0     1,100    0                  7 of 32      never
=============================================  =======  =================  ===========  ================

Over the workload the same run sees the lanes issue 45,728 multiply-adds in
5,786 cycles, from each phase's first block taken to its last product
issued (7.90 per cycle). PERF_BUSY counts 48 cycles more, 12 a phase. A
lane turns busy a few cycles after the port takes the phase's first block,
and it stays busy after its last issue until its reduction and accumulator
are empty. Every
phase starts issuing 13 cycles after its first block is taken (port
register, distributor, staging, row queue and the 7-cycle read of x), so the
short phases of 292 and 312 blocks give 7.79 and 7.80 against 7.93 in the
long ones.

Extra tile bench
----------------

The testbench and its case files are fixed, so runs that they lack go into
a second bench of the whole tile, ``tests/unit/tile/tile_extra_tb.sv``. Like
the testbench it drives and judges the tile at its ports only. Its streams
and expected words come from the reference model through
``tests/unit/tile/extra_cases.py``, which writes them under
``tests/unit/tile/extra/``. It has two runs:

* ``overflow``: rows 0 to 2 each take one lane product above the largest
  number, in the last row of their off-diagonal block: 4 x largest
  (exponent field 256 before rounding), largest x -largest (field 382) and
  1.5 x 2^127 x 3 (field 255 with a significand product of 2.25, so 256
  once normalized). Each must give an infinity; the other rows of these
  blocks stay finite near the top of the range. Only the last row of a
  block meets the infinity, since the diagonal solve multiplies the other
  rows' x by their elements, zeros included. Every word of x, ERROR and the
  block counters are checked.
* ``reset_busy``: a segment of 16 rows of eight off-diagonal blocks each.
  Once 40 blocks are taken, more than the 16 that the four lanes' row queues
  hold, and PERF_BUSY reads above 0, the core reset falls at a random point
  of a cycle and the rest of the stream is withdrawn. After the internal
  release, with PERF_CYCLES above 0 to show that the core answers, PERF_BUSY,
  PERF_OFFDIAG, PERF_DIAG and ERROR must read 0 and the tile must be idle:
  nothing that a lane held may outlive the reset. Then the ``overflow``
  stream runs again with no other reset and must give the same x.

Sign-off runs the extra bench beside the testbench for its coverage and
mutant checks (an ``extra_bench`` in signoff/tile.toml), at the package's
``MULTS``; with it the tile's coverage and mutant figures are unchanged
(98.3% of lines, 95.6% of branches, 28 of 30 and 18 of 20 mutants caught,
the same four survivors; ``tile-bench-extra-1``).
``tests/unit/tile/run_extra.sh`` (CI step ``extra-tile``) builds it at
``MULTS`` = 2 and 4 and runs both runs at each size; all four pass on the
RTL (``extra-tile-1``).

Two known faults, each a one-line patch under ``tests/faults/``, are listed
in signoff/tile.toml, and the sign-off's faults check plants each in a copy
of the project and requires ``run_extra.sh`` to fail on it with the given
message (CI step ``faults-tile``; both caught in ``tile-faults-1``):

* the multiplier's underflow flag taken from bit 8 of its ten-bit exponent
  in place of the sign, bit 9, which flushes a product of 2^129 or more (one
  that rounding does not carry into the next power of two) to zero in place
  of an infinity. Both runs fail at both sizes: 3 of 16 rows of x differ.
  The testbench's ``specials`` and ``backpressure`` runs pass with it
  (``bench-faults-1``): by reading of the case generator, the largest
  overflow in the ``specials`` case is 2 x largest, field 255;
* the valid flags of the lane's multiply-reduce tree left out of the reset.
  The ``reset_busy`` run fails at both sizes: PERF_BUSY reads 12 at
  ``MULTS`` = 2 and 16 at ``MULTS`` = 4, and the ``overflow`` stream after
  the reset still gives the expected x. At ``MULTS`` = 2 no result can
  show this fault, by reading of the RTL: the internal reset lasts at least
  18 cycles, longer than the tree, and the tree's second-pass tags follow
  the lane's issue register, which the reset holds at 0, so by the release
  they all read 0 and no stale sum leaves the tree. The testbench's
  ``core_reset`` run does not read PERF_BUSY after its reset, and it passes
  with the fault (``bench-faults-1``).

Sign-off and the project's own checks
-------------------------------------

The sign-off command runs the testbench on the RTL, and on the synthesized
and final netlists from random and all-ones starts. It grades the runs with
mutants from the first landing whose testbench passes, and with line and
branch coverage. A surviving mutant is answered with a better test. CI runs
``signoff run --only lock,design,bench,mutants,coverage`` on every level and
``signoff run --early`` on every level. Coverage is 96.9% of lines and 90.8%
of branches in the lane, 100% and 97.6% in the sweep and 98.3% and 95.6% in
the tile, against 90%. What no run reaches is listed in coverage/uncovered.txt
of each run. In the lane it is the multiplier's rounding carry into the next
power of two (no case has such a product, though one exists, for example
0x3FFFFFFE x 0x3F800001), the accumulator's output queue behind the port
register, which no run holds back while a closing block's sums arrive, and a
refused request. The tile adds the crossbar's refusal paths, which need the
bank contention described below, and a register request taken while the
core is in reset. These are tests to add, not exclusions. The first mutant
runs left survivors in the reduction adders (no lane sums that cancel or
overflow), in the VEC_CMD decode (no aliased address) and in operand
detection (no small normal numbers). The cases cancellation, small_normals
and one_bank and the aliased-address check in the errors run answer them.
The last runs caught 29 of 30 mutants in the sweep, 27 of 30 in the tile and
26 of 30 in the lane, against a bar of 26, and 17, 18 and 14 of 20 control
mutants, against a bar of 14. The lane meets both bars exactly.

The tile's four survivors (``tile-signoff-13``, 28 of 30 and 18 of 20
caught) sit in logic that no legal stream reaches at ``MULTS`` = 2. The
mutants are drawn from the synthesized tile, so the set changed with the
distributor's mends; the ``head_offdiag`` row below survived in
``tile-signoff-11`` and was not drawn in ``tile-signoff-13``:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - survivor
     - what reaching it needs
     - why no legal stream does
   * - ``tile_crossbar``: issue time of a waiting request (``since``)
     - a lane's request refused by the crossbar
     - see below
   * - ``lane_read_port``: launch holds a refused request
       (``!rq_valid || rq_ready``)
     - a lane's request refused by the crossbar
     - see below
   * - ``tile_distributor``: ``head_offdiag`` in ``next_is_mine``
     - a diagonal block while a lane's block of an open row is still
       unresolved (a pass end resolves none, and the row runs on into the
       next pass)
     - every row must end with a row_end block before its diagonal block
   * - ``tile_distributor``: ``rr_row`` and ``rr_mask`` loaded only at a
       row end (control)
     - a row record held back by a full record queue
     - the queue peaks at 28 of 32 entries
   * - ``lane_accumulate``: output queue write (control)
     - a lane's sums held back by the sweep
     - the sweep never holds them

To find out whether any legal stream refuses a lane's request,
``tests/unit/tile/run_whole.sh`` was run, which watches every lane's
request port in the whole tile. None of its four hard streams, with all four lanes reading
one bank, nor the workload, had a single refused request (table above),
while ``--self-test`` shows that the monitor counts a forced refusal. This
agrees with the timing of the requests. A lane offers at most one request
every four cycles, since each block reaches it as four row beats and a
request that waits for a free answer place is sent only when a block
finishes. In the crossbar a request waits at most three cycles, behind the
other three lanes, because requester 4 never reads during an off-diagonal
phase. The sweep pops only after all of its segment's sums are pushed, the
next segment's blocks wait for every x write to be acknowledged, and the
vector port runs only while the tile is idle. The second entry of a lane's
request buffer is therefore never filled.

So the refusal logic of the crossbar and of the lanes' read ports does not
serve the tile's function. It is there because the lane's request port
keeps the valid/ready contract that the partition interfaces give every
port, and the lane's unit testbench refuses requests at random to test it.
In the tile its two mutants stay as survivors. The ``head_offdiag`` term only
decides what a stream that breaks the row_end rule does. The record queue
was sized for one-block rows at ``MULTS`` = 4, a record every cycle. At
``MULTS`` = 2 a record arrives every second cycle at most, one-block rows
fill the queue to 28, and no record or lane sum is ever held back in the
tile, so the held row record and the lanes' output queues are not used
there. The sweep's own ``fill`` case shows that the sweep handles a full
queue, but it does not reach the distributor.

At ``MULTS`` = 4, ``MULTS=4 tests/unit/tile/run_whole.sh`` builds the same
bench on a copy of the package with four multipliers per lane (the sources
are not changed; CI runs it as ``whole-tile-mults4``). Run on commit
f8eb489 with the change to the script, it passed (``BENCH PASS``), with no
refused request in any of the four streams, record queue peaks of 31, 7, 31
and 8 of 32, the queue never full, and no record or lane sum held back. Over
the workload the lanes issue 45,728 multiply-adds in 2,922 cycles (15.65 per
cycle against a ceiling of 16; phases 15.17 to 15.78). So at ``MULTS`` = 4
too no stream of this bench reaches the crossbar's refusal logic, the held
row record or the lanes' output queues. One-block rows come within one
entry of a full record queue at ``MULTS`` = 4; the bench does not show
whether another legal stream fills it.

``tests/unit/tile/run_boundary.sh`` builds the whole tile at ``MULTS`` = 2
and 4 under ``tests/unit/tile/boundary_tb.sv``, which drives only the ports
and registers, with streams and expected x, b and stored words that
``tests/unit/tile/boundary_cases.py`` makes with the reference model (CI step
``boundary``). It has 25 cases at each size:

* a START (load or store, of x or of b) swept from 20 cycles before to 5
  cycles after a one-beat pass (a diagonal block with no_sum, seg_end and
  pass_end) is offered at an idle boundary, one cycle a step;
* a second START swept across the end of a store, with the one-beat pass
  waiting at the pins or held inside the tile;
* a row left open at a pass end, with 1 to 4 of its off-diagonal blocks in
  one pass and 1 to 3 in the next (all 12), and once behind a closed row.

Each step must come back to STATUS 0x00000003, move the words of its
command, take a further pass, and leave x, b and the stored words bit-equal
to the model with the block first or the transfer first; beats held inside
the tile must go before a later command. Every wait is bounded, so a hang
is a failed step. The bench reads two internal signals (the vector port's
pending command and the distributor's dispatch) only to fail a sweep that
never hits the edge at which the two meet, and each sweep hits it at one
offset. A store of b cannot show the order, since a block never changes b.
Run with the RTL of commit c91b93b (``boundary-1``) all 50 cases pass; on the RTL of
release 1.1 (``boundary-old-1``) all 50 fail, each race case at the one
step where the command became pending at the dispatching edge, and each open
row with the tile left at STATUS 0x00000002.

These checks are ours, because the command does not make them. Each has a
``--self-test`` option, or a bad input in CI, that shows it failing once.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - script
     - what it checks
     - result
   * - ``scripts/check_x_after_reset.sh``
     - A short four-state simulation of the tile's RTL in Icarus, in which
       no control output (the valid and ready pins and ``reg_ack``) may be
       unknown once reset has acted.
     - XCHECK PASS
   * - ``scripts/scan_shift_check.py``
     - Shifts a pattern through every chain of a level's netlist with
       ``scan_en`` high at 100 MHz and checks it at ``scan_out``, allowing
       for the inversion at every stage.
     - SCAN PASS on the final netlists of the lane (``lane-final-12``, 5
       chains), the sweep (``sweep-final-10``, 6 chains) and the tile with
       its partitions (``tile-final-11``, 35 chains, 2,120 cycles at 10 ns);
       each self-test cuts a chain and fails
   * - ``scripts/check_floorplan.py``
     - Holds a placed partition and the flow's settings to the floorplan and
       scan targets: utilization, keep-outs, pin sides, macro orientation,
       chains and routing layers. CI runs it on the lane and on a copy of
       the settings with a wrong layer, which must fail.
     - 6 of 6 pass on the placed lane
   * - ``scripts/check_physical.py``
     - Holds placed or final databases of every level to utilization, SLVT
       share of cells per partition and over the tile, channel widths,
       outline, pin sides and layers, and at the final stage that every
       signal net is routed. Its self-test feeds 24 bad inputs. At the
       final top, whose fences are released before legalization, it
       measures the lower lanes' channels against the fences of the
       floorplan's plan. That fallback fails when the plan or its fences
       are missing, but no self-test case feeds it a bad plan yet.
     - 18 of 18 pass on the final lane, sweep and tile (``tile-final-11``),
       the channels 11.69 to 11.84 um measured on the placed partitions
   * - ``scripts/clock_report.sh``
     - Insertion delay, SRAM and clock-gate arrivals, port registers against
       the mean and skew of one level at SS and FF, and at the tile the
       partitions' registers with their own latency added.
     - lane and sweep final (``lane-final-12``: 271.2 ps mean at SS;
       ``sweep-final-10``: 273.5 ps); tile (``tile-final-11``: the top's
       flops 598.5 ps mean and 642.2 ps latest at SS)
   * - ``scripts/flat_timing.sh``
     - Flat timing across the hierarchy, below.
     - ``flat-timing-3`` on ``tile-final-12n``: MISS, setup -43.9 ps at SS,
       hold -3.0 ps at FF (``flat-timing-2`` on ``tile-final-11``: setup
       +37.6 ps, hold -52.1 ps at SS against the old port reference); all 20
       pairs reported
   * - ``scripts/port_budgets.sh``
     - The top's share of each partition port group's path against the
       partition's budget, from flat sessions at SS and FF.
     - ``port-budgets-1`` on ``tile-final-11`` (10 groups over budget),
       ``port-budgets-2`` on ``tile-final-12n`` (none over its setup budget,
       3 under their hold figure by 1 to 11 ps); self-test 3 of 3 negative
       cases fail as they must (``port-budgets-1``)

Flat timing across the hierarchy is also ours. It reads each level's final
netlist and SPEF, links the tile, and reports setup at SS and hold at FF for
every station of all 20 requester and bank pairs, since the tile's own
sign-off times the partitions through their Liberty only.

The flat run on ``tile-final-11`` (``flat-timing-2``, the top of
``make-signoff-2`` before its ECO stage) reads both modes at SS and FF and
every station of all 20 pairs. Setup meets everywhere (+37.6 ps at SS).
Hold misses at 123 endpoints at SS (worst -52.1 ps, ``mtx_data[384]`` into
the south skid) and 803 at FF (-36.1 ps), and at one and two endpoints of
the shift mode. The south inputs' external delay is taken from a mean clock
arrival of 507.5 ps at SS in the flat session, while the sign-off's run on
the same database reads -3.0 ps on that path, so the two do not take the same
reference. The flat session's ``at_mean_arrival`` counts the partitions'
registers too, which the tile's sign-off, reading the partitions as macros,
does not. The flat script now measures the mean over the top's own
registers (clock gates left out, each register midway between its early and
late arrival of the rising edge) and hands the register nearest it to the
tile's SDCs as their port reference, and writes it to
``port_reference.tsv`` in each session (commit 2ecb59e). That was run only
without parasitics, on the global-route netlist of ``make-signoff-3``
(``flat-dev-1``: 8,274 top registers, mean 464.3 ps at SS), which checks
the mechanism and no figure. Among the
read stations, station 2 (arbitration) of requester 4 reads -13 to -16 ps of
hold at FF for every bank, which the top's sign-off, timing the sweep
through its Liberty view, does not show. All other stations meet.

The flat run on the top of ``make-signoff-3`` before its ECO stage
(``flat-timing-3``, on ``tile-final-12n`` with ``lane-final-13`` and the
sweep of ``sweep-signoff-10``), with the port reference from the top's own
registers (574.3 ps at SS and 372.7 ps at FF over 8,274 registers), reads
setup -43.9 ps at SS (requester 4's clock-gate enables), hold +6.6 ps at SS
and -3.0 ps at FF in func and -1.3 ps at FF in shift. Its worst setup and
hold paths are those of the sign-off's run on the same database
(``tile-signoff-5``: -43.9 ps and -3.0 ps), so the two now agree. Station 2
of requester 4 reads -3 ps of hold at FF (-16 ps before) and station 1 -2
ps; all 168 station rows are timed.

The flat run on the routed top of ``make-signoff-4`` before its ECO stage
(``flat-timing-4``, on ``tile-final-13n`` with ``lane-final-13`` and the
sweep of ``sweep-signoff-11``) reads setup +3.4 ps at SS, hold +20.2 ps at
SS and -3.7 ps at FF in func (6 endpoints) and -3.7 ps at FF in shift (1
endpoint). The sign-off on the same database (``tile-signoff-6``) reads
setup +3.4 ps and hold -3.0 ps at FF; the flat run's worst hold is at
station 1 of the sweep's requester (``u_sweep/u_solve.rq_valid`` into
``u_crossbar/waiting[4]``), inside the sweep's view at the top. All 168
station rows are timed.

The flat run on the final top (``flat-timing-5``, on ``tile-final-14``, the
routed top of ``make-signoff-4`` through the ECO stage of f5e76d8, in
``checks-5``) reads setup +3.4 ps at SS, hold +20.2 ps at SS and -3.7 ps at
FF in func and -3.7 ps at FF in shift, one endpoint each: the same station 1
of the sweep's requester. The sign-off on the same database
(``tile-signoff-7``) passes, with hold +3.2 ps at FF; the flat miss lies
inside the sweep's view at the top, whose earliest output is later than
the flat netlist's. All 168 station rows are timed.

Not run yet
-----------

The final flat run is ``flat-timing-11``, on the final netlists and SPEF of
``make-signoff-10``: PASS in both modes at SS and FF, setup +18.7 ps, hold
+2.2 ps at FF in func and +8.8 ps in shift, all 168 station rows.
``scripts/own_checks.sh`` ran as a whole with every self-test in that run
(``checks-10``: 14 passed, 0 failed), and ``make signoff`` ended with SIGNOFF
PASS at every level (``lane-signoff-18``, ``sweep-signoff-20``,
``tile-signoff-13``), which give the mutant and coverage figures. That run
reused ``make-signoff-9``'s stages up to the top's detailed route, as the
README says; ``make-signoff-9`` missed the port budgets by 4.7 ps
(``checks-9``: 13 passed, 1 failed).

Not exercised yet: the flat script's failure when no register of the top
has a clock arrival for its port reference (no bad input feeds it), and the
ECO swap script's refusal of a swap that worsens the worst setup slack (no
swap in ``tile-eco-14``, ``tile-eco-18`` or ``tile-eco-20`` did), and its
functional guard's refusal of a shift-mode hold swap (no shift pass has
made a swap since the guard came in). ``flow/tile/route_fix.py`` was seen to stop on
a database other than the one its routes were written for (its own output). The sweep ECO's buffer ahead of a moved sink's scan
successor served one pin in ``sweep-signoff-11`` only. ``flow/tile/port_skew.tcl``'s
bounds stopped the one register they met (its driver 151 um away), and no
build has yet raised a register under them. Its far-leaf feed (8fc80b7)
has fed a leaf only in a trial to global route (``tile-cts-17t``); in
``make-signoff-8`` it found no nearer net for the one far leaf, and only
its move of single registers onto nearer leaf nets acted (four
registers).
