Sweep clock tree and routing
============================

Runs: ``make sweep-groute`` and ``make sweep-route`` on the placed sweep of
``sweep-place-2`` (commit 1d729ce), with the routing scripts of this change.

The tree step takes the stack SRAM's clock pin off ``core_clk`` and joins it
to the register leaf that clocks the flop nearest the pin
(``clknet_leaf_85_core_clk_regs``). Clock wires are estimated on M5. Right
after the tree, setup missed by 17 ps at SS on two clock-gate enables, and
two resized cells closed it. Hold took 4,066 buffers::

   [INFO RSZ-0046] Found 2304 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4066 hold buffers.

That is one cell in nine. As in the lane, most of it is port hold: the
input budgets' ``-min 0`` counts from the tree's mean arrival, and the port
registers are spread on both sides of it.

Global routing had no overflow (M3 the fullest at 46%), and its own repair
added 121 hold buffers. It ended with both checks met, so we started
detailed routing::

   setup  slow  wns      5.6 ps  tns        0.0 ps
   hold   fast  wns      7.9 ps  tns        0.0 ps

The worst setup path is ``scan_en`` through a hold buffer and a five-level
buffer tree to the scan enables of ``u_block``. It counts in the flow, which leaves scan_en
free, and not in the functional mode.

The first detailed-routing pass took 20 minutes on four threads and left
13,202 violations::

   [INFO DRT-0199]   Number of violations = 13202.

============================  ===========
figure                        global route
============================  ===========
overflow                      0
setup WNS at SS               +5.6 ps
hold WNS at FF                +7.9 ps
cell area, no SRAM            6,017.9 um2
hold buffers, tree and route  4,187
============================  ===========

Detailed routing was stopped during its second pass, because it could not
have reached the final report and the GDS in the time left. Nothing after
global routing was checked: routed and extracted timing, DRC, the GDS, the
abstract and the skew at port registers, which sign-off holds to 30 ps of
the mean.
