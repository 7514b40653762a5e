# Partition abstract

source [file join [file dirname [info script]] common.tcl]

# Time the views without the drivers and loads of the partition's own constraints
set ::env(HDUC_ABSTRACT_VIEW) 1
set ::clock_tree_built 1
open_stage [expr {[info exists ::env(FLOW_ABSTRACT_STAGE)] ? $::env(FLOW_ABSTRACT_STAGE) : "12_repair"}]
extract_as_signoff [list $corner]

# Write this corner's timing view
file mkdir $build/abstract
write_timing_model -library_name ${level}_$corner $build/abstract/${level}_$corner.lib

# Write the LEF once
# The TopMetal1 obstruction is taken out, because that layer holds only the supply straps, which are pins and which the top's straps overlap.
if {$corner eq "slow"} {
    write_abstract_lef $build/abstract/$level.lef
    set file [open $build/abstract/$level.lef]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set in_obstruction 0
    set dropping 0
    foreach line $lines {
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
    set file [open $build/abstract/$level.lef w]
    puts -nonewline $file [join $kept \n]
    close $file
}
