# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
open_stage 3_pins

set block [ord::get_db_block]
set db [ord::get_db]

# Map flops to scan twins
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_cells [concat [dict values $twins] sg13g2_sdfbbp_1]

set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
}

# Swap flops for scan flops
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $twins $name]} {
        # The twin has more pins, which swapMaster refuses, so build it anew under the same name.
        set twin [$db findMaster [dict get $twins $name]]
        set flop_name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $flop_name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        incr swapped
    } elseif {$name in $scan_cells} {
        # A scan flop from synthesis must have its scan pins free or tied, never used as logic.
        set sce [$inst findITerm SCE]
        set net [$sce getNet]
        if {$net ne "NULL" && $net ne $enable} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
                error "scan_swap: [$inst getName] uses its scan input as logic"
            }
            $sce disconnect
        }
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
            $scd disconnect
        }
        $sce connect $enable
        incr kept
    }
}
record scan_swap swapped_flops $swapped
record scan_swap scan_flops_from_synthesis $kept

# Remove unused tie cells
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] <= 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}

save_stage 4_scan_swap
