Lomami-SGS design review
========================

The plan in the Lomami-SGS specification was reviewed before design work by
reviewers who had no part in writing it and who worked from the requirements
and the plan alone. They worked concrete cases through it (areas and pin
counts against the floorplan, budgets across the boundaries and corners, the
clock and power plans, and the design's own hazards) and reported only faults
they could show with a failing case. The plan was changed for every one of
them. A second review of the changed plan found DR-12 and DR-13. The reviews
also recomputed the seven read stations at SS with the SRAM's 240 ps derated
clock-to-output, the accumulator and row loops, the port budgets, the 838
south pins, the IR split, the lane dealing, the backward reversal and
``MULTS`` = 2, and found them sound.

DR-14 and DR-15 were found later by the testbench, and the design was
changed for them. They are kept here with the review's rows because they
change the plan's figures and rules.

The last column names the testbench run or flow run that shows the fix, with
its result. Testbench runs are named as in the testbench (``+test=NAME``), and
all twelve pass on the RTL. A row is updated in the same change that adds or
alters its run. A later change to the architecture gets the same review and
adds its rows here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With the 578-bit block sent to every lane, a lane needed about 1,120
       pins. Lanes 2 and 3 reached the centre only through a 4 um gap and a
       12 um band, about 640 tracks, because M7 is the only top layer over a
       partition and it is vertical.
     - serious
     - The distributor sends each lane only its own blocks, one 128-bit row
       per beat (about 150 stream pins). The sweep is no taller than a lane,
       so the band runs through the centre as a 30 um placement region. The
       channels are 12 um, and every partition edge has a pin table that uses
       at most half of the tracks reaching it.
     - Track count in the specification, section Pin tracks. Pin tables of
       both routed partitions held by ``scripts/check_physical.py`` (pass).
       Top global route on the routed partitions (``tile-groute-6``): no
       overflow in the distributor column, but 917 congested gcells at the
       mouths of the two channels beside the sweep, at the upper lanes'
       inner corners. With 10% reserve on M3 and M5 and 5% on M7 the same
       database routed globally with no overflow (``tile-groute-adj``), but
       the whole flow with that reserve overflowed again (``tile-groute-7``,
       3,822). With the lower lanes' sums moved to the sweep's south edge,
       the whole flow routed globally with no overflow (``tile-groute-9``)
       and in detail with no violation (``tile-route-9``) (pass).
   * - DR-2
     - The south strip was 265 - (118 + 12 + 130) = 5 um tall, which gave 321
       tracks for the 310 or so bits that move sideways under each lower lane,
       beside about 1,400 port and skid flops.
     - serious
     - The strip is about 20 um tall, and the die grows to about 292 x 285 um
       (322.65 x 322.65 um with the routed partitions).
     - Top placement and global route on the routed partitions
       (``tile-groute-6``): no overflow in the strip (pass). South-edge port
       timing at SS after routing: setup met in the tile's whole run
       (``tile-signoff-1``, +18.6 ps worst at SS over every path); hold at
       the south skid's input registers misses by 7.1 ps at SS there and by
       26.6 ps in flat timing (``flat-timing-1``, open).
   * - DR-3
     - A red-black segment of two-block rows ends a row every 2 beats, but the
       reduction closed one row every 4 cycles. That is 2 blocks in 4 cycles,
       8 multiply-adds per cycle instead of 16, and one-block rows gave 4.
     - serious
     - The reduction closes one block row per cycle. Lanes send row-tagged
       sums only for rows they received, the distributor sends the sweep a
       row record with the lane mask, and absent operands pass through the
       fixed addition order, in the model too. The RTL feeds an absent lane
       as -0, which gives the same bits.
     - ``workload`` run with rows of one to eight blocks (pass,
       ``offdiag_macs_per_cycle`` 8.15 counted at the port, which reads
       above the lanes' ceiling; over the lanes' busy cycles the figure is
       7.838 against at least 7.75, see Findings on the implementation).
       ``short_rows`` run with one- and two-block rows (pass).
   * - DR-4
     - A segment of rows 3, 5 and 7 in which row 5 has only its diagonal
       block. The stack holds s3 and s7, so D5 pops s3 and writes a wrong x5
       with no error, and D3 then pops an empty stack. A zero off-diagonal
       block is no workaround, since 0 x inf gives NaN.
     - serious
     - The diagonal block carries a no_sum flag, and the sweep then takes a
       zero sum and does not pop.
     - ``diag_only`` run, with diagonal-only rows in plain and multicolour
       segments, against the model (pass).
   * - DR-5
     - In a plain segment the diagonal block reaches the sweep about 27 cycles
       before its row's sum is pushed, so the walker flagged a diagonal block
       ahead of its sums and popped an empty stack on every row.
     - serious
     - A diagonal block waits until every row end of its segment has been
       pushed. The errors are a pop with no sum left and a segment whose sums
       are not used up before the next off-diagonal block.
     - ``plain_sweep`` run with no error bit set. ``errors`` run (underflow,
       reserved kind, leftover) and ``multicolour`` run (overflow). All pass.
   * - DR-6
     - Red-black ordering of 1,024 block rows gives colour classes of 512
       rows. Sent as one segment, push 257 hits a full stack.
     - serious
     - A segment holds at most 256 block rows, and the producer splits a
       larger class, which is exact because rows of one colour are
       independent. The interface states the limit.
     - ``multicolour`` run, with 1,024 rows in segments of 256 and then a
       257-row segment that overflows (pass).
   * - DR-7
     - A store from base 0 right after a backward pass could read x0 40 to 80
       cycles before the sweep writes it. A load of b could overlap the first
       matrix beat and stall while diagonal blocks read b not yet loaded.
       Requester 4 was claimed by both the sweep and the vector port.
     - serious
     - Idle means a pass-end beat consumed, the lanes' queues and
       accumulators empty, and every x write acknowledged.
       Vector commands start only then, ``mtx_ready`` is low for the whole
       transfer, and requester 4 switches only while idle.
     - ``vector_order`` run, with a store right after the final pass end, a
       store pending at a pass end and a load requested mid-pass (pass).
       Every case run also loads b with the first matrix beat already
       offered.
   * - DR-8
     - A core reset after the core has done a CTRL write but before the host
       drops ``reg_req`` makes the core see the request high and its
       acknowledge low, so it writes again. A mgmt reset in the first mgmt
       cycle of a request clears the held address and data while the core
       samples them.
     - serious
     - The hold registers have no reset and load only when a request is
       taken. After either reset each side waits for the other's level to be
       low. The core's reset is synchronized into the mgmt domain, and the
       mgmt half answers the host itself while the core is in reset (writes
       dropped, reads zero).
     - ``register_resets`` run, with each reset alone in each of the four
       handshake phases and an access in the first cycle after each reset
       ends. ``core_reset`` run, with a mgmt reset during streaming. Both
       pass.
   * - DR-9
     - ``core_rst_n`` falls 0.3 ns after an edge. ``mtx_ready`` is a flop with
       a synchronous reset and is still 1 at the next edge, so the router
       hands over a beat that the tile drops. ``vld_ready`` and ``vst_valid``
       behave the same way.
     - serious
     - The three outputs are gated at the pins by the internal core reset,
       which asserts without a clock edge.
     - ``core_reset`` run, with the reset asserted at random points of a cycle
       in which ``mtx_ready`` and ``mtx_valid`` (then ``vld_ready``, then
       ``vst_valid``) are high (pass). Timing of the gate at SS in the tile's
       whole run: setup met at SS (``tile-signoff-1``, pass).
   * - DR-10
     - A performance counter read during streaming could tear, giving
       0x0001FFFF for the step from 0x0000FFFF to 0x00010000, when the read
       data came from a live multiplexer.
     - minor
     - The core registers the read data when it raises its acknowledge and
       holds it until the request falls.
     - ``workload`` run, which reads PERF_CYCLES during streaming and checks
       that it rises and lies within the access (pass).
   * - DR-11
     - Blocks taken in cycles 0 to 6 and 8 gave 16 x 8 / 8 = 16.0, because the
       denominator was last - first.
     - minor
     - The figure sums (last - first + 1) over every off-diagonal phase.
     - ``workload`` run's ``offdiag_macs_per_cycle``, as defined in the
       Lomami-SGS interface, section Monitors and figures (pass).
   * - DR-12
     - A load of x is pending during pass P, and the producer sends pass P+1
       right behind the pass-end beat of P. The first off-diagonal blocks of
       P+1 are already buffered and would read x while the load writes it.
     - serious
     - The distributor decides once at each pass boundary. A pending command
       holds every later beat, including buffered ones, until the transfer is
       complete. Otherwise the next pass goes ahead and the command waits for
       its end.
     - ``vector_order`` run, back-to-back load case (pass).
   * - DR-13
     - A 1 ns core reset pulse arrives while a register request is
       outstanding. The synchronized core reset lasts at most 3.5 ns and can
       fall between two 4 ns ``mgmt_clk`` edges, so the mgmt half never
       learns of it and both halves wait for each other forever.
     - serious
     - The internal core reset is stretched to 16 core cycles after release
       (at least 20 ns), and its registered level reaches the mgmt half
       through a synchronizer.
     - ``register_resets`` run, with eight 1 ns core pulses at spread phases
       of both clocks against a request in flight (pass).
   * - DR-14
     - A segment of one-block rows ends a row on every block. A row record
       reaches the sweep when its row ends but waits 30 to 35 cycles for its
       lanes' sums, so the sweep's queue of 4 records stopped the
       distributor after five rows. The ``short_rows`` case ran at 3.46
       multiply-adds per cycle at the port.
     - serious
     - The sweep holds 32 row records. The ``short_rows`` case runs at 8.90
       and the sustained workload went from 7.79 to 8.15, both counted at
       the port (the busy-cycle figure of the workload is 7.838, see
       Findings on the implementation).
     - ``short_rows`` and ``workload`` runs (pass).
   * - DR-15
     - The host raises ``reg_req`` in the first ``mgmt_clk`` cycle after the
       mgmt reset is released. The mgmt half ignored it, so the access was
       never answered.
     - serious
     - The mgmt reset releases at the second rising edge of ``mgmt_clk``
       after ``mgmt_rst_n`` rises. A request that is low at that edge and
       rises after it is taken, and one already high at that edge is ignored
       until it falls.
     - ``register_resets`` run, with a request in the first cycle after each
       reset ends (pass).

DR-1 and DR-2 are closed: the top routes globally without overflow and in
detail without violation (``tile-groute-9``, ``tile-route-9``). Four runs of the top on
early partition views overflowed in the distributor column below the band
(Tile placement and global route, in runs/). On the routed partitions, with a
30 um band and the partitions' pins moved so that the upper lanes' sums cross
their channels straight (Partition pin plan for the top's channels, in
runs/), the distributor column and the south strip route without overflow.
What remained was at the mouths of the two channels beside the sweep, where
each upper lane's bank port and stream meet the lower lane's partial sums,
about 560 wires on some 770 tracks. With the router's reserve on the
vertical layers cut from 25% to 10% (M3, M5) and 5% (M7), one global route
had no overflow and the whole flow's next run overflowed again (Tile on the
routed partitions, in runs/). Moving the lower lanes' partial-sum pins from
the foot of the sweep's side edges to its south edge took about 140 wires
out of each mouth, and the whole flow's global route then had no overflow.

Findings on the implementation
------------------------------

A review of the routed levels found nine faults. Two of them change figures
of the plan. The throughput figure counted blocks at the south port and
read 8.15 at ``MULTS`` = 2, above the lanes' ceiling of 8, because buffered
blocks were counted as done. The register PERF_BUSY (Lomami-SGS interface,
section Register port) now counts the cycles in which a lane holds work, and the
figure is taken over those cycles, which cannot exceed 4 x ``MULTS``.
The planned size of each level is now the synthesized one
(lane 25,111, sweep 37,230, top 26,140 cells at ``MULTS`` = 2), in the
Lomami-SGS specification, section Sizes and margins. The top's figures below
are from runs ``make-signoff-2`` to ``make-signoff-4`` (record Top closure in
the make signoff run, in runs/).

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - no
     - finding
     - change
     - run and result
   * - 1
     - Throughput read 8.145, above the lanes' ceiling of 8.
     - Register PERF_BUSY; the figure is 16 x the rise of PERF_OFFDIAG over
       the rise of PERF_BUSY; the testbench fails above 4 x ``MULTS``, and a
       self-test with the old port window must fail.
     - bench ``+test=workload``: 7.838 against at least 7.75 (commit
       862aee0; again in ``lane-signoff-10``); ``tb/run_bench.sh
       --self-test`` fails as it must (in CI).
   * - 2
     - Over 7,000 hold buffers at the top's tree, most of them into scan
       inputs.
     - Chains stitched again after the tree in the order of its leaves;
       clock gates over 48 registers cloned per cluster.
     - 3,004 hold buffers at the tree against 7,273 (``tile-cts-11``,
       ``tile-groute-10``); 171 more at global route and 164 in the ECO's first round (620 in
       ``tile-eco-10b``). Hold before the ECO stage is -19.4 ps at FF
       (``tile-signoff-4``), at the south inputs. With those inputs
       repaired 35 ps beyond sign-off in the flow, ``make-signoff-3`` took
       3,352 at the tree and 111 at global route, and read -3.3 ps at FF
       before its ECO (``tile-eco-12``), with 28 hold buffers in the ECO's
       first round. In ``make-signoff-4``, with repeaters on long wires
       and the repairs' margins, 2,066 at the tree and 62 at global route
       (``tile-cts-13``, ``tile-groute-13``), 41,041 cells after global
       route; the detailed route took 2 h 00 min 28 s (1 h 15 min 18 s in
       ``make-signoff-3``); hold -3.0 ps at FF before the ECO
       (``tile-signoff-6``). The ECO stage now repairs hold by
       threshold-voltage swaps alone: 29 swaps on 19 cells, no hold buffer,
       hold +3.2 ps at FF (``tile-eco-14``, ``tile-signoff-7``).
       Read again on the final netlists: the RSZ-0032 line counts only the
       repair's last pass, so the counts above that come from it are not
       the buffers inserted. The top's final netlist holds 5,226 hold
       buffers in ``make-signoff-8`` (``tile-final-18``; 12 by RSZ-0032 at
       the tree) and 5,264 in ``make-signoff-7`` (721 by RSZ-0032), 12.8%
       of the top's placed cells; the lane's holds 3,406. Hold buffers
       remain a large share of the top (open in part).
   * - 3
     - Setup missed by 12.1 ps at requester 4's clock-gate enables.
     - Gates cloned per register cluster, so each sits with its registers
       and its enable's clock arrives with theirs.
     - Setup meets at every corner on the routed top before any ECO
       (``tile-signoff-4``); before, -12.1 ps (``tile-signoff-2``), met only
       on one database by the ECO's Vt swap. Not answered: the routed top of
       ``make-signoff-3`` misses by 43.9 ps at the spare gate's clones
       before its ECO (``tile-eco-12``), the gate clocked 176 ps before the
       enable's launching register and the enable path behind two BUFx2
       with over 20 loads each; the ECO's sizing repairs it in the flow's
       view (+11.7 ps). In ``make-signoff-4`` the repairs after the tree
       and at global route aim 50 ps inside setup: +50.8 ps at global route,
       +3.4 ps at SS on the routed top before its ECO (``tile-signoff-6``,
       setup met at every corner). Met by margin on this build, not by a
       change in the structure; the path still loses about 47 ps from the
       flow's estimate to extraction, because the platform's layer values
       give long nets less capacitance than extraction does. Open until
       the estimate is calibrated. In ``make-signoff-8`` the routed top
       misses by 18.0 ps there before its ECO (+50.9 ps at global route)
       and two swaps bring it to +7.1 ps (``tile-eco-18``,
       ``tile-signoff-11``); still open.
   * - 4
     - Detailed route of 3 h 02 min left two violations at the sweep's west
       edge.
     - Fewer hold buffers; the channel mouths' lowest 15 um take no logic;
       the router stops at its 20th iteration.
     - 0 violations after 7 iterations in 1 h 12 min 39 s on 7 threads
       (``make-signoff-2``), and 0 in 1 h 15 min 18 s (``tile-route-12``).
       Which of the two changes made the corner routable was not separated.
       The ECO stage's router is now the slow step: each pass walks the
       whole top (open). In ``make-signoff-4`` the route took 2 h 00 min
       28 s and left one M2 spacing to the sweep's east edge after its 20
       iterations (``tile-route-13``); the 1,109 repeaters on long wires
       and bank 2's return registers packed at the mouth of the channel
       beside lane 2 are the candidates, not separated (open). The ECO stage
       mends what the route leaves by explicit routes checked against the
       nets they replace (``flow/tile/route_fix.py``): two nets, 0
       violations (``tile-eco-14``, ``tile-signoff-7``); the router's own ECO
       is no longer used, since every try of it stopped on DRT-1231.
       In ``make-signoff-5`` the route took 1 h 36 min and left two
       spacings at the sweep's west edge (``tile-route-14``): vias on the
       last free M3 and M5 tracks beside the obstruction, with every
       neighbouring track taken, so no one-track move mends them and the
       stage stopped (``tile-eco-15``). Commit cca9ce4 keeps the last
       tracks of M3 and M5 beside each partition's west and east edges out
       of use (strips 0.075 um wide, before global route), where a wire
       fits but a via does not: in ``make-signoff-6`` the route ended with
       0 violations after 9 iterations in 1 h 30 min on 7 threads
       (``tile-route-15``), and the ECO stage had nothing to mend (pass on
       that build). In ``make-signoff-7`` the route ended with 0
       violations after 10 iterations in 2 h 15 min (``tile-route-16``);
       the last 16 stood for two iterations before the stubborn-tiles pass
       cleared them, so the route time still varies by build (open). In
       ``make-signoff-8``: 0 violations after 10 iterations in 1 h 31 min
       (``tile-route-17``), nothing for the ECO to mend.
   * - 5
     - Flat timing missed hold at SS and FF.
     - Hold uncertainty of 25 ps and an early derate of 0.92 on the partition
       instances in the top's flow; an ECO stage on extracted parasitics.
     - ``flat-timing-2``: setup +37.6 ps; hold -52.1 ps at SS and -36.1 ps
       at FF in func, -6.3 and -9.1 ps in shift (open). The flat run reads
       the south inputs against a 507.5 ps reference where the sign-off
       reads -3.0 ps on the same path; requester 4's arbitration station
       reads -16 ps at FF flat only. The flat run now takes the tile's port
       reference from the top's own registers, as the sign-off does
       (commit 2ecb59e), and the partitions' budgets follow the top's
       shares (``port-budgets-1``), with the sweep's request outputs held
       50 ps. On the top of ``make-signoff-3`` before its ECO
       (``flat-timing-3``) flat hold reads +6.6 ps at SS and -3.0 ps at FF,
       the sign-off's own worst paths, and requester 4's station -3 ps;
       setup misses at the clock-gate enables (finding 3). On the top of
       ``make-signoff-4`` before its ECO (``flat-timing-4``) setup meets
       (+3.4 ps) and hold reads +20.2 ps at SS and -3.7 ps at FF in func
       (6 endpoints) and -3.7 ps at FF in shift (1), worst at station 1 of
       the sweep's requester. On the final top (``flat-timing-5``): setup
       +3.4 ps, hold -3.7 ps at FF in both modes on one path,
       ``u_sweep/u_solve.rq_valid`` to ``u_crossbar/waiting[4]``, whose two
       top cells are RVT already; the sign-off passes it on the sweep's
       view. Commit 503087e holds the sweep's request outputs to -75 ps of
       hold (25 ps inside the top's share) and sets its other budgets from
       ``port-budgets-4``. On the top of ``make-signoff-5`` before its ECO
       (``flat-timing-6``): setup +6.2 ps; hold +7.2 ps at SS and -1.1 ps
       at FF in func (4 top-internal distributor endpoints, the same 4 that
       the sign-off reads, ``tile-signoff-8``), +3.6 ps at FF in shift; the
       sweep's requester stations +5 ps or more; port budgets pass
       (``port-budgets-5``). Flat timing and the sign-off agree; the final
       figure waits on the ECO stage of a build whose route it can finish.
       On the final top of ``make-signoff-7`` (``flat-timing-8``) flat
       timing passes in both modes at SS and FF with all 168 station rows:
       setup +16.4 ps, hold +4.9 ps at FF in func and +7.9 ps in shift
       (pass on that build). In ``make-signoff-8`` (``flat-timing-9``) it
       passes again: setup +7.1 ps, hold +2.4 ps at FF in func and +7.5 ps
       in shift, 168 station rows; the port budgets pass on all 25 groups
       (``port-budgets-8``).
   * - 6
     - Core reset synchronizer clocked 69.2 ps after the port registers'
       mean; one clock pin at 62.3 ps of slew.
     - Late port registers raised up to three levels of the tree after it
       is built; a slew limit of 320 ps on the whole design in both modes.
     - The clocks group passes (``tile-signoff-4``), so the two pending
       rows it settled are removed: port registers within 38.8 ps of their mean (limit 62.5) and clock slew at most 59.1 ps (limit 60).
       Not held on the next build: in ``tile-signoff-5`` five raised south
       port registers' clock pins reach 144.0 ps at TT. In
       ``make-signoff-4`` a register is raised only to a driver within
       40 um and while its clock-pin slew stays near its leaf's: clock-pin
       slew passes, and the one late register, ``u_south/taken_kind[1]``,
       was not raised (its driver one level up stood 151 um away) and is
       clocked 68.2 ps after the mean at SS against 62.5
       (``tile-signoff-6``; 45.9 ps on the tree's estimates). The ECO stage
       swaps the leaf buffer of such a register to SLVT: 56.5 ps
       (``tile-eco-14``, ``tile-signoff-7``); the register's leaf still
       hangs 142 um from its driver, which the tree builder leaves. In
       ``make-signoff-6`` the port registers pass (47.6 ps), and the tree
       fails elsewhere (``tile-signoff-9``): lanes 0 and 2's clock pins at
       399 and 393 ps of slew at SS (limit 320), on a net from a buffer
       96 and 126 um away that the global router took as a signal (a clock
       net reaching a partition's clock pin) and routed on M2 and M3; and a
       distributor register 100 um from the rest of its clock-gate clone's
       leaf net at 81.9 ps of clock-pin slew at TT. Commit b0cbd15 puts a
       buffer beside each far partition clock pin and splits clones to a
       40 um span; tried to global route only (``tile-groute-16t``: the
       net guided on M5 to M7, widest clone 37.4 um, hold buffers 926 to
       357). In ``make-signoff-7`` both hold: electrical and the clock-pin
       slews pass at the top (``tile-signoff-10``). Port-register skew
       misses there instead: five south port registers at 76.7 ps after
       the mean at SS, on a leaf that the tree hung 142 um from its
       parent in the crossbar band. Commit 8fc80b7 feeds such a leaf from
       a nearer net of the tree; tried to global route only
       (``tile-cts-17t``: -43.6 ps at the tree stage). In
       ``make-signoff-8`` the tree has no such far leaf (latest port
       registers +43.2 ps at the tree stage; the remedy moves four onto
       nearer leaf nets and finds no nearer net for leaf 72), and the
       sign-off passes: 41.4 ps at SS, 38.3 TT, 35.9 FF, clock-pin slew
       24.2 ps (``tile-signoff-11``; pass on that build). The far-leaf feed
       itself has not been routed.
   * - 7
     - The channel check read the plan's fences, not the placed lanes.
     - ``scripts/check_physical.py`` measures the placed partition
       instances of the final database.
     - 18 of 18 pass on the final lane, sweep and top (``tile-final-11``),
       the channels 11.69 to 11.84 um.
   * - 8
     - No test filled the sweep's record queue; three tile mutants survived.
     - ``tests/unit/sweep/run.sh fill``; ``tests/unit/tile/run_whole.sh``
       presses the lanes' request ports.
     - The queue fills to 32 of 32 and a record waits 257 cycles (pass, in
       CI). No legal stream refuses a lane's request at ``MULTS`` = 2; the
       survivors stay listed in the Lomami-SGS verification plan. At
       ``MULTS`` = 4 the whole-tile bench refuses none either and fills the
       record queue to 31 of 32 (``whole-tile-mults4-1``, in CI).
   * - 9
     - The planned size was 120,000 cells against about 164,000 built.
     - The specification gives the synthesized size per level and where the
       cells go.
     - Lomami-SGS specification, section Sizes and margins.
