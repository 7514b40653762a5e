# Placement bands of the partition

# Sort every standard cell into a band
# Registers are sorted by name. A gate takes the band of the nearest register through nets of low fanout,
# so each register's cone follows it. Clock, reset and scan enable nets are too wide to say anything.
proc sort_into_bands {block patterns widest_net} {
    set band [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        foreach {name band_patterns} $patterns {
            foreach pattern $band_patterns {
                if {[string match $pattern [$inst getName]]} {
                    dict set band $inst $name
                    lappend queue $inst
                    break
                }
            }
            if {[dict exists $band $inst]} break
        }
    }
    set seeds [llength $queue]

    # Spread the bands forward, breadth first
    # A gate takes the band of the nearest register in its fan-in, so that wide selections such as a FIFO's read
    # multiplexer stay with their registers and only their narrow outputs cross.
    for {set at 0} {$at < [llength $queue]} {incr at} {
        set inst [lindex $queue $at]
        set name [dict get $band $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $widest_net} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[dict exists $band $neighbour]} continue
                set master [$neighbour getMaster]
                if {[$master isBlock] || [$master getType] ne "CORE"} continue
                dict set band $neighbour $name
                lappend queue $neighbour
            }
        }
    }

    # Move a gate to the other band where fewer of its nets then cross
    # A few passes of this settle the boundary where the buses are narrowest.
    set names [lsort -unique [dict values $band]]
    for {set pass 1} {$pass <= 8} {incr pass} {
        set moved 0
        foreach inst [lrange $queue $seeds end] {
            set cost [dict create]
            foreach name $names {
                dict set cost $name 0
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $widest_net} continue
                set others {}
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour ne $inst && [dict exists $band $neighbour]} {
                        set other_band [dict get $band $neighbour]
                        if {$other_band ni $others} {
                            lappend others $other_band
                        }
                    }
                }
                foreach name $names {
                    if {[llength $others] > 1 || ([llength $others] == 1 && [lindex $others 0] ne $name)} {
                        dict incr cost $name
                    }
                }
            }
            set current [dict get $band $inst]
            set best $current
            foreach name $names {
                if {[dict get $cost $name] < [dict get $cost $best]} {
                    set best $name
                }
            }
            if {$best ne $current} {
                dict set band $inst $best
                incr moved
            }
        }
        puts "bands: pass $pass moved $moved gates"
        if {!$moved} break
    }

    # Give the cells that no narrow net reaches to the first band
    set first [lindex $patterns 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {![dict exists $band $inst]} {
            dict set band $inst $first
        }
    }
    puts "bands: [dict size $band] cells sorted from $seeds named registers"
    return $band
}

# Add up each band's cell area
proc band_areas {band} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set areas [dict create]
    dict for {inst name} $band {
        set master [$inst getMaster]
        if {![dict exists $areas $name]} {
            dict set areas $name 0.0
        }
        dict set areas $name [expr {[dict get $areas $name] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $areas
}

# Fence each band's cells into its boxes
# Boxes are in microns, snapped to the rows and sites of the core.
proc fence_bands {block band boxes} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set groups [dict create]
    dict for {name name_boxes} $boxes {
        set region [odb::dbRegion_create $block ${name}_band]
        $region setRegionType EXCLUSIVE
        foreach box $name_boxes {
            lassign $box x0 y0 x1 y1
            set x0 [expr {[$core xMin] + round(ceil(($x0 * $dbu - [$core xMin]) / (0.48 * $dbu)) * 0.48 * $dbu)}]
            set x1 [expr {[$core xMin] + round(floor(($x1 * $dbu - [$core xMin]) / (0.48 * $dbu)) * 0.48 * $dbu)}]
            set y0 [expr {[$core yMin] + round(ceil(($y0 * $dbu - [$core yMin]) / (3.78 * $dbu)) * 3.78 * $dbu)}]
            set y1 [expr {[$core yMin] + round(floor(($y1 * $dbu - [$core yMin]) / (3.78 * $dbu)) * 3.78 * $dbu)}]
            odb::dbBox_create $region $x0 $y0 $x1 $y1
            puts "bands: $name box [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]"
        }
        dict set groups $name [odb::dbGroup_create $region ${name}_cells]
    }
    dict for {inst name} $band {
        [dict get $groups $name] addInst $inst
    }
    return $groups
}

# Take the fences off once global placement has used them
proc remove_fences {block} {
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}

# Lay the bands out around the state RAMs
# The engine takes the rows between the two state RAMs and the interface band everything above state RAM new.
# The gap beside state RAM new holds the crossing buffers in two strips, one level with the RAM's lower edge and
# one with its upper edge, so that no half of a crossing net has a corner over the RAM. Each box leaves out the
# RAMs' halos.
proc band_boxes {block} {
    global state_ram state_new_pattern state_old_pattern macro_halo
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] left bottom right top
    lassign $macro_halo side pin_side
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $state_ram} continue
        if {[string match $state_new_pattern [$inst getName]]} {
            set new [$inst getBBox]
        } elseif {[string match $state_old_pattern [$inst getName]]} {
            set old [$inst getBBox]
        }
    }
    if {![info exists new] || ![info exists old]} {
        error "bands: state RAMs not found"
    }
    set um [expr {1.0 / $dbu}]
    set new_bottom [expr {([$new yMin] - $pin_side * $dbu) * $um}]
    set new_top [expr {([$new yMax] + $side * $dbu) * $um}]
    set new_right [expr {([$new xMax] + $side * $dbu) * $um}]
    set old_top [expr {([$old yMax] + $pin_side * $dbu) * $um}]
    set old_right [expr {([$old xMax] + $side * $dbu) * $um}]
    set ram_bottom [expr {[$new yMin] * $um}]
    set ram_top [expr {[$new yMax] * $um}]
    dict set boxes interface [list \
        [list [expr {$left * $um}] $new_top $new_right [expr {$top * $um}]] \
        [list $new_right [expr {$ram_top + $::gap_strip}] [expr {$right * $um}] [expr {$top * $um}]]]
    dict set boxes engine [list \
        [list [expr {$left * $um}] $old_top $new_right $new_bottom] \
        [list $new_right $old_top [expr {$right * $um}] [expr {$ram_bottom - $::gap_strip}]] \
        [list $old_right [expr {$bottom * $um}] [expr {$right * $um}] $old_top]]
    dict set boxes gap_low [list [list $new_right [expr {$ram_bottom - $::gap_strip}] [expr {$right * $um}] $ram_bottom]]
    dict set boxes gap_high [list [list $new_right $ram_top [expr {$right * $um}] [expr {$ram_top + $::gap_strip}]]]
    return $boxes
}

# Free area of a band's boxes, less the macros and their halos inside them
proc boxes_area {boxes name} {
    set area 0.0
    foreach box [dict get $boxes $name] {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        foreach box [dict get $boxes $name] {
            lassign $box x0 y0 x1 y1
            set dx [expr {min($x1, [$b xMax] / double($dbu)) - max($x0, [$b xMin] / double($dbu))}]
            set dy [expr {min($y1, [$b yMax] / double($dbu)) - max($y0, [$b yMin] / double($dbu))}]
            if {$dx > 0 && $dy > 0} {
                set area [expr {$area - $dx * $dy}]
            }
        }
    }
    return $area
}

# Band of a net's pin: a cell's band, the interface band for a port, and a RAM's side for a macro pin
proc pin_band {band iterm} {
    set inst [$iterm getInst]
    if {[dict exists $band $inst]} {
        return [dict get $band $inst]
    }
    if {[[$inst getMaster] isBlock]} {
        foreach {pattern name} $::macro_bands {
            if {[string match $pattern [$inst getName]]} {
                return $name
            }
        }
    }
    return ""
}

# Buffer each net that crosses between the bands in the gap
# The placer's wire model does not see state RAM new, so a net between the bands looks short wherever its pins lie.
# Two buffers held in the gap, one at each end of the RAM, make every part of such a net as long as its route will
# be, and the placer then draws the crossing logic towards the gap. The buffers also drive the long parts, and
# the reset and scan enable trees that repair builds later then start on each side from the gap.
# Clock nets are left to the tree builder. The buffers are kept from repair, which would otherwise take them out
# as soon as the placer had used them. Returns each buffer with its strip.
proc insert_crossing_buffers {block band buffer_cell prefix} {
    set master [[ord::get_db] findMaster $buffer_cell]
    set crossings {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver ""
        set clock 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {$clock} continue
        if {$driver ne ""} {
            set driver_band [pin_band $band $driver]
        } elseif {[llength [$net getBTerms]]} {
            set driver_band $::port_band
        } else {
            continue
        }
        set far {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || ![$iterm isInputSignal]} continue
            set load_band [pin_band $band $iterm]
            if {$load_band ne "" && $load_band ne $driver_band && ![string match gap* $load_band] && ![string match gap* $driver_band]} {
                lappend far $iterm
            }
        }
        if {[llength $far]} {
            lappend crossings [list $net $far $driver_band]
        }
    }
    set buffers {}
    set index 0
    foreach crossing $crossings {
        lassign $crossing net far driver_band
        set middle_net [odb::dbNet_create $block ${prefix}_net_${index}_middle]
        set far_net [odb::dbNet_create $block ${prefix}_net_${index}]
        set near_buffer [odb::dbInst_create $block $master ${prefix}_${index}_near]
        set far_buffer [odb::dbInst_create $block $master ${prefix}_${index}_far]
        [$near_buffer findITerm A] connect $net
        [$near_buffer findITerm X] connect $middle_net
        [$far_buffer findITerm A] connect $middle_net
        [$far_buffer findITerm X] connect $far_net
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $far_net
        }
        $near_buffer setDoNotTouch 1
        $far_buffer setDoNotTouch 1
        set near_strip [expr {$driver_band eq "engine" ? "gap_low" : "gap_high"}]
        set far_strip [expr {$driver_band eq "engine" ? "gap_high" : "gap_low"}]
        lappend buffers $near_buffer $near_strip $far_buffer $far_strip
        incr index
    }
    puts "bands: $index crossing nets buffered in the gap ($prefix)"
    return $buffers
}

# Put the cells that placement or port buffering added into the band of most of their neighbours
proc group_new_cells {block groups port_band} {
    set added 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getBTerms]]} {
                dict incr votes $port_band
            }
            foreach other [$net getITerms] {
                set group [[$other getInst] getGroup]
                if {$group ne "NULL"} {
                    dict incr votes [string map {_cells {}} [$group getName]]
                }
            }
        }
        set best $port_band
        set most 0
        dict for {name count} $votes {
            if {[string match gap* $name]} continue
            if {$count > $most} {
                set best $name
                set most $count
            }
        }
        [dict get $groups $best] addInst $inst
        incr added
    }
    puts "bands: $added added cells grouped by their neighbours"
}
