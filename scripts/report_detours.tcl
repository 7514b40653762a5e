# Detoured nets near macros

set level $::env(DETOUR_LEVEL)
set def $::env(DETOUR_DEF)
set report $::env(DETOUR_REPORT)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/$level.tcl
source $flow_dir/views.tcl

# A net is listed when its route is this many times its pins' bounding box and this much longer
set least_ratio 2.0
set least_excess_um 150.0
set halo_um 20.0

read_layers
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read every net's routed length
set lengths_file [file rootname $report].lengths
report_wire_length -net * -detailed_route -file $lengths_file
set file [open $lengths_file]
gets $file
while {[gets $file line] >= 0} {
    if {[llength $line] != 4} {
        error "detours: unparsed line in $lengths_file: $line"
    }
    dict set route_length [string map {\\ {}} [lindex $line 1]] [lindex $line 2]
}
close $file

# Collect the macro outlines
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Name the macros that a box overlaps
proc macros_in {x0 y0 x1 y1} {
    set names {}
    foreach macro $::macro_boxes {
        lassign $macro name mx0 my0 mx1 my1
        if {$mx0 < $x1 && $mx1 > $x0 && $my0 < $y1 && $my1 > $y0} {
            lappend names $name
        }
    }
    return $names
}

# Measure every routed signal and clock net
set rows {}
set checked 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set xs {}
    set ys {}
    set modules {}
    foreach iterm [$net getITerms] {
        set module [lindex [split [[$iterm getInst] getName] .] 0]
        if {$module ni $modules} {
            lappend modules $module
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    incr checked
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set box_um [expr {(($x1 - $x0) + ($y1 - $y0)) / double($dbu)}]
    set name [string map {\\ {}} [$net getName]]
    if {![dict exists $route_length $name]} {
        error "detours: no routed length for $name"
    }
    set route_um [dict get $route_length $name]
    if {$route_um < $least_ratio * $box_um || $route_um - $box_um < $least_excess_um} continue

    # Keep the nets whose pins' box, widened by the halo, reaches a macro
    set margin [expr {round($halo_um * $dbu)}]
    set near [macros_in [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    if {![llength $near]} continue
    lappend rows [list [$net getName] $type [llength $xs] $box_um $route_um [join $near ,] [join $modules ,]]
}

# Write the list, longest excess first
set rows [lsort -decreasing -real -command {apply {{a b} {
    expr {([lindex $a 4] - [lindex $a 3]) < ([lindex $b 4] - [lindex $b 3]) ? -1 : 1}
}}} $rows]
set file [open $report w]
puts $file "net\ttype\tpins\tbox_um\troute_um\tmacros\tmodules"
set clocks 0
foreach row $rows {
    lassign $row name type pins box route near modules
    puts $file [format "%s\t%s\t%d\t%.1f\t%.1f\t%s\t%s" $name $type $pins $box $route $near $modules]
    if {$type eq "CLOCK"} {
        incr clocks
    }
}
close $file
puts "DETOURS nets_checked $checked detoured [llength $rows] clock_nets $clocks report $report"
