# Top constraints with 3 ns more setup uncertainty

source constraints/hduc_top.sdc

# Raise the core clock's setup uncertainty from 0.22 ns to 3.22 ns
set_clock_uncertainty -setup 3.22 [get_clocks core_clk]
