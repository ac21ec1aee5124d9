name,figure,value
hist_part,bench_latency_cycles,9
hist_part,bench_updates_per_cycle,16
hist_part,cell_area_um2,867105
hist_part,core_area_um2,2.30999e+06
hist_part,die_area_um2,2.34101e+06
hist_part,excepted_endpoints,0
hist_part,exceptions,2
hist_part,hold_slack_ns,0.06827
hist_part,period_ns,8.695
hist_part,power_mw,21.0411
hist_part,setup_slack_ns,0.088639
hist_part,synth_cells,38895
hist_part,timed_endpoints,45739
hist_part,wire_length_um,3.59502e+06
hist_top,bench_latency_cycles,9
hist_top,bench_updates_per_cycle,16
hist_top,cell_area_um2,391713
hist_top,core_area_um2,1.13304e+07
hist_top,die_area_um2,1.13878e+07
hist_top,excepted_endpoints,2535
hist_top,exceptions,9
hist_top,hold_slack_ns,0.097125
hist_top,max_delays_ns,68
hist_top,period_ns,8.695
hist_top,power_mw,99.5993
hist_top,setup_slack_ns,0.596386
hist_top,synth_cells,12207
hist_top,timed_endpoints,24250
hist_top,wire_length_um,2.15612e+06
hist_top_eco_hot,bench_latency_cycles,9
hist_top_eco_hot,bench_updates_per_cycle,16
hist_top_eco_hot,cell_area_um2,391713
hist_top_eco_hot,core_area_um2,1.13304e+07
hist_top_eco_hot,die_area_um2,1.13878e+07
hist_top_eco_hot,excepted_endpoints,2535
hist_top_eco_hot,exceptions,9
hist_top_eco_hot,hold_slack_ns,0.097125
hist_top_eco_hot,max_delays_ns,68
hist_top_eco_hot,period_ns,8.695
hist_top_eco_hot,power_mw,99.6028
hist_top_eco_hot,setup_slack_ns,0.596224
hist_top_eco_hot,synth_cells,12248
hist_top_eco_hot,timed_endpoints,24262
hist_top_eco_hot,wire_length_um,2.16944e+06
