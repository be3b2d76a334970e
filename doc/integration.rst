Lomami-SGS integration notes
============================

The tile is hardened in two levels. Each lane and the sweep are hardened
partitions, and the tile places them with its own logic into one block of
322.65 x 322.65 um that abuts the network router on its south edge. That
outline is derived in the Lomami-SGS specification, section Outline, and is
fixed at RTL freeze. The chip sees only the tile. The partitions' views are
handed over as well, because the tile's flat timing and any later ECO work
start from them.

In the off-diagonal phase the tile sustains one block every two cycles, or 8
multiply-adds per cycle with two multipliers in each lane. The port buffers
take short bursts at one beat per cycle, and ``mtx_ready`` holds back the
rest, so the router should expect it low for about half of a long
off-diagonal phase.

Views
-----

The Makefile builds every view from a clean checkout with the installed
tools. None of them is committed.

=================  ===================  =====================  =====================
view               tile                 lane                   sweep
=================  ===================  =====================  =====================
GDS                ``lomami_tile``      ``lomami_lane``        ``lomami_sweep``
LEF abstract       router's pin order   one, for all four      yes
Liberty            SS, TT, FF           SS, TT, FF             SS, TT, FF
netlist            final, with scan     final, with scan       final, with scan
SPEF               final layout         final layout           final layout
SDC                func and shift       func and shift,        func and shift,
                                        with port budgets      with port budgets
=================  ===================  =====================  =====================

Each Liberty view is written in a session that holds its corner alone. The
SRAMs have a typical view only and are derated by 10% at every corner, so
every timing figure through an SRAM, including the tile's Liberty arcs that
pass one, is an estimate. ASAP7 has one set of extraction rules, so each
level has one SPEF for all corners. The flat timing reports across both levels are
handed over with the views.

Each SDC is written from the files that the sign-off reads for its mode, on
the routed layout at SS, by ``write_sdc`` (``flow/common/handoff_sdc.tcl``),
and loads on its own: port delays name their reference register's clock pin
(the register nearest the mean clock arrival), and the derates, case
analysis (``scan_en`` held at 0 in functional mode), loads, drivers and
exceptions are written out. ``make handoff`` reads each file back alone and
fails unless it gives the worst setup and hold slack that the sign-off's
files gave.

Abstract and pins
-----------------

The wide ports (``mtx_*``, ``vld_*``, ``vst_*``) are on the south edge on M5
and M7, in the router's pin order. That order interleaves the four block-row
words of ``mtx_data`` bit by bit along the whole edge, so no block row is
local to one part of it. From west to east the edge is cut into 128 slices,
and slice k holds bit k of row words 0 to 3, then ``vld_data[k]`` and
``vst_data[k]``, and on every even slice ``mtx_desc[k/2]``. The six valid and
ready pins sit in the middle of the edge, and the pins take M5 and M7 in
turn. The order is written by ``scripts/south_pin_order.py``, which both the
pin placement and the LEF use, and that script is the only source of the
order. The register port, the clocks, the resets and the scan pins are on
the west edge on M4 and M6.

The tile uses M1 to M7 for signals and M8 and M9 for its power mesh, so no
chip wire can be routed over it.

Clocks and resets
-----------------

============  ==========================  ===============================================
pin           where                       rule at the boundary
============  ==========================  ===============================================
core_clk      middle of the west edge     800 MHz, the router's clock
mgmt_clk      west edge, near the band    250 MHz, no phase relation to ``core_clk``
core_rst_n    west edge                   asynchronous, active low
mgmt_rst_n    west edge                   asynchronous, active low
============  ==========================  ===============================================

Either reset may be asserted alone at any time and released at any time. The
tile synchronizes both, so the release needs no timing relation to a clock,
but each clock must run for its reset to be released. The core reset is
released inside 18 rising edges of ``core_clk`` after ``core_rst_n`` rises,
and it lasts at least 20 ns however short the pulse, so pulses down to 1 ns
are taken. ``mtx_ready``, ``vld_ready`` and ``vst_valid`` fall as soon as
``core_rst_n`` falls, without a clock edge, and the router must expect that.
The path from ``core_rst_n`` to those three pins is asynchronous and bounded
at 1.25 ns. What each reset alone does to a transfer in flight is given in the
Lomami-SGS interface, section Resets. ``mgmt_clk`` may stop while ``reg_req``
and ``reg_ack`` are low, and may start after power-up. The core does not need
it.

Clock latency inside the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions' Liberty views carry their own insertion delay from the
``core_clk`` pin to their flops, and the top's tree balances its flops to
the partitions' flops through those views. From ``scripts/clock_report.sh``
on the final databases of ``make-signoff-2``:

=========  ====================  ====================  ===================
level      mean at SS            mean at FF            latest at SS
=========  ====================  ====================  ===================
lane       271.2 ps              165.6 ps              291.3 ps
sweep      273.5 ps              168.9 ps              293.6 ps
=========  ====================  ====================  ===================

The top's port registers arrive 672.9 ps after the ``core_clk`` pin at SS on
average (the tree's own report after its repair), so the partitions' clock
pins are reached about 400 ps after the tile's pin. A chip tree that drives
``core_clk`` sees one pin; the insertion delay inside the tile is in the
tile's Liberty views.

Timing at the ports
-------------------

=========================  ==========  ==========  ==========  =========================
ports                      clock       input       output      driver and load
=========================  ==========  ==========  ==========  =========================
``mtx_*``, ``vld_*``,      core_clk    500 ps      500 ps      BUFx4_ASAP7_75t_R, 5 fF
``vst_*``
``reg_*``                  mgmt_clk    2.0 ns      2.0 ns      BUFx4_ASAP7_75t_R, 5 fF
=========================  ==========  ==========  ==========  =========================

The input and output delays are the part of the period taken outside the tile,
counted from the mean clock arrival at the tile's port registers. On the south
edge the router must deliver its outputs to the tile's pins within 500 ps of
the edge, and the tile's outputs reach the pins within 750 ps, which leaves
the router 500 ps. The register port is four-phase and synchronized inside the
tile, so its 2.0 ns is a budget for the pins only and implies nothing about
when ``reg_ack`` answers. Hold is signed off at FF with 8 ps uncertainty and a
minimum delay of 0 ps on every port.

Partition port budgets
----------------------

The partitions' SDCs first gave every port the first floorplan's budget of
0.55 ns at SS and 0 ns of hold. ``scripts/port_budgets.sh`` times the tile
flat on the final netlists and SPEF of ``tile-final-11`` (the top of
``make-signoff-2`` before its ECO stage) and takes, for each port group of
each partition, the top's share of the worst path through any copy at SS
(setup) and at FF (hold) against that budget (run ``port-budgets-1``). Times
in ns; a negative margin is a group whose top share exceeded the budget that
the partition's SDC gave then::

   partition    group         dir    ports  budget   share   margin     min    hold   margin  worst setup / hold
   lomami_lane  bank          output   129   0.550   0.767   -0.217   0.000   0.001   +0.001  u_lane1/bk_rvalid / u_lane1/bk_rdata[65]
   lomami_lane  bank          input    139   0.550   0.575   -0.025   0.000   0.040   +0.040  u_lane3/bk_wdata[67] / u_lane0/bk_wdata[31]
   lomami_lane  row_beats     input    152   0.550   0.504   +0.046   0.000   0.021   +0.021  u_lane2/blk_data[87] / u_lane0/blk_col[7]
   lomami_lane  row_beats     output     1   0.550   0.772   -0.222   0.000   0.021   +0.021  u_lane2/blk_ready / u_lane0/blk_ready
   lomami_lane  reset         input      1   0.550   0.424   +0.126   0.000   0.091   +0.091  u_lane1/core_rst_n / u_lane2/core_rst_n
   lomami_lane  partial_sums  input      1   0.550   0.324   +0.226   0.000   0.030   +0.030  u_lane1/ps_ready / u_lane2/ps_ready
   lomami_lane  partial_sums  output   139   0.550   0.473   +0.077   0.000   0.043   +0.043  u_lane0/ps_valid / u_lane3/ps_data[127]
   lomami_lane  x_requests    input    130   0.550   0.414   +0.136   0.000   0.032   +0.032  u_lane1/rs_valid / u_lane1/rs_data[97]
   lomami_lane  x_requests    output    11   0.550   0.443   +0.107   0.000  -0.038   -0.038  u_lane1/rq_valid / u_lane1/rq_bank[1]
   lomami_lane  scan          input      6   0.550   0.816   -0.266   0.000  -0.016   -0.016  u_lane3/scan_in[3] / u_lane2/scan_in[1]
   lomami_lane  status        output     1   0.550   0.288   +0.262   0.000   0.036   +0.036  u_lane3/sts_idle / u_lane0/sts_idle
   lomami_lane  scan          output     5   0.550   0.698   -0.148   0.000   0.058   +0.058  u_lane1/scan_out[2] / u_lane0/scan_out[2]
   lomami_sweep row_beats     input    144   0.550   0.318   +0.232   0.000   0.040   +0.040  u_sweep/blk_data[9] / u_sweep/blk_data[99]
   lomami_sweep row_beats     output     1   0.550   0.621   -0.070   0.000   0.069   +0.069  u_sweep/blk_ready / u_sweep/blk_ready
   lomami_sweep status        input      1   0.550   0.356   +0.194   0.000   0.136   +0.136  u_sweep/cfg_interval_clear / u_sweep/cfg_interval_clear
   lomami_sweep reset         input      1   0.550   0.308   +0.242   0.000   0.098   +0.098  u_sweep/core_rst_n / u_sweep/core_rst_n
   lomami_sweep partial_sums  output     4   0.550   0.671   -0.121   0.000   0.036   +0.036  u_sweep/ps1_ready / u_sweep/ps2_ready
   lomami_sweep partial_sums  input    556   0.550   0.358   +0.192   0.000   0.030   +0.030  u_sweep/ps0_data[87] / u_sweep/ps3_data[54]
   lomami_sweep x_requests    input    130   0.550   0.364   +0.186   0.000   0.029   +0.029  u_sweep/rq_ready / u_sweep/rs_data[110]
   lomami_sweep x_requests    output   141   0.550   0.387   +0.163   0.000  -0.025   -0.025  u_sweep/rq_valid / u_sweep/rq_valid
   lomami_sweep row_records   output     1   0.550   0.593   -0.043   0.000   0.002   +0.002  u_sweep/rr_ready / u_sweep/rr_ready
   lomami_sweep row_records   input     15   0.550   0.349   +0.201   0.000   0.084   +0.084  u_sweep/rr_valid / u_sweep/rr_row[3]
   lomami_sweep scan          input      7   0.550   0.687   -0.137   0.000   0.035   +0.035  u_sweep/scan_in[1] / u_sweep/scan_in[0]
   lomami_sweep status        output    23   0.550   0.127   +0.423   0.000  -0.027   -0.027  u_sweep/sts_row_interval[6] / u_sweep/sts_diag_done
   lomami_sweep scan          output     6   0.550   0.603   -0.053   0.000   0.085   +0.085  u_sweep/scan_out[2] / u_sweep/scan_out[5]

Every group whose share exceeded its budget now has a budget of its share
rounded up with 25 ps or more to spare, and every port so widened is a
register at the pin on the partition's side (``flow/lane/lane.sdc`` and
``flow/sweep/sweep.sdc``, commits 2f2e703 and ff585bd). The budgets in the
partitions' SDCs, and so in the hand-off, are now, in ns (every other port
keeps 0.55 and 0)::

   partition    ports                                         setup   hold minimum
   lomami_lane  bk_rvalid, bk_rdata                            0.850   -0.050
   lomami_lane  bk_valid, bk_write, bk_sel, bk_addr, bk_wdata  0.625   0
   lomami_lane  blk_ready                                      0.900   0
   lomami_lane  scan_in                                        0.900   -0.040
   lomami_lane  scan_out                                       0.750   0
   lomami_lane  rq_valid, rq_bank, rq_addr                     0.550   -0.060
   lomami_sweep blk_ready, ps0_ready to ps3_ready              0.750   -0.050
   lomami_sweep rr_ready                                       0.750   -0.050
   lomami_sweep scan_in                                        0.800   0
   lomami_sweep scan_out                                       0.700   0
   lomami_sweep rq_* outputs                                   0.550   -0.075
   lomami_sweep sts_* outputs                                  0.550   -0.075

The sweep's rows for ``rr_ready``, ``scan_in``, the request and the status
outputs are those of commit 503087e, set from ``port-budgets-4`` (below);
before it they were 0.750 ns and 0 ns, 0.750 ns, -0.050 ns and -0.050 ns.
The sweep's row for ``blk_ready`` and ``ps0_ready`` to ``ps3_ready`` has
its hold minimum from ``port-budgets-6`` (below; before it 0 ns): their
shares there were -3 ps and -18 ps.
The lane's rows for ``blk_ready`` (setup, 0.850 ns before) and the bank
outputs (hold minimum, 0 ns before) are from ``port-budgets-7``, where their
shares were 0.869 ns and -21 ps.

``scan_en`` keeps 0.55 ns and 0 ns: the flows leave it free so that shift
paths get hold repair, and a wider budget on its fanout gave 4,335 setup
misses at the lane's global route (``lane-groute-13``), although sign-off
holds it constant in both modes. Both partitions sign off on these budgets
(``lane-signoff-11``, ``sweep-signoff-11``; record Partition port budgets
from the routed top, in runs/).

The same script on the top of ``make-signoff-3`` before its ECO stage
(``tile-final-12n``, built on these budgets, with ``lane-final-13`` and the
sweep of ``sweep-signoff-10``), run ``port-budgets-2``::

   partition    group         dir    ports  budget   share   margin     min    hold   margin  worst setup / hold
   lomami_lane  bank          output   129   0.850   0.790   +0.060   0.000   0.008   +0.008  u_lane3/bk_rvalid / u_lane0/bk_rdata[24]
   lomami_lane  bank          input    139   0.625   0.563   +0.062   0.000  -0.001   -0.001  u_lane2/bk_wdata[125] / u_lane3/bk_wdata[90]
   lomami_lane  row_beats     input    152   0.550   0.427   +0.123   0.000   0.004   +0.004  u_lane3/blk_data[35] / u_lane1/blk_row[3]
   lomami_lane  row_beats     output     1   0.850   0.845   +0.005   0.000  -0.002   -0.002  u_lane3/blk_ready / u_lane0/blk_ready
   lomami_lane  reset         input      1   0.550   0.475   +0.075   0.000   0.086   +0.086  u_lane1/core_rst_n / u_lane2/core_rst_n
   lomami_lane  partial_sums  input      1   0.550   0.302   +0.248   0.000   0.014   +0.014  u_lane1/ps_ready / u_lane3/ps_ready
   lomami_lane  partial_sums  output   139   0.550   0.488   +0.062   0.000   0.045   +0.045  u_lane1/ps_valid / u_lane2/ps_data[104]
   lomami_lane  x_requests    input    130   0.550   0.365   +0.185   0.000   0.005   +0.005  u_lane1/rs_data[0] / u_lane3/rs_data[25]
   lomami_lane  x_requests    output    11   0.550   0.474   +0.076  -0.060  -0.000   +0.060  u_lane1/rq_valid / u_lane2/rq_valid
   lomami_lane  scan          input      6   0.900   0.826   +0.074  -0.040  -0.000   +0.040  u_lane1/scan_in[2] / u_lane2/scan_in[0]
   lomami_lane  status        output     1   0.550   0.303   +0.247   0.000   0.012   +0.012  u_lane3/sts_idle / u_lane0/sts_idle
   lomami_lane  scan          output     5   0.750   0.691   +0.059   0.000   0.031   +0.031  u_lane1/scan_out[3] / u_lane0/scan_out[3]
   lomami_sweep row_beats     input    144   0.550   0.357   +0.193   0.000   0.047   +0.047  u_sweep/blk_valid / u_sweep/blk_data[36]
   lomami_sweep row_beats     output     1   0.750   0.676   +0.074   0.000   0.039   +0.039  u_sweep/blk_ready / u_sweep/blk_ready
   lomami_sweep status        input      1   0.550   0.366   +0.184   0.000   0.150   +0.150  u_sweep/cfg_interval_clear / u_sweep/cfg_interval_clear
   lomami_sweep reset         input      1   0.550   0.407   +0.143   0.000   0.162   +0.162  u_sweep/core_rst_n / u_sweep/core_rst_n
   lomami_sweep partial_sums  output     4   0.750   0.646   +0.104   0.000   0.024   +0.024  u_sweep/ps0_ready / u_sweep/ps3_ready
   lomami_sweep partial_sums  input    556   0.550   0.423   +0.127   0.000   0.041   +0.041  u_sweep/ps1_data[84] / u_sweep/ps2_data[108]
   lomami_sweep x_requests    input    130   0.550   0.417   +0.133   0.000   0.039   +0.039  u_sweep/rq_ready / u_sweep/rs_data[55]
   lomami_sweep x_requests    output   141   0.550   0.373   +0.177  -0.050  -0.038   +0.012  u_sweep/rq_valid / u_sweep/rq_addr[2]
   lomami_sweep row_records   output     1   0.750   0.624   +0.126   0.000  -0.011   -0.011  u_sweep/rr_ready / u_sweep/rr_ready
   lomami_sweep row_records   input     15   0.550   0.333   +0.217   0.000   0.079   +0.079  u_sweep/rr_mask[3] / u_sweep/rr_valid
   lomami_sweep scan          input      7   0.750   0.725   +0.025   0.000   0.056   +0.056  u_sweep/scan_in[2] / u_sweep/scan_in[0]
   lomami_sweep status        output    23   0.550   0.134   +0.416  -0.050  -0.043   +0.007  u_sweep/sts_stack_depth[6] / u_sweep/sts_row_interval[2]
   lomami_sweep scan          output     6   0.700   0.554   +0.146   0.000   0.072   +0.072  u_sweep/scan_out[4] / u_sweep/scan_out[0]

No group's share now exceeds its setup budget; the least margin is 5 ps, at
the lane's ``blk_ready``. Three groups are under their hold figure by 1 to
11 ps (the lane's bank inputs and ``blk_ready``, the sweep's ``rr_ready``),
where the top's own hold repair before its ECO left a few ps; their
minimums are not yet lowered.

On the top of ``make-signoff-4`` before its ECO stage (``tile-final-13n``,
run ``port-budgets-3``; the whole table in runs/excerpts/port-budgets-3.txt)
every lane group is inside its budgets, the least setup margin 30 ps at
``blk_ready`` and the least hold margin 9 ps at the row beats. The sweep's
``scan_in`` group takes 0.755 ns against its 0.750 ns budget (5 ps over;
0.725 ns in ``port-budgets-2``), its ``rr_ready`` output is again 11 ps
under its hold minimum of 0, and its request outputs stand exactly at their
-50 ps minimum. The shares move by up to 40 ps from one build of the top to
the next, so a budget derived from one build holds for the next only with
that much margin; the budgets are not changed in this run.

On the final top (``tile-final-14``, run ``port-budgets-4``; the whole table
in runs/excerpts/flat-timing-5.txt) the figures are those of
``port-budgets-3`` within a few ps, since the ECO moved no cell: every lane
group inside its budgets (least setup margin 30 ps at ``blk_ready``, least
hold margin 9 ps at the row beats); the sweep's ``scan_in`` group at
0.751 ns against 0.750 ns (1 ps over), ``rr_ready`` 11 ps under its hold
minimum of 0, and the request outputs at their -50 ps minimum.

Commit 503087e gives these three groups and the status outputs the top's
share with 25 ps or more to spare: ``scan_in`` 0.800 ns, ``rr_ready``
-0.050 ns of hold, the request and the status outputs -0.075 ns of hold.
The request outputs' new minimum puts the margin that flat timing lacked at
``u_sweep/u_solve.rq_valid`` (hold -3.7 ps at FF in ``flat-timing-5``)
inside the sweep, whose own sign-off then holds its outputs 25 ps later
than the top's share needs. ``make-signoff-5`` built the sweep and the top on these budgets (record
make-signoff-5: every level from an empty build folder, in runs/). On its
routed top before the ECO stage (``tile-final-15n``, run
``port-budgets-5``) every group of both partitions is inside its budgets::

   partition    group         dir    ports  budget   share   margin     min    hold   margin  worst setup / hold
   lomami_lane  bank          output   129   0.850   0.700   +0.150   0.000   0.002   +0.002  u_lane3/bk_rvalid / u_lane0/bk_rdata[62]
   lomami_lane  bank          input    139   0.625   0.582   +0.043   0.000   0.042   +0.042  u_lane3/bk_wdata[63] / u_lane0/bk_wdata[31]
   lomami_lane  row_beats     input    152   0.550   0.475   +0.075   0.000   0.032   +0.032  u_lane3/blk_valid / u_lane0/blk_row[7]
   lomami_lane  row_beats     output     1   0.850   0.830   +0.020   0.000   0.016   +0.016  u_lane3/blk_ready / u_lane0/blk_ready
   lomami_lane  reset         input      1   0.550   0.501   +0.049   0.000   0.070   +0.070  u_lane1/core_rst_n / u_lane2/core_rst_n
   lomami_lane  partial_sums  input      1   0.550   0.303   +0.247   0.000   0.030   +0.030  u_lane1/ps_ready / u_lane2/ps_ready
   lomami_lane  partial_sums  output   139   0.550   0.463   +0.087   0.000   0.054   +0.054  u_lane1/ps_valid / u_lane3/ps_data[102]
   lomami_lane  x_requests    input    130   0.550   0.446   +0.104   0.000   0.038   +0.038  u_lane1/rs_valid / u_lane0/rs_data[94]
   lomami_lane  x_requests    output    11   0.550   0.462   +0.088  -0.060  -0.035   +0.025  u_lane1/rq_valid / u_lane3/rq_bank[1]
   lomami_lane  scan          input      6   0.900   0.866   +0.034  -0.040   0.005   +0.045  u_lane1/scan_in[1] / u_lane2/scan_in[2]
   lomami_lane  status        output     1   0.550   0.175   +0.375   0.000   0.024   +0.024  u_lane3/sts_idle / u_lane0/sts_idle
   lomami_lane  scan          output     5   0.750   0.666   +0.084   0.000   0.027   +0.027  u_lane3/scan_out[0] / u_lane0/scan_out[4]
   lomami_sweep row_beats     input    144   0.550   0.307   +0.243   0.000   0.066   +0.066  u_sweep/blk_data[84] / u_sweep/blk_row[0]
   lomami_sweep row_beats     output     1   0.750   0.656   +0.094   0.000   0.040   +0.040  u_sweep/blk_ready / u_sweep/blk_ready
   lomami_sweep status        input      1   0.550   0.384   +0.166   0.000   0.151   +0.151  u_sweep/cfg_interval_clear / u_sweep/cfg_interval_clear
   lomami_sweep reset         input      1   0.550   0.409   +0.141   0.000   0.159   +0.159  u_sweep/core_rst_n / u_sweep/core_rst_n
   lomami_sweep partial_sums  output     4   0.750   0.652   +0.098   0.000   0.040   +0.040  u_sweep/ps0_ready / u_sweep/ps2_ready
   lomami_sweep partial_sums  input    556   0.550   0.410   +0.140   0.000   0.046   +0.046  u_sweep/ps1_data[84] / u_sweep/ps2_data[108]
   lomami_sweep x_requests    input    130   0.550   0.483   +0.067   0.000   0.028   +0.028  u_sweep/rq_ready / u_sweep/rs_data[77]
   lomami_sweep x_requests    output   141   0.550   0.394   +0.156  -0.075  -0.052   +0.023  u_sweep/rq_valid / u_sweep/rq_addr[4]
   lomami_sweep row_records   output     1   0.750   0.635   +0.115  -0.050  -0.013   +0.037  u_sweep/rr_ready / u_sweep/rr_ready
   lomami_sweep row_records   input     15   0.550   0.345   +0.205   0.000   0.063   +0.063  u_sweep/rr_row[9] / u_sweep/rr_row[8]
   lomami_sweep scan          input      7   0.800   0.748   +0.052   0.000   0.062   +0.062  u_sweep/scan_in[1] / u_sweep/scan_in[0]
   lomami_sweep status        output    23   0.550   0.064   +0.486  -0.075  -0.026   +0.049  u_sweep/sts_err_underflow / u_sweep/sts_row_interval[7]
   lomami_sweep scan          output     6   0.700   0.532   +0.168   0.000   0.064   +0.064  u_sweep/scan_out[4] / u_sweep/scan_out[0]

In ``port-budgets-5`` the least margins were 20 ps of setup at the lane's
``blk_ready`` and 2 ps of hold at the lane's bank outputs, on a top that
had not passed its ECO stage and a sweep that did not sign off in that run
(``sweep-signoff-13``, slew); ``port-budgets-8`` below replaces them.

On the final top of ``make-signoff-6`` (commit cca9ce4, run
``port-budgets-6``, table in runs/excerpts/make-signoff-6.txt) 8 groups
miss: 7 at lanes 0 and 2, whose clock pins had about 400 ps of slew there
(setup over budget at the lanes' ``blk_ready`` and ``ps_*`` outputs by 31
and 22 ps; hold under the figure at their bank, row-beat, x-request and
``ps_ready`` inputs by 8 to 23 ps), and the sweep's ``blk_ready`` at -3 ps
of hold into the distributor (+40 ps on the top of ``make-signoff-5``),
whose cause is not examined. The budgets are unchanged; the clock-pin fix
of commit b0cbd15 has not yet been through a whole run.

On the final databases of ``make-signoff-10`` (the hand-off's run; commit
3c32500, with the budgets of the table above), every group of both
partitions is inside its budgets (run ``port-budgets-10``, PASS)::

   partition    group         dir    ports  budget   share   margin     min    hold   margin  worst setup / hold
   lomami_lane  bank          output   129   0.850   0.769   +0.081  -0.050  -0.003   +0.047  u_lane1/bk_rvalid / u_lane0/bk_rdata[36]
   lomami_lane  bank          input    139   0.625   0.578   +0.047   0.000   0.039   +0.039  u_lane2/bk_wdata[113] / u_lane0/bk_wdata[28]
   lomami_lane  row_beats     input    152   0.550   0.544   +0.006   0.000   0.041   +0.041  u_lane3/blk_valid / u_lane0/blk_data[14]
   lomami_lane  row_beats     output     1   0.900   0.820   +0.080   0.000   0.000   +0.000  u_lane3/blk_ready / u_lane0/blk_ready
   lomami_lane  reset         input      1   0.550   0.467   +0.083   0.000   0.074   +0.074  u_lane1/core_rst_n / u_lane2/core_rst_n
   lomami_lane  partial_sums  input      1   0.550   0.310   +0.240   0.000   0.054   +0.054  u_lane0/ps_ready / u_lane3/ps_ready
   lomami_lane  partial_sums  output   139   0.550   0.460   +0.090   0.000   0.052   +0.052  u_lane1/ps_valid / u_lane2/ps_data[110]
   lomami_lane  x_requests    input    130   0.550   0.463   +0.087   0.000   0.057   +0.057  u_lane3/rs_valid / u_lane2/rs_data[35]
   lomami_lane  x_requests    output    11   0.550   0.397   +0.153  -0.060  -0.033   +0.028  u_lane1/rq_valid / u_lane3/rq_addr[0]
   lomami_lane  scan          input      6   0.900   0.888   +0.012  -0.040   0.026   +0.066  u_lane1/scan_in[3] / u_lane2/scan_in[4]
   lomami_lane  status        output     1   0.550   0.291   +0.259   0.000   0.009   +0.009  u_lane3/sts_idle / u_lane2/sts_idle
   lomami_lane  scan          output     5   0.750   0.655   +0.095   0.000   0.007   +0.007  u_lane3/scan_out[1] / u_lane2/scan_out[4]
   lomami_sweep row_beats     input    144   0.550   0.398   +0.152   0.000   0.066   +0.066  u_sweep/blk_data[117] / u_sweep/blk_row[4]
   lomami_sweep row_beats     output     1   0.750   0.592   +0.158  -0.050  -0.017   +0.033  u_sweep/blk_ready / u_sweep/blk_ready
   lomami_sweep status        input      1   0.550   0.367   +0.183   0.000   0.140   +0.140  u_sweep/cfg_interval_clear / u_sweep/cfg_interval_clear
   lomami_sweep reset         input      1   0.550   0.392   +0.158   0.000   0.138   +0.138  u_sweep/core_rst_n / u_sweep/core_rst_n
   lomami_sweep partial_sums  output     4   0.750   0.624   +0.126  -0.050   0.081   +0.131  u_sweep/ps0_ready / u_sweep/ps2_ready
   lomami_sweep partial_sums  input    556   0.550   0.438   +0.112   0.000   0.043   +0.043  u_sweep/ps1_data[93] / u_sweep/ps2_data[108]
   lomami_sweep x_requests    input    130   0.550   0.502   +0.048   0.000   0.048   +0.048  u_sweep/rq_ready / u_sweep/rs_data[37]
   lomami_sweep x_requests    output   141   0.550   0.395   +0.155  -0.075  -0.034   +0.041  u_sweep/rq_valid / u_sweep/rq_valid
   lomami_sweep row_records   output     1   0.750   0.667   +0.083  -0.050   0.004   +0.053  u_sweep/rr_ready / u_sweep/rr_ready
   lomami_sweep row_records   input     15   0.550   0.391   +0.159   0.000   0.106   +0.106  u_sweep/rr_mask[3] / u_sweep/rr_row[6]
   lomami_sweep scan          input      7   0.800   0.772   +0.028   0.000   0.085   +0.085  u_sweep/scan_in[4] / u_sweep/scan_in[2]
   lomami_sweep status        output    23   0.550   0.123   +0.427  -0.075  -0.047   +0.028  u_sweep/sts_stack_depth[6] / u_sweep/sts_diag_done
   lomami_sweep scan          output     6   0.700   0.513   +0.187   0.000   0.047   +0.047  u_sweep/scan_out[2] / u_sweep/scan_out[3]

The least hold margins are +0.4 ps at lane 0's ``blk_ready`` (+1.4 ps at
lane 1's), after the ECO's named swap on that path (-4.7 ps before it, in
``port-budgets-9``), and 7 ps at the lane's ``scan_out``; the least setup
margins are 6 ps at the lane's row-beat inputs and 12 ps at its
``scan_in``. These are the margins that the hand-off carries.

Power
-----

The top's M8 and M9 mesh is fed from bump positions that are declared as
power sources, and the chip must place its bumps there. The partitions'
grids end in M6 straps, which are their supply pins and are joined to the
mesh by the top. The static drop limit of 2% per rail is shared out as 1.5%
at the top and 0.5% in each partition, because the drops of the two levels
add. The chip's own drop, outside the tile, is not in that figure. Each of
the nine SRAMs is counted at 4 mW, and the logic's power comes from the
testbench's sustained workload.

The bump positions are the sign-off's power sources in ``signoff/tile.toml``:
54 points on VDD and 66 on VSS, all on M9, in rows 36 um apart (y = 15 to
303 um) and spread along each row at about 32 um. The chip's bump plan must
put a bump of each rail on those points or nearer.

The sign-off measures the top's static drop and the tile's power on the
sustained workload, with each partition copy at its own run's power.
On the routed top of ``make-signoff-2`` before its ECO stage
(``tile-signoff-4``) the static drop is 1.14% on VSS and 1.04% on VDD against
the top's 1.5%, and the tile draws 85.47 mW on the sustained workload at TT,
of which the partitions' copies count 79.38 mW at their own runs' power and
the top's own cells the rest. The lane's drop is 0.21% and the sweep's 0.17%
against 0.5% (``lane-signoff-10``, ``sweep-signoff-9``). On the hand-off's
run, ``make-signoff-10``, the top reads 1.14%, the tile 86.54 mW at TT
(79.38 mW of it the partitions' copies), the lane 0.19% and 16.35 mW and
the sweep 0.18% and 13.97 mW (``tile-signoff-13``, ``lane-signoff-18``,
``sweep-signoff-20``).
The project's
earlier own drop check is no longer used; these are the sign-off's figures.

Scan
----

Scan is full scan with 35 chains, shifted with ``scan_en`` high at 100 MHz on
both clocks, and numbered as in the Lomami-SGS interface, section Tile ports.
Every chain stays within one clock domain and one level, and each level's
chains run from its own ``scan_in`` to its own ``scan_out`` pins. The counts
are from the flow's chain reports of the final databases of run
``make-signoff-2``.

===========  ==========  =====================  ========================  ==========
level        chains      tile chain numbers     flops a chain             clock
===========  ==========  =====================  ========================  ==========
lane (x4)    5 each      5k to 5k+4 (lane k)    1,030 to 1,031            core_clk
sweep        6           20 to 25               1,049 to 1,050            core_clk
top          8           26 to 33               1,034                     core_clk
top (mgmt)   1           34                     72                        mgmt_clk
===========  ==========  =====================  ========================  ==========

The scan flop has only an inverting output, so a chain with an odd number of
flops delivers the shifted pattern inverted. ``scripts/scan_shift_check.py``
shifts a pattern through every chain of each level's final netlist (the
tile's with its partitions' netlists) and allows for that inversion.

The two reset synchronizers keep their asynchronous clear and are not on any
chain, so ``core_rst_n`` and ``mgmt_rst_n`` should be held high during
shift. Clock gates are opened by ``scan_en``. ``scan_en`` must be low in
functional operation. No test patterns are part of this hand-off.

Status
------

The hand-off comes from ``make-signoff-10``: every level signs off
(``lane-signoff-18``, ``sweep-signoff-20``, ``tile-signoff-13``: the top
with setup +18.7 ps, hold +2.2 ps, port registers within 43.4 ps of their
mean at SS, IR drop 1.14%, 86.54 mW at TT on the sustained workload, DRC
and LVS clean). Flat timing passes in both modes at SS and FF
(``flat-timing-11``: setup +18.7 ps, hold +2.2 ps) and the port budgets
pass on every group (``port-budgets-10``). ``make handoff`` built the views
from these databases (``handoff-4``). The release bars have not been run
on these databases. Release 1.1's views (``handoff-3``) came from
``make-signoff-8``. The
README's table of targets against measured results gives what has been
measured.
