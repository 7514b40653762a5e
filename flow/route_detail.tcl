# Detailed route

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 9_route_global {slow fast}
read_guides $build/9_route_global.guides

# Route
detailed_route -output_drc $build/10_route_detail.drc -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer \
    -verbose 1

# Repair antennas left by the router
set antenna_nets [check_antennas -report_file $build/10_route_detail.antenna_before]
record route_detail antenna_nets_routed $antenna_nets
if {$antenna_nets > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $build/10_route_detail.drc -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer \
        -verbose 1
}
record route_detail antenna_nets [check_antennas -report_file $build/10_route_detail.antenna]

# Count the router's markers
set markers 0
if {[file exists $build/10_route_detail.drc]} {
    set file [open $build/10_route_detail.drc]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
}
record route_detail router_markers $markers

save_stage 10_route_detail
