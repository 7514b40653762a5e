# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_cells {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set clock_cells {sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Trace a clock pin to its port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {$cell ni $::clock_cells} {
            return ""
        }
        set iterm [$inst findITerm [expr {[string match *gcp* $cell] ? "CLK" : "A"}]]
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Remove a dead net and its drivers
proc sweep {net} {
    if {$net eq "NULL" || [$net getBTermCount] > 0} return
    set readers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $readers]} return
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        sweep $input
    }
}

# Order flops in serpentine strips
# The chain runs along the given axis: strips across it follow each other, and flops within a strip alternate in direction.
proc serpentine {insts along reverse} {
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        if {$along eq "y"} {
            lassign [list $y $x] major minor
        } else {
            lassign [list $x $y] major minor
        }
        set strip [expr {int($major / 20.0)}]
        lappend keyed [list $strip [expr {$strip % 2 ? -$minor : $minor}] $inst]
    }
    set order [expr {$reverse ? "-decreasing" : "-increasing"}]
    lmap entry [lsort -integer $order -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Split a list evenly
proc cut {items count} {
    set parts {}
    set total [llength $items]
    for {set part 0} {$part < $count} {incr part} {
        lappend parts [lrange $items [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    }
    return $parts
}

proc by_axis {insts axis} {
    set keyed [lmap inst $insts { list [lindex [center $inst] [expr {$axis eq "x" ? 0 : 1}]] $inst }]
    lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }
}

# Collect the flops of each clock
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_cells} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_groups $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port', which has no chains"
    }
    dict lappend flops $port $inst
}

dict for {port insts} $flops {
    set indexes [dict get $scan_groups $port]
    set count [llength $indexes]

    # Lay out the chains
    # With the ports on the north edge each chain is a column that runs down its west half and up its east half.
    # With inputs west and outputs east each chain is a band that runs west to east.
    set chains {}
    if {$scan_flow eq "north"} {
        foreach column [cut [by_axis $insts x] $count] {
            lassign [cut $column 2] west east
            lappend chains [concat [serpentine $west y 1] [serpentine $east y 0]]
        }
    } else {
        foreach band [cut [by_axis $insts y] $count] {
            lappend chains [serpentine $band x 0]
        }
    }

    # Keep each synchronizer's second stage right behind its first, so that no chain ends on a first stage
    set paired {}
    if {$synchronizer_pattern ne ""} {
        foreach inst $insts {
            if {![string match $synchronizer_pattern [$inst getName]]} continue
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL" || [$net getITermCount] != 2} continue
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "D"
                        && [[[$iterm getInst] getMaster] getName] in $scan_cells} {
                    dict set paired $inst [$iterm getInst]
                }
            }
        }
        set seconds [dict values $paired]
        set chains [lmap chain $chains {
            set kept {}
            foreach inst $chain {
                if {$inst in $seconds} continue
                lappend kept $inst
                if {[dict exists $paired $inst]} {
                    lappend kept [dict get $paired $inst]
                }
            }
            set kept
        }]
        record scan_stitch synchronizers_$port [dict size $paired]
    }

    # Match chains to ports by position
    set axis [expr {$scan_flow eq "north" ? 0 : 1}]
    set placed_ports [lsort -real -index 1 [lmap index $indexes {
        list $index [lindex [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] end-[expr {1 - $axis}]]
    }]]
    set indexes [lmap entry $placed_ports { lindex $entry 0 }]

    # Connect the chains
    foreach index $indexes members $chains {
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $net
        }
        foreach inst $members {
            [$inst findITerm SCD] connect $net
            set net [net_of [$inst findITerm Q] "[$inst getName]_scan_q"]
        }

        # Move scan outputs to chain ends
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        sweep $old
        record scan_stitch chain_${index}_flops [llength $members]
    }
}
