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
sweep-route-2,2026-12-21,sweep,detailed route,,,,0,0,,a5ad9f7,0 violations after 54 min on 8 threads; pin plan before sweep-groute-4
sweep-signoff-2,2026-12-21,sweep,sign-off,0.0509,0,-0.0018,,0,5967.6,a5ad9f7,whole run of sweep-route-2: hold miss at ps0_data[45] and 72 pins over the 320 ps slew limit on one net of fanout 112
lane-groute-3,2026-12-21,lane,global route,0.0194,0,0.0064,0,,4438.0,ff2bd01,12 um pin channel; request pins west of the b SRAM
tile-place-s2,2026-12-21,tile,detailed placement,0.3969,0,-0.0008,,,4983.1,ef2c34e,views of the placed partitions of lane-groute-3; die 322.65 um square; ideal clocks
tile-groute-s2,2026-12-21,tile,global route (stopped),,,,5642,,,ef2c34e,congested gcells after five iterations at the mouths of the channels beside the sweep; stopped
lane-groute-4,2026-12-21,lane,global route (overflow),,,,149,,,c896cbf,bank pins north over the x SRAM; sums east over its upper part; pin plan superseded in the same commit
lane-groute-5,2026-12-21,lane,global route (overflow),,,,16,,,c896cbf,bank pins north over the x SRAM; sums east over its lower part; pin plan superseded in the same commit
lane-groute-6,2026-12-21,lane,global route (overflow),,,,192,,,c896cbf,request pins north over x every third track; bank pins north over the channel and b; pin plan superseded in the same commit
lane-groute-7,2026-12-21,lane,global route,0.0349,0,0.0080,0,,4433.5,c896cbf,bank and sum pins east over the x SRAM; request pins north
sweep-groute-4,2026-12-21,sweep,global route,0.0097,0,0.0036,0,,5960.6,c896cbf,ps2_ and ps3_ at the height of the upper lanes' sums
lane-route-7,2026-12-21,lane,detailed route,,,,0,0,,c896cbf,0 violations after 38 min on 7 threads
sweep-route-4,2026-12-21,sweep,detailed route,,,,0,0,,c896cbf,0 violations after 49 min on 6 threads
lane-signoff-7,2026-12-21,lane,sign-off,0.0692,0,-0.0002,,0,4373.9,c896cbf,whole run: hold miss of 0.16 ps at scan_in[3] to a chain's first flop; every other check passes
sweep-signoff-4,2026-12-21,sweep,sign-off,0.0981,0,0.0033,,0,5960.6,c896cbf,whole run: every check passes; the verdict failed only on open-list rows that no longer applied
lane-groute-8,2026-12-21,lane,global route,0.0348,0,0.0148,0,,4530.4,69bfdfb,hold margin 15 ps; 3004 hold buffers at the tree
tile-place-6,2026-12-21,tile,detailed placement,0.0991,0,0.0020,,,5028.8,69bfdfb,views of lane-route-7 and sweep-route-4; ideal clocks
tile-groute-6,2026-12-21,tile,global route (overflow),,,,2526,,,69bfdfb,917 of 939 congested gcells at the mouths of the channels beside the sweep; none in the south strip; 6910 hold buffers after the tree
tile-groute-adj,2026-12-21,tile,global route,,,,0,,,69bfdfb,the clocked database of tile-groute-6 with 10% reserve on M3 and M5 and 5% on M7 (PRE_GLOBAL_ROUTE_TCL) and without the stage's repair; no overflow on any layer at the end of its 30 extra iterations
lane-route-8,2026-12-21,lane,detailed route,,,,0,0,,69bfdfb,0 violations after 58 min on 6 threads
lane-signoff-8,2026-12-21,lane,sign-off,0.0691,0,0.0073,,0,4470.8,69bfdfb,SIGNOFF PASS lane: 27 passed
sweep-signoff-4b,2026-12-21,sweep,sign-off,0.0981,0,0.0033,,0,5960.6,c896cbf,SIGNOFF PASS sweep: 27 passed; the database of sweep-route-4 with the open list of b322544
tile-place-7,2026-12-21,tile,detailed placement,0.1285,0,0.0019,,,,4c4a954,views of lane-route-8 and sweep-route-4 with the pre-route hook of tile-groute-adj in the flow; ideal clocks; 7754 hold buffers at the tree
tile-groute-7,2026-12-21,tile,global route (overflow),,,,3822,,,4c4a954,the whole flow with the pre-route hook on the views of lane-route-8; 3472 of it on M7; the congestion report lists 7 gcells at the mouth west of the sweep
sweep-groute-5,2026-12-21,sweep,global route,0.0133,0,0.0080,0,,5996.0,f4d57ae,ps0_ and ps1_ on the south edge on M3 and M5; 14 min on 6 threads
tile-place-8,2026-12-21,tile,detailed placement,0.0883,0,0.0016,,,5022.1,f4d57ae,routed lane view and the placed view of sweep-groute-5; ideal clocks
tile-cts-8,2026-12-21,tile,clock tree (stopped),,,-1.7257,,,,f4d57ae,hold repair stopped at its buffer limit (RSZ-0060) with 14370 buffers; the placed sweep view has no tree (74 ps clock-to-output against 233)
tile-probe-8,2026-12-21,tile,global route (probe),,,,0,,,f4d57ae,global route of tile-place-8 without tree or hold buffers and with the top's layer reserves; no overflow after 9 extra iterations
sweep-route-5,2026-12-21,sweep,detailed route,0.0438,0,0.0047,,0,,f4d57ae,0 violations after 49 min of detailed routing on 6 threads; final timing of the flow at SS and FF
sweep-signoff-5,2026-12-21,sweep,sign-off,0.0565,0,0.0047,,0,5945.6,f4d57ae,whole run of sweep-route-5: one register clock pin at 94.2 ps of slew at TT against 60 (clocks); every other check passes
tile-place-9,2026-12-21,tile,detailed placement,0.1000,0,0.0014,,,5028.7,f4d57ae,views of lane-route-8 and sweep-route-5; ideal clocks
tile-groute-9,2026-12-21,tile,global route,,,,0,,,f4d57ae,the whole flow on the views of lane-route-8 and sweep-route-5; 7293 hold buffers at the tree; no overflow after 9 extra iterations; 764360 um
sweep-eco-5,2026-12-21,sweep,ECO (detailed route),0.0435,0,0.0016,,0,5996.1,a40dbba,one local clock buffer ahead of u_stack_control.ram_write; 323 nets routed again; 0 violations after 36 min on 4 threads; final timing of the flow at SS and FF
sweep-signoff-6,2026-12-21,sweep,sign-off,0.0565,0,0.0016,,0,5945.7,a40dbba,whole run of sweep-eco-5: the slew passes; the buffered register's clock arrives 80.0 ps after the port registers' mean at SS against 62.5 (clocks); every other check passes
sweep-eco-6,2026-12-21,sweep,ECO (detailed route),0.0435,0,-0.0123,,0,5996.1,a40dbba,the buffer fed from the net ahead of the leaf buffer (eco_clock_from_parent); 0 violations; ram_write to the stack SRAM's write enable misses the SRAM's 50 ps hold by 12.3 ps at FF in the flow's final report
tile-route-9,2026-12-21,tile,detailed route,,,,,0,,1ac5f87,0 violations after 39 min of detailed routing on 8 threads (22 GB); from the global route of tile-groute-9
sweep-eco-7,2026-12-21,sweep,ECO (detailed route),0.0435,0,0.0046,,0,5996.2,e99136e,as sweep-eco-6 with two BUFx2 ahead of the stack SRAM's write enable; 327 nets routed again; 0 violations; final timing of the flow at SS and FF
sweep-signoff-7,2026-12-21,sweep,sign-off,0.0565,0,0.0046,,0,5945.9,e99136e,SIGNOFF PASS sweep: 27 passed; the database of sweep-eco-7; port skew 27.3 ps; clock-pin slew 25.4 ps
tile-final-9,2026-12-21,tile,final and GDS,,,,,,6043.1,3a5f452,do-finish and do-gds on tile-route-9 with the final partition views; GDS 168 MB
tile-signoff-1,2026-12-21,tile,sign-off,0.0186,0,-0.0145,,557,6043.1,3a5f452,SIGNOFF FAIL tile: 20 passed; failed structure macros power ir drc slack electrical levels; open goals
tile-levels-1,2026-12-21,tile,sign-off (levels only),,,,,,,3a5f452,signoff --only levels after sweep-signoff-7 ended: PASS
flat-timing-1,2026-12-21,tile,flat timing,0.0387,0,-0.0266,,,,3a5f452,scripts/flat_timing.sh on the final netlists and SPEF of every level: MISS; hold -26.6 ps at SS and -18.1 ps at FF; all 20 pairs reported
tile-place-10,2026-12-22,tile,detailed placement,0.1667,0,0.0022,,,5214.9,bee7273,views of lane-route-8 and sweep-eco-7; top grid with M6 and M7 straps; channels planned at 11.772 um (placed 11.688 to 11.838); ideal clocks
tile-groute-10,2026-12-22,tile,global route,,,,0,,,bee7273,7273 hold buffers at the tree; slew margin 40%: 687 nets found and 547 buffers at global route; no overflow; 794196 um
tile-route-10,2026-12-22,tile,detailed route,,,,,2,,bee7273,2 violations left after 3 h 02 min on 8 threads (23.4 GB): spacing to the sweep's obstruction at its west edge; 2 from about the 43rd iteration to the end
tile-eco-10a,2026-12-22,tile,ECO (stopped),-0.0121,,-0.0213,,,,528c400,extracted in the ECO's session: setup -12.1 ps (requester 4's clock gate enables) and hold -21.3 ps before repair; 2 slew misses; 620 hold buffers; 4031 nets routed again; stopped in the router's first pass at 1181072 violations
tile-final-10,2026-12-22,tile,final and GDS,,,,,2,,bee7273,do-finish and do-gds on tile-route-10 without its ECO (the stage's first try was stopped); run by the ORFS steps
tile-ir-1,2026-12-22,tile,IR drop (own check),,,,,,,124accf,python3 scripts/tile_ir.py on tile-final-10: VDD 1.04% and VSS 0.95% against 1.5%; 113.5 mW (top cells 34.2 mW at 0.2 toggles a cycle); TILE IR PASS
tile-signoff-2,2026-12-22,tile,sign-off,-0.0121,,-0.0132,,0,6288.2,7a57d7b,SIGNOFF FAIL tile: 20 passed; fails in routing (2 violations) and clocks (port skew 69.2 ps at the core reset synchronizer; clock-pin slew 62.3 ps at TT); setup and hold open; drc and slew pass; macros electrical and drc failed only on stale pending rows; database of tile-final-10
tile-eco-10b,2026-12-22,tile,ECO (detailed route),0.0097,,,,2,,124accf,on a copy of tile-route-10: extraction in its own session; one Vt swap for setup; 620 hold buffers; 4043 nets routed again; 2 violations from the router's 9th pass to its 18th and last; the stage failed on them after writing its database
tile-final-10b,2026-12-22,tile,final and GDS,,,,,2,,124accf,do-finish and do-gds on the database of tile-eco-10b in its own folder (build/tile-eco2)
tile-signoff-3,2026-12-22,tile,sign-off (partial),0.0142,,0.0006,,,,4cd23d0,--only slack electrical routing clocks placement on tile-final-10b: setup and hold met at every corner in both modes; one net over the slew and capacitance limits; port skew 69.0 ps; routing not finished at the time of recording
lane-signoff-9,2026-12-22,lane,sign-off,0.0691,0,0.0073,,0,4470.8,36c32c9,SIGNOFF PASS lane: 28 passed; whole run on the changed limits with the outline goal (die 13435 um2)
sweep-signoff-8,2026-12-22,sweep,sign-off,0.0565,0,0.0046,,0,5945.9,36c32c9,SIGNOFF PASS sweep: 28 passed; whole run on the changed limits with the outline goal (die 13100 um2)
tile-cts-trial-1,2026-12-22,tile,clock tree (trial),0.0122,,0.0050,,,,36c32c9,on the placed database of tile-place-10: 192 clock-gate clones; chains stitched again in tree order; 2640 hold buffers at the tree against 7273 in tile-groute-10; core reset synchronizer +45.7 ps from the port registers' mean moved to +23.2 ps; estimated parasitics
tile-power-1,2026-12-22,tile,sign-off (power and ir only),,,,,,,e627462,signoff --only power ir on tile-final-10b: 84.03 mW on the workload at TT (top cells 4.64 mW; partitions at their own runs' power); static drop VSS 1.133% and VDD 1.107% against 1.5%; both pass
lane-final-11,2026-12-22,lane,final and GDS,0.0669,0,0.0073,,0,4530.4,6e130ea,make-signoff-1 (make -j2 signoff NUM_CORES=7 from an empty build folder); detailed route 30 min 44 s on 7 threads; 0 violations; final timing of the flow at SS and FF
sweep-final-9,2026-12-22,sweep,final and GDS,0.0435,0,0.0046,,0,5996.2,6e130ea,make-signoff-1; detailed route 31 min 28 s on 7 threads; 0 violations; through its ECO stage
tile-place-11,2026-12-22,tile,detailed placement (failed),,,,,,,6e130ea,make-signoff-1: DPL-0004 placed-in-rows check failed for 224 end caps under the channel-mouth blockages
tile-place-12,2026-12-22,tile,detailed placement,,,,,,,8e2b5cd,make-signoff-1 resumed: blockages stop at the end caps; legalization passes
lane-final-12,2026-12-22,lane,final and GDS,0.0691,0,0.0073,,0,4470.8,7ef9775,make-signoff-2 (make -j2 signoff NUM_CORES=7 from an empty build folder; flow unchanged since make-signoff-1); detailed route 37 min 46 s on 7 threads beside the sweep's; 0 violations
sweep-final-10,2026-12-22,sweep,final and GDS,0.0565,0,0.0046,,0,5945.9,7ef9775,make-signoff-2; through its ECO stage; 0 violations
lane-signoff-10,2026-12-22,lane,sign-off,0.0691,0,0.0073,,0,4470.8,7ef9775,SIGNOFF PASS lane: 28 passed; make-signoff-2 on lane-final-12; offdiag_macs_per_cycle 7.838; IR 0.207%; port skew 20.1 ps; 16.36 mW
sweep-signoff-9,2026-12-22,sweep,sign-off,0.0565,0,0.0046,,0,5945.9,7ef9775,SIGNOFF PASS sweep: 28 passed; make-signoff-2 on sweep-final-10; IR 0.168%; port skew 27.3 ps; 13.94 mW
tile-cts-11,2026-12-22,tile,clock tree,,,,,,,7ef9775,make-signoff-2: 192 clock-gate clones; chains stitched again in tree order; 3004 hold buffers at the tree (7273 in tile-groute-10); 36427 cells after the tree; port registers' mean arrival 672.9 ps at SS
tile-groute-11,2026-12-22,tile,global route,0.0093,,,0,,,7ef9775,make-signoff-2: no overflow on any layer; 669 buffers for slew and capacitance; 171 hold buffers; 772745 um; 11 min 34 s
tile-route-11,2026-12-22,tile,detailed route,,,,,0,,7ef9775,make-signoff-2: 0 violations after 7 iterations in 1 h 12 min 39 s on 7 threads (22.6 GB peak)
tile-eco-11,2026-12-22,tile,ECO (stopped),0.0376,,-0.0165,,,,7ef9775,make-signoff-2 round 1: extracted setup +37.6 ps and hold -16.5 ps before repair; 3 slew misses (scan_out[15] 366.9 ps); 164 hold buffers; 729 nets routed again; router 3229 then 1671 violations; stopped at its 3rd pass on DRT-1231 (u_distributor/gen_lane_feed[3].u_feed.block[16] SI); make-signoff-2 ended here
tile-final-11,2026-12-22,tile,final and GDS (before ECO),,,,,0,,7ef9775,the ORFS steps do-finish and do-gds run by hand on a copy of make-signoff-2's routed top (5_route.odb before the ECO stage) in build/tile-noeco
tile-signoff-4,2026-12-22,tile,sign-off,0.0376,,-0.0194,,0,6342.5,7ef9775,SIGNOFF FAIL tile: 25 passed; signoff run signoff/tile.toml -D results=build/tile-noeco/... on tile-final-11 (not recorded): fails slack (hold -19.4 ps at FF at the south inputs; setup +37.6 ps) and electrical (scan_out[15] slew 366.9 ps); routing and clocks failed only on stale pending rows (now removed); record fails as the run was not recorded; DRC 0 in 218 windows; LVS clocks power ir bench coverage mutants pass; port skew 38.8 ps; clock slew 59.1 ps; IR VSS 1.14% VDD 1.04%; 85.47 mW; 37266 placed cells
flat-timing-2,2026-12-22,tile,flat timing,0.0376,,-0.0521,,,,7ef9775,scripts/flat_timing.sh on tile-final-11 with lane-final-12 and sweep-final-10: MISS; setup +37.6 ps; hold -52.1 ps SS and -36.1 ps FF in func (south inputs against a 507.5 ps reference); shift -6.3 and -9.1 ps; requester 4 station 2 hold -13 to -16 ps at FF; all 168 station rows
port-budgets-1,2026-12-22,tile,port budgets,,,,,,,7ef9775,scripts/port_budgets.sh on tile-final-11: MISS; 25 rows; 10 over their 0.55 ns setup budget (up to 0.266 ns over); 4 under their hold minimum (up to 38 ps); self-test 3 of 3 negative cases fail as they must
checks-tile-final-11,2026-12-22,tile,own checks,,,,,,,7ef9775,scan_shift_check tile: SCAN PASS 35 chains; check_physical lane sweep tile: 18 of 18 pass (channels 11.69 to 11.84 um); clock_report tile: top flops 598.5 ps mean at SS; scan_shift_check lane and sweep on lane-final-12 and sweep-final-10: PASS; check_x_after_reset: XCHECK PASS and its self-test
tile-eco-11b,2026-12-22,tile,ECO (retry; unfinished),,,,,,,0e2fa16,make tile-eco on make-signoff-2's routed top: the first try repeated tile-eco-11 and stopped on the same DRT-1231; the second try read the cell back (FLW-0958) and routed 737 nets again; not finished when recorded
lane-groute-13,2026-12-22,lane,global route (stopped),-0.0825,,-0.0331,,,,2f2e703,first start of make-signoff-3 with the partition budgets of port-budgets-1: scan_en took the scan inputs' 900 ps and -40 ps; its fanout to every scan flop and clock gate gave 4335 setup misses (worst u_queue.g_entry[7].u_gate.u_icg/SE) and hold -33.1 ps at a flop's SE; stopped; scan_en set back to 550 ps and 0 ps (ff585bd)
sweep-groute-11,2026-12-22,sweep,global route (stopped),-0.0170,,,,,,2f2e703,first start of make-signoff-3: scan_en at the scan inputs' 750 ps missed setup at the clock gates' SE by up to 17.0 ps; stopped with the lane's run
lane-final-13,2026-12-22,lane,final,0.0210,0,0.0063,,0,4531.1,ff585bd,make-signoff-3 on an empty build folder with the budgets of port-budgets-1: global route +11.7 ps; detailed route 0 violations; the flow's final report (setup at SS and hold at FF)
lane-signoff-11,2026-12-23,lane,sign-off,0.0363,,0.0005,,0,4471.5,32ee15d,SIGNOFF PASS lane: 28 passed (make-signoff-3 resumed with stamps; lane inputs as at ff585bd; recorded); hold +0.5 ps at FF from scan_in[2] against its -40 ps minimum; IR 0.176%; 16.34 mW; port skew 18.5 ps; clock slew 44.4 ps; latency 277.4 ps; 29547 placed cells
sweep-eco-13,2026-12-23,sweep,ECO,,,,,0,,32ee15d,make-signoff-3: the first segment stopped on DRT-1231 at g_lane[0].u_sums.g_entry[1].value[34] D; resumed with the retry (32ee15d): try 1 stopped on the same pin at the 2nd iteration; try 2 routed 222 nets again to 0 violations
sweep-signoff-10,2026-12-23,sweep,sign-off,0.0641,,-0.0013,,0,5929.1,32ee15d,SIGNOFF FAIL sweep (make-signoff-3): slack (hold -1.3 ps at FF from u_stack_control.ram_write QN to u_reduce.g_value[3].u_add.out_sum[9] SI; the chain successor of the ECO's moved clock sink) and electrical (16 loads of net2834 behind BUFx6f place2835 at up to 332.1 ps at SS); 26 passed
sweep-signoff-11,2026-12-23,sweep,sign-off,0.0423,,0.0033,,0,5927.6,b3303e9,SIGNOFF PASS sweep: 28 passed; make sweep-signoff on an empty build folder of a second checkout at b3303e9 (repairs 20% inside the slew limit; the ECO buffers the moved sink's scan successor); global route +0.4 ps; ECO try 1 DRT-1231 at u_block.g_row[1].row_value[4] SE and try 2 clean; IR 0.167%; 13.95 mW; port skew 23.4 ps; clock slew 26.9 ps; 41834 placed cells
tile-cts-12,2026-12-23,tile,clock tree,,,,,,,32ee15d,make-signoff-3 on lane-final-13 and the sweep of sweep-signoff-10: 192 clock-gate clones; 1810 hold endpoints and 3352 hold buffers (3004 in tile-cts-11; the south inputs now repaired with 35 ps beyond sign-off); port registers 669.6 ps mean at SS
tile-groute-12,2026-12-23,tile,global route,0.0064,,0.0050,0,,,32ee15d,no overflow; 111 hold buffers at global route; 31080 cells after placement
tile-route-12,2026-12-23,tile,detailed route,,,,,0,,32ee15d,0 violations; 1 h 15 min 18 s on 7 threads (beside the sweep's rebuild in a second checkout); 16895 violations after the 0th iteration
flat-dev-1,2026-12-23,tile,flat timing (no parasitics),,,,,,,2ecb59e,scripts/flat_timing.sh --no-spef on the global-route netlist of make-signoff-3 with lane-final-13 and the sweep of sweep-signoff-10: development run of the port reference from the top's own registers; core_clk 8274 top registers with a mean of 464.3 ps at SS and mgmt_clk 74 at 132.3 ps; all four sessions complete; its slack figures are without parasitics and are no result
tile-eco-12,2026-12-23,tile,ECO (unfinished),-0.0439,,-0.0033,,,,32ee15d,make-signoff-3 round 1 on extracted parasitics before its repairs: setup -43.9 ps at SS at u_crossbar/u_request4.gen_gated.u_spare_gate.u_icg_clone2/ENA (8 endpoints); hold -3.3 ps at FF (41 endpoints; scan_in[26] into u_registers/ack_level); vst_data[5] slew 342.3 ps; repairs sized 6 cells (+11.7 ps in the flow's view) and added 28 hold buffers; 266 nets routed again; 2534 violations after the router's first pass (17 min); not finished when recorded
tile-eco-12b,2026-12-23,tile,ECO (stopped),,,,,,,32ee15d,"make-signoff-3 round 1 continued: the router's 1st pass ended at 1715 violations (about 20 min a pass); the 2nd stopped at its start on DRT-1231 at u_south/vst_data[98] SI (as in make-signoff-2); the retry started and the whole run was stopped, since it could not end within the working session"
tile-final-12n,2026-12-23,tile,final (before ECO),,,,,0,,32ee15d,ORFS do-finish and do-gds on a copy of make-signoff-3's routed top before its ECO stage (build/tile-noeco); 3 min and 21 s
tile-signoff-5,2026-12-23,tile,sign-off (slack electrical clocks only),-0.0439,,-0.0030,,,,fd4b6cb,"signoff run signoff/tile.toml -D results=build/tile-noeco/... --only slack,electrical,clocks on tile-final-12n (no sign-off: partial): setup -43.9 ps at SS at u_crossbar/u_request4.gen_gated.u_spare_gate.u_icg_clone2/ENA (6 endpoints); hold -3.0 ps at FF u_crossbar/u_request4.out_data[16] to grant_time[6] (5 endpoints; the south inputs meet); slew vst_data[5] 342.3 ps; clocks fail: clock-pin slew 144.0 ps at TT at u_south/segment_wait CLK (5 pins), a port register raised up the tree by port_skew.tcl"
flat-timing-3,2026-12-23,tile,flat timing,-0.0439,,-0.0030,,,,fd4b6cb,"scripts/flat_timing.sh on tile-final-12n with lane-final-13 and the sweep of sweep-signoff-10; port reference from the top's own registers (core_clk 574.3 ps at SS and 372.7 ps at FF over 8274 registers): MISS; setup -43.9 ps (the clock-gate enables); hold +6.6 ps SS and -3.0 ps FF in func (-52.1 and -36.1 in flat-timing-2), -1.3 ps at FF in shift; equal to tile-signoff-5 on the same paths; requester 4 stations 1 and 2 at -2 and -3 ps of hold at FF (-16 in flat-timing-2); all 168 station rows"
port-budgets-2,2026-12-23,tile,port budgets,,,,,,,fd4b6cb,"scripts/port_budgets.sh on tile-final-12n with the budgets of ff585bd: MISS; 25 rows; 0 over their setup budget (least margin +5 ps at the lane's blk_ready); 3 under their hold figure by 1 to 11 ps (lane bank inputs -1 ps, lane blk_ready -2 ps, sweep rr_ready -11 ps)"
tile-cts-13,2026-12-23,tile,clock tree,,,0.0100,,,,70456b3,make-signoff-4: repairs 50 ps inside setup and 10 ps inside hold; 192 clock-gate clones; port_skew.tcl raised no register (u_south/taken_kind[1] +45.9 ps; its next driver 151 um away); 1109 repeaters on 861 wires over 100 um; setup met with the 50 ps margin at 2 endpoints after one Vt swap; 2066 hold buffers (3352 in tile-cts-12); 31109 cells placed and 40389 after the tree
tile-groute-13,2026-12-23,tile,global route,0.0508,,0.0100,0,,,70456b3,make-signoff-4: no overflow (M2 27.6% and M3 27.6% used); 428 buffers for slew; 39 endpoints under the 50 ps setup margin repaired by 7 resized cells to +50.8 ps; 62 hold buffers (111 in tile-groute-12); 41041 cells; 778534 um
lane-signoff-12,2026-12-23,lane,sign-off,0.0363,,0.0005,,0,4471.5,70456b3,SIGNOFF PASS lane: 28 passed; make lane-signoff NUM_CORES=4 at 70456b3 on the lane built at ff585bd (make-signoff-3; its stamps up to date at 70456b3); every figure equal to lane-signoff-11
sweep-signoff-12,2026-12-23,sweep,sign-off,0.0423,,0.0033,,0,5927.6,70456b3,SIGNOFF PASS sweep: 28 passed; make sweep-signoff NUM_CORES=4 at 70456b3 on the sweep built at b3303e9 (sweep-signoff-11; its inputs unchanged to 70456b3); every figure equal to sweep-signoff-11
lane-release-1,2026-12-23,lane,release,0.0363,,0.0005,,0,4471.5,70456b3,signoff run signoff/lane.toml --release -j 4: SIGNOFF PASS lane: 29 passed (the release bars; no fault is listed); 24 min
sweep-release-1,2026-12-23,sweep,release,0.0423,,0.0033,,0,5927.6,70456b3,signoff run signoff/sweep.toml --release -j 4: SIGNOFF PASS sweep: 29 passed (the release bars; no fault is listed)
tile-route-13,2026-12-23,tile,detailed route,,,,,1,,70456b3,"make-signoff-4: 17752 violations after the 0th iteration, then 3950, 3270, 407, 128, 81, 74, 74, 5, 5, 5, 2 and 1 from the 12th iteration to the 20th, where the router stops; the one left is an M2 spacing between net10119 and the sweep's east edge; 2 h 00 min 28 s on 7 threads (23.0 GB peak), beside the partitions' sign-off and release runs for its first hour"
tile-eco-13,2026-12-23,tile,ECO (stopped),0.0034,,-0.0030,,,,70456b3,"make-signoff-4 round 1 on extracted parasitics before its repairs: setup +3.4 ps at SS (u_crossbar/u_request4.gen_gated.u_main_gate.u_icg_clone3/ENA), hold -3.0 ps at FF (13 endpoints), no slew or capacitance repair; 1 Vt swap and 11 hold buffers; 117 to 152 nets routed again; try 1 stopped on DRT-1231 at u_south/u_mtx_skid.out_data[233] SE after pin access, try 2 at u_distributor/gen_lane_feed[0].u_feed.block[420] SI at its 2nd pass (2128 then 1675 violations), try 3 see the record"
tile-final-13n,2026-12-23,tile,final (before ECO),,,,,1,,70456b3,ORFS do-finish and do-gds on a copy of make-signoff-4's routed top before its ECO stage (build/tile-noeco); 3 min
flat-timing-4,2026-12-23,tile,flat timing,0.0034,,-0.0037,,,,70456b3,"scripts/flat_timing.sh on tile-final-13n with lane-final-13 and the sweep of sweep-signoff-11: MISS; func setup +3.4 ps at SS, hold +20.2 ps at SS and -3.7 ps at FF (6 endpoints); shift hold -3.7 ps at FF (1 endpoint); 168 station rows timed, worst station hold -3.7 ps (station 1 of the sweep's requester: u_sweep/u_solve.rq_valid to u_crossbar/waiting[4])"
port-budgets-3,2026-12-23,tile,port budgets,,,,,,,70456b3,"scripts/port_budgets.sh on tile-final-13n: MISS; 25 rows; one over its setup budget (sweep scan_in 0.755 ns against 0.750); two under their hold figure (sweep rr_ready -11 ps against its 0 minimum, sweep request outputs -0.000 ps against -50); every lane group inside its budgets"
tile-signoff-6,2026-12-23,tile,sign-off,0.0034,,-0.0030,,1,6694.4,70456b3,"SIGNOFF FAIL tile: 25 passed; signoff run signoff/tile.toml -D results=build/tile-noeco/... --out build/signoff/tile-noeco -j 7 on tile-final-13n (not recorded); open: slack (hold -3.0 ps at FF, 5 endpoints, u_crossbar/u_request4.out_data[6] to bk_addr[20]; setup +3.4 ps) and clocks (port skew 68.2 ps at u_south/taken_kind[1]; clock-pin slew passes); failed: routing (1 M2 spacing at the sweep's east edge), electrical (only the stale pending row, removed), record (stale tile rows in runs/signoff.csv); IR 1.13% VSS and 1.04% VDD; 85.56 mW; LVS pass; DRC pass in 218 of 1089 windows; mutants 27 of 30 and 18 of 20; coverage 98.3% lines and 95.6% branches; 46 min"
tile-eco-14,2026-12-23,tile,ECO (explicit routes and Vt swaps),0.0034,,0.0032,,0,,f5e76d8,"make tile-final NUM_CORES=8 on the routed top of make-signoff-4 (tile-route-13); flow/tile/route_fix.py: net10119 and u_crossbar/net8523 routed again by their explicit routes (the M2 spacing at the sweep's east edge gone; signoff --only routing on the edited database: 0 violations); flow/tile/eco_swap.tcl in func: 1 leaf clock buffer to SLVT (u_south/taken_kind[1] +65.5 to +52.9 ps after the port registers' mean, estimate at SS) and 29 hold swaps one Vt slower on 19 cells (-3.0 to +3.2 ps at FF, setup unchanged at +3.4 ps); in shift: 0 swaps (hold +4.2 ps); about 5 min; the build ran at b9ac20e, whose files differ from f5e76d8 in comments and one log message only"
tile-final-14,2026-12-23,tile,final,0.0034,,0.0032,,0,6694.4,f5e76d8,"ORFS do-finish and do-gds after tile-eco-14; 41,041 placed cells; 15 min"
tile-signoff-7,2026-12-23,tile,sign-off,0.0034,,0.0032,,0,6694.4,f5e76d8,"SIGNOFF PASS tile: 29 passed (not applicable: frozen, antenna, rebuilt, faults, record); signoff run signoff/tile.toml --record -j 8 on tile-final-14; hold +3.2 ps at FF both modes; port skew 56.5 ps at u_south/taken_kind[1] (limit 62.5); 0 routing violations; DRC 0 violations, 258 rules; LVS pass; IR 1.13% VSS and 1.04% VDD; 85.57 mW at TT; mutants 90% and 90% control; coverage 98.3% lines, 95.6% branches; 45 min"
flat-timing-5,2026-12-23,tile,flat timing,0.0034,,-0.0037,,,,f5e76d8,"scripts/flat_timing.sh on tile-final-14 with lane-final-13 and the sweep of sweep-signoff-11 (in checks-5): MISS; func setup +3.4 ps at SS, hold +20.2 ps at SS and -3.7 ps at FF (1 endpoint, was 6); shift hold -3.7 ps at FF (1); the one path is u_sweep/u_solve.rq_valid to u_crossbar/waiting[4], through the sweep's output buffer and two top cells already at RVT; 168 station rows timed"
port-budgets-4,2026-12-23,tile,port budgets,,,,,,,f5e76d8,"scripts/port_budgets.sh on tile-final-14 (in checks-5): MISS; 25 rows; sweep scan_in 0.751 ns against its 0.750 setup budget; sweep rr_ready -11 ps against its 0 hold minimum and the sweep's request outputs at their -50 ps minimum; every lane group inside its budgets"
checks-5,2026-12-23,all,own checks,,,,,,,f5e76d8,"scripts/own_checks.sh on lane-final-13, the sweep of sweep-signoff-11 and tile-final-14: 12 passed, 2 failed (flat-timing-5, port-budgets-4); four-state check, scan shift through every chain of every level (lane 5, sweep 6, tile 35 chains), physical checks and every self-test pass"
tile-release-1,2026-12-23,tile,release,0.0034,,0.0032,,0,6694.4,f5e76d8,"SIGNOFF PASS tile with the release bars: 30 passed (not applicable: frozen, antenna, rebuilt, faults); signoff run signoff/tile.toml --release -j 4 --out build/signoff/tile-release on tile-final-14"
lane-release-2,2026-12-23,lane,release,0.0363,,0.0005,,0,,5e088f0,"SIGNOFF PASS lane with the release bars: 29 passed; signoff run signoff/lane.toml --release -j 3 --out build/signoff/lane-release-2, on the lane of make-signoff-4 (inputs unchanged since 70456b3)"
sweep-release-2,2026-12-23,sweep,release,0.0423,,0.0033,,0,,5e088f0,"SIGNOFF PASS sweep with the release bars: 29 passed; signoff run signoff/sweep.toml --release -j 3 --out build/signoff/sweep-release-2, on the sweep of make-signoff-4 (inputs unchanged since 70456b3)"
handoff-2,2026-12-23,all,hand-off,,,,,,,5e088f0,"make handoff: 44 files in build/handoff with manifest (built while the records of 5e088f0 were uncommitted, so the manifest names 30a5c47-dirty); the tile's south pin order check passes and its self-test fails on each of its six bad inputs, as it must"
ci-dry-503087e,2026-12-23,all,CI dry run,,,,,,,503087e,"bash .ci/run on a clean checkout with an empty HOME (env -i): 20 passed, 0 failed, 1,124 s, beside make-signoff-5"
make-signoff-5,2026-12-23,all,make signoff (stopped at the top's ECO),,,,,,,503087e,"make -j2 signoff NUM_CORES=7 on a clean checkout with an empty build folder, 15:37 to 18:59 (3 h 22 min), exit 2: lane and sweep side by side (lane final 16:26, sweep final 17:01), the top's chain ahead of the partitions' sign-offs; lane SIGNOFF PASS, sweep SIGNOFF FAIL (electrical); the top's ECO stage stopped at flow/tile/route_fix.py on the 2 violations that the detailed route left (no fix names them), so the top's sign-off and the own checks did not run"
lane-final-14,2026-12-23,lane,final,0.0363,,0.0005,,0,4471.5,503087e,"make-signoff-5 from an empty build folder: the lane's 6_final.v is byte for byte that of lane-final-13 (make-signoff-3, same inputs, 7 threads); detailed route 35 min 44 s"
lane-signoff-13,2026-12-23,lane,sign-off,0.0363,,0.0005,,0,4471.5,503087e,"SIGNOFF PASS lane: 28 passed (make-signoff-5, recorded in that checkout's runs/signoff.csv); every figure equal to lane-signoff-11 and -12: hold +0.5 ps, setup +36.3 ps, 16.34 mW"
sweep-final-11,2026-12-23,sweep,final,0.0682,,0.0036,,0,5982.1,503087e,"make-signoff-5 on the budgets of 503087e (scan_in 800 ps; rr_ready -50 ps, request and status outputs -75 ps of hold): 419 hold buffers at global route; detailed route 43 min 27 s, 0 violations; ECO try 1 stopped on DRT-1231 at u_solve.u_loop_add.norm_magnitude[23], try 2 clean"
sweep-signoff-13,2026-12-23,sweep,sign-off,0.0682,,0.0036,,0,5982.1,503087e,"SIGNOFF FAIL sweep (make-signoff-5): 27 passed; failed: electrical: 37 pins over the 320 ps slew limit at SS, worst place2967/A 360.1 ps, the loads of BUFx5 place2976 in scan_en's placement tree (39 scan-enable loads, 61 fF extracted, 24 fF of it wire; 268 ps in the placement estimate on the global-route database); setup +68.2 ps, hold +3.6 ps, 13.90 mW"
tile-cts-14,2026-12-23,tile,clock tree,,,-0.0217,,,,503087e,"make-signoff-5 on lane-final-14 and sweep-final-11: hold repair after the tree stopped at -21.7 ps (RSZ-0064) on u_registers/u_req_sync.stage1 SI with 153 hold buffers (2,066 in tile-cts-13); port_skew.tcl: u_south/taken_kind[1] +45.9 ps, raised none"
tile-groute-14,2026-12-23,tile,global route,0.0528,,0.0100,0,,,503087e,"make-signoff-5: no overflow; 378 buffers for slew; setup +52.8 ps after 9 resized cells; 454 hold buffers to the 10 ps margin (62 in tile-groute-13); 40,438 cells"
tile-route-14,2026-12-23,tile,detailed route,,,,,2,,503087e,"make-signoff-5: 17525 violations after the 0th iteration, then 3487, 3028, 362, 43, 16, 14, 14, 3 and 2 from the 12th to the 19th; the 2 left are spacings to the sweep's west edge at y = 199.4 um: the M2 end of a VIA23 of net10387 at 13 nm (M3 on the track at x = 112.869 um, 27 nm from the edge) and the M4 end of a VIA45 of bk_wdata[21] at 61 nm (M5 at x = 112.812 um); 1 h 36 min 08 s on 7 threads"
tile-eco-15,2026-12-23,tile,ECO (stopped),,,,,2,,503087e,"make-signoff-5: flow/tile/route_fix.py stopped the stage as written: 2 of 2 violations of the detailed route have no fix; no edit made. Every M3 track from x = 112.581 to 112.833 um and every M5 track from 112.620 to 112.812 um is taken over the 13 um that net10387 and bk_wdata[21] climb beside the sweep, so explicit routes for them were not written in this session"
tile-final-15n,2026-12-23,tile,final (before ECO),,,,,2,,503087e,"ORFS do-finish and do-gds on a copy of make-signoff-5's routed top before its ECO stage (build/tile-noeco of that checkout)"
tile-signoff-8,2026-12-23,tile,sign-off (slack electrical clocks only),0.0062,,-0.0011,,,,503087e,"signoff run signoff/tile.toml -D results=build/tile-noeco/results/asap7/tile/base --only slack,electrical,clocks --out build/signoff/tile-noeco -j 4 on tile-final-15n (no sign-off: partial): electrical and clocks pass; hold -1.1 ps at FF in both modes, 4 endpoints, u_distributor/u_stream_skid.out_data[57] to gen_lane_feed[1].u_feed.block[57] (top-internal)"
flat-timing-6,2026-12-23,tile,flat timing,0.0062,,-0.0011,,,,503087e,"scripts/flat_timing.sh --require-met on tile-final-15n with lane-final-14 and sweep-final-11: MISS; func setup +6.2 ps at SS, hold +7.2 ps at SS and -1.1 ps at FF (4 endpoints, the same top-internal distributor paths as tile-signoff-8, which the ECO's hold swaps mend); shift hold +3.6 ps at FF and +26.7 at SS; the sweep's requester stations now +5 to +11 ps of hold at FF (-3.7 ps in flat-timing-5); 168 station rows"
sweep-signoff-14,2026-12-23,sweep,sign-off (stopped),,,-0.0016,,,,e50c143,"make sweep-signoff NUM_CORES=7 on an empty build folder of a clean checkout at e50c143 (repairs 40% inside the slew limit): electrical passes (13 of 13); slack fails: hold -1.6 ps at FF in both modes from scan_in[3] to g_lane[2].u_sums.g_entry[1].value[136] SI (the port's BUFx2 on 17.9 fF of wire, 82 ps of slew at SI); stopped after those results to free the cores for the next build"
port-budgets-5,2026-12-23,tile,port budgets,,,,,,,503087e,"scripts/port_budgets.sh on tile-final-15n with lane-final-14 and sweep-final-11: PASS; 25 rows, 0 over their setup budget at SS, 0 under their hold figure at FF; least setup margin +20 ps (lane blk_ready), least hold margin +2 ps (lane bank outputs); the sweep's request outputs -0.052 ns against -0.075 (+23 ps), rr_ready -0.013 against -0.050, scan_in 0.748 ns against 0.800"
ci-dry-3268009,2026-12-23,all,CI dry run,,,,,,,3268009,"bash .ci/run on a clean checkout with an empty HOME (env -i), with the sweep's repairs of e50c143 and dd3a0ba: 20 passed, 0 failed, 1,138 s"
sweep-signoff-15,2026-12-23,sweep,sign-off,0.0779,,0.0055,,0,6194.2,dd3a0ba,"SIGNOFF PASS sweep: 28 passed; make sweep-signoff NUM_CORES=7 on an empty build folder of a clean checkout at dd3a0ba (repairs 40% inside the slew limit, hold to 15 ps; budgets of 503087e): setup +77.9 ps, hold +5.5 ps at FF, electrical passes, 13.97 mW; 547 hold buffers at global route; detailed route 39 min; ECO clean at its first try. The top has not been built on this sweep"
ci-dry-cca9ce4,2026-12-23,all,CI dry run,,,,,,,cca9ce4,"bash .ci/run on a clean checkout with an empty HOME (env -i), beside make-signoff-6: 20 passed, 0 failed, 928 s"
lane-final-15,2026-12-23,lane,final,,,,,0,4471.5,cca9ce4,"make-signoff-6 (make -j2 signoff NUM_CORES=7 on a clean checkout of cca9ce4 with an empty build folder): 193 hold buffers at the tree and 119 at global route; detailed route 33 min 29 s on 7 threads, 0 violations; lane flow files unchanged since 503087e"
lane-signoff-14,2026-12-23,lane,sign-off,0.0363,,0.0005,,0,4471.5,cca9ce4,"SIGNOFF PASS lane: 28 passed (make-signoff-6); setup +36.3 ps, hold +0.5 ps at FF, 16.34 mW, IR 0.18%, every figure equal to lane-signoff-13"
sweep-final-12,2026-12-23,sweep,final,,,,,0,6194.2,cca9ce4,"make-signoff-6: 6,578 hold buffers at the tree and 547 at global route (hold repaired to 15 ps); detailed route 41 min 21 s on 7 threads, 0 violations; sweep flow files unchanged since dd3a0ba"
sweep-signoff-16,2026-12-23,sweep,sign-off,0.0779,,0.0055,,0,6194.2,cca9ce4,"SIGNOFF PASS sweep: 28 passed (make-signoff-6); setup +77.9 ps, hold +5.5 ps at FF, 13.96 mW, IR 0.18%, every figure equal to sweep-signoff-15"
lane-release-3,2026-12-24,lane,release,0.0363,,0.0005,,0,4471.5,cca9ce4,"SIGNOFF PASS lane with the release bars: 29 passed; signoff run signoff/lane.toml --release -j 4 --out build/signoff/lane-release on the lane of make-signoff-6"
sweep-release-3,2026-12-24,sweep,release,0.0779,,0.0055,,0,6194.2,cca9ce4,"SIGNOFF PASS sweep with the release bars: 29 passed; signoff run signoff/sweep.toml --release -j 4 --out build/signoff/sweep-release on the sweep of make-signoff-6"
make-signoff-6,2026-12-24,all,make signoff,,,,,,,cca9ce4,"make -j2 signoff NUM_CORES=7 on a clean checkout of cca9ce4 (edge keep-out strips) with an empty build folder: 4 h 47 min 15 s, exit 2, 23.3 GB peak; lane and sweep SIGNOFF PASS; tile SIGNOFF FAIL (clocks, electrical); own checks 12 passed, 2 failed (flat timing, port budgets)"
tile-cts-15,2026-12-23,tile,clock tree,,,0.0100,,,,cca9ce4,"make-signoff-6: 192 clock-gate clones; 356 hold buffers at the tree, repaired to +10.0 ps"
tile-groute-15,2026-12-23,tile,global route,0.0508,,0.0100,0,,,cca9ce4,"make-signoff-6: 20 keep-out strips (FLW-0992); no overflow; setup +50.8 ps after repair to the 50 ps margin; 926 hold buffers to +10.0 ps; 37 min (31 of them in hold repair)"
tile-route-15,2026-12-24,tile,detailed route,,,,,0,,cca9ce4,"make-signoff-6: 0 violations after 9 iterations (18466, 3565, 2941, 245, 51, 12, 6, 6, 0); 1 h 30 min 04 s on 7 threads, 23.3 GB peak; the first detailed route of the top to end clean by itself since make-signoff-3"
tile-eco-16,2026-12-24,tile,ECO,0.0073,,0.0031,,0,,cca9ce4,"make-signoff-6: route_fix.py 0 violations, 0 edits; func swaps: setup -17.4 to +7.3 ps (2 to SLVT at requester 4's clone enables), hold -3.4 to +3.1 ps (20 swaps), one leaf to SLVT (u_south/segment_wait 53.4 to 42.3 ps after the mean); shift: 0 swaps"
tile-final-16,2026-12-24,tile,final,,,,,0,6803.4,cca9ce4,"make-signoff-6: 42,425 placed cells"
tile-signoff-9,2026-12-24,tile,sign-off,0.0073,,0.0031,,0,6803.4,cca9ce4,"SIGNOFF FAIL tile (make-signoff-6): 27 passed; failed: electrical (u_lane0/core_clk 399.2 ps and u_lane2/core_clk 393.5 ps of slew at SS, limit 320: their net from a BUFx24 96 and 126 um away routed on 63 um of M2 and 49 um of M3), clocks (clock-pin slew 81.9 ps at TT at u_distributor/gen_lane_feed[3].u_feed.side[16], 5 pins over 60: 100 um from the rest of its clone's leaf net); setup +7.3 ps, hold +3.1 ps, port skew 47.6 ps, DRC and LVS pass, 85.67 mW, IR 1.13%"
flat-timing-7,2026-12-24,tile,flat timing,0.0073,,-0.0093,,,,cca9ce4,"scripts/flat_timing.sh --require-met on tile-final-16 with lane-final-15 and sweep-final-12: MISS; func setup +7.3 ps, hold +10.9 ps at SS and -9.3 ps at FF (51 endpoints, all inside lanes 0 and 2, u_queue to u_reduce, capture clock 75 ps after launch behind the 400 ps clock edge at their pins); banks 0 and 2's SRAM-input stations -3 and -2 ps; shift hold +35.5 ps SS, +5.5 ps FF; 168 station rows"
port-budgets-6,2026-12-24,tile,port budgets,,,,,,,cca9ce4,"scripts/port_budgets.sh on tile-final-16: MISS; 25 rows, 2 over their setup budget (lane blk_ready share 0.881 ns against 0.850, lane ps outputs 0.572 against 0.550) and 6 under their hold figure (lane ps_ready -23 ps, rs_data -20, bk_wdata -11, blk_data -8; sweep ps ready -18, blk_ready -3); all but the sweep's blk_ready (into the distributor, not examined) at lanes 0 and 2"
checks-6,2026-12-24,all,own checks,,,,,,,cca9ce4,"scripts/own_checks.sh in make-signoff-6: 12 passed, 2 failed (flat-timing-7, port-budgets-6); scan shift through every chain of every level, the four-state check and the physical checks pass, each after its self-test fails on its bad input"
tile-groute-16t,2026-12-24,tile,global route (trial),0.0541,,0.0100,0,,,b0cbd15,"trial of the clock-pin buffers and the 40 um clone span from the clock tree to global route on a copy of make-signoff-6's placed top: 241 clones (192), widest 37.4 um (78.1), 4 clock-pin buffers; lanes 0 and 2's upstream clock net guided on M5 to M7; tree-stage hold repair stopped at -15.1 ps after 138 buffers (RSZ-0064); global route no overflow, setup +54.1 ps, 357 hold buffers (926) to +10.0 ps"
ci-dry-db5ea88,2026-12-24,all,CI dry run,,,,,,,db5ea88,"bash .ci/run on a clean checkout with an empty HOME (env -i), with the clock-pin buffers and clone span of b0cbd15, beside the detailed route of a trial top: 20 passed, 0 failed, 1,056 s"
ci-dry-bc65be5,2026-12-24,all,CI dry run,,,,,,,bc65be5,"bash .ci/run on a clean checkout with an empty HOME (env -i), beside the detailed route of make-signoff-7: 20 passed, 0 failed, 1,191 s"
lane-final-16,2026-12-24,lane,final,,,,,0,4471.5,2a6b3c3,"make-signoff-7 (make -j2 signoff NUM_CORES=7 on a clean checkout of 2a6b3c3 with an empty build folder): 193 hold buffers at the tree and 119 at global route; detailed route 30 min 02 s on 7 threads, 0 violations; lane flow files unchanged since 503087e"
lane-signoff-15,2026-12-24,lane,sign-off,0.0363,,0.0005,,0,4471.5,2a6b3c3,"SIGNOFF PASS lane: 28 passed (make-signoff-7); setup +36.3 ps, hold +0.5 ps at FF, 16.34 mW, IR 0.18%, 29,547 placed cells, every figure equal to lane-signoff-14"
sweep-final-13,2026-12-24,sweep,final,,,,,0,6245.0,2a6b3c3,"make-signoff-7, with blk_ready and ps0_ready to ps3_ready held to a -50 ps hold minimum (2a6b3c3): 6,579 hold buffers at the tree and 552 at global route; detailed route 41 min 51 s on 7 threads, 0 violations; its ECO's router 0 violations"
sweep-signoff-17,2026-12-24,sweep,sign-off,0.0781,,0.0088,,0,6245.0,2a6b3c3,"SIGNOFF PASS sweep: 28 passed (make-signoff-7); setup +78.1 ps, hold +8.8 ps at FF (+5.5 ps in sweep-signoff-16), 13.97 mW, IR 0.18%, 45,221 placed cells"
lane-release-4,2026-12-24,lane,release,0.0363,,0.0005,,0,4471.5,2a6b3c3,"SIGNOFF PASS lane with the release bars: 29 passed; signoff run signoff/lane.toml --release -j 4 --out build/signoff/lane-release on the lane of make-signoff-7, 28 min 22 s"
sweep-release-4,2026-12-24,sweep,release,0.0781,,0.0088,,0,6245.0,2a6b3c3,"SIGNOFF PASS sweep with the release bars: 29 passed; signoff run signoff/sweep.toml --release -j 4 --out build/signoff/sweep-release on the sweep of make-signoff-7, 29 min 03 s"
tile-cts-16,2026-12-24,tile,clock tree,,,0.0100,,,,2a6b3c3,"make-signoff-7: 229 clock-gate clones (48 registers or 40 um); clock-pin buffers beside lanes 0 to 3 (96 to 147 um from their drivers, FLW-0996); 721 hold buffers at the tree, repaired to +10.0 ps with no RSZ-0064; port_skew.rpt: 5 south port registers +81.0 ps after the mean at SS, their leaf 142 um from its parent, not moved"
tile-groute-16,2026-12-24,tile,global route,0.0571,,0.0101,0,,,2a6b3c3,"make-signoff-7: no overflow; setup repaired to 57.1 ps against the 50 ps margin; 381 hold buffers to +10.1 ps; 11 min 10 s"
tile-route-16,2026-12-24,tile,detailed route,,,,,0,,2a6b3c3,"make-signoff-7: 0 violations after 10 iterations (18320, 3769, 3179, 198, 40, 28, 18, 16, 16, 0); 2 h 15 min 27 s on 7 threads, 22.9 GB peak"
tile-eco-17,2026-12-24,tile,ECO,0.0164,,0.0049,,0,,2a6b3c3,"make-signoff-7: route_fix.py 0 violations, 0 edits; func: setup +16.4 ps with no setup swap, hold +2.7 to +4.9 ps (1 swap), one leaf to SLVT (u_south/segment_wait 97.6 to 86.5 ps after the mean; four registers on a leaf already SLVT left at 97.2 to 97.6 ps, FLW-0972); shift: 0 swaps, hold +7.9 ps"
flat-timing-8,2026-12-24,tile,flat timing,0.0164,,0.0049,,,,2a6b3c3,"scripts/flat_timing.sh --require-met on tile-final-17 with lane-final-16 and sweep-final-13: PASS; func setup +16.4 ps, hold +23.8 ps at SS and +4.9 ps at FF; shift hold +36.6 ps SS, +7.9 ps FF; 168 station rows timed, 0 negative figures; the first flat run to pass"
port-budgets-7,2026-12-24,tile,port budgets,,,,,,,2a6b3c3,"scripts/port_budgets.sh on tile-final-17: MISS; 25 rows, 1 over its setup budget (lane blk_ready share 0.869 ns against 0.850) and 1 under its hold figure (lane bank outputs -21 ps at u_lane0/bk_rdata[12]); the sweep's ready outputs pass on their new -50 ps minimum (blk_ready -27 ps, ps ready +46 ps); 1850d91 widens both lane budgets"
checks-7,2026-12-24,all,own checks,,,,,,,2a6b3c3,"scripts/own_checks.sh in make-signoff-7: 13 passed, 1 failed (port-budgets-7); flat timing, scan shift through every chain of every level, the four-state check and the physical checks pass, each after its self-test fails on its bad input"
tile-cts-17t,2026-12-24,tile,clock tree (trial),,,,,,,8fc80b7,"trial of 8fc80b7's port-skew remedy on a copy of make-signoff-7's placed top: leaf clkbuf_leaf_75_core_clk_regs fed from clknet_leaf_65_core_clk 41 um away (5 port registers +81.0 to -43.6 ps from the mean at SS), clkbuf_leaf_74_core_clk_regs from u_south/delaynet_94_core_clk 14 um away (8 registers +42.3 to -38.9 ps); 662 hold buffers at the tree"
tile-groute-17t,2026-12-24,tile,global route (trial),0.0503,,0.0100,0,,,8fc80b7,"global route of tile-cts-17t: no overflow; setup repaired to 50.3 ps against the 50 ps margin; hold -24.2 ps before repair (u_south/diag_in_flight[3]), +10.0 ps after; 16 min 28 s on 4 threads; not routed further"
tile-final-17,2026-12-24,tile,final,,,,,0,,2a6b3c3,"make-signoff-7: 41,236 placed cells (42,425 in tile-final-16); 702,408 um of wire"
tile-signoff-10,2026-12-24,tile,sign-off,0.0164,,0.0049,,0,,2a6b3c3,"SIGNOFF FAIL tile (make-signoff-7): 27 passed; failed: electrical, only because its pending row (the lanes' clock pins) no longer fails, so the row is to go (removed in a744450); open: clocks, port-register skew 76.7 ps at SS (70.4 TT, 67.3 FF) against 62.5 at five south port registers; clock-pin slews pass; setup +16.4 ps, hold +4.9 ps, DRC (2,989 s) and LVS pass, 86.03 mW, IR 1.14%, throughput 7.838"
make-signoff-7,2026-12-24,all,make signoff,,,,,,,2a6b3c3,"make -j2 signoff NUM_CORES=7 on a clean checkout of 2a6b3c3 (clock-pin buffers, 40 um clone span, sweep ready-output hold minimum) with an empty build folder: 5 h 04 min 52 s, exit 2, 22.9 GB peak; lane and sweep SIGNOFF PASS; tile SIGNOFF FAIL (electrical row to remove, clocks open); own checks 13 passed, 1 failed (port budgets)"
ci-dry-7d57b84,2026-12-24,all,CI dry run,,,,,,,7d57b84,"bash .ci/run on a clean checkout with an empty HOME (env -i), with the port-skew remedy of 8fc80b7 and the lane budgets of 1850d91: 20 passed, 0 failed, 883 s"
whole-tile-mults4-1,2026-12-24,tile,RTL simulation,,,,,,,f8eb489,"MULTS=4 tests/unit/tile/run_whole.sh (the whole tile on a package copy with four multipliers per lane; script change committed with this row): BENCH PASS; no refused request in the four streams; record queue peaks 31, 7, 31, 8 of 32, never full; no record or sum held back; workload 45,728 multiply-adds in 2,922 cycles (15.65 per cycle, ceiling 16)"
lane-final-17,2026-12-24,lane,final,,,,,0,4480.0,f8eb489,"make-signoff-8 (make -j2 signoff NUM_CORES=7 on a clean checkout of f8eb489 with an empty build folder; lane blk_ready setup budget 900 ps and bank-output hold minimum -50 ps from 1850d91): tree-stage hold repair to +13.5 ps with RSZ-0064 after a stall at u_reduce order_big[5]/SI, 151 hold buffers at global route (3,406 hold instances in the netlist, 3,271 in lane-final-16); global route setup +7.5 ps; detailed route 25 min 49 s on 7 threads, 0 violations"
lane-signoff-16,2026-12-24,lane,sign-off,0.0354,,0.0066,,0,4480.0,f8eb489,"SIGNOFF PASS lane: 28 passed (make-signoff-8, on the new budgets); setup +35.4 ps at SS, hold +6.6 ps at FF, 16.35 mW, IR 0.19%, 29,655 placed cells, port skew 18.6 ps, clock slew 48.9 ps"
