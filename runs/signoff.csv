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
