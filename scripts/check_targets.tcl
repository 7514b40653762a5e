# Targets that sign-off does not measure

package require json

set reports [concat {*}[lmap pair $::env(TARGETS_REPORTS) { split $pair = }]]
set netlists $::env(TARGETS_NETLISTS)
set floorplans [concat {*}[lmap pair $::env(TARGETS_FLOORPLANS) { split $pair = }]]
set floorplan_check $::env(TARGETS_FLOORPLAN_CHECK)
set ir_budget_pct 2.0
set banned {sg13g2_nor3_1 sg13g2_nor4_1 sg13g2_mux4_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set faults 0

proc fault {text} {
    puts "FAIL: $text"
    incr ::faults
}

proc pass {text} {
    puts "pass: $text"
}

# Add the static IR drop of both levels
# The levels' drops add, so their sum must stay under the whole budget.
puts "check_targets: IR drop from [join [dict values $reports] {, }]"
set total 0.0
set read 0
dict for {level path} $reports {
    if {![file exists $path]} {
        fault "$level has no sign-off report ($path)"
        continue
    }
    set file [open $path]
    set report [json::json2dict [read $file]]
    close $file
    if {![dict exists $report figures ir_drop_pct]} {
        fault "$level report $path has no ir_drop_pct, so the IR check has not run"
        continue
    }
    set drop [dict get $report figures ir_drop_pct]
    puts [format "check_targets: %s static IR drop %.3f%%" $level $drop]
    set total [expr {$total + $drop}]
    incr read
}
if {$read == [dict size $reports]} {
    if {$total >= $ir_budget_pct} {
        fault [format "IR drop of the levels adds up to %.3f%%, target under %.1f%%" $total $ir_budget_pct]
    } else {
        pass [format "IR drop of the levels adds up to %.3f%%" $total]
    }
}

# Look for banned cells
puts "check_targets: banned cells in [join $netlists {, }]"
foreach netlist $netlists {
    if {![file exists $netlist]} {
        fault "$netlist is missing"
        continue
    }
    set file [open $netlist]
    set text [read $file]
    close $file
    set found {}
    foreach {match cell} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s} $text] {
        if {$cell in $banned} {
            dict incr found $cell
        }
    }
    if {[dict size $found]} {
        dict for {cell count} $found {
            fault "$netlist holds $count $cell"
        }
    } else {
        pass "no banned cell in $netlist"
    }
}

# Run the floorplan checker on each level
# It holds the utilization, outline, channels, pin order and sides, macros and chains to their targets.
dict for {level folder} $floorplans {
    puts "check_targets: floorplan of $level in $folder"
    set command [string map [list @LEVEL@ $level @DIR@ $folder] $floorplan_check]
    set status [catch {exec sh -c "$command 2>&1"} output]
    foreach line [split $output \n] {
        if {[regexp {^(pass|FAIL):} $line]} {
            puts "    $line"
        }
    }
    if {$status || ![regexp "check_floorplan $level: all targets met" $output]} {
        fault "the floorplan checker fails on $level"
    } else {
        pass "floorplan targets of $level"
    }
}

if {$faults} {
    puts "check_targets: FAIL ($faults faults)"
    exit 1
}
puts "check_targets: PASS"
