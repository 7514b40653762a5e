name,figure,value
hduc_antenna,bench_egress_cycles_per_sample,9
hduc_antenna,cell_area_um2,591533
hduc_antenna,core_area_um2,1.09367e+06
hduc_antenna,die_area_um2,1.11917e+06
hduc_antenna,excepted_endpoints,0
hduc_antenna,exceptions,4
hduc_antenna,hold_slack_ns,0.092106
hduc_antenna,period_ns,7.233
hduc_antenna,power_mw,19.8108
hduc_antenna,setup_slack_ns,0.5674
hduc_antenna,synth_cells,23382
hduc_antenna,timed_endpoints,25362
hduc_antenna,wire_length_um,1.8434e+06
hduc_antenna_eco,bench_egress_cycles_per_sample,9
hduc_antenna_eco,cell_area_um2,591685
hduc_antenna_eco,core_area_um2,1.09367e+06
hduc_antenna_eco,die_area_um2,1.11917e+06
hduc_antenna_eco,excepted_endpoints,0
hduc_antenna_eco,exceptions,4
hduc_antenna_eco,hold_slack_ns,0.094268
hduc_antenna_eco,period_ns,7.233
hduc_antenna_eco,power_mw,20.0924
hduc_antenna_eco,setup_slack_ns,0.376986
hduc_antenna_eco,synth_cells,23382
hduc_antenna_eco,timed_endpoints,25362
hduc_antenna_eco,wire_length_um,1.84355e+06
hduc_top,bench_egress_cycles_per_sample,9
hduc_top,cell_area_um2,334969
hduc_top,core_area_um2,752432
hduc_top,die_area_um2,5.39266e+06
hduc_top,excepted_endpoints,3642
hduc_top,exceptions,10
hduc_top,hold_slack_ns,0.110142
hduc_top,max_delays_ns,47.3
hduc_top,period_ns,7.233
hduc_top,power_mw,93.1575
hduc_top,setup_slack_ns,0.346264
hduc_top,synth_cells,13523
hduc_top,timed_endpoints,15875
hduc_top,wire_length_um,1.89065e+06
hduc_top_eco,bench_egress_cycles_per_sample,9
hduc_top_eco,cell_area_um2,335332
hduc_top_eco,core_area_um2,752432
hduc_top_eco,die_area_um2,5.39266e+06
hduc_top_eco,excepted_endpoints,3642
hduc_top_eco,exceptions,10
hduc_top_eco,hold_slack_ns,0.112846
hduc_top_eco,max_delays_ns,47.3
hduc_top_eco,period_ns,7.233
hduc_top_eco,power_mw,94.5063
hduc_top_eco,setup_slack_ns,0.104905
hduc_top_eco,synth_cells,13523
hduc_top_eco,timed_endpoints,15875
hduc_top_eco,wire_length_um,1.88414e+06
