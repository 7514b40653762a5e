# Top-level constraints

# Select the mode
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(HDUC_MODE)]} {
    set mode $::env(HDUC_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "hduc_top.sdc: unknown mode $mode"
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

# Ring clock
if {$mode eq "func"} {
    set ring_period 20.0
} else {
    set ring_period 50.0
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.6 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Set the test controls
if {$mode eq "func"} {
    # Functional mode holds test_mode low, so the reset synchronizers drive the resets.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode holds scan_en low, so every scan flop takes its functional data.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode holds test_mode high, so the reset pins bypass the synchronizers.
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
set ingress_inputs [get_ports {ing*_data[*] ing*_valid ing*_slot[*] ing*_symbol}]
set ingress_outputs [get_ports {ing*_ready}]
set egress_outputs [get_ports {egr*_data[*] egr*_valid}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set resets [get_ports {core_rst_n ring_rst_n}]
set test_controls [get_ports {test_mode scan_en}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set ring_scan_input [get_ports {scan_in[19]}]
set ring_scan_output [get_ports {scan_out[19]}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
if {$mode eq "func"} {
    set ingress_budget 3.3
    set egress_budget 3.6
    set ring_budget 8.0
} else {
    set ingress_budget 10.0
    set egress_budget 10.0
    set ring_budget 10.0
}

# Ingress and egress on the core clock
set_input_delay {*}$core_outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$core_outside -min 0.0 $ingress_inputs
set_output_delay {*}$core_outside -max $egress_budget $ingress_outputs
set_output_delay {*}$core_outside -min 0.0 $ingress_outputs
set_output_delay {*}$core_outside -max $egress_budget $egress_outputs
set_output_delay {*}$core_outside -min 0.0 $egress_outputs

# Ring on the ring clock
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan ports, core chains and the ring chain
set_input_delay {*}$core_outside -max $ingress_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $egress_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max $ingress_budget $ring_scan_input
set_input_delay {*}$ring_outside -min 0.0 $ring_scan_input
set_output_delay {*}$ring_outside -max $egress_budget $ring_scan_output
set_output_delay {*}$ring_outside -min 0.0 $ring_scan_output

# Test controls, held by case analysis in both modes
set_input_delay {*}$core_outside -max $ingress_budget $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls

# Asynchronous resets
set_input_delay {*}$core_outside -max $ingress_budget [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max $ingress_budget [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]
# Both resets are asynchronous at the pins and enter two-flop synchronizers, so their paths get the pin budget and one core period inside.
# In shift mode the test bypass takes them to every register, so they get 20 ns of the shift period inside.
set reset_inside [expr {$mode eq "func" ? 7.0 : 20.0}]
set_max_delay [expr {$ingress_budget + $reset_inside}] -ignore_clock_latency -from $resets
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from $resets

# Crossings between the ring and core clocks
# The clocks are asynchronous. Gray pointers, the snapshot handshake and the reset crossings are bounded by one core period, so that no bit of a word skews past a sampling edge.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The synchronizers resolve the crossing, so it has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The ring to core crossing takes the same bound as the other direction.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The synchronizers resolve the crossing, so it has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
