run,date,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,commit,note
lane-place-1,2026-12-21,lane,detailed placement,0.152,0,-0.001,,,4059.1,0404e54,MULTS = 2; ideal clocks; lane 104 x 124 um core
sweep-place-1,2026-12-21,sweep,detailed placement,0.043,0,-0.012,,,5185.2,0404e54,sweep after the area cut; ideal clocks
lane-place-2,2026-12-21,lane,detailed placement,0.208,0,-0.001,,,3907.7,93e0240,lane aspect 1.36 for a square tile; 97.36 x 132.84 um core
sweep-place-2,2026-12-21,sweep,detailed placement,0.057,0,-0.012,,,5357.6,1d729ce,32 row records and tag-checked pairing; 94.88 x 132.84 um core
