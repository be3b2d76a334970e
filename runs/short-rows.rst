Short-row throughput
====================

Runs: ``tb/run_bench.sh`` on commit eb905dd and on 1d729ce.

The testbench measured 7.79 multiply-adds per cycle on the sustained workload
but only 3.46 on ``short_rows`` (segments of one- and two-block rows), 3.33 on
``multicolour_1024`` and 2.27 on ``overflow_257``. The ceiling at
``MULTS`` = 2 is 8.

Counters in a scratch copy of the bench showed where the distributor waited.
Over the 1,802 off-diagonal cycles of ``short_rows`` its head waited 1,419
cycles, always for the row-record port, which was refused for 1,537 cycles.
The blk_close lookahead, the lanes' sum ports and the stack never waited. The
cause is that a row record reaches the sweep when its row ends, but its
lanes' sums follow 30 to 35 cycles later, so a four-entry record queue holds
the stream to about five rows per 35 cycles:

::

   T 847  record of row 11 taken
   T 851  record queue full (4), distributor stops
   T 882  first record fires, 35 cycles after it was taken

The record queue now holds 32 entries, and the lanes issue in 94% of the
phase cycles.

==================  ======  =====
case                before  after
==================  ======  =====
workload            7.79    8.15
short_rows          3.46    8.90
multicolour_1024    3.33    8.27
overflow_257        2.27    8.50
==================  ======  =====

Figures above 8 are not lane rates. These phases are short enough for the
tile's buffers (about 20 blocks) to absorb part of them, and the figure counts
beats taken at the port. No test now fills the 32-entry queue; the sweep's
unit test peaks at 27.
