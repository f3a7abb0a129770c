name,figure,value
cfp,bench_frame_cycles,256
cfp,cell_area_um2,14210.9
cfp,core_area_um2,62093.3
cfp,die_area_um2,65973.2
cfp,excepted_endpoints,2832
cfp,exceptions,20
cfp,hold_slack_ns,0.00377
cfp,max_delays_ns,0.68
cfp,period_ns,0.68
cfp,power_mw,149.934
cfp,setup_slack_ns,0.012382
cfp,synth_cells,74660
cfp,timed_endpoints,85908
cfp,wire_length_um,722826
cfp_eco3,bench_frame_cycles,256
cfp_eco3,cell_area_um2,14210.9
cfp_eco3,core_area_um2,62093.3
cfp_eco3,die_area_um2,65973.2
cfp_eco3,excepted_endpoints,2834
cfp_eco3,exceptions,20
cfp_eco3,hold_slack_ns,0.00377
cfp_eco3,max_delays_ns,0.68
cfp_eco3,period_ns,0.68
cfp_eco3,power_mw,148.668
cfp_eco3,setup_slack_ns,0.012382
cfp_eco3,synth_cells,74652
cfp_eco3,timed_endpoints,85912
cfp_eco3,wire_length_um,722879
