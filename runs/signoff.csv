name,figure,value
hduc_antenna,bench_egress_cycles_per_sample,9
hduc_antenna,cell_area_um2,645482
hduc_antenna,core_area_um2,1.23894e+06
hduc_antenna,die_area_um2,1.26651e+06
hduc_antenna,excepted_endpoints,0
hduc_antenna,exceptions,4
hduc_antenna,hold_slack_ns,0.063971
hduc_antenna,period_ns,7.233
hduc_antenna,power_mw,30.5858
hduc_antenna,setup_slack_ns,0.466924
hduc_antenna,synth_cells,31049
hduc_antenna,timed_endpoints,24780
hduc_antenna,wire_length_um,2.18972e+06
hduc_top,bench_egress_cycles_per_sample,9
hduc_top,cell_area_um2,336852
hduc_top,core_area_um2,6.06207e+06
hduc_top,die_area_um2,6.18249e+06
hduc_top,excepted_endpoints,3498
hduc_top,exceptions,10
hduc_top,hold_slack_ns,0.05095
hduc_top,max_delays_ns,47.3
hduc_top,period_ns,7.233
hduc_top,power_mw,142.751
hduc_top,setup_slack_ns,0.099018
hduc_top,synth_cells,14520
hduc_top,timed_endpoints,15695
hduc_top,wire_length_um,1.92654e+06
