# Antenna partition constraints

# Select the mode
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(HDUC_MODE)]} {
    set mode $::env(HDUC_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "hduc_antenna.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "func"} {
    set core_period 7.233
} else {
    set core_period 50.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Set the test controls
if {$mode eq "func"} {
    # Functional mode holds test_mode low.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode holds scan_en low, so every scan flop takes its functional data.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode holds test_mode high.
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode holds scan_en high, so every scan flop takes its chain input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Ports by interface
set registered_inputs [get_ports {test_mode scan_en scan_in[*]
    ing_data[*] ing_valid ing_slot[*] ing_symbol
    osc_value[*] osc_chain[*] osc_sin osc_valid seq_period seq_start[*] seq_stop[*]
    cfg_write cfg_read cfg_addr[*] cfg_wdata[*]}]
set registered_outputs [get_ports {scan_out[*] ing_ready egr_data[*] egr_valid
    cfg_rdata[*] cfg_rvalid coef_busy stat_symbol[*] stat_underrun stat_saturate}]

# Drivers and loads
# The abstract's timing views are written without drivers and loads, so that the top counts its own.
if {![info exists ::env(HDUC_ABSTRACT_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk core_rst_n}]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $registered_inputs
    set_load 0.015 $registered_outputs
}

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
if {$mode eq "func"} {
    set input_budget 4.5
    set output_budget 4.5
    set reset_budget 3.5
} else {
    set input_budget 10.0
    set output_budget 10.0
    set reset_budget 10.0
}

# Reset from the top's synchronizer
# The reset is timed as a synchronous input. It gets a shorter budget because it spreads to every register.
set_input_delay {*}$outside -max $reset_budget [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# Data and test inputs from the top's registers
set_input_delay {*}$outside -max $input_budget $registered_inputs
set_input_delay {*}$outside -min 0.0 $registered_inputs

# Outputs to the top's registers
set_output_delay {*}$outside -max $output_budget $registered_outputs
set_output_delay {*}$outside -min 0.0 $registered_outputs
