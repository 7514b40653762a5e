# Partition constraints, func mode, with a faulty setup uncertainty
set core_period 7.233
create_clock -name core_clk -period $core_period [get_ports {core_clk}]
set_clock_uncertainty -setup 0.32 core_clk
set_clock_uncertainty -hold 0.05 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_case_analysis 0 [get_ports {test_mode}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
