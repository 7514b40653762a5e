# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_cells {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set clock_cells {sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Follow a clock pin back through buffers and clock gates to its port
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

# Remove a net that nothing reads, with the cells that only drove it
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

# Sort the flops of each clock into rows of strips, west to east and back
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_cells} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_groups $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port', which has no chains"
    }
    lassign [center $inst] x y
    set strip [expr {int($y / 20.0)}]
    set key [expr {$strip % 2 ? -$x : $x}]
    dict lappend flops $port [list $strip $key $inst]
}

dict for {port entries} $flops {
    set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $entries]] { lindex $entry 2 }]

    # Keep each synchronizer's second stage right behind its first, so that no chain ends on a first stage
    if {$synchronizer_pattern ne ""} {
        set paired {}
        set seconds {}
        foreach inst $ordered {
            if {![string match $synchronizer_pattern [$inst getName]]} continue
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL" || [$net getITermCount] != 2} continue
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "D"
                        && [[[$iterm getInst] getMaster] getName] in $scan_cells} {
                    dict set paired $inst [$iterm getInst]
                    lappend seconds [$iterm getInst]
                }
            }
        }
        set chained {}
        foreach inst $ordered {
            if {$inst in $seconds} continue
            lappend chained $inst
            if {[dict exists $paired $inst]} {
                lappend chained [dict get $paired $inst]
            }
        }
        set ordered $chained
        record scan_stitch synchronizers_$port [dict size $paired]
    }

    # Cut the order into chains of nearly equal length and join each to its ports
    set indexes [dict get $scan_groups $port]
    set count [llength $indexes]
    set total [llength $ordered]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set index [lindex $indexes $chain]
        set stop [expr {($chain + 1) * $total / $count}]
        set members [lrange $ordered $start [expr {$stop - 1}]]
        set start $stop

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

        # Move the scan output from its constant to the last flop, and take out what drove the constant
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        sweep $old
        record scan_stitch chain_${index}_flops [llength $members]
    }
}
