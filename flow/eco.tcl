# Timing ECO on a routed layout

source [file join [file dirname [info script]] common.tcl]
set stage [flow_setting FLOW_ECO_STAGE]
set ::clock_tree_built 1
read_views {slow fast}
read_db [flow_setting FLOW_ECO_START]
read_constraints
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note every cell's master and place before the change
set before [dict create]
foreach inst [$block getInsts] {
    if {[string match $fill_cells_pattern [[$inst getMaster] getName]]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Replace the cells that the updated libraries no longer hold
# A banned NOR takes its drive-2 version and a delay gate a buffer, whose hold repair follows. The four-input
# multiplexer has no drive-2 version, so one would stop the ECO here.
set replaced 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell ni $banned_cells} continue
    if {![dict exists $eco_replacements $cell]} {
        error "eco: no replacement for [$inst getName], a banned $cell"
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $eco_replacements $cell]]
    incr replaced
}
record $stage replaced_cells $replaced

# Time the routed layout as sign-off does
extract_as_signoff {slow fast}
record $stage start_setup_wns_ns [format %.3f [worst_slack -max]]
record $stage start_hold_wns_ns [format %.3f [worst_slack -min]]
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end > $build/$stage.ends_before
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end > $build/$stage.hold_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$stage.electrical_before

# Repair on the extracted wires
# Only new and resized cells may move: every cell that stands is locked through legalization.
# The kit-update ECO keeps the frozen layout's placement, so there every standing cell keeps its size as well, and
# repair only adds buffers. A resized cell can overlap its neighbour and be moved by legalization.
remove_fillers
global_route -start_incremental
set kept_size {}
if {$stage eq "12_eco"} {
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend kept_size $inst
        }
    }
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $kept_size {
    $inst setDoNotTouch 0
}
set moved_status [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            dict set moved_status $inst 1
        }
    }
}
detailed_placement
dict for {inst locked} $moved_status {
    $inst setPlacementStatus PLACED
}

# List the changed cells
set changes [open $build/$stage.changes w]
puts $changes "# Cells changed by the ECO stage $stage, written by flow/eco.tcl"
puts $changes "# change\tcell\tmaster\tx_um\ty_um"
set counts [dict create added 0 resized 0 moved 0 removed 0]
set after [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    dict set after $name 1
    if {![dict exists $before $name]} {
        set kind added
    } else {
        lassign [dict get $before $name] old_master old_x old_y
        if {$old_master ne $master} {
            set kind resized
        } elseif {$old_x != $x || $old_y != $y} {
            set kind moved
        } else {
            continue
        }
    }
    dict incr counts $kind
    puts $changes [format "%s\t%s\t%s\t%.2f\t%.2f" $kind $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        dict incr counts removed
        puts $changes [format "removed\t%s\t%s\t%.2f\t%.2f" $name [lindex $entry 0] [expr {[lindex $entry 1] / double($dbu)}] [expr {[lindex $entry 2] / double($dbu)}]]
    }
}
close $changes
dict for {kind count} $counts {
    record $stage cells_$kind $count
}

# Reroute the nets whose pins changed
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [lrange [dict get $before $name] 1 2] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $touched} {
            lappend touched $net
        }
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
record $stage nets_rerouted [llength $touched]
global_route -end_incremental -congestion_report_file $build/$stage.congestion
if {[llength $touched]} {
    detailed_route -output_drc $build/$stage.drc -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer -verbose 1
}
set markers 0
if {[file exists $build/$stage.drc]} {
    set file [open $build/$stage.drc]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
}
record $stage router_markers $markers

# Fill and save before extraction
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage $stage
write_def $build/final.def
write_verilog $build/final.v

# Time the result as sign-off does
extract_as_signoff {slow fast}
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end > $build/$stage.ends
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {capacitance slew fanout} > $build/$stage.paths
report_checks -path_delay min -sort_by_slack -group_path_count 5 > $build/$stage.hold
record $stage setup_wns_ns [format %.3f [worst_slack -max]]
record $stage setup_tns_ns [format %.3f [total_negative_slack -max]]
record $stage hold_wns_ns [format %.3f [worst_slack -min]]
