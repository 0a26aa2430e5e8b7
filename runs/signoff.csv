name,figure,value
olt_corr,bench_cycles,321519
olt_corr,bench_records_per_ms,32
olt_corr,bench_samples_lost,0
olt_corr,cell_area_um2,795994
olt_corr,core_area_um2,1.13589e+06
olt_corr,die_area_um2,1.15668e+06
olt_corr,excepted_endpoints,0
olt_corr,exceptions,5
olt_corr,hold_slack_ns,0.079696
olt_corr,period_ns,7.518
olt_corr,power_mw,40.7038
olt_corr,setup_slack_ns,0.056061
olt_corr,synth_cells,24975
olt_corr,timed_endpoints,37914
olt_corr,wire_length_um,2.03741e+06
olt_top,bench_cycles,321519
olt_top,bench_records_per_ms,32
olt_top,bench_samples_lost,0
olt_top,cell_area_um2,1.52886e+06
olt_top,core_area_um2,8.42597e+06
olt_top,die_area_um2,8.57179e+06
olt_top,excepted_endpoints,328
olt_top,exceptions,16
olt_top,hold_slack_ns,0.079569
olt_top,max_delays_ns,7.5
olt_top,period_ns,7.518
olt_top,power_mw,236.146
olt_top,setup_slack_ns,0.146123
olt_top,synth_cells,61183
olt_top,timed_endpoints,62192
olt_top,wire_length_um,6.61968e+06
