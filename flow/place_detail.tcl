# Detailed placement

source [file join [file dirname [info script]] common.tcl]
open_stage 6_place_global

# Buffer long and heavy nets, the scan enable among them, then repair setup on placed wires
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0

# Legalize and check
detailed_placement
check_placement -verbose
global_connect
set legalized 1
source [file join $flow_dir checks.tcl]
estimate_parasitics -placement

# Report slow-corner timing of the placed design with ideal clocks
report_checks -path_delay max -group_path_count 20 -format full > $build/7_place_detail.paths
report_checks -path_delay min -group_path_count 5 -format full > $build/7_place_detail.hold
record place_detail setup_wns_ns [format %.3f [worst_slack -max]]
record place_detail setup_tns_ns [format %.3f [total_negative_slack -max]]
record place_detail hold_wns_ns [format %.3f [worst_slack -min]]
report_design_area

save_stage 7_place_detail
write_verilog $build/7_place_detail.v
