Sweep area
==========

Runs: the flow's synthesis of the sweep (``make sweep-synth``) before and
after commit 0404e54, with identical settings.

The first synthesis gave the sweep 48,951 cells, against the specification's
ceiling of 42,000 and its estimate of 21,000. Fourteen fp32_add instances
(12 in the cross-lane reduction, 2 in the solver) made about 30,000 of them,
and the equal-latency registers that passed an absent lane's operand around
an adder made another 1,800.

Three changes followed. None changes a port, a latency or a result.

* An absent lane enters its adder as -0. Every value a lane can send is an
  fp32_add output, never subnormal and with any NaN already 0x7FC00000, and
  v + (-0) = v for every such v, both zeros included. The pass-through
  registers went.
* The lane partial-sum queues in the sweep went from four entries to two. A
  lane sends at most one sum per block, and two entries with a registered
  ready sustain one pop per cycle.
* fp32_add lost a second exponent subtractor, a swap stage and a duplicate
  rounding path, and its carry chains are written as ripple logic, because
  the flow maps an inferred adder to a Kogge-Stone tree.

==========================  ======  ======
figure                      before  after
==========================  ======  ======
sweep cells                 48,951  35,560
sweep flops                 8,907   5,783
fp32_add cells              2,141   1,539
fp32_add worst stage (ps)   481     748
==========================  ======  ======

The adder's worst stage is the price: 748 ps alone at SS with no wires. The
placed sweep still meets timing, with +57 ps after the later changes of the
record Partition placement.
The fp32_add unit test passed 250,589 vectors, and the sweep unit test ten
seeds, after the change.
