# Floorplan and scan targets

set level $::env(CHECK_LEVEL)
set folder $::env(CHECK_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/$level.tcl
source $flow_dir/views.tcl
set faults 0

proc fault {text} {
    puts "FAIL: $text"
    incr ::faults
}

proc pass {text} {
    puts "pass: $text"
}

# Read the placed design
read_layers
foreach stage {1_floorplan 7_place_detail} {
    if {![file exists $folder/$stage.def]} {
        fault "$folder/$stage.def is missing"
    }
}
if {$faults} {
    error "check_floorplan: $faults faults"
}

read_def $folder/7_place_detail.def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Measure starting utilization
# The partition starts at 54% of cells and macros over the core, as the placer counts it.
puts "checking utilization"
set file [open $folder/1_floorplan.def]
set area 0.0
set in_components 0
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> cell]} {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            fault "the floorplan holds $cell, which no LEF has"
            continue
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
}
close $file
set start [expr {100.0 * $area / ([$core dx] * [$core dy] / $dbu / $dbu)}]
if {$level eq "hduc_antenna"} {
    if {abs($start - 54.0) > 0.5 || abs($utilization - 54.0) > 1e-6} {
        fault [format "starting utilization %.2f%% (setting %.1f%%), target 54%% within 0.5%%" $start $utilization]
    } else {
        pass [format "starting utilization %.2f%%" $start]
    }
}

proc um {value} {
    expr {$value / $::dbu}
}

# Check routing layers
puts "checking routing layers"
set layers [split $signal_layers -]
if {$top_signal_layer ne "Metal5" || [lindex $layers end] ne "Metal5" || [lindex $layers 0] ne "Metal2"} {
    fault "signal layers are $signal_layers, target Metal2 to Metal5"
} else {
    pass "signal layers $signal_layers"
}
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set high 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni $allowed} {
                incr high
            }
        }
    }
}
if {$high} {
    fault "$high signal pins above Metal5"
} else {
    pass "signal pins on Metal1 to Metal5"
}

# Check the macros
puts "checking macros"
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend found $inst
    }
}
foreach inst $found {
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        fault "[$inst getName] is rotated by 90 degrees ([$inst getOrient])"
    }
}
proc named {cell pattern} {
    lmap inst $::found {
        expr {[[$inst getMaster] getName] eq $cell && [string match $pattern [$inst getName]] ? $inst : [continue]}
    }
}
if {$level eq "hduc_antenna"} {
    set coefficient [named $coefficient_ram *]
    set state_new [named $state_ram $state_new_pattern]
    set state_old [named $state_ram $state_old_pattern]
    if {[llength $coefficient] != 1 || [llength $state_new] != 1 || [llength $state_old] != 1} {
        fault "expected one coefficient RAM, one state RAM new and one state RAM old"
    } else {
        # SRAM pins lie on the bottom edge in R0, so R0 faces them south and MX faces them north.
        foreach {inst orient text} [list $coefficient R0 "coefficient RAM" $state_new R0 "state RAM new" $state_old MX "state RAM old"] {
            if {[$inst getOrient] ne $orient} {
                fault "$text is [$inst getOrient], target $orient"
            } else {
                pass "$text is $orient"
            }
        }
        set old_box [$state_old getBBox]
        set new_box [$state_new getBBox]
        set coefficient_box [$coefficient getBBox]
        if {[$old_box yMin] != [$core yMin]} {
            fault "state RAM old is not on the south core edge"
        }
        if {!([$old_box yMax] < [$new_box yMin] && [$new_box yMax] < [$coefficient_box yMin])} {
            fault "the RAMs are not stacked old, new, coefficient from south to north"
        } else {
            pass "RAMs stacked from south to north"
        }
        set gap [um [expr {max([$new_box xMin] - [$core xMin], [$core xMax] - [$new_box xMax])}]]
        if {$gap < 100.0} {
            fault [format "gap beside state RAM new %.1f um, target 100 um or more" $gap]
        } else {
            pass [format "gap beside state RAM new %.1f um" $gap]
        }
    }
} else {
    set partitions [lsort [lmap inst $found { expr {[string match $partition_pattern [$inst getName]] ? [$inst getName] : [continue]} }]]
    if {[llength $partitions] != 4} {
        fault "expected four partitions, found [llength $partitions]"
    } else {
        set boxes [lmap name $partitions { [$block findInst $name] getBBox }]
        set widest 0.0
        for {set index 0} {$index < 4} {incr index} {
            set box [lindex $boxes $index]
            if {[[$block findInst [lindex $partitions $index]] getOrient] ne "R0"} {
                fault "[lindex $partitions $index] is not R0"
            }
            if {[$box yMin] != [[lindex $boxes 0] yMin]} {
                fault "[lindex $partitions $index] is out of the row"
            }
            if {$index > 0} {
                set channel [um [expr {[$box xMin] - [[lindex $boxes [expr {$index - 1}]] xMax]}]]
                set widest [expr {max($widest, $channel)}]
                if {$channel < 0 || $channel > 30.0} {
                    fault [format "channel before %s is %.1f um, target at most 30 um" [lindex $partitions $index] $channel]
                }
            }
        }
        pass [format "four partitions in a row, widest channel %.1f um" $widest]
        set ratio [expr {double([$die dx]) / [$die dy]}]
        if {abs($ratio - 2.5) > 0.05} {
            fault [format "die aspect ratio %.3f, target 2.5" $ratio]
        } else {
            pass [format "die aspect ratio %.3f" $ratio]
        }
    }
}

# Check the keep-outs
# The keep-out is the side halo all round, and the wider pin halo on the side of the pins.
puts "checking keep-outs"
lassign $macro_halo side pin_side
set inside 0
foreach inst $found {
    if {$level eq "hduc_top" && [string match $partition_pattern [$inst getName]]} {
        lassign $partition_halo left bottom right top
    } else {
        set pins_north [expr {[$inst getOrient] in {MX R180}}]
        lassign [list $side [expr {$pins_north ? $side : $pin_side}] $side [expr {$pins_north ? $pin_side : $side}]] left bottom right top
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $left * $dbu}]
    set y0 [expr {[$box yMin] - $bottom * $dbu}]
    set x1 [expr {[$box xMax] + $right * $dbu}]
    set y1 [expr {[$box yMax] + $top * $dbu}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        set cbox [$cell getBBox]
        if {[$cbox xMin] < $x1 && [$cbox xMax] > $x0 && [$cbox yMin] < $y1 && [$cbox yMax] > $y0} {
            incr inside
        }
    }
}
if {$inside} {
    fault "$inside cells stand in macro keep-outs"
} else {
    pass "keep-outs free of cells"
}

# Check the pin sides
puts "checking pins"
proc side_of {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMax] == [$die yMax]} { return top }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    return inside
}
set signals [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }]
if {$level eq "hduc_antenna"} {
    set wrong [lmap bterm $signals { expr {[side_of $bterm] eq "top" ? [continue] : [$bterm getName]} }]
    if {[llength $wrong]} {
        fault "[llength $wrong] partition pins off the north edge, such as [lindex $wrong 0]"
    } else {
        pass "all [llength $signals] partition pins on the north edge"
    }
} else {
    set file [open $north_order]
    set north [lmap line [split [read $file] \n] { expr {$line eq "" || [string index $line 0] eq "#" ? [continue] : [string trim $line]} }]
    close $file
    set last -1
    set order_faults 0
    foreach name $north {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [side_of $bterm] ne "top" || [[$bterm getBBox] xMin] <= $last} {
            incr order_faults
            continue
        }
        set last [[$bterm getBBox] xMin]
    }
    if {$order_faults} {
        fault "$order_faults north pins missing, off the north edge or out of the router's order"
    } else {
        pass "[llength $north] north pins in the router's order"
    }
    foreach {patterns edge} [list $west_ports left $east_ports right] {
        foreach pattern $patterns {
            foreach bterm $signals {
                if {[string match $pattern [$bterm getName]] && [side_of $bterm] ne $edge} {
                    fault "[$bterm getName] is not on the $edge edge"
                }
            }
        }
    }
    pass "ring, test and scan pins checked on the west and east edges"
}

# Trace the scan chains
puts "checking scan chains"
set scan_cells {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set flops 0
set plain 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell in $scan_cells} {
        incr flops
    } elseif {[string match sg13g2_df* $cell]} {
        incr plain
    }
}
if {$plain} {
    fault "$plain flops without scan"
}
# Find loads through repair buffers
proc reach_nets {net} {
    set nets [list $net 0]
    set seen [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index 2} {
        set parity [lindex $nets [expr {$index + 1}]]
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {![$iterm isInputSignal]} continue
            if {[string match sg13g2_buf_* $cell]} {
                set out [[$inst findITerm X] getNet]
                set flip 0
            } elseif {[string match sg13g2_inv_* $cell]} {
                set out [[$inst findITerm Y] getNet]
                set flip 1
            } else {
                continue
            }
            if {$out ne "NULL" && $out ni $seen} {
                lappend seen $out
                lappend nets $out [expr {$parity ^ $flip}]
            }
        }
    }
    return [dict keys [dict filter $nets value 0]]
}
proc reach {net} {
    set loads {}
    foreach each [reach_nets $net] {
        foreach iterm [$each getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

set expected [concat {*}[dict values $scan_groups]]
if {!$flops} {
    fault "no scan flops"
}
set chained 0
foreach index $expected {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set end [$block findBTerm "scan_out\[$index\]"]
    if {$bterm eq "NULL" || $end eq "NULL" || [$bterm getNet] eq "NULL"} {
        fault "chain $index has no ports"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while {1} {
        set next [lmap iterm [reach $net] { expr {[[$iterm getMTerm] getName] eq "SCD" ? [$iterm getInst] : [continue]} }]
        if {[llength $next] != 1} break
        set last [lindex $next 0]
        set net [[$last findITerm Q] getNet]
        incr length
        if {$net eq "NULL" || $length > 100000} break
    }
    if {$net eq "NULL" || [lsearch -exact [reach_nets $net] [$end getNet]] < 0} {
        fault "chain $index breaks after $length flops, at [expr {$last eq "" ? "its input" : [$last getName]}]"
        continue
    }
    if {$synchronizer_pattern ne "" && [string match $synchronizer_pattern [$last getName]]} {
        fault "chain $index ends on a synchronizer's first stage"
    }
    incr chained $length
    pass "chain $index: $length flops"
}
if {$chained != $flops} {
    fault "$chained of $flops scan flops are on the chains"
} else {
    pass "[llength $expected] chains hold all $flops scan flops"
}

if {$faults} {
    puts "check_floorplan $level: $faults faults"
    exit 1
}
puts "check_floorplan $level: all targets met"
