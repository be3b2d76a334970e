Partition port budgets from the routed top
==========================================

Cause
-----

Every port of both partitions had the first floorplan's budget of 0.55 ns
at SS (setup) and 0 ns (hold). The first budget table, from flat timing of
the routed top of ``make-signoff-2`` (run ``port-budgets-1``, Lomami-SGS
integration notes, section Partition port budgets), found ten port groups
whose share at the top is larger than 0.55 ns, by up to 0.27 ns, and four
whose share of a hold path is below 0 ns, by up to 38 ps. Flat timing met
setup on those netlists (+37.6 ps, ``flat-timing-2``), so each partition
had slack inside it that covered the top's excess, but its SDC did not ask
for it, and a rebuilt partition could spend it.

Change
------

Each budget whose group the top exceeded is the top's share rounded up
with 25 ps or more to spare (commits 2f2e703 and ff585bd, in
``flow/lane/lane.sdc`` and ``flow/sweep/sweep.sdc``). Every port that was
widened is a register at the pin on the partition's side, so the partition
keeps the rest of the period for its flop and the wire to the pin. Times in
ps:

============  =========================================  ==========  ========
partition     ports                                      top share   budget
============  =========================================  ==========  ========
lane          ``bk_rvalid``, ``bk_rdata`` (outputs)      767         850
lane          ``bk_valid`` ... ``bk_wdata`` (inputs)     575         625
lane          ``blk_ready``                              772         850
lane          ``scan_in``                                816         900
lane          ``scan_out``                               698         750
lane          ``rq_valid``, ``rq_bank``, ``rq_addr``     hold -38    min -60
lane          ``scan_in``                                hold -16    min -40
sweep         ``blk_ready``, ``rr_ready``,               621         750
              ``ps0_ready`` to ``ps3_ready``             671
sweep         ``scan_in``                                687         750
sweep         ``scan_out``                               603         700
sweep         ``rq_*`` outputs                           hold -25    min -50
sweep         ``sts_*`` outputs                          hold -27    min -50
============  =========================================  ==========  ========

The first start of ``make-signoff-3`` also gave ``scan_en`` the scan
inputs' budget, since the table groups it with them. The flows leave
``scan_en`` free so that shift paths get hold repair, and its fanout reaches
every scan flop and clock gate. The lane's global route then read
(``lane-groute-13``)::

  [INFO RSZ-0094] Found 4335 endpoints with setup violations.
  final | ... | -81.950 | ... | 4334 | u_queue.g_entry\[7\].u_gate.u_icg/SE
  [INFO FLW-0009] Clock core_clk slack -82.529

and the sweep's -17.0 ps at its clock gates' ``SE`` (``sweep-groute-11``).
Sign-off holds ``scan_en`` constant in both modes, so these paths are not
its own, but the flow spent its repair on them. The run was stopped,
``scan_en`` went back to 550 ps and 0 ps with ``core_rst_n`` (ff585bd), and
the build folder was emptied and the run started again. Its global routes
then read +11.7 ps (lane) and +7.4 ps (sweep).

Partitions closed on the new budgets
------------------------------------

==================  ============================  ==============================
figure              before (``make-signoff-2``)   after
==================  ============================  ==============================
lane setup, SS      +69.1 ps (lane-signoff-10)    +36.3 ps (lane-signoff-11)
lane hold, FF       +7.3 ps                       +0.5 ps, at ``scan_in[2]``
lane verdict        SIGNOFF PASS                  SIGNOFF PASS
sweep setup, SS     +56.5 ps (sweep-signoff-9)    +64.1 ps (sweep-signoff-10),
                                                  +42.3 ps (sweep-signoff-11)
sweep hold, FF      +4.6 ps                       -1.3 ps (sweep-signoff-10),
                                                  +3.3 ps (sweep-signoff-11)
sweep verdict       SIGNOFF PASS                  FAIL (sweep-signoff-10),
                                                  PASS (sweep-signoff-11)
==================  ============================  ==============================

The lane's worst hold path is now a scan input against its -40 ps minimum
(``scan_in[2]`` to ``u_reduce.g_multiplier[1].u_mul.part_sum[40]`` SI, three
hold buffers), which the flow repaired with 15 ps of margin at global route.

The sweep of ``make-signoff-3`` (``sweep-signoff-10``) failed on two items
that the budgets did not touch. One placement buffer's net of 63 loads
(``place2835``, BUFx6f) reached 332.1 ps of slew at SS after extraction,
over the 320 ps limit, since the sweep's repairs aimed at the limit itself;
and the sweep's ECO, which feeds ``u_stack_control.ram_write`` from ahead of
its leaf buffer, left that register's successor in its scan chain 1.3 ps
short of hold at FF::

  fail slew/func/SS: 16 pins over; worst _61932_/A 0.3321 ns (at most 0.32)
  fail hold/func/FF: -0.001271 ns (at least 0), u_stack_control.ram_write$_SDFF_PN0_/QN to u_reduce.g_value[3].u_add.out_sum[9]$_SDFF_PP0_/SI

The sweep's repairs now aim 20% inside the slew limit, and its ECO puts a
buffer ahead of every scan input that a moved clock sink drives (commit
b3303e9). ``make sweep-signoff`` on an empty build folder of a second
checkout at that commit passed (``sweep-signoff-11``). The top of
``make-signoff-3`` was built on the sweep of ``sweep-signoff-10``, since
its flow had started before the fix.
