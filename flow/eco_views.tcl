# Load the partition's ECO views into a level's routed layout, and reroute every net that reaches a partition pin
#
# A partition's ECO can change its wiring beside its pins, and its abstract then holds new obstructions there. The
# level's database holds the abstract that it was routed against, so this stage builds the database again from the
# layout's DEF with the partition's ECO abstract, and routes again each net that meets a partition pin, so that the
# level's wires there are made against the partition as it now stands. Cells, placement and the grid stay as they are.

source [file join [file dirname [info script]] common.tcl]
set stage [flow_setting FLOW_ECO_STAGE]
set ::clock_tree_built 1
read_views {slow fast}
read_layers
read_def [flow_setting FLOW_ECO_DEF]
read_constraints

# The supply connections, as the grid stage declares them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# Take the fill out; the ECO stage places it again
remove_fillers

set block [ord::get_db_block]
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal $signal_layers -clock $signal_layers

# Find the nets at the partition pins
set nets {}
set partitions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} continue
    incr partitions
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
            lappend nets $net
        }
    }
}
if {!$partitions || ![llength $nets]} {
    error "eco views: no partition pin nets found in $level"
}
record $stage partitions $partitions

# Route them again
# Each net is taken off and put back on one of its pins, so that the incremental global route counts it as changed.
global_route -start_incremental
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}
global_route -end_incremental -congestion_report_file $build/$stage.congestion
record $stage nets_rerouted [llength $nets]
detailed_route -output_drc $build/$stage.drc -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer -verbose 1

# Repair antennas on the new routes
set antenna_nets [check_antennas -report_file $build/$stage.antenna_before]
record $stage antenna_nets_routed $antenna_nets
if {$antenna_nets > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    global_connect
    detailed_route -output_drc $build/$stage.drc -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer -verbose 1
}
record $stage antenna_nets [check_antennas -report_file $build/$stage.antenna]

# Count the router's markers
proc router_markers {path} {
    set markers 0
    if {[file exists $path]} {
        set file [open $path]
        foreach line [split [read $file] \n] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr markers
            }
        }
        close $file
    }
    return $markers
}

# Route the nets of any marker again from scratch
# The router can stop with a knot between two neighbouring partition pins that it does not open from its own wires,
# so the nets in each marker lose their wires and are routed again, up to three times. Each attempt also takes the
# nets of the partition pins within 5, 10 and then 20 um of a marker, because a knot beside pins two tracks apart
# opens only when its neighbours move as well.
set markers [router_markers $build/$stage.drc]
record $stage router_markers_first $markers
set dbu [$block getDbUnitsPerMicron]
for {set attempt 1} {$markers && $attempt <= 3} {incr attempt} {
    set file [open $build/$stage.drc]
    set report [read $file]
    close $file
    set marked {}
    foreach name [regexp -all -inline {net:\S+} $report] {
        set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
        if {$net ne "NULL" && $net ni $marked} {
            lappend marked $net
        }
    }
    set reach [expr {round(5 * (1 << ($attempt - 1)) * $dbu)}]
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
        set left [expr {round($x0 * $dbu) - $reach}]
        set bottom [expr {round($y0 * $dbu) - $reach}]
        set right [expr {round($x1 * $dbu) + $reach}]
        set top [expr {round($y1 * $dbu) + $reach}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $blocks} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || $net in $marked} continue
                set box [$iterm getBBox]
                if {[$box xMax] >= $left && [$box xMin] <= $right && [$box yMax] >= $bottom && [$box yMin] <= $top} {
                    lappend marked $net
                }
            }
        }
    }
    if {![llength $marked]} break
    global_route -start_incremental
    foreach net $marked {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental
    detailed_route -output_drc $build/$stage.drc -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer -verbose 1
    set markers [router_markers $build/$stage.drc]
    record $stage marker_reroute_${attempt}_nets [llength $marked]
    record $stage marker_reroute_${attempt}_markers $markers
}
record $stage router_markers $markers
if {$markers} {
    error "eco views: $markers router markers in $build/$stage.drc"
}
# Every net with two pins or more must have its wire again
foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        error "eco views: [$net getName] has no wire after routing"
    }
}
save_stage $stage
