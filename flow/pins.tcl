# Pin placement

source [file join [file dirname [info script]] common.tcl]
open_stage 2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]
}

if {$level eq "hduc_antenna"} {
    # Put signal ports north
    set signals [lmap bterm [$block getBTerms] {
        expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
    }]
    # Place scan ports over their columns
    # The chains are stitched later as columns of equal flop count that start and end under these pins.
    set core [$block getCoreArea]
    set left [expr {[$core xMin] / double($dbu)}]
    set width [expr {[$core dx] / double($dbu)}]
    set top [expr {[$die yMax] / double($dbu)}]
    set indexes [dict get $scan_groups core_clk]
    set column [expr {$width / [llength $indexes]}]
    set keepouts {}
    foreach index $indexes {
        set start [expr {$left + [lsearch $indexes $index] * $column}]
        foreach {port share} [list scan_in 0.25 scan_out 0.75] {
            set x [expr {round(($start + $share * $column) / 0.48) * 0.48 + 0.24}]
            place_pin -pin_name "$port\[$index\]" -layer $pin_layer -location [list $x $top] -force_to_die_boundary
            lappend keepouts -exclude $pin_side:[expr {$x - $scan_pin_keepout}]-[expr {$x + $scan_pin_keepout}]
        }
    }
    set signals [lmap name $signals { expr {[string match scan_in* $name] || [string match scan_out* $name] ? [continue] : $name} }]
    set_io_pin_constraint -pin_names $signals -region $pin_side:*
    # Keep the other pins off the scan pins, since the top reaches three pins on neighbouring tracks only with shorts
    place_pins -hor_layers Metal3 -ver_layers $pin_layer -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks {*}$keepouts
} else {
    # Read the north pin order
    set file [open $north_order]
    set north {}
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend north $line
    }
    close $file
    if {[llength [lsort -unique $north]] != [llength $north]} {
        error "pins: the north order names a port twice"
    }

    # Space the north pins evenly
    set left [expr {[$die xMin] / double($dbu) + 40.0}]
    set right [expr {[$die xMax] / double($dbu) - 40.0}]
    set pitch [expr {floor(($right - $left) / ([llength $north] - 1) / 0.48) * 0.48}]
    set top [expr {[$die yMax] / double($dbu)}]
    set x [expr {$left + (($right - $left) - $pitch * ([llength $north] - 1)) / 2}]
    set x [expr {round($x / 0.48) * 0.48 + 0.24}]
    foreach name $north {
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins: $name of the north order is no port"
        }
        place_pin -pin_name $name -layer $pin_layer -location [list $x $top] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    record pins north_pitch_um [format %.2f $pitch]

    # Place the west and east pins
    set_io_pin_constraint -pin_names [port_names $west_ports] -region left:*
    set_io_pin_constraint -pin_names [port_names $east_ports] -region right:*
    place_pins -hor_layers $side_pin_layer -ver_layers $pin_layer -corner_avoidance 20 -min_distance 4 -min_distance_in_tracks
}

save_stage 3_pins
