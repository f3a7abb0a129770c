name,figure,value
cfp,bench_frame_cycles,256
cfp,cell_area_um2,14095.3
cfp,core_area_um2,62093.3
cfp,die_area_um2,65973.2
cfp,excepted_endpoints,2832
cfp,exceptions,20
cfp,hold_slack_ns,0.000906
cfp,max_delays_ns,0.68
cfp,period_ns,0.68
cfp,power_mw,149.905
cfp,setup_slack_ns,0.014667
cfp,synth_cells,74845
cfp,timed_endpoints,85908
cfp,wire_length_um,713737
cfp_eco1,bench_frame_cycles,256
cfp_eco1,cell_area_um2,14095.4
cfp_eco1,core_area_um2,62093.3
cfp_eco1,die_area_um2,65973.2
cfp_eco1,excepted_endpoints,2832
cfp_eco1,exceptions,20
cfp_eco1,hold_slack_ns,0.000906
cfp_eco1,max_delays_ns,0.68
cfp_eco1,period_ns,0.68
cfp_eco1,power_mw,149.905
cfp_eco1,setup_slack_ns,0.014667
cfp_eco1,synth_cells,74791
cfp_eco1,timed_endpoints,85908
cfp_eco1,wire_length_um,713753
cfp_eco2,bench_frame_cycles,256
cfp_eco2,cell_area_um2,14095.4
cfp_eco2,core_area_um2,62093.3
cfp_eco2,die_area_um2,65973.2
cfp_eco2,excepted_endpoints,2832
cfp_eco2,exceptions,20
cfp_eco2,hold_slack_ns,0.000906
cfp_eco2,max_delays_ns,0.68
cfp_eco2,period_ns,0.68
cfp_eco2,power_mw,149.905
cfp_eco2,setup_slack_ns,0.014667
cfp_eco2,synth_cells,74660
cfp_eco2,timed_endpoints,85908
cfp_eco2,wire_length_um,713763
