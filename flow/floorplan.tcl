# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the synthesized netlist
read_layers
read_views
read_verilog $build/synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# Add up cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
record floorplan synthesis_cell_area_um2 [format %.1f $cell_area]
record floorplan synthesis_macro_area_um2 [format %.1f $macro_area]

# Hold the frozen outline
# The outline was sized at the RTL freeze (the partition for its starting utilization, with its width plus one
# channel a whole number of top straps; the top from its four partitions at about 2.5 to 1), and is fixed since,
# so a later netlist changes the utilization and not the outline.
lassign $die_size die_width die_height
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set rows [expr {int(floor(($die_height - 2 * $core_margin_y) / $row_height + 1e-6))}]
set core_height [expr {$rows * $row_height}]
set core_box [list $core_margin $core_margin_y [expr {$core_margin + $core_width}] [expr {$core_margin_y + $core_height}]]
if {$level eq "hduc_antenna"} {
    set straps [expr {($die_width + $channel) / $top_strap_pitch}]
    if {abs($straps - round($straps)) > 1e-6} {
        error "floorplan: the partition's width plus one channel is not a whole number of top straps"
    }
} else {
    foreach inst [$block getInsts] {
        if {[string match $partition_pattern [$inst getName]]} {
            set partition [$inst getMaster]
            break
        }
    }
    set partition_width [expr {[$partition getWidth] / double($dbu)}]
    set partition_height [expr {[$partition getHeight] / double($dbu)}]
    if {4 * $partition_width + 3 * $channel > $core_width + 1e-6} {
        error "floorplan: four partitions and their channels do not fit the core"
    }
    record floorplan top_strip_height_um [format %.2f [expr {$core_height - $partition_height - [lindex $partition_halo 3]}]]
}

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
record floorplan die_width_um [format %.2f $die_width]
record floorplan die_height_um [format %.2f $die_height]
record floorplan core_area_um2 [format %.1f $core_area]
record floorplan start_utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

save_stage 1_floorplan
