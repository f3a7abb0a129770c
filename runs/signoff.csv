name,figure,value
cfp,bench_frame_cycles,256
cfp,cell_area_um2,14606.5
cfp,core_area_um2,62093.3
cfp,die_area_um2,65973.2
cfp,excepted_endpoints,3226
cfp,exceptions,20
cfp,hold_slack_ns,0.008779
cfp,max_delays_ns,0.68
cfp,period_ns,0.68
cfp,power_mw,183.517
cfp,setup_slack_ns,0.015682
cfp,synth_cells,75061
cfp,timed_endpoints,86100
cfp,wire_length_um,731565
