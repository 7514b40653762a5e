# Hand-off netlists, parasitics and abstract

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_views: $name is not set"
    }
    return $::env($name)
}

set level [setting HANDOFF_LEVEL]
set def [setting HANDOFF_DEF]
set out [file normalize [setting HANDOFF_OUT]]
set work [file normalize [setting HANDOFF_WORK]]
set_thread_count [setting HANDOFF_THREADS]
file mkdir $out $work

# Read the routed layout
foreach lef [setting HANDOFF_LEFS] {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]
puts "handoff_views: read $level from $def"

# Write the netlists
# The logical netlist leaves out fill, decap and antenna diodes. The physical one keeps every instance and its supply pins.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set type [[[ord::get_db] findMaster $master] getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical $master
    }
}
puts "handoff_views: physical cells [join $physical {, }]"
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_physical.v
puts "handoff_views: wrote $out/$level.v and $out/${level}_physical.v"

# Set the cut resistances of the technology LEF
# Extraction takes a via's resistance from its cut layer, so each is set to the LEF's figure, as sign-off sets them.
set tech_lef [lindex [setting HANDOFF_LEFS] 0]
set file [open $tech_lef]
set layer ""
set type ""
while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
        set type $kind
    } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "handoff_views: $layer $ohms ohm a cut"
    }
}
close $file

# Extract each corner
# Every corner is extracted with its rules, and the capacitance unit of its SPEF is then scaled for the corner, as sign-off does.
# Corners whose rules files have the same content share one extraction.
define_process_corner -ext_model_index 0 X
set extracted {}
foreach {corner rules scale} [setting HANDOFF_EXTRACTION] {
    set file [open $rules]
    set content [read $file]
    close $file
    if {![dict exists $extracted $content]} {
        set raw $work/$level.[dict size $extracted].spef
        extract_parasitics -ext_model_file $rules
        write_spef $raw
        dict set extracted $content $raw
        puts "handoff_views: extracted $level with $rules"
    }
    set raw [dict get $extracted $content]
    set spef $out/${level}_$corner.spef
    set source [open $raw]
    set target [open $spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> unit name]} {
            set line "*C_UNIT [format %g [expr {$unit * $scale}]] $name"
            set scaled 1
        }
        puts $target $line
    }
    close $source
    close $target
    if {!$scaled} {
        error "handoff_views: $raw has no *C_UNIT line"
    }
    puts "handoff_views: wrote $spef from $rules, capacitance scaled by $scale"
}
dict for {content raw} $extracted {
    file delete $raw
}
# Write the top's abstract
# The supply pins of the layout cover only the top's own straps, so every TopMetal1 strap of VDD and VSS, those over the
# partitions too, becomes a pin shape, and the chip can drop TopVia2 wherever its TopMetal2 crosses one.
# The TopMetal1 obstruction is taken out, because that layer holds only these straps.
if {[info exists ::env(HANDOFF_WRITE_LEF)] && $::env(HANDOFF_WRITE_LEF)} {
    set layer [[ord::get_db_tech] findLayer TopMetal1]
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        set covered {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set added 0
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
                set shape [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                if {$shape in $covered} continue
                lappend covered $shape
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer {*}$shape
                $bpin setPlacementStatus FIRM
                incr added
            }
        }
        puts "handoff_views: $name gets $added more TopMetal1 pin shapes"
    }
    write_abstract_lef $out/$level.lef.full
    set file [open $out/$level.lef.full]
    set kept {}
    set in_obstruction 0
    set dropping 0
    while {[gets $file line] >= 0} {
        set word [lindex $line 0]
        if {$word eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && $word eq "END"} {
            set in_obstruction 0
            set dropping 0
        } elseif {$in_obstruction && $word eq "LAYER"} {
            set dropping [expr {[lindex $line 1] eq "TopMetal1"}]
        }
        if {!$dropping} {
            lappend kept $line
        }
    }
    close $file
    set file [open $out/$level.lef w]
    puts $file [join $kept \n]
    close $file
    file delete $out/$level.lef.full
    puts "handoff_views: wrote $out/$level.lef"
}

puts "handoff_views: done"
