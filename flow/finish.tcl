# Fill and final views

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 10_route_detail {slow fast}

set block [ord::get_db_block]

# Fill the rows
# Plain fill cells only, since the kit's decap cells break its Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count the area without fill
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match $fill_cells_pattern [$master getName]]} {
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
}
set dbu [$block getDbUnitsPerMicron]
record finish cell_area_um2 [format %.1f [expr {$area / $dbu / $dbu}]]

# Save the layout before extraction, which drops the router's patches
save_stage 11_finish
write_def $build/final.def
write_verilog $build/final.v

# Time the extracted layout as sign-off does
extract_as_signoff {slow fast}
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end > $build/11_finish.ends
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {capacitance slew fanout} > $build/11_finish.paths
report_checks -path_delay min -sort_by_slack -group_path_count 5 > $build/11_finish.hold
record finish setup_wns_ns [format %.3f [worst_slack -max]]
record finish setup_tns_ns [format %.3f [total_negative_slack -max]]
record finish hold_wns_ns [format %.3f [worst_slack -min]]
