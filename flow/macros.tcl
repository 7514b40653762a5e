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

    # Place state RAM new, pins south
    # The gap to its east carries the traffic between the interface band and the engine.
    lassign [size_of $state_new] width height
    set y [snap [expr {$core_bottom + $state_new_height * ($core_top - $core_bottom)}] $core_bottom 3.78]
    put $state_new $core_left $y R0 [list $side $pin_side $side $side]
    set gap [expr {$core_right - $core_left - $width}]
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
