Lane clock tree and global routing
==================================

Runs: ``make lane-cts`` and ``make lane-groute`` on the placed lane of
``lane-place-2`` (commit 93e0240), with the routing scripts of this change.

The tree step now takes the two SRAM clock pins off ``core_clk`` before
``clock_tree_synthesis`` and joins each to the register tree's leaf net
that clocks the flop nearest its pin. Clock wires are estimated on M5. Our
first version picked the nearest sink of any ``clknet_*`` net, which was a
net of the upper tree. The two SRAMs then hung a long wire on it, and its
whole branch arrived 130 ps late at SS::

   162.26 1640.64 ^ clkbuf_leaf_43_core_clk_regs/Y (BUFx24_ASAP7_75t_L)
   [INFO RSZ-0032] Inserted 2433 hold buffers.

Once only a net that clocks flops directly could be chosen, the step
inserted 1,669 hold buffers (the earlier trial, with the SRAMs on the macro
tree, took 1,535). Hold is not mostly the SRAMs. Of 2,533 endpoints that
missed hold before repair, 2,261 start at an input port and 264 end on an
SRAM input, where the library asks for 50 ps. The tree's latency at SS runs
from 152 to 346 ps, and the input budgets' ``-min 0`` counts from the mean
arrival (290 ps), so every port register clocked after the mean needs delay.
The gated registers sit below a clock gate and three more buffer levels, the
ungated ones below the register tree, and the builder balances the two
only coarsely.

Global routing had no overflow, but its own repair then failed to legalize::

   [INFO RSZ-0046] Found 559 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 214 hold buffers.
   [INFO DPL-0034] Detailed placement failed on the following 56 instances:
   [ERROR DPL-0036] Detailed placement failed.

The 56 cells are the top-edge port registers and their buffers in the
10 um channel between the two SRAMs (x 71.7 to 81.7 um), which bank_x's
pins also face. With global-route parasitics the SRAM inputs missed hold by
up to 76 ps, so the repair added buffers there. We widened the
legalizer's reach to 100 um for the global-routing stage
(``flow/common/pre_global_route.tcl``). The legalizer then placed every
cell, but moved some by 47 um and raised the wire length by 12%, and the
incremental global route that follows had not finished after 24 minutes,
when we stopped it.

=============================  ==========  ==========
figure                         first try   second try
=============================  ==========  ==========
hold buffers at the tree       2,433       1,669
global-route overflow          0           0
hold buffers at global route   214         214
legalizer failures             56          0
wire length after legalizing   +0%         +12%
=============================  ==========  ==========

Unchecked: setup and hold on routed parasitics, detailed routing, and the
clock skew at port registers, which sign-off holds to 30 ps of the mean. The
spread above fails that. The next step is to balance the gated and ungated
branches of the tree and to move the top-edge pins out of the channel, or
to turn bank_x so that its pins face the logic, rather than to widen the
legalizer further.
