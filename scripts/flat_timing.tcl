# Flat timing of the top with its partitions

set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc $::env(FLAT_SDC)
set parasitics $::env(FLAT_PARASITICS)
set clocks $::env(FLAT_CLOCKS)
set report [file normalize $::env(FLAT_REPORT)]
set modes {func shift}
set corners {slow fast}
set partitions {u_ant0 u_ant1 u_ant2 u_ant3}
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set faults 0
set_thread_count $::env(FLAT_THREADS)

proc fault {text} {
    puts "FAIL: $text"
    incr ::faults
}

proc finish {} {
    if {$::faults} {
        puts "flat_timing: FAIL ($::faults faults)"
        exit 1
    }
    puts "flat_timing: PASS"
    exit 0
}

puts "flat_timing: partition netlist $partition_netlist"
puts "flat_timing: top netlist $top_netlist"
puts "flat_timing: parasitics $parasitics, clocks $clocks"
puts "flat_timing: SDC $sdc"

# Find each corner's SPEF of a level
# A level gives one file for both corners, or one per corner with the corner in its name.
proc corner_spef {paths corner} {
    if {[llength $paths] == 1} {
        return [lindex $paths 0]
    }
    foreach path $paths {
        if {[string match *$corner* [file tail $path]]} {
            return $path
        }
    }
    return ""
}
foreach path [list $partition_netlist $top_netlist $sdc] {
    if {![file exists $path]} {
        fault "$path is missing"
    }
}
foreach corner $corners {
    foreach paths [list $partition_spef $top_spef] {
        set path [corner_spef $paths $corner]
        if {$path eq "" || ![file exists $path]} {
            fault "no $corner SPEF among {$paths}"
        }
    }
}
if {$faults} {
    finish
}

# Read the Liberty of both corners
source $flow_dir/views.tcl
set all_macros {}
foreach level {hduc_antenna hduc_top} {
    source $flow_dir/$level.tcl
    lappend all_macros {*}$macros
}
set stdcell_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
# The cells' Liberty comes from the kit, or from the kit update's folder where FLAT_STDCELL_DIR names it
set stdcell_dir [expr {[info exists ::env(FLAT_STDCELL_DIR)] ? $::env(FLAT_STDCELL_DIR) : "$::env(KIT_DIR)/lib"}]
puts "flat_timing: cell Liberty from $stdcell_dir"
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $stdcell_dir/sg13g2_stdcell_[dict get $stdcell_corner $corner].lib
    foreach macro [lsort -unique $all_macros] {
        read_liberty -corner $corner [macro_file lib ${macro}_[dict get $sram_corner $corner].lib]
    }
}
read_verilog $partition_netlist
read_verilog $top_netlist
set sta_recovery_removal_checks_enabled 1

# Read the parasitics of the top and of each partition copy
proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner [corner_spef $::top_spef $corner]
        foreach partition $::partitions {
            read_spef -corner $corner -path $partition [corner_spef $::partition_spef $corner]
        }
    }
}

# Time each mode in a design linked afresh
# Linking again drops the constraints and parasitics of the mode before. The parasitics are read before the
# constraints, so that the port budgets follow the loaded clock tree, and again after them, because set_load
# changes the loads that the first reading annotated.
close [open $report w]
set results {}
foreach mode $modes {
    puts "flat_timing: linking hduc_top for $mode mode"
    link_design hduc_top
    read_parasitics
    set ::env(HDUC_MODE) $mode
    set ::env(SIGNOFF_MODE) $mode
    if {$clocks eq "propagated"} {
        set ::clock_tree_built 1
    }
    read_sdc $sdc
    if {$clocks eq "propagated"} {
        set_propagated_clock [all_clocks]
    }

    # Show the reference of the port budgets
    # The mean clock arrival counts the partitions' registers here, which the top alone reads through the abstract.
    if {$clocks eq "propagated" && ![catch {::clock_arrival::sinks core_clk} sinks]} {
        dict for {scene pins} $sinks {
            set all [dict values $pins]
            set own [lmap {pin time} $pins { expr {[string match u_ant* [get_full_name $pin]] ? [continue] : $time} }]
            puts [format "flat_timing: core_clk mean arrival %.3f ns over %d registers, %.3f ns over the top's own %d (%s)" \
                [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [llength $all] \
                [expr {[tcl::mathop::+ {*}$own] / max(1, [llength $own])}] [llength $own] $scene]
        }
    }
    read_parasitics
    with_output_to_variable annotation { report_parasitic_annotation }
    if {[regexp {(\d+) unannotated} $annotation -> unannotated]} {
        puts "flat_timing: $unannotated drivers without parasitics"
    }
    foreach corner $corners {
        foreach {side check} {max setup min hold} {
            set slack [worst_slack -$side -corner $corner]
            set total [total_negative_slack -$side -corner $corner]
            dict set results "$mode $corner $check" [list $slack $total]
            puts [format "flat_timing: %-5s %-4s %-5s worst slack %8.3f ns, total negative %9.3f ns" $mode $corner $check $slack $total]
            set file [open $report a]
            puts $file "\n== $mode $corner $check"
            close $file
            report_checks -path_delay $side -corner $corner -group_path_count 3 -format full_clock -digits 3 >> $report
        }
    }
}
puts "flat_timing: worst paths in $report"

# Judge every slack
dict for {name figures} $results {
    lassign $figures slack total
    if {$slack < 0} {
        fault [format "%s slack %.3f ns (total %.3f ns)" $name $slack $total]
    }
}
finish
