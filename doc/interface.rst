Lomami-SGS interface
====================

Lomami-SGS runs one symmetric Gauss-Seidel smoother pass in FP32 over a matrix
that arrives as dense 4x4 blocks on the matrix stream. The unknowns x and the
right-hand side b live in the tile, in four banks, and are loaded and stored
over the vector ports. A host programs and watches the tile through the
register port. This document gives everything that is seen at the ports and
registers, and the formats between the top and its partitions. Sizes and the
floorplan are in the specification.

Tile ports
----------

Every port except the register port and the clocks and resets sits on the
south edge, in the router's pin order.

==================  =====  ======  ==========  ==========================================
port                dir    width   clock       use
==================  =====  ======  ==========  ==========================================
``core_clk``        in     1                   core clock, 800 MHz
``core_rst_n``      in     1       async       core reset, active low
``mgmt_clk``        in     1                   register port clock, 250 MHz
``mgmt_rst_n``      in     1       async       register port reset, active low
``mtx_valid``       in     1       core_clk    matrix beat offered
``mtx_ready``       out    1       core_clk    matrix beat taken
``mtx_data``        in     512     core_clk    one 4x4 block
``mtx_desc``        in     64      core_clk    block descriptor
``vld_valid``       in     1       core_clk    vector load word offered
``vld_ready``       out    1       core_clk    vector load word taken
``vld_data``        in     128     core_clk    four values
``vst_valid``       out    1       core_clk    vector store word offered
``vst_ready``       in     1       core_clk    vector store word taken
``vst_data``        out    128     core_clk    four values
``reg_req``         in     1       mgmt_clk    four-phase request
``reg_ack``         out    1       mgmt_clk    four-phase acknowledge
``reg_write``       in     1       mgmt_clk    1 for a write
``reg_addr``        in     12      mgmt_clk    register address
``reg_wdata``       in     32      mgmt_clk    write data
``reg_rdata``       out    32      mgmt_clk    read data, valid while ``reg_ack`` is high
``scan_en``         in     1                   scan shift enable
``scan_in``         in     35                  scan chain inputs
``scan_out``        out    35                  scan chain outputs
==================  =====  ======  ==========  ==========================================

Scan chains 5k to 5k+4 are lane k's, 20 to 25 the sweep's, 26 to 33 the
top's own core chains and 34 the mgmt chain.

A transfer on a valid/ready port happens at a rising edge of ``core_clk``
where both are high. ``mtx_data`` and ``mtx_desc`` are one beat.
``mtx_valid`` and ``vld_valid`` may fall, and their data change, before a
transfer. Only the values at a transfer edge count. Once ``vst_valid`` is
high, it and ``vst_data`` hold until the word is taken, unless a core reset
drops ``vst_valid``.

Matrix stream
-------------

Block layout
~~~~~~~~~~~~

Element (r, c) of a block, row r and column c from 0 to 3, is the FP32 value
at ``mtx_data[32*(4*r+c) +: 32]``. Row r of the block is therefore
``mtx_data[128*r +: 128]``.

A diagonal block carries the reciprocal of each diagonal element in place of
the element itself: position (r, r) holds 1/D(r, r). A backward diagonal block
arrives with rows and columns both reversed, so position (i, j) holds the
element (3-i, 3-j) of the diagonal block, and position (i, i) holds
1/D(3-i, 3-i). Off-diagonal blocks are never reversed.

Descriptor
~~~~~~~~~~

=========  ==========  =================================================================
bits       field       meaning
=========  ==========  =================================================================
1:0        kind        0 off-diagonal, 1 forward diagonal, 2 backward diagonal, 3 reserved
2          row_end     off-diagonal block that is the last of its block row
3          seg_end     diagonal block that is the last of its segment
4          pass_end    last beat of the pass
5          no_sum      diagonal block of a row that had no off-diagonal block
15:6       (zero)      ignored
25:16      row         block row I, 0 to 1023
31:26      (zero)      ignored
41:32      col         block column J, 0 to 1023
63:42      (zero)      ignored
=========  ==========  =================================================================

Flags that do not apply to a beat's kind are ignored (row_end on a diagonal
block, seg_end and no_sum on an off-diagonal block). The column of a diagonal
block is ignored, since it equals its row.

Passes and segments
~~~~~~~~~~~~~~~~~~~

A pass is a sequence of segments, and its last beat has pass_end set. A
segment holds at most 256 block rows. It first sends the off-diagonal blocks
of its rows, row after row, each row ending with a row_end block. It then
sends the diagonal blocks of the same rows in the reverse order, the last one
with seg_end set. A row with no off-diagonal block sends nothing in the first
phase, and its diagonal block has no_sum set. The producer chooses the
segments: one row per segment gives a plain sweep, and a colour class split
into pieces of at most 256 rows gives a multicolour ordering.

The result of a pass equals executing the stream one beat at a time, in
stream order, with the arithmetic below:

1. An off-diagonal block of row I and column J reads x(J), the four values of
   block row J, multiplies it by the block and adds the products into the
   partial sum of row I.
2. A diagonal block of row I takes the partial sum s of row I (+0 in all
   four values when no_sum is set), reads b(I) and x(I), and solves the four
   rows in order.

Lane dealing and addition order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The n-th off-diagonal block of a pass, counting from 0, goes to lane (n mod
4). The count restarts at 0 after reset and after every beat with pass_end
set, and is not reset at row ends. All arithmetic is FP32 as given under
Arithmetic, every product and every sum rounded on its own. For one
off-diagonal block A and the word x(J):

* Product p(r, c) = A(r, c) * x(J)(c).
* Row sum t(r) = ((p(r,0) + p(r,1)) + (p(r,2) + p(r,3))).
* Each lane keeps, for each of the four rows of the current block row, a
  running value. The first block of a row that the lane receives sets it to
  t(r), and each later one adds t(r) to it: acc(r) = acc(r) + t(r).
* The partial sum of row I is ((l0 + l1) + (l2 + l3)), where lk is lane k's
  running value. A lane that received no block of the row is absent, and an
  absent operand is passed through: (l0 + absent) is l0, (absent + absent)
  is absent.

For a diagonal block D (already reversed for a backward pass), let b', s' and
x' be b(I), s and x(I), reversed for a backward block (b'(p) = b(I)(3-p)) and
as they are for a forward one. Position p runs from 0 to 3:

* v = b'(p) - s'(p).
* v = v - D(p, c) * x'(c), for c from p+1 to 3 in rising order (old values),
  then for c from 0 to p-2 in rising order (new values), then for c = p-1
  (new value).
* x'(p) = v * D(p, p), where D(p, p) is the reciprocal that the stream
  carries.

New x'(p) replaces old x'(p) before position p+1 starts. The four new values
are written back as x(I), reversed again for a backward block.

Flow control of the matrix stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mtx_ready`` is high when all of these hold:

* the core reset is not asserted, including its stretch (the mgmt reset
  does not affect the matrix port);
* CTRL.ENABLE is 1;
* no vector transfer is pending at a pass boundary or running;
* no accepted beat with seg_end or pass_end set is still waiting for its
  segment's diagonal blocks to complete (x written and acknowledged);
* the south port buffer has room.

The fourth rule makes the tile stop taking beats at every segment end until
the segment is finished, so that the next segment's off-diagonal blocks are
taken at one per cycle from the first one. Correctness does not rest on it.
The distributor also holds any off-diagonal block that follows a diagonal
block until every earlier x write has been acknowledged.

Vector ports
------------

A vector command moves VEC_COUNT words between the vector ports and x or b.
Word n goes to, or comes from, block row index i = VEC_BASE + n, which lives
in bank (i mod 4) at address (i div 4). A word holds the values of unknowns
4i to 4i+3, unknown 4i+k at bits ``[32*k +: 32]``. Indices wrap at 1024.

* Load: ``vld_ready`` is high only while a load runs and there is room. The
  words taken are written in order. The command is complete when the last
  write is acknowledged.
* Store: words are read in order and offered on ``vst_valid`` and
  ``vst_data``. The command is complete when the last word is taken.

A command is written with VEC_CMD.START. It starts only when the solver is
idle at a pass boundary: the last beat dispatched had pass_end set (or no
beat was dispatched since reset), every later beat is still held, the lanes'
queues and accumulators are empty, the sweep has no block queued or in
flight, and every x write is acknowledged. At a
pass boundary the distributor decides once: if a command is pending, it holds
all later beats, including those already in its buffers, until the transfer
is complete; otherwise it dispatches the next pass, and a command written
later waits for that pass's end. When a START and the next pass's first beat
meet at the boundary, either may go first. They are never interleaved. Beats
that the tile took before the transfer completed go first once it is
complete, and a command written after that waits for the end of their pass. A
beat still at the pins when the transfer completes meets a later START as at
any pass boundary. ``mtx_ready`` is low from the decision for a command until
its transfer is complete.

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, waits for ``reg_ack`` high, lowers ``reg_req``, and
waits for ``reg_ack`` low. ``reg_rdata`` is valid while ``reg_ack`` is high
after a read. Address, write flag and data must not change while
``reg_req`` is high. A read is whole: the core registers the read data in the
cycle it answers and holds it until the request falls, so a counter never
tears.

Addresses are word addresses. Addresses not listed read 0 and ignore writes.

=======  ================  ======  ===========  ===========================================================
address  name              access  reset        fields
=======  ================  ======  ===========  ===========================================================
0x000    ID                RO      0x4C530002   [31:16] 0x4C53, [7:0] MULTS
0x001    CTRL              RW      0x00000001   [0] ENABLE: matrix beats are taken
0x002    STATUS            RO      see fields   [0] IDLE: the solver is idle at a pass boundary, as under Vector ports; [1] AT_BOUNDARY, [2] VEC_PENDING, [3] VEC_BUSY, [24:16] STACK_DEPTH
0x003    ERROR             W1C     0            [0] OVERFLOW, [1] UNDERFLOW, [2] RESERVED_KIND, [3] LEFTOVER
0x004    VEC_BASE          RW      0            [9:0] first block row index
0x005    VEC_COUNT         RW      0            [10:0] words, 0 to 1024
0x006    VEC_CMD           RW      0            write: [0] START, [1] STORE (0 load), [2] TARGET_B (0 x); read: [0] pending or running, [2:1] last written
0x008    PERF_OFFDIAG      RO      0            off-diagonal blocks taken
0x009    PERF_DIAG         RO      0            diagonal blocks taken
0x00A    PERF_CYCLES       RO      0            core cycles since reset
0x00B    PERF_BUSY         RO      0            core cycles in which a lane holds a block, a product or a sum
0x010+n  READ_MON n        RO      0            requester n (0 to 4): [31] VALID, [9:8] BANK, [7:0] LATENCY of its last read
0x018    ROW_INTERVAL      RO, W   0            [7:0] longest row interval in cycles; any write clears it
=======  ================  ======  ===========  ===========================================================

VEC_BASE, VEC_COUNT and the direction and target of VEC_CMD are taken when
START is written, so writing them while a command is pending or running
changes only the next command. ``reg_ack`` stays high until the host lowers
``reg_req``, also across a core reset. PERF_CYCLES counts from the release of
the internal core reset.

STATUS after reset reads IDLE = 1 and AT_BOUNDARY = 1. IDLE follows the
solver with a lag of a few cycles. A START written while a command is pending
or running is ignored, and so is a START with VEC_COUNT = 0. A VEC_COUNT above
1024 is taken as written, and the index wraps. Counters and LATENCY wrap.
Bits outside the listed fields read 0 and ignore writes. An
error that is raised in the same cycle as a write that clears its ERROR bit
stays set.

READ_MON n holds the last read of requester n (lanes 0 to 3, and 4 for the
sweep or the vector port). LATENCY counts core cycles from the edge that
loads the requester's request register to the edge that loads its data
register, so an uncontended read gives 7. A requester's own earlier request
is not contention, so back-to-back reads of one requester each give 7, even
to one bank. ROW_INTERVAL holds the longest
gap, in core cycles, between the edges that register the new x of two
consecutive positions of one diagonal block.

Errors
------

Each error sets its sticky ERROR bit, and the tile goes on as follows.

================  ==================================================================  ==============================================================
error             cause                                                               outcome
================  ==================================================================  ==============================================================
OVERFLOW          a row end when the stack holds 256 sums (a segment over 256 rows)   the row's partial sum is dropped
UNDERFLOW         a diagonal block without no_sum finds the stack empty               the block uses a sum of +0
RESERVED_KIND     a beat of kind 3                                                    the beat is taken and ignored; it counts for pass_end only
LEFTOVER          the first row end after diagonal blocks finds sums left over        the stack is emptied before that row's sum is pushed
================  ==================================================================  ==============================================================

A diagonal block that arrives before its segment's sums are pushed is normal:
it waits until every row end of its segment has been pushed. A row end whose
sum is dropped by OVERFLOW still counts as pushed. A reserved beat is not a
diagonal block for any of these rules: it neither ends an off-diagonal phase
nor starts a segment.

The producer must end every block row that has off-diagonal blocks with a
row_end block. A row left open at a pass end keeps its lanes busy, so the
tile does not become idle and a vector command waits, until the row is ended
or a core reset clears it. Sums left on the stack at a pass end do not keep
the tile from being idle. They are discarded, with LEFTOVER, at the first
row end after diagonal blocks.

Contention and ordering
-----------------------

================================================  ================================================================================
case                                              outcome
================================================  ================================================================================
two or more requesters on one bank in one cycle   each bank grants one per cycle, round robin over requesters 0 to 4, starting after the last granted; the others wait in their request registers
one requester, several requests                   granted and answered in issue order, whatever banks they use
read and write of one address                     they are served in grant order; a read granted after a write returns the new value
vector port and matrix stream                     decided at each pass boundary as given under Vector ports; never interleaved
x writes of a segment and the next segment        the next segment's off-diagonal blocks are dispatched only after every earlier x write is acknowledged
register access during a pass                     allowed at any time; reads return live values, registered when answered
CTRL.ENABLE cleared during a pass                 ``mtx_ready`` falls; beats already taken complete
two register writes                               applied in the order the host makes them, one handshake at a time
================================================  ================================================================================

Reads that meet at a bank take longer than 7. Only the uncontended read is
bounded.

Resets
------

``core_rst_n`` and ``mgmt_rst_n`` are asynchronous. Each has its own
synchronizer, which asserts at once and releases on its own clock after two
edges. The core's internal reset is stretched to 16 more core cycles, so it
is released 18 rising edges of ``core_clk`` after ``core_rst_n`` rises, and
lasts at least 20 ns however short the pulse. SRAM contents are not changed
by either reset, except that a write in flight when the core reset asserts
may or may not be done.

Core reset alone
~~~~~~~~~~~~~~~~

* ``mtx_ready``, ``vld_ready`` and ``vst_valid`` fall as soon as
  ``core_rst_n`` falls, with no clock edge, and stay low until the internal
  reset is released. Beats not yet taken are not taken, and a beat in flight
  inside the tile is lost. ``mtx_ready`` can rise in the first cycle after
  the release when the other conditions of the flow-control rules hold.
* Every core register returns to its reset value. A vector command, pending
  or running, is dropped.
* The register port's mgmt half sees the stretched reset and answers the host
  itself while it lasts: writes are dropped and reads return 0. A request in
  flight when the core reset asserts gets exactly one acknowledge, with the
  register's value if the core answered first, else 0. After the release the
  core takes no request until it has seen the request level low. For up to
  three ``mgmt_clk`` cycles after the internal core reset is released, the
  mgmt half may still answer the host itself.

Mgmt reset alone
~~~~~~~~~~~~~~~~

* ``reg_ack`` falls as soon as ``mgmt_rst_n`` falls, and stays low until the
  mgmt synchronizer releases, at the second rising edge of ``mgmt_clk`` after
  ``mgmt_rst_n`` rises.
* A request that the core had already taken completes in the core once. One
  that it had not taken is lost.
* A request that is low at the releasing edge and rises after it is taken,
  as soon as the core's acknowledge level is seen low (a few cycles). A
  request already high at the releasing edge is ignored until the host lowers
  it.
* The core side and the matrix and vector ports are not affected.

Monitors and figures
--------------------

The testbench prints these figures from what it sees at the ports and reads
from the registers:

=====================================  =====================================================================================
figure                                 definition
=====================================  =====================================================================================
``offdiag_macs_per_cycle``             16 times the rise of PERF_OFFDIAG over the rise of PERF_BUSY during the workload. Both are read while the tile is idle, before the workload's vector loads and after its last pass. Every multiply-add of a lane falls in a busy cycle, so a figure above 4 x MULTS is a failure.
``read_latency_max_cycles``            the largest READ_MON LATENCY over the twenty uncontended reads, one for each requester and bank
``read_pairs_checked``                 requester and bank pairs whose uncontended read was measured and matched its bank
``sweep_row_interval_max_cycles``      ROW_INTERVAL after the workload
=====================================  =====================================================================================

Arithmetic
----------

All values are IEEE 754 binary32. Addition, subtraction and multiplication
round to nearest, ties to even, with these rules:

* A subnormal input is taken as zero of the same sign.
* The result is first rounded as if the exponent range had no lower limit.
  If its magnitude is then below 2^-126, it is replaced by zero with the sign
  of the exact result. If the magnitude is 2^128 or more, it is infinity of
  that sign.
* An exact zero sum of operands of opposite signs is +0. The sum of two zeros
  of the same sign keeps that sign. A product's sign is the exclusive or of
  the operands' signs, also for zeros.
* Any NaN input gives the quiet NaN 0x7FC00000. So do inf - inf and
  0 * inf.
* inf plus a finite value is that inf, and inf times a nonzero finite value
  is inf with the product's sign.
* Subtraction a - b is a + (-b), with the sign of b inverted.

Partition interfaces
--------------------

Every partition port is driven by a register on one side and captured by a
register on the other. A valid/ready pair in the table has a registered
ready, so each receiver has a two-entry skid buffer. Field positions in every
128-bit word are as for the matrix rows: value k at ``[32*k +: 32]``.

Lane (``lomami_lane``)
~~~~~~~~~~~~~~~~~~~~~~

===============================  ======  =====  ==================================================================================
port                             dir     width  use
===============================  ======  =====  ==================================================================================
``core_clk``                     in      1      core clock
``core_rst_n``                   in      1      synchronous reset from the top's boundary register
``scan_en``                      in      1      scan shift enable
``scan_in``, ``scan_out``        in/out  5      scan chains
``blk_valid``, ``blk_ready``     in/out  1      row beat of one of the lane's blocks
``blk_data``                     in      128    row ``blk_pos`` of the block
``blk_row``                      in      10     block row I
``blk_col``                      in      10     block column J
``blk_pos``                      in      2      row of the block, 0 to 3, always sent in order
``blk_close``                    in      1      on row 3: the lane's last block of row I, so emit its sums after it
``rq_valid``, ``rq_ready``       out/in  1      read request for x
``rq_bank``                      out     2      J mod 4
``rq_addr``                      out     8      J div 4
``rs_valid``                     in      1      read data, in request order
``rs_data``                      in      128    x(J)
``bk_valid``                     in      1      access of this lane's bank, from the crossbar's grant register
``bk_write``                     in      1      1 for a write
``bk_sel``                       in      1      0 the x SRAM, 1 the b SRAM
``bk_addr``                      in      8      word address
``bk_wdata``                     in      128    write data
``bk_rvalid``                    out     1      bank output register loaded, three cycles after ``bk_valid``, for reads and writes
``bk_rdata``                     out     128    read data
``ps_valid``, ``ps_ready``       out/in  1      the lane's partial sums of one block row
``ps_row``                       out     10     block row I
``ps_data``                      out     128    running value of rows 0 to 3
``sts_idle``                     out     1      row queue, tree and accumulators empty and no sums waiting
===============================  ======  =====  ==================================================================================

The lane issues one read of x(J) for each block, at its first row beat, and
queues at least 16 row beats so that it takes a block every 16 / ``MULTS``
cycles (every 8 cycles at the chosen ``MULTS`` = 2). Its bank is a fixed pipeline: ``bk_valid`` in cycle t loads the
bank input register at the end of cycle t, which drives the SRAM pins; the
SRAM is clocked at the end of cycle t+1, and its output loads the bank
output register at the end of cycle t+2, so ``bk_rvalid`` and ``bk_rdata``
are seen in cycle t+3. The bank never refuses an access.

Sweep (``lomami_sweep``)
~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ======  =====  ====================================================================================
port                                dir     width  use
==================================  ======  =====  ====================================================================================
``core_clk``, ``core_rst_n``        in      1      as for the lane
``scan_en``                         in      1      scan shift enable
``scan_in``, ``scan_out``           in/out  6      scan chains
``blk_valid``, ``blk_ready``        in/out  1      row beat of a diagonal or reserved block
``blk_data``                        in      128    row ``blk_pos`` of the block, as the stream carries it
``blk_row``                         in      10     block row I
``blk_pos``                         in      2      0 to 3, always sent in order
``blk_kind``                        in      2      1 forward, 2 backward, 3 reserved
``blk_no_sum``                      in      1      take a zero sum and do not pop
``rr_valid``, ``rr_ready``          in/out  1      row record, one for each row end, in stream order
``rr_row``                          in      10     block row I
``rr_mask``                         in      4      lanes that received blocks of row I, never zero
``psK_valid``, ``psK_ready``        in/out  1      partial sums from lane K, K from 0 to 3
``psK_row``                         in      10     block row
``psK_data``                        in      128    lane K's running values
``rq_valid``, ``rq_ready``          out/in  1      request of requester 4
``rq_bank``                         out     2      I mod 4
``rq_addr``                         out     8      I div 4
``rq_sel``                          out     1      0 x, 1 b
``rq_write``                        out     1      1 for a write of x
``rq_wdata``                        out     128    new x(I)
``rs_valid``                        in      1      read data or write acknowledge, in request order
``rs_data``                         in      128    read data
``sts_diag_done``                   out     1      one-cycle pulse for each diagonal or reserved block finished, its write acknowledged
``sts_idle``                        out     1      nothing queued or in flight and every write acknowledged (the stack may hold sums)
``sts_stack_depth``                 out     9      sums on the stack
``sts_err_overflow``                out     1      one-cycle pulse, see Errors
``sts_err_underflow``               out     1      one-cycle pulse
``sts_err_reserved``                out     1      one-cycle pulse
``sts_err_leftover``                out     1      one-cycle pulse
``sts_row_interval``                out     8      longest row interval so far
``cfg_interval_clear``              in      1      one-cycle pulse that clears ``sts_row_interval``
==================================  ======  =====  ====================================================================================

The sweep pairs each row record with the head of the partial-sum queue of
every lane in its mask (whose ``psK_row`` must match), adds them in the fixed
order, and pushes the result, one row per cycle. It counts the row records of
the current segment, and a sum dropped by OVERFLOW counts as pushed. A
diagonal block waits until that many sums have been pushed, then pops (or
takes +0 for no_sum), reads b(I) and x(I) through
requester 4, solves, writes x(I), and pulses ``sts_diag_done`` when the write
is acknowledged. A reserved block is dropped with its error and also pulses
``sts_diag_done``, but changes no segment state. The first row record after a
diagonal block starts a new segment: sums left on the stack then raise
LEFTOVER and are discarded before that row's sum is pushed. The distributor
offers each row record (``rr_valid`` high) no later than the first row beat
of any diagonal block that follows it in the stream, and the sweep counts a
record once it is taken.

Crossbar timing
~~~~~~~~~~~~~~~

A read is timed in seven stations, each one register to the next. With no
other request on its bank, a request that loads the requester's request
register at edge 0 loads the requester's data register at edge 7:

=======  ===================================  ===================================
station  from                                 to
=======  ===================================  ===================================
1        requester's request register         crossbar request register
2        crossbar request register            bank grant register
3        bank grant register                  bank input register (in the lane)
4        bank input register                  SRAM, clocked at the next edge
5        SRAM output                          bank output register
6        bank output register                 crossbar return register
7        crossbar return register             requester's data register
=======  ===================================  ===================================

A write takes stations 1 to 4 and returns its acknowledge over stations 5 to
7. Each requester has one request in arbitration at a time, so answers come
back in request order. Requester 4 is the sweep while the solver runs and the
vector port during a vector transfer.
