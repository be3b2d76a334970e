Lomami-SGS specification
========================

Lomami-SGS runs one pass of a symmetric Gauss-Seidel smoother in FP32 over a
sparse matrix that streams in as dense 4x4 blocks in blocked CSR. The
format is the one described in the Alrescha slides, section Storage format,
with each diagonal block carrying its reciprocal diagonal and arriving
reversed for the backward sweep. A beat of the matrix stream is one 512-bit
block with its 64-bit descriptor. The port can take a beat in every cycle at
800 MHz, and in the off-diagonal phase the four lanes together take one block
every two cycles (see Throughput below). Everything seen at the ports and
registers is given in the Lomami-SGS interface.

What the tile does
------------------

A pass is a sequence of segments of at most 256 block rows each. A segment
first sends the off-diagonal blocks of its rows, row after row, and then the
diagonal blocks of the same rows in reverse order. The products of a row's
off-diagonal blocks are summed across the four lanes, and the row's partial
sum is pushed onto the stack. Each diagonal block then pops its row's sum and
solves its four rows in order. A row with no off-diagonal block pushes
nothing, and its diagonal block carries the no_sum flag, which makes the
sweep take a zero sum without popping.

As an example, take a segment of rows 3, 5 and 7 in which row 5 has only its
diagonal block. The stream carries the off-diagonal blocks of row 3, those of
row 7, and then D7, D5 (with no_sum) and D3. After the first phase the stack
holds s3 and s7. D7 pops s7, D5 takes zero, and D3 pops s3.

The producer chooses the segments. A plain sweep sends every row as its own
segment, and a multicolour ordering sends each colour class in pieces of up to
256 rows, which is exact because rows of one colour do not depend on each
other. The tile never reorders work. The result of a pass must equal
executing the stream one beat at a time, in stream order (the Lomami-SGS
interface, section Passes and segments), and the reference model is written
to that rule.

Levels and units
----------------

The tile has two hardened partitions and a top. The lane is placed four
times.

.. list-table::
   :header-rows: 1
   :widths: 8 13 13 34 6 9 9 8

   * - level
     - module
     - instances
     - contents
     - SRAMs
     - first estimate
     - cell limit
     - planned (synthesized)
   * - lane
     - ``lomami_lane``
     - ``u_lane0`` to ``u_lane3``
     - row queue, x request port, ``MULTS`` multipliers, reduce tree, row
       accumulators, bank x and bank b
     - 2
     - 22,000
     - 44,000
     - 25,111
   * - sweep
     - ``lomami_sweep``
     - ``u_sweep``
     - cross-lane reduction, partial-sum stack, block-index walker,
       triangular update
     - 1
     - 21,000
     - 42,000
     - 37,230
   * - tile
     - ``lomami_tile``
     - top
     - south port registers, stream distribution with staging for each
       lane, crossbar, vector port, register port and its clock crossing,
       register file, reset synchronizers
     - 0
     - 11,000
     - 22,000
     - 26,140

The cell limits are the specification's and are twice the first estimates.
The planned size of each level is its synthesized count, from the flow's
synthesis of the frozen RTL as the sign-off runs ``lane-signoff-8``,
``sweep-signoff-7`` and ``tile-signoff-2`` report it. The top's count is its
own cells, with the partitions as black boxes. With four lanes the tile comes
to 163,814 cells before the clock tree and hold buffers, against the 120,000 of
the first estimates. No logic was added to reach a size and no function was
cut to meet one. The size check of sign-off counts the synthesized cells less
buffers and ties (23,662 in the lane, 34,993 in the sweep and 24,578 at the
top) against 1.5 times the cell limit. Cells, under Sizes and margins, shows
where the cells go.

All nine SRAMs are the ASAP7 platform's
``fakeram_256x128`` (16.72 x 84 um, one read/write port, one-cycle read, pins
on its left edge on M4), each behind the wrapper ``sram_256x128``. Its
Liberty has a typical view only, so it is derated by 10% at every corner, and
every figure below that rests on it is an estimate.

The sizing parameter is ``MULTS``, the multipliers per lane. It could be 4 or
2. A block row holds four products, so three multipliers would still need two
cycles per row and would buy nothing over two. The rule was to fix it after
the first synthesis, at the value whose lane comes nearest 22,000 cells. The
flow's synthesis gave the lane 33,359 cells at ``MULTS`` = 4 and 25,111 at
``MULTS`` = 2, so ``MULTS`` is 2.

The sweep came out of its first synthesis at 48,951 cells, over its limit.
Two changes brought it to 35,559. An absent lane now enters the reduction
adders as -0, in place of pass-through registers of equal latency. Adding -0
returns the other operand bit for bit for every value a lane can send (a
lane never sends a subnormal, and its only NaN is the quiet NaN), so the
result is the one the interface defines. The FP32 adder was also cut from
2,141 to 1,539 cells. The 32 row records that the sweep now holds (see
Sweep) then took it to 37,230.

Throughput
~~~~~~~~~~

Off-diagonal throughput is 4 x ``MULTS`` multiply-adds per cycle, so at
``MULTS`` = 2 it is 8. A lane takes one block every 8 cycles, and the four
lanes take one block every 2 cycles. This is the requirement at the chosen
value. The specification's bound on ``offdiag_macs_per_cycle`` is at least
0.97 x 4 x ``MULTS``: 7.75 at ``MULTS`` = 2 and 15.5 at ``MULTS`` = 4, which
leaves about 3% of the lanes' ceiling for the ends of each phase.

The figure is taken over the cycles in which a lane holds work (register
PERF_BUSY, Lomami-SGS interface, section Monitors and figures), so it cannot
exceed 4 x ``MULTS``, and the testbench fails if it does. On the sustained
workload it reads 7.838 (commit 862aee0, the tile's bench through
``signoff``). An earlier figure, 8.15, counted blocks from the first to the
last one taken at the south port. That window closes while blocks still wait
in the lanes' row queues, so it read above the ceiling and is no longer used.

Lane
----

A lane takes every fourth off-diagonal block. The distributor hands block n of
a pass to lane (n mod 4) with a pointer that is not reset at row ends, so the
lanes stay busy whatever the row lengths are. It sends each lane only its own
blocks, one 128-bit block row per beat together with the few descriptor
fields the lane uses. A lane's stream port is therefore about 150 pins and
not the 578 of a broadcast beat, which is what makes the lane corners
routable (see Pin tracks below).

The lane issues one read of x for block column J (bank J mod 4, address J
div 4) as soon as the first row beat tells it J. The read takes 7 cycles, and
the row queue holds at least 16 row beats to cover it, so the lane takes a
new block every 16 / ``MULTS`` cycles (every 8 cycles at ``MULTS`` = 2) without
a gap. With two multipliers the lane works on rows 0, 1, 2 and 3 in turn,
half a row at a time, and then again for the second half. The tree holds the
first pair (p0 + p1) until the second pair arrives, so a row's products are
still summed as ((p0 + p1) + (p2 + p3)), and the accumulator adds that sum
into the running value of its row.

The accumulator is the lane's fixed loop. An FP32 add has a latency of 4
cycles, and the four rows of a block row are interleaved, so each of the
four running values sees at most one add every four cycles and the loop
never stalls. At ``MULTS`` = 2 each sees one add every eight cycles. At the
end of each block row in which it received a block, the lane sends that row's four running values to the sweep, tagged with the block
row. A lane that received no block of a row sends nothing for it. The
accumulators are double-buffered so that draining one row does not hold up
the next.

Sweep
-----

For every row end the distributor sends the sweep a row record with the
block row and a mask of the lanes that received its blocks. A record fires
when every lane in its mask shows a sum at the head of its queue that is
tagged with the record's row. The sums are then added as ((l0 + l1) + (l2 +
l3)), where an absent lane enters as -0. That equals passing the operand
through, as the interface defines it. Adding +0 instead would differ in the
sign of a zero sum. The result is pushed onto the stack, one 256x128 SRAM
that holds the 256 sums of a full segment. The reduction is pipelined to
close one block row per cycle, because a segment of one-block rows ends a row
on every beat and the throughput target sets no row length.

The row tags (``rr_row`` and ``psK_row``) are compared in the logic. In a
correct stream the sums pair by order, so a mismatch can only stall the
reduction and never pairs the wrong sums. Two assertions used to check the
tags instead, but an assertion fires from the random power-up state of a
gate-level run, so we replaced them with this compare.

A record reaches the sweep when its row ends in the distributor, but the
lanes' sums follow 30 to 35 cycles later. One-block rows end a row on every
block, so the sweep holds 32 records. A queue of 4 stopped the distributor
after five one-block rows. Measured at the port, the 32 records took the
``short_rows`` case from 3.46 to 8.90 multiply-adds per cycle and the
sustained workload from 7.79 to 8.15. Those figures were counted at the
port, which reads above the lanes' ceiling (see Throughput); over the lanes'
busy cycles the workload reads 7.838. At the lanes' rate of one block every
two cycles, 32 records cover the wait with room to spare.

A diagonal block waits until every row end of its segment has been pushed. It
then pops the top of the stack (or takes zero for no_sum), reads b and the old
x of its row through the crossbar, and solves the four rows in order. Row r
forms t = b_r - s_r - sum of D_rc x_c and then x_r = t times the reciprocal
that the stream carries at (r, r). Only the term of the previous row is on the
loop, so the rest of the sum is formed while the previous row is solved. The
loop is a multiply (3 cycles), a subtract (4 cycles) and the multiply by the
reciprocal (3 cycles), 10 cycles from the registered x of row r-1 to the
registered product, and the new x of row r must be registered no more than 11
cycles after that of row r-1. The spare cycle forwards the result to the next
row's multiplier.

A backward diagonal block arrives with rows and columns both reversed, so the
datapath always solves position 0 first and reverses the b, s and x words at
its edges. The walker decodes descriptors, counts the row ends of the segment,
pushes and pops, keeps the stack pointer, forms the bank (I mod 4) and
address (I div 4) of b and x for block row I, and raises the protocol errors
(the Lomami-SGS interface, section Errors). A diagonal block that arrives
before its sums have been pushed is normal and only waits. In a plain sweep it
arrives about 27 cycles early, which is the read, the tree, the accumulator
and the reduction.

Top
---

The crossbar joins five requesters to four banks. Requesters 0 to 3 are the
lanes, and requester 4 is the sweep while the solver runs and the vector port
during a vector transfer. Bank k is the x and b SRAMs of lane k, with one
access per cycle and a round-robin arbiter. Only the sweep and the vector port
write. A read is timed in seven stations, each one flop to one flop, and a
read issued at edge 0 is registered at edge 7 when no other request meets it.

=======  ====================================================  ==============  ========================================
station  path                                                  place           what takes the time
=======  ====================================================  ==============  ========================================
1        requester's request register to crossbar request      requester to    top wire, under 72 um
         register                                              centre
2        crossbar request register to bank grant register      centre          round-robin arbitration over five
3        bank grant register to bank input register            centre to lane  top wire and the lane's port
4        bank input register to the SRAM pins                  lane            SRAM setup (55 ps derated)
5        SRAM output to bank output register                   lane            SRAM clock-to-output (240 ps derated)
6        bank output register to crossbar return register      lane to centre  lane's port, top wire, bank select
7        crossbar return register to requester's data          centre to       top wire, under 72 um
         register                                              requester
=======  ====================================================  ==============  ========================================

A write takes stations 1 to 4 and returns its acknowledge over stations 5 to
7. Every partition port is registered on both sides, and every valid/ready
pair between levels has a registered ready and a two-entry skid buffer at the
receiver, so no ready signal crosses more than one station.

Three ordering rules keep the result equal to stream order:

* The off-diagonal blocks of a segment that follows diagonal blocks are not
  dispatched until the sweep has received the write acknowledge of every x
  update before them.
* All reads of the current segment complete before its first diagonal block
  pops, because that pop needs every one of the segment's sums.
* b is written only by the vector port, and the vector port runs only while
  the solver is idle at a pass boundary.

The solver is idle once a pass-end beat has been consumed, the lanes' queues
and accumulators are empty, and every x write is acknowledged.
The distributor decides once at each pass boundary. If a vector command is
pending, it holds every later beat, including those already in its buffers,
until the transfer is complete. Otherwise the next pass goes ahead and the
command waits for that pass's end. ``mtx_ready`` is low from the decision for a
command until its last write is acknowledged or its last word is delivered.
The rule matters when the producer sends pass P+1 right behind the pass-end
beat of P. The first off-diagonal blocks of P+1 are then already buffered,
and if they were let through they would read x while a load writes it.

The register port is a four-phase handshake on ``mgmt_clk``. Its mgmt-domain
half registers the port, holds address and write data from request to
acknowledge, and passes one request level and one acknowledge level across
through two-flop synchronizers. The register file, with the control, status,
error, vector-port and performance registers, is in the core domain. The core
registers the read data in the cycle it raises its acknowledge and holds it
until the request falls, so a counter read during streaming never tears. The
hold registers on both sides have no reset and load only when a request is
taken, so a reset of one side never changes what the other side samples.
After either reset each side waits for the other's level to be low before it
starts a new handshake. While the core is in reset the mgmt half answers the
host itself (writes dropped, reads zero), so a request that the core has
already taken completes once and none is replayed. After the mgmt reset is
released, the mgmt half takes a request once it has seen ``reg_req`` low at
or after the releasing edge, so a request raised in the first cycle after the
release is taken. The outcomes are listed in the Lomami-SGS interface,
section Resets.

The read latency and row interval cannot be seen from outside, so the tile
keeps monitor registers for them (the latency and bank of the last read of
each requester, and the longest row interval). They double as performance
counters and are read over the register port.

Arithmetic
----------

All arithmetic is FP32 with round to nearest even, subnormal inputs and
results flushed to zero with their sign, and one quiet NaN, as the Lomami-SGS
interface gives in section Arithmetic. Every addition order is fixed (the
tree, the accumulator, the reduction with its absent operands, and the order
of the terms within a row of the sweep), so the model is bit-exact with the RTL
and ``MULTS`` changes timing only, never a result.

Clocks, resets and modes
------------------------

==============  ======================  =======  =================================================
clock           func                    shift    domain
==============  ======================  =======  =================================================
``core_clk``    1.25 ns                 10 ns    everything but the register port's mgmt half
``mgmt_clk``    4.0 ns, asynchronous    10 ns    the register port's mgmt half
==============  ======================  =======  =================================================

Setup and hold are signed off at SS (0.63 V, 100 C) and at FF, with 5% OCV,
35 ps setup uncertainty and 8 ps hold uncertainty.

``core_rst_n`` and ``mgmt_rst_n`` are asynchronous inputs. Each has its own
reset synchronizer that asserts at once and releases after two edges of its
clock. All other flops have synchronous resets, because no ASAP7 scan flop has
an asynchronous one. The synchronized core reset reaches each partition
through a flop at its boundary, and the partitions see it as a synchronous
input ``core_rst_n``.

The internal core reset is stretched by 16 core cycles after the synchronizer
releases, so it lasts at least 20 ns however short the pulse. We need this
because the synchronized reset of a 1 ns pulse lasts at most 3.5 ns (the
pulse plus two core edges) and can fall entirely between two 4 ns
``mgmt_clk`` edges. The mgmt half would then never learn of the reset, and the
two halves of the register port would each wait for the other forever. The
stretched reset is registered and passed to the mgmt half through a
synchronizer.

``mtx_ready``, ``vld_ready`` and ``vst_valid`` are gated at the pins by the
internal core reset, which asserts with ``core_rst_n`` and without a clock
edge. A flop with a synchronous reset would still offer a transfer at the
first edge after the reset asserts, and the router would hand over a beat
that the tile then drops.

Scan is full scan, shifted with ``scan_en`` at 100 MHz. Chains stay within one
clock domain and one level, hold about 1,000 flops each, and never end on the
first stage of a synchronizer. Each lane has 5 chains of about 1,030 flops
and the sweep has 6 of about 983. The top has 8 core chains and 1 short mgmt
chain, for 35 at the tile, numbered as the Lomami-SGS interface gives in
section Tile ports. The scan flop ``SDFHx1`` has only a QN output, so every
stage inverts, and a bit comes out of a chain with an odd number of flops
inverted. Clock gates are ``ICGx1_ASAP7_75t_R`` behind the wrapper ``clock_gate``, with their test enable
on ``scan_en`` so that they are open during shift, and they gate only wide
register banks loaded under an enable. The two reset synchronizers keep their
asynchronous clear and are the only flops off the chains.

Floorplan
---------

::

                                  north
       +-------------+----+-----------+----+-------------+
       |   u_lane2   |    |  u_sweep  |    |   u_lane3   |  135.0
       |    (MX)     |    |           |    |   (R180)    |
       +-------------+----+---xbar----+----+-------------+
    W  | reg port          central band                  |   30.0
       +-------------+----+-----------+----+-------------+
       |   u_lane0   |    |  stream   |    |   u_lane1   |  135.0
       |    (R0)     |    |  distrib. |    |    (MY)     |
       +-------------+----+-----------+----+-------------+
       |            south port register strip            |   20.0
       +-------------------------------------------------+
            99.5       12      97.0       12       99.5
                     south: mtx_*, vld_*, vst_*

=============  ==============  ===========  ===================
instance       size (um)       orientation  lower left (um)
=============  ==============  ===========  ===================
``u_lane0``    99.52 x 135.00  R0           (1.30, 21.12)
``u_lane1``    99.52 x 135.00  MY           (221.86, 21.12)
``u_lane2``    99.52 x 135.00  MX           (1.30, 186.06)
``u_lane3``    99.52 x 135.00  R180         (221.86, 186.06)
``u_sweep``    97.04 x 135.00  R0           (112.85, 186.05)
=============  ==============  ===========  ===================

The sizes are those of the routed partitions, and the positions are where
the tile floorplan script (``flow/tile/floorplan.py``) and ``place_macro`` put
them in the run ``tile-place-6``. The script reads the partitions' abstracts,
so the tile follows whenever a partition changes. ``place_macro`` moves each
copy by up to a track pitch so that its pins land on the top's tracks, and
the core keeps two rows above the upper row and four sites beside the outer
lanes for that. The sweep is no taller than a lane, so the central band runs
straight across the die between the two rows of partitions. The band is a
placement region of the top, 29.97 um tall (111 rows), with the crossbar in
its middle and the register port at its west end. At 25 um the lanes' bank
data overflowed global routing west of the crossbar. The south strip is 19.98
um tall and holds the port registers. The stream distribution fills the
middle column below the band. The gaps between the lanes and the middle
column are plain channels, planned at 11.77 um so that place_macro's move onto
the tracks (up to 0.14 um for the sweep) cannot take one past 12 um. The outer
lanes sit 0.22 um further in to keep the die at its width, and the floorplan
step stops if a placed channel is wider than 12 um.

All four lanes share one abstract. The mirrored copies keep every lane's
crossbar pins at the corner nearest the die centre and its stream and
partial-sum pins on its two inner edges. The crossbar sits at the centre of
the band, where the four inner corners, the sweep's south edge and the
distributor's north end meet. Each lane's x SRAM sits in that corner against
the lane's edge, pins facing the logic, with a pin channel of 12 um to the b
SRAM beside it. The channel holds the bank port's registers and the hold
buffers in front of the x SRAM's inputs.

The lane's pins are drawn for lane 0 (R0), whose inner corner is north-east:

=====  =====  ========================================================
edge   layer  pins, from the inner corner outward
=====  =====  ========================================================
east   M6     ``bk_`` over the upper part of the x SRAM, ``ps_`` over its
              lower part, then ``blk_`` below the SRAMs
north  M5     ``rq_`` and ``rs_`` from over the b SRAM's west end, then
              status, clock, reset and scan
=====  =====  ========================================================

M4 is blocked over the SRAMs, so the wires of pins over the x SRAM cross it
on M6. The bank port's wires end in the pin channel, where its registers
sit. Pins on the north edge over either SRAM left only M6 for all of their
wires and overflowed the lane's global route. In the upper lanes the east
edge faces the sweep, whose ``ps2_`` and ``ps3_`` pins stand at the same
height, in the same order, so those partial sums cross the channel
straight. The lower lanes' sums rise through the middle column to the
sweep's ``ps0_`` and ``ps1_`` pins on its south edge, west and east of the
requester group, so that they stay out of the channels beside the sweep,
whose mouths carry the upper lanes' bank ports and streams. The east
edge carries M6 alone, because a mirrored copy must land on the top's
tracks, and pins on two layers of different pitch cannot all do so.

The south strip holds the port registers in the router's pin order, which
interleaves the four block-row words of ``mtx_data`` bit by bit along the
whole edge. No lane's slice is local, so about 310 bits move sideways in the
strip from under each lower lane to the middle column. There the stream is
registered again in the distributor, with a skid buffer at each stage.

Partitions use M1 to M6 and the top M1 to M7. M8 and M9 carry only power. The
top has no horizontal signal layer over a partition, because M7 is vertical,
so every wire to a partition pin arrives through a channel, the band or the
middle column. Each partition edge has a pin table, and its pins use at most
half of the tracks that reach that edge.

=====  ==========================================================  ================
level  pins                                                        edge and layers
=====  ==========================================================  ================
tile   ``mtx_*``, ``vld_*``, ``vst_*``                             south, M5 and M7
tile   ``reg_*``, clocks, resets, ``scan_*``                       west, M4 and M6
lane   ``rq_``, ``rs_``                                            north, M5
lane   ``bk_``, ``ps_``, ``blk_``                                  east, M6
sweep  ``blk_``, ``rr_``, ``rq_``, ``rs_``                         south, M5
sweep  ``ps0_``, ``ps1_``                                          south, M3 and M5
sweep  ``ps2_`` and ``ps3_``                                       west and east, M6
=====  ==========================================================  ================

``core_clk`` enters at the middle of the west edge. The top's tree drives the
partitions' clock pins and its own flops so that the partitions' registers,
the SRAMs and the top's flops see the same mean arrival. Each partition's own
insertion delay is a number in its budget. The partitions' grids end in M6
straps, which are their supply pins, and the top's M8 and M9 mesh is fed from
bump positions declared as power sources. Over the partitions, M7 straps join
their M6 straps to M8. Over the top's own cells the followpin rails on M1 and
M2 reach M5 straps (5.4 um pitch), then M6 (0.288 um) and M7 (0.544 um) straps
at the M8 pitch of 10.8 um. The M6 and M7 straps are there because M6 may be
at most 0.64 um tall, so a via stack from M5 straight to a 1.6 um M8 strap is
not legal.

Sizes and margins
-----------------

Cells
~~~~~

The counts below are from the flow's synthesis of the frozen RTL and from
each level's final database, without fill and taps, as the sign-off run in the
last column reports them. SRAMs are left out of every count.

=====  ===========  ======  =====  =======  =======  =====  =======  ===================
level  synthesized  flops   clock  logic    placed   clock  repair   run
                            gates                    tree   buffers
=====  ===========  ======  =====  =======  =======  =====  =======  ===================
lane   25,111       5,154   38     19,919   29,474   1,158  4,644    ``lane-signoff-8``
sweep  37,230       6,298   53     30,879   42,092   1,107  5,980    ``sweep-signoff-7``
top    26,140       8,336   31     17,773   39,685   1,335  13,790   ``tile-signoff-2``
tile   163,814      35,250  236    128,328  199,673  7,074  38,346
=====  ===========  ======  =====  =======  =======  =====  =======  ===================

The tile row counts the lane four times. Logic is every other cell of the
netlist, buffers and inverters included. Placement removes most synthesis
buffers before it adds the clock tree and the buffers of hold, slew and setup
repair, so the placed count is less than the synthesized count plus the last
two columns. Most of the top's repair buffers are hold buffers on the paths
between partition ports (7,273 of them at the tree in ``tile-groute-10``). The
database of the top's ECO (``tile-final-10b``) has 40,306 placed cells. With
the scan chains stitched again in tree order (run ``make-signoff-2``), the
tree took 3,004 hold buffers and global route 171, and the routed top before
its ECO stage (``tile-final-11``) has 37,266 placed cells
(``tile-signoff-4``).

The top's flow keeps its units as modules, so their counts add up to the
top's. The partitions are synthesized flat. For them we ran the same
synthesis with every module kept (``SYNTH_HIERARCHICAL`` = 1 and
``SYNTH_MINIMUM_KEEP_SIZE`` = 0), which gives 25,084 cells for the lane and
39,119 for the sweep. Nothing is optimized across a module boundary there, so
these counts give the shares and not the totals.

=====  =====================  ==============================================  ======  =====
level  unit                   contents                                        cells   flops
=====  =====================  ==============================================  ======  =====
lane   ``u_reduce``           two ``fp32_mul`` (7,186), two ``fp32_add``      11,434  1,071
                              (3,132), operand and pair registers
lane   ``u_queue``            row queue, 16 x 128                             5,943   2,062
lane   ``u_accumulate``       ``fp32_add`` (1,595), running values, output    4,687   1,114
                              queue
lane   ``u_read``             x requests and the answer buffer, 4 x 128       1,867   582
lane   ``u_bank``             bank input and output registers                 833     271
lane   ``u_blocks``           block row and close flag, 4 x 11                271     53
lane   ``lomami_lane``        issue step                                      49      5
sweep  ``u_reduce``           twelve ``fp32_add`` (19,596), pairing           20,516  2,201
sweep  ``u_solve``            ``fp32_mul`` and two ``fp32_add`` (6,814),      11,980  1,819
                              step table, b, s and x
sweep  ``g_lane[k].u_sums``   four sum queues, 2 x 138 each                   3,024   1,116
sweep  ``u_records``          row records, 32 x 14                            1,755   455
sweep  ``u_block``            next diagonal block, 4 x 128                    1,108   528
sweep  ``u_stack_control``    stack pointer and SRAM registers                584     153
sweep  ``u_walker``           segment counts and block release                131     23
sweep  ``lomami_sweep``       record and status registers                     21      3
top    ``u_distributor``      stream staging and dealing (see below)          11,782  4,544
top    ``u_crossbar``         request buffers, arbiters, return registers     7,273   1,590
top    ``u_south``            port registers, load buffer, store queue        5,132   1,865
top    ``u_registers``        register file and monitors                      987     183
top    ``u_vector``           vector port engine                              655     51
top    ``u_mgmt``             register port, mgmt half                        264     95
top    ``u_reset``            reset synchronizer and stretch                  36      8
top    ``lomami_tile``        nine buffers, a gate and a tie                  11      0
=====  =====================  ==============================================  ======  =====

The FP32 units make up most of each partition. A multiplier is about 3,600
cells and an adder 1,540 to 1,670. The lane's two multipliers and three adders
are 11,913 cells (47%), and the sweep's multiplier and fourteen adders are
26,410 (68%). Twelve of those adders form the reduction, which closes a block
row in every cycle, and at 19,596 cells they alone come near the sweep's first
estimate of 21,000. At the top the distributor is the largest unit.

Stream staging
~~~~~~~~~~~~~~

Nearly all of the distributor is staging for the 537-bit stream. Its flops
are the stream register (``u_stream_skid``), one feed for each lane
(``gen_lane_feed[k].u_feed``), the sweep's feed (``u_sweep_feed``) and the row
record, and only 24 of them are dealing, barrier and idle logic. A block arrives
whole and leaves a feed as four row beats, rows 0 to 3. To pass one beat per
cycle, a buffer needs as many entries as the round trip of its ready, in
cycles. The cells below are per module, from the distributor synthesized on
its own with every module kept (11,785 cells against 11,782 in the top). The
row record's are those of the whole dealer around it.

=====================  ==============  =====  ==========  ========  ==============
buffer                 entries x bits  cells  round trip  need      depth
=====================  ==============  =====  ==========  ========  ==============
``u_stream_skid``      2 x 537         2,817  2 cycles    2 x 537   equal
lane feed, block       1 x 532         1,751  1 cycle     1 x 532   equal
                                       each
lane feed, row         1 x 151                1 cycle     1 x 151   equal
sweep feed, block      1 x 525         1,723  1 cycle     none      one block over
sweep feed, row        1 x 144                1 cycle     1 x 144   equal
row record (``rr_``)   1 x 14          241    1 cycle     1 x 14    equal
=====================  ==============  =====  ==========  ========  ==============

The stream register's ready is its own spare entry, registered, so a beat
can still arrive in the cycle after the head stops, and it needs two entries.
The lane's row queue, the sweep's next-block register and its record queue
each register a ready that already counts the beat taken in that cycle, so
the feeds' row registers and the row record need one entry and no spare. A
lane feed loads its next block in the edge that its row 3 leaves, so it sends
four row beats in four cycles. Its one block lets the head move on to the
next lane's block in the next cycle, which is how the dealer keeps up with a
beat per cycle. At ``MULTS`` = 2 a lane takes a row beat every two cycles, so
the lane feeds run at half their rate once the row queues are full.

The sweep feed's block is the one buffer above its need. The sweep solves a
diagonal block in more than 60 cycles (the 57 steps of the solve, after the
reads of b and x), and its next-block register is full again five cycles
after the solver takes a block (one cycle for its registered ready, then four
row beats). Nothing can pass a diagonal block at the head, because every beat
behind it either goes to the sweep too or waits at the barrier of the first
ordering rule (see Top). The head could therefore send the four row beats
itself, at the same rate. The feed's block only holds one more diagonal block,
which the sweep cannot take before the block ahead of it is solved. It costs
525 flops (512 bits of block and 13 of descriptor) and a clock gate, about 526
cells, since the row multiplexer would move to the head and stay. No buffer
is below its need. The RTL is frozen, so the block stays, and taking it out
would change the dispatch and the barrier count and need a rebuild of the top.

Partitions
~~~~~~~~~~

Each partition's core is sized by the partition floorplan script from its
synthesized area. The core holds the standard cells after scan replacement,
the well taps and the SRAMs at the starting utilization of 52% in a lane and
54% in the sweep. The die adds a margin of 1.08 um (four rows) on every
side. The placer first removes the synthesis buffers and then adds its own,
so the placed utilization lands a little below the start. The placement runs
(``make lane-place`` and ``make sweep-place``) give:

==========================  ===============  ===============
figure                      lane             sweep
==========================  ===============  ===============
core (um)                   97.36 x 132.84   94.88 x 132.84
die (um)                    99.52 x 135.00   97.04 x 135.00
utilization as placed       51.9%            53.7%
cell area (um²)             3,907.7          5,357.6
SRAM area (um²)             2,809.0          1,404.5
cells, without taps         25,066           36,933
SLVT share of cells         6.9%             10.3%
setup slack at SS           +208 ps          +57 ps
==========================  ===============  ===============

Utilization counts cells, taps and SRAMs over the core. The setup slack is
from placement, with ideal clocks, 5% OCV, scan and the clock gates in
place, so it will shrink at clock tree and routing.

Outline
~~~~~~~

The width of the tile is two lanes, two channels and the middle column, and
its height is the strip, two lanes and the band, with 1.08 um margins for the
tile and for each partition. The lanes and the sweep share one core height
h, so with core areas of about 12,930 um² for a lane and 12,600 um² for the sweep:

* width: 2 (12,930 / h + 2.16) + (12,600 / h + 2.16) + 2 x 12 + 2.16 = 38,460 / h + 32.6 um
* height: 20 + 2 (h + 2.16) + 30 + 2.16 = 2h + 56.5 um

The two are equal at h = 133 um. We therefore give the lane's core an
aspect of 1.36 (height over width), which on the row grid makes it 492 rows,
132.84 um tall and 97.36 um wide, and the sweep takes the same height.
Square partitions would have given about 372 x 284 um, an aspect ratio of
0.76.

With the routed partitions' abstracts the floorplan script makes a die of
322.65 x 322.65 um, an aspect ratio of 1.00 (``tile-place-6``). That is the
outline to fix at RTL freeze, with the partitions' die and core as follows:

=====  ====================  ====================  ===========
level  die (um)              core (um)             utilization
=====  ====================  ====================  ===========
lane   99.52 x 135.00        97.36 x 132.84        52% at the start
sweep  97.04 x 135.00        94.88 x 132.84        54% at the start
tile   322.65 x 322.65       320.49 x 320.49
=====  ====================  ====================  ===========

Station budget
~~~~~~~~~~~~~~

Every station starts at a flop and ends at a flop (or the SRAM), so its budget
is the period less clock-to-output, setup and uncertainty, with 5% OCV taken on
the launch side. For the flops we use the RVT scan flop at SS with a light load,
about 90 ps clock-to-output and 35 ps setup, read from the library and so
estimates until timing:

::

    (1250 - 35 setup - 35 uncertainty) / 1.05 - 90 clock-to-output = 1034 ps

About 1,030 ps are left for logic and wire, which at SS is the 10 to 14 gate
levels a stage is designed for. Station 4 ends at the SRAM, whose setup is 50
ps typical and 55 ps derated, which leaves about 1,010 ps. Station 5 starts at
the SRAM. Its clock-to-output is 218 ps typical and 240 ps with the 10%
derate, so

::

    (1250 - 240 - 35 - 35) / 1.05 = 895 ps

are left for the short path to the bank output register. Both are estimates
because the SRAM model is typical only.

A partition's port budget is its station's time less the top's wire, measured
on the top floorplan. For example, if the top's wire and buffers in station 3
measure 200 ps, the lane's budget from its ``bk_`` pins to the bank input
register is about 830 ps.

Port budgets
~~~~~~~~~~~~

The router takes 500 ps of the period on the south edge in each direction,
which leaves 750 ps inside the tile. Port budgets count from the mean clock
arrival at the port registers, so the tree's insertion delay does not enter
as long as those registers sit near the mean, which sign-off checks.
On the way in, (750 - 35 - 35) / 1.05 = 648 ps are left for the wire from the
pin to its register in the strip. On the way out, (750 - 35) / 1.05 - 90 = 591
ps are left for the path from the register through the reset gate to the pin.

The register port gets 2.0 ns of its 4 ns period, which leaves 2.0 ns inside.
The mgmt half registers the port at the west end of the band, a few microns
from the pins, and the path in has (2000 - 35 - 35) / 1.05 = 1,838 ps. The
crossing itself is synchronized, and its paths and the asynchronous reset
inputs are bounded at one core period.

Pin tracks
~~~~~~~~~~

With a 578-bit broadcast beat a lane needed about 1,120 pins, and its corner
could not be reached. With its own 128-bit rows it has about 710: 153 for the
stream (``blk_``), 409 for the crossbar (12 ``rq_``, 129 ``rs_`` and 268 ``bk_``),
140 for the partial sums and a few for status, clock, reset and scan.

Lanes 2 and 3 are the hard case, because the sweep beside them is a partition
and nothing horizontal crosses it at the top. Everything that reaches their
corners comes along the band or down the channel. Their partial sums cross the
channel straight into the sweep's side, and the crossbar and stream pins must
use these tracks:

=============================  ========================  ======
route                          layers                    tracks
=============================  ========================  ======
half of the 30 um band         M4 (48 nm), M6 (64 nm)       546
the 12 um channel              M3, M5, M7                   770
total                                                     1,316
=============================  ========================  ======

The other lane on the same side of the band takes the other half of its
tracks, and M2 in the band is left to the band's own cells. The 562 crossbar
and stream pins are 43% of the total, under the half that the pin tables
allow. The channel alone is the tighter measure. At its mouth the upper
lane's bank port and stream meet the lower lane's partial sums, about 560
wires on the 770 tracks, and the top's global route overflows there
(``tile-groute-6``). The lower lanes have it easier, since their stream
crosses the channel straight from the distributor. The sweep's south edge carries about
710 pins on 95 um, against about 4,600 vertical tracks of M3 and M5 rising
from the band, or 15%.

The south strip is 20 um tall, which gives 416 tracks on M4 and 312 on M6.
About 310 bits move sideways under each lower lane, 43% of those 728 tracks,
with M2 left to the strip's 1,400 or so port and skid flops. The 838 south pins
use 7% of the M5 and M7 tracks along the 320 um edge.

Power and Vt
~~~~~~~~~~~~

The static IR drop limit is 2% per rail. A partition's drop is measured from
its own M6 straps, which sit at whatever the top delivers, so the drops of the
two levels add. We share the limit out as 1.5% at the top and 0.5% inside each
partition, and every SRAM is counted at 4 mW. A lane therefore carries 8 mW of
SRAM power in its centre corner, and the sweep 4 mW.

As built, the drop is 0.21% in the lane and 0.17% in the sweep
(``lane-signoff-10``, ``sweep-signoff-9``), and at the top 1.14% on VSS and
1.04% on VDD (``tile-signoff-4``), from the bump points that the sign-off
takes as sources. On the sustained workload at TT the lane draws 16.36 mW,
the sweep 13.94 mW and the whole tile 85.47 mW (``tile-signoff-4``).

SLVT cells are held to at most 35% of cells in each partition and over the
tile. As placed, the lane uses 6.9% and the sweep 10.3%.
