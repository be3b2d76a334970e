run,date,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,commit,note
lane-place-1,2026-12-21,lane,detailed placement,0.152,0,-0.001,,,4059.1,0404e54,MULTS = 2; ideal clocks; lane 104 x 124 um core
sweep-place-1,2026-12-21,sweep,detailed placement,0.043,0,-0.012,,,5185.2,0404e54,sweep after the area cut; ideal clocks
lane-place-2,2026-12-21,lane,detailed placement,0.208,0,-0.001,,,3907.7,93e0240,lane aspect 1.36 for a square tile; 97.36 x 132.84 um core
sweep-place-2,2026-12-21,sweep,detailed placement,0.057,0,-0.012,,,5357.6,1d729ce,32 row records and tag-checked pairing; 94.88 x 132.84 um core
lane-cts-1,2026-12-21,lane,clock tree,,,,,,,93e0240,SRAM clocks hung on an upper-tree net by mistake; 2433 hold buffers; routing scripts uncommitted
lane-groute-1,2026-12-21,lane,global route (failed),,,-0.076,0,,,93e0240,SRAM clocks on the nearest flop leaf; 1669 hold buffers at the tree; DPL-0036 on 56 cells between the SRAMs after hold repair
lane-groute-2,2026-12-21,lane,global route (stopped),,,,0,,,93e0240,legalizer reach 100 um; all cells placed but wire length +12%; incremental route unfinished after 24 min
sweep-groute-1,2026-12-21,sweep,global route,0.0056,0,0.0079,0,,6017.9,1d729ce,4066 hold buffers at the tree and 121 at global route; routing scripts uncommitted
sweep-route-1,2026-12-21,sweep,detailed route (stopped),,,,0,13202,,1d729ce,violations after the first of 64 passes (20 min on 4 threads); stopped in the second pass for time
tile-place-base,2026-12-21,tile,detailed placement,0.1006,0,-0.039,,,,-,early partition views; die 294.1 x 283.0 um; run before the tile flow was committed
tile-groute-band30,2026-12-21,tile,global route (overflow),,,,1437,,,-,early partition views; overflow in the distributor column (1119 on M7); run before the tile flow was committed
