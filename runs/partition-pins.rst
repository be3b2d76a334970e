Partition pin plan for the top's channels
=========================================

Runs: ``make lane-groute`` five times (``lane-groute-3`` to ``lane-groute-7``),
``make tile-abstracts tile-groute TILE_VIEWS=build/tile/abstract``
(``tile-groute-s2``) and ``make sweep-groute`` (``sweep-groute-4``), from
commit a5ad9f7 onward, with the pin tables of ``flow/lane/pins.tcl`` and
``flow/sweep/pins.tcl`` as each run describes.

The lane's earlier global route had failed to legalize 56 hold buffers in the
10 um channel between its SRAMs. In ``lane-groute-3`` the channel is 12 um
and the request pins moved from over the channel to just west of the b SRAM.
Global routing then ended with no overflow, +19.4 ps setup at SS and +6.4 ps
hold at FF. Its request pins reached 64 um from the inner corner, past the
60 um that the floorplan check allows, so the requests moved 6 um east, over
the b SRAM's west end.

The top, placed on the views of these partitions (``tile-groute-s2``), met
setup by +396.9 ps at SS with ideal clocks and then overflowed in global
routing at the mouths of the two channels beside the sweep::

   5,642 congested gcells after five iterations, almost all at y 180 to 200 um,
   x 80 to 120 and 200 to 240 um; nets lane_ps_data, bk_rdata, lane_blk_data

Every upper lane's bank port (268 pins), its stream (153) and the partial
sums of two lanes (280) climbed the same 12 um channel from the band, about
700 wires against some 770 vertical tracks. That run was stopped at its ninth
extra iteration and the lane's pins changed:

====================  ==============================================  ==========================
run                   lane pin plan (R0)                              lane global route
====================  ==============================================  ==========================
``lane-groute-4``     ``bk_`` north over the x SRAM, ``ps_`` east     149 overflow, all at the
                      over its upper part                             x SRAM's north-east corner
``lane-groute-5``     ``bk_`` north over the x SRAM, ``ps_`` east     16 overflow, M3 and M5 at
                      over its lower part                             the north edge over x
``lane-groute-6``     ``rq_``/``rs_`` north over x every third        192 overflow, M6 over the
                      track, ``bk_`` north over the channel and b     b SRAM's top
``lane-groute-7``     ``bk_`` east over x's upper part, ``ps_`` east  no overflow, +34.9 ps
                      over its lower part, ``rq_``/``rs_`` north      setup, +8.0 ps hold
====================  ==============================================  ==========================

Over an SRAM only M5 and M6 are free, so every wire from a pin above it
needs an M6 track across it to reach its register. North-edge pins over
either SRAM ran out of those tracks. The plan of ``lane-groute-7`` keeps
every pin over the x SRAM on the east edge, on M6, where each wire runs
straight west along its own track. In the upper lanes that edge faces the
sweep, so ``sweep-groute-4`` moves the sweep's ``ps2_`` and ``ps3_`` pins to
the same height as the mirrored lanes' ``ps_`` pins (62.9 to 83.6 um), and
those sums cross the channel straight. The channel mouth then carries the
bank port, the stream and the lower lanes' sums, about 560 wires.

``sweep-groute-4`` ended with +9.7 ps setup at SS and +3.6 ps hold at FF and
no overflow.

The top's global route then overflowed at those mouths (record Tile on the
routed partitions, in runs/). ``sweep-groute-5`` moves the lower lanes'
sums, ``ps0_`` and ``ps1_``, from the foot of the sweep's side edges to its
south edge, where those wires end in the band instead of climbing the
channels. They stand on M3 and M5, two tracks apart on each, west and east
of the requester group, so that each group of 140 pins takes under 9 um::

   east   M6      140    6.6%  ps3_ 62.9-83.6
   south  M3      140    5.2%  ps0_ 8.7-13.9, ps1_ 67.8-73.2
   south  M5      611   30.2%  blk_ 14.6-30.3, ... ps0_ 6.6-13.9, ps1_ 67.8-75.3, rq_ 32.9-48.1, ...
   west   M6      140    6.6%  ps2_ 62.9-83.6

The floorplan and physical checks allowed partition pins on M4 to M6 only;
they now allow M3 as well, and the physical check's self-test has a case of
a sweep pin on M2 that fails. ``sweep-groute-5`` ended with +13.3 ps setup
at SS and +8.0 ps hold at FF and no overflow, in 14 minutes on six threads.

Detailed routing of the runs above is recorded with the partitions'
sign-off.
