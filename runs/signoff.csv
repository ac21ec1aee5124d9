name,figure,value
hist_part,bench_latency_cycles,9
hist_part,bench_updates_per_cycle,16
hist_part,cell_area_um2,867007
hist_part,core_area_um2,2.30999e+06
hist_part,die_area_um2,2.34101e+06
hist_part,excepted_endpoints,0
hist_part,exceptions,2
hist_part,hold_slack_ns,0.039984
hist_part,period_ns,8.695
hist_part,power_mw,21.0641
hist_part,setup_slack_ns,0.17527
hist_part,synth_cells,38895
hist_part,timed_endpoints,45649
hist_part,wire_length_um,3.55554e+06
hist_top,bench_latency_cycles,9
hist_top,bench_updates_per_cycle,16
hist_top,cell_area_um2,407291
hist_top,core_area_um2,1.13304e+07
hist_top,die_area_um2,1.13878e+07
hist_top,excepted_endpoints,2481
hist_top,exceptions,9
hist_top,hold_slack_ns,0.072402
hist_top,max_delays_ns,68
hist_top,period_ns,8.695
hist_top,power_mw,99.7796
hist_top,setup_slack_ns,0.503911
hist_top,synth_cells,12203
hist_top,timed_endpoints,24196
hist_top,wire_length_um,2.19061e+06
hist_top_eco_hot,bench_latency_cycles,9
hist_top_eco_hot,bench_updates_per_cycle,16
hist_top_eco_hot,cell_area_um2,407291
hist_top_eco_hot,core_area_um2,1.13304e+07
hist_top_eco_hot,die_area_um2,1.13878e+07
hist_top_eco_hot,excepted_endpoints,2493
hist_top_eco_hot,exceptions,9
hist_top_eco_hot,hold_slack_ns,0.072516
hist_top_eco_hot,max_delays_ns,68
hist_top_eco_hot,period_ns,8.695
hist_top_eco_hot,power_mw,99.7838
hist_top_eco_hot,setup_slack_ns,0.503544
hist_top_eco_hot,synth_cells,12254
hist_top_eco_hot,timed_endpoints,24220
hist_top_eco_hot,wire_length_um,2.20351e+06
