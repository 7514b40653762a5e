# Power grid

source [file join [file dirname [info script]] common.tcl]
open_stage 4_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the offset of the TopMetal1 straps
# The top takes the offset at which its straps lie exactly on the partitions' own, so that the two join by overlap.
if {$level eq "hduc_antenna"} {
    set strap_offset $top_strap_offset
} else {
    set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
    set partition {}
    foreach inst [$block getInsts] {
        if {[string match $partition_pattern [$inst getName]]} {
            set partition $inst
            break
        }
    }
    set strap_x {}
    foreach mterm [[$partition getMaster] getMTerms] {
        if {[$mterm getSigType] ne "POWER"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                }
            }
        }
    }
    if {![llength $strap_x]} {
        error "grid: the partition shows no TopMetal1 supply pins"
    }
    set partition_strap_offset [tcl::mathfunc::min {*}$strap_x]
    set partition_left [expr {[lindex [$partition getOrigin] 0] / double($dbu)}]
    set strap_offset [expr {fmod($partition_left + $partition_strap_offset - $core_left, $top_strap_pitch)}]
    record grid partition_strap_offset_um [format %.3f $partition_strap_offset]
}
record grid top_strap_offset_um [format %.3f $strap_offset]

# Build rails and TopMetal1 straps
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $strap_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAM pins on Metal5
# The SRAMs' array supply pins cover only the part away from the signal pins, so the offset puts a power strap over both parts in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -starts_with POWER -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Bridge partition pins to straps
# The grid stops the top's straps short of a block, so a short TopMetal1 piece on each pin joins the two.
if {$level eq "hduc_top"} {
    set layer [[$block getTech] findLayer TopMetal1]
    set bridges 0
    foreach inst [$block getInsts] {
        if {![string match $partition_pattern [$inst getName]]} continue
        lassign [$inst getOrigin] origin_x origin_y
        foreach mterm [[$inst getMaster] getMTerms] {
            set type [$mterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
            set swire [lindex [$net getSWires] 0]
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
                    set x0 [expr {[$box xMin] + $origin_x}]
                    set x1 [expr {[$box xMax] + $origin_x}]
                    set top [expr {[$box yMax] + $origin_y}]
                    set above {}
                    foreach wire [$net getSWires] {
                        foreach shape [$wire getWires] {
                            if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
                            if {[$shape xMin] == $x0 && [$shape xMax] == $x1 && [$shape yMin] >= $top} {
                                lappend above [$shape yMin]
                            }
                        }
                    }
                    if {![llength $above]} continue
                    set start [tcl::mathfunc::min {*}$above]
                    odb::dbSBox_create $swire $layer $x0 [expr {$top - 1000}] $x1 [expr {$start + 1000}] STRIPE
                    incr bridges
                }
            }
        }
    }
    record grid partition_bridges $bridges
}

# Check the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 5_grid
