name,figure,value
lane,bench_cycles,53304
lane,bench_offdiag_macs_per_cycle,7.838
lane,bench_read_latency_max_cycles,7
lane,bench_read_pairs_checked,20
lane,bench_sweep_row_interval_max_cycles,11
lane,cell_area_um2,4479.95
lane,core_area_um2,12933.6
lane,die_area_um2,13435.5
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.006606
lane,period_ns,1.25
lane,power_mw,16.3541
lane,setup_slack_ns,0.035413
lane,synth_cells,25111
lane,timed_endpoints,21816
lane,wire_length_um,173570
sweep,bench_cycles,53304
sweep,bench_offdiag_macs_per_cycle,7.838
sweep,bench_read_latency_max_cycles,7
sweep,bench_read_pairs_checked,20
sweep,bench_sweep_row_interval_max_cycles,11
sweep,cell_area_um2,6194.63
sweep,core_area_um2,12603.6
sweep,die_area_um2,13100.1
sweep,excepted_endpoints,0
sweep,exceptions,2
sweep,hold_slack_ns,0.008759
sweep,period_ns,1.25
sweep,power_mw,13.9661
sweep,setup_slack_ns,0.078084
sweep,synth_cells,37230
sweep,timed_endpoints,25926
sweep,wire_length_um,208850
tile,bench_cycles,53304
tile,bench_offdiag_macs_per_cycle,7.838
tile,bench_read_latency_max_cycles,7
tile,bench_read_pairs_checked,20
tile,bench_sweep_row_interval_max_cycles,11
tile,cell_area_um2,6775.59
tile,core_area_um2,102714
tile,die_area_um2,104103
tile,excepted_endpoints,408
tile,exceptions,14
tile,hold_slack_ns,0.002162
tile,max_delays_ns,1.25
tile,period_ns,1.25
tile,power_mw,86.5369
tile,setup_slack_ns,0.018748
tile,synth_cells,26315
tile,timed_endpoints,39470
tile,wire_length_um,706057
