# Macro placement

source [file join [file dirname [info script]] common.tcl]
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Snap to the core's grid
proc snap {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# Find the macros
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend found $inst
    }
}
proc pick {cell pattern} {
    set chosen {}
    foreach inst $::found {
        if {[[$inst getMaster] getName] eq $cell && [string match $pattern [$inst getName]]} {
            lappend chosen $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $chosen]
}

# Place a macro with its keep-out
# The halo is wider on the side of the macro's pins, which face the logic it serves.
proc put {inst x y orientation halo} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lassign $halo left bottom right top
    set dbu $::dbu
    set core [[ord::get_db_block] getCoreArea]
    set x0 [expr {max([$core xMin], [$box xMin] - round($left * $dbu))}]
    set y0 [expr {max([$core yMin], [$box yMin] - round($bottom * $dbu))}]
    set x1 [expr {min([$core xMax], [$box xMax] + round($right * $dbu))}]
    set y1 [expr {min([$core yMax], [$box yMax] + round($top * $dbu))}]
    odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1
    puts "placed [$inst getName] ([[$inst getMaster] getName]) at $x $y $orientation"
}

if {$level eq "hduc_antenna"} {
    set coefficient [pick $coefficient_ram *]
    set state_new [pick $state_ram $state_new_pattern]
    set state_old [pick $state_ram $state_old_pattern]
    if {[llength $coefficient] != 1 || [llength $state_new] != 1 || [llength $state_old] != 1} {
        error "macros: expected one coefficient RAM and one state RAM of each kind, found [llength $found] macros"
    }
    lassign $macro_halo side pin_side

    # Place state RAM old, pins north
    lassign [size_of $state_old] width height
    put $state_old $core_left $core_bottom MX [list $side $side $side $pin_side]

    # Place state RAM new, pins south, at the height that loads both bands alike
    # The engine band below it takes the engine's cells and the interface band above it the rest (see bands.tcl),
    # and the gap to its east carries the traffic between them, with its buffers.
    source [file join $flow_dir bands.tcl]
    set areas [band_areas [sort_into_bands $block $band_patterns $band_widest_net]]
    set engine_cells [dict get $areas engine]
    set interface_cells [dict get $areas interface]
    lassign [size_of $state_new] width height
    lassign [size_of $state_old] old_width old_height
    lassign [size_of $coefficient] coefficient_width coefficient_height
    set core_width [expr {$core_right - $core_left}]
    set gap [expr {$core_right - $core_left - $width}]
    set old_top [expr {$core_bottom + $old_height + $pin_side}]
    set coefficient_keepout [expr {($coefficient_width + $side) * ($coefficient_height + $side + $pin_side)}]
    set best {}
    for {set y [snap [expr {$old_top + $pin_side}] $core_bottom 3.78]} {$y + $height + $side < $core_top} {set y [expr {$y + 3.78}]} {
        set engine_area [expr {$core_width * ($y - $pin_side - $old_top) + ($core_width - $old_width - $side) * ($old_height + $pin_side)}]
        set interface_area [expr {$core_width * ($core_top - $y - $height - $side) - $coefficient_keepout}]
        if {$engine_area <= 0 || $interface_area <= 0} continue
        set difference [expr {abs($engine_cells / $engine_area - $interface_cells / $interface_area)}]
        if {$best eq "" || $difference < [lindex $best 1]} {
            set best [list $y $difference [expr {100.0 * $engine_cells / $engine_area}] [expr {100.0 * $interface_cells / $interface_area}]]
        }
    }
    lassign $best y difference engine_utilization interface_utilization
    put $state_new $core_left $y R0 [list $side $pin_side $side $side]
    record macros state_new_y_um [format %.2f $y]
    record macros engine_band_utilization_pct [format %.1f $engine_utilization]
    record macros interface_band_utilization_pct [format %.1f $interface_utilization]
    record macros state_gap_um [format %.2f $gap]
    if {$gap < $least_state_gap} {
        error "macros: the gap beside state RAM new is $gap um, under $least_state_gap"
    }

    # Place the coefficient RAM, pins south
    lassign [size_of $coefficient] width height
    set x [snap [expr {$core_right - $width}] $core_left 0.48]
    set y [snap [expr {$core_top - $interface_depth - $height}] $core_bottom 3.78]
    put $coefficient $x $y R0 [list $side $pin_side $side $side]
} else {
    set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst $found {
        expr {[string match $partition_pattern [$inst getName]] ? $inst : [continue]}
    }]]
    if {[llength $partitions] != 4} {
        error "macros: expected four partitions, found [llength $partitions]"
    }

    # Place the partitions in a row
    lassign [size_of [lindex $partitions 0]] width height
    set x $core_left
    foreach inst $partitions {
        put $inst $x $core_bottom R0 $partition_halo
        set x [expr {$x + $width + $channel}]
    }
    record macros channel_um $channel

    # Place the table RAM, pins south
    set table [pick $table_ram *]
    if {[llength $table] != 1} {
        error "macros: expected one table RAM"
    }
    lassign $macro_halo side pin_side
    lassign [size_of $table] width height
    set x [snap [expr {($core_left + $core_right - $width) / 2}] $core_left 0.48]
    set y [snap [expr {$core_top - $table_depth - $height}] $core_bottom 3.78]
    put $table $x $y R0 [list $side $pin_side $side $side]
}

# Cut rows under the macros
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

save_stage 2_macros
