name,figure,value
ulc_lane,bench_cycles,11229
ulc_lane,bench_sums_per_kcycle,462.61
ulc_lane,cell_area_um2,6383.28
ulc_lane,core_area_um2,10490.4
ulc_lane,die_area_um2,10769.1
ulc_lane,excepted_endpoints,222
ulc_lane,exceptions,12
ulc_lane,hold_slack_ns,0.009094
ulc_lane,max_delays_ns,0.941176
ulc_lane,period_ns,0.941176
ulc_lane,power_mw,14.4586
ulc_lane,setup_slack_ns,0.013158
ulc_lane,synth_cells,35074
ulc_lane,timed_endpoints,31454
ulc_lane,wire_length_um,185612
ulc_top,bench_cycles,11229
ulc_top,bench_sums_per_kcycle,462.61
ulc_top,cell_area_um2,8350.02
ulc_top,core_area_um2,138000
ulc_top,die_area_um2,139037
ulc_top,excepted_endpoints,541
ulc_top,exceptions,12
ulc_top,hold_slack_ns,0.01022
ulc_top,max_delays_ns,0.941176
ulc_top,period_ns,0.941176
ulc_top,power_mw,216.491
ulc_top,setup_slack_ns,0.010114
ulc_top,synth_cells,41626
ulc_top,timed_endpoints,53588
ulc_top,wire_length_um,712009
