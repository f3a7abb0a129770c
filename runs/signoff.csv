name,figure,value
cfp,bench_frame_cycles,256
cfp,cell_area_um2,14142.1
cfp,core_area_um2,62093.3
cfp,die_area_um2,65973.2
cfp,excepted_endpoints,2868
cfp,exceptions,20
cfp,hold_slack_ns,0.001996
cfp,max_delays_ns,0.68
cfp,period_ns,0.68
cfp,power_mw,183.794
cfp,setup_slack_ns,0.011523
cfp,synth_cells,75115
cfp,timed_endpoints,85956
cfp,wire_length_um,704394
