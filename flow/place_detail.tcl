# Detailed placement

source [file join [file dirname [info script]] common.tcl]
open_stage 6_place_global

# Repair design and setup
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

# Report placed timing
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end > $build/7_place_detail.ends
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {capacitance slew fanout} > $build/7_place_detail.paths
report_checks -path_delay min -sort_by_slack -group_path_count 5 > $build/7_place_detail.hold
record place_detail setup_wns_ns [format %.3f [worst_slack -max]]
record place_detail setup_tns_ns [format %.3f [total_negative_slack -max]]
record place_detail hold_wns_ns [format %.3f [worst_slack -min]]
report_design_area
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
record place_detail cell_area_um2 [format %.1f [expr {$area / $dbu / $dbu}]]

save_stage 7_place_detail
write_verilog $build/7_place_detail.v
