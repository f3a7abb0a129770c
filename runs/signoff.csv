name,figure,value
cfp,bench_frame_cycles,256
cfp,cell_area_um2,14539
cfp,core_area_um2,62093.3
cfp,die_area_um2,65973.2
cfp,excepted_endpoints,2920
cfp,exceptions,20
cfp,hold_slack_ns,0.007276
cfp,max_delays_ns,0.68
cfp,period_ns,0.68
cfp,power_mw,151.769
cfp,setup_slack_ns,0.067728
cfp,synth_cells,76450
cfp,timed_endpoints,86084
cfp,wire_length_um,737512
cfp_1600,bench_frame_cycles,256
cfp_1600,cell_area_um2,14539
cfp_1600,core_area_um2,62093.3
cfp_1600,die_area_um2,65973.2
cfp_1600,excepted_endpoints,2920
cfp_1600,exceptions,20
cfp_1600,hold_slack_ns,0.007276
cfp_1600,max_delays_ns,0.625
cfp_1600,period_ns,0.625
cfp_1600,power_mw,161.301
cfp_1600,setup_slack_ns,0.012728
cfp_1600,synth_cells,76450
cfp_1600,timed_endpoints,86084
cfp_1600,wire_length_um,737512
