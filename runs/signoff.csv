name,figure,value
hduc_antenna,bench_egress_cycles_per_sample,9
hduc_antenna,cell_area_um2,659464
hduc_antenna,core_area_um2,1.23894e+06
hduc_antenna,die_area_um2,1.26651e+06
hduc_antenna,excepted_endpoints,0
hduc_antenna,exceptions,4
hduc_antenna,hold_slack_ns,0.085882
hduc_antenna,period_ns,7.233
hduc_antenna,power_mw,30.8293
hduc_antenna,setup_slack_ns,0.876481
hduc_antenna,synth_cells,30691
hduc_antenna,timed_endpoints,24780
hduc_antenna,wire_length_um,2.02815e+06
hduc_antenna_eco,bench_egress_cycles_per_sample,9
hduc_antenna_eco,cell_area_um2,659594
hduc_antenna_eco,core_area_um2,1.23894e+06
hduc_antenna_eco,die_area_um2,1.26651e+06
hduc_antenna_eco,excepted_endpoints,0
hduc_antenna_eco,exceptions,4
hduc_antenna_eco,hold_slack_ns,0.084388
hduc_antenna_eco,period_ns,7.233
hduc_antenna_eco,power_mw,31.1739
hduc_antenna_eco,setup_slack_ns,0.80617
hduc_antenna_eco,synth_cells,30691
hduc_antenna_eco,timed_endpoints,24780
hduc_antenna_eco,wire_length_um,2.02857e+06
hduc_top,bench_egress_cycles_per_sample,9
hduc_top,cell_area_um2,345531
hduc_top,core_area_um2,6.06207e+06
hduc_top,die_area_um2,6.18249e+06
hduc_top,excepted_endpoints,3502
hduc_top,exceptions,10
hduc_top,hold_slack_ns,0.111507
hduc_top,max_delays_ns,47.3
hduc_top,period_ns,7.233
hduc_top,power_mw,143.004
hduc_top,setup_slack_ns,0.741725
hduc_top,synth_cells,14547
hduc_top,timed_endpoints,15705
hduc_top,wire_length_um,1.95631e+06
hduc_top_eco,bench_egress_cycles_per_sample,9
hduc_top_eco,cell_area_um2,345654
hduc_top_eco,core_area_um2,6.06207e+06
hduc_top_eco,die_area_um2,6.18249e+06
hduc_top_eco,excepted_endpoints,3502
hduc_top_eco,exceptions,10
hduc_top_eco,hold_slack_ns,0.13072
hduc_top_eco,max_delays_ns,47.3
hduc_top_eco,period_ns,7.233
hduc_top_eco,power_mw,143.269
hduc_top_eco,setup_slack_ns,0.461268
hduc_top_eco,synth_cells,14547
hduc_top_eco,timed_endpoints,15705
hduc_top_eco,wire_length_um,1.95634e+06
