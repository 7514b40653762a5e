# Shift-mode timing of the placed design

source [file join [file dirname [info script]] common.tcl]
set mode shift
open_stage 7_place_detail
estimate_parasitics -placement

# Report shift timing
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format end > $build/7_place_detail.shift
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format end >> $build/7_place_detail.shift
record shift setup_wns_ns [format %.3f [worst_slack -max]]
record shift hold_wns_ns [format %.3f [worst_slack -min]]
if {![check_setup -unconstrained_endpoints]} {
    error "report_shift: unconstrained endpoints in shift mode"
}
