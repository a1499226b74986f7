name,figure,value
pn_tracker,bench_pair_cycles,16
pn_tracker,bench_tone_update_cycles,128
pn_tracker,cell_area_um2,1.30188e+06
pn_tracker,core_area_um2,3.67498e+06
pn_tracker,die_area_um2,3.76098e+06
pn_tracker,excepted_endpoints,21150
pn_tracker,exceptions,20
pn_tracker,hold_slack_ns,0.052259
pn_tracker,max_delays_ns,28.33
pn_tracker,period_ns,8.33
pn_tracker,power_mw,51.6378
pn_tracker,setup_slack_ns,0.034375
pn_tracker,synth_cells,100172
pn_tracker,timed_endpoints,64614
pn_tracker,wire_length_um,4.18062e+06
pn_tracker-release_1_2,bench_pair_cycles,16
pn_tracker-release_1_2,bench_tone_update_cycles,128
pn_tracker-release_1_2,cell_area_um2,1.30188e+06
pn_tracker-release_1_2,core_area_um2,3.67498e+06
pn_tracker-release_1_2,die_area_um2,3.76098e+06
pn_tracker-release_1_2,excepted_endpoints,21152
pn_tracker-release_1_2,exceptions,20
pn_tracker-release_1_2,hold_slack_ns,0.052259
pn_tracker-release_1_2,max_delays_ns,28.33
pn_tracker-release_1_2,period_ns,8.33
pn_tracker-release_1_2,power_mw,51.6403
pn_tracker-release_1_2,setup_slack_ns,0.034375
pn_tracker-release_1_2,synth_cells,99770
pn_tracker-release_1_2,timed_endpoints,64622
pn_tracker-release_1_2,wire_length_um,4.18598e+06
