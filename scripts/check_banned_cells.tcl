# Banned cells in netlists

if {![info exists ::env(BANNED_CELLS)] || [string trim $::env(BANNED_CELLS)] eq ""} {
    puts "FAIL: no banned cells are named (BANNED_CELLS)"
    exit 1
}
set banned $::env(BANNED_CELLS)
set netlists $argv
set keywords {module macromodule input output inout wire reg tri wand wor supply0 supply1 assign
    parameter localparam defparam specify endspecify timescale primitive endprimitive}
set faults 0

proc fault {text} {
    puts "FAIL: $text"
    incr ::faults
}

if {![llength $netlists]} {
    fault "no netlist is given"
}

# Split each netlist into statements
# Comments, attributes and directives go first, and endmodule ends a statement as a semicolon does.
# An escaped name that holds a semicolon would split its statement, so it stops the check.
set statements {}
foreach netlist $netlists {
    puts "check_banned_cells: reading $netlist"
    if {![file isfile $netlist]} {
        fault "$netlist is missing"
        continue
    }
    set file [open $netlist]
    set text [read $file]
    close $file
    if {[string trim $text] eq ""} {
        fault "$netlist is empty"
        continue
    }
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    regsub -all {\(\*.*?\*\)} $text " " text
    regsub -all -line {^\s*`.*$} $text " " text
    if {[regexp {\\[^\s;]*;} $text name]} {
        fault "$netlist holds an escaped name with a semicolon ($name), which this check can't read"
        continue
    }
    regsub -all {\mendmodule\M} $text ";" text
    dict set statements $netlist [split $text ";"]
}

# Find the modules that the netlists define
set modules {}
dict for {netlist list} $statements {
    foreach statement $list {
        if {[regexp {^\s*(?:macro)?module\s+(\\\S+|[A-Za-z_][\w$]*)} $statement -> name]} {
            lappend modules $name
        }
    }
}

# List every instance and its master
# A master that no netlist defines is a cell of a library, a macro or a hardened block.
set identifier {\\\S+|[A-Za-z_][\w$]*}
set head [string cat {^\s*(} $identifier {)\s+(} $identifier {)\s*(?:\[[^\]]*\]\s*)?\(}]
dict for {netlist list} $statements {
    set module ""
    set cells {}
    set found {}
    set count 0
    foreach statement $list {
        if {[string trim $statement] eq ""} {
            continue
        }
        regexp {^\s*(\S+)} $statement -> first
        if {[regexp {^(?:macro)?module$} $first]} {
            regexp {^\s*\S+\s+(\S+?)[\s(#]} "$statement " -> module
            continue
        }
        if {[string trimleft $first `] in $keywords} {
            continue
        }
        if {![regexp $head $statement -> master instance]} {
            fault "$netlist: unparsed statement in module $module: [string range [string trim $statement] 0 80]"
            continue
        }
        if {$master in $modules} {
            continue
        }
        incr count
        dict incr cells $master
        if {$master in $banned} {
            lappend found [list $module $instance $master]
        }
    }
    if {$count == 0} {
        fault "$netlist holds no cell instances"
        continue
    }
    puts "check_banned_cells: $netlist: $count cell instances of [dict size $cells] masters"
    foreach cell $banned {
        if {[dict exists $cells $cell]} {
            puts "    $cell: [dict get $cells $cell]"
        }
    }
    foreach item $found {
        lassign $item module instance master
        fault "$netlist: instance $instance in module $module is the banned cell $master"
    }
    if {![llength $found]} {
        puts "check_banned_cells: $netlist: no banned cell"
    }
}

if {$faults} {
    puts "check_banned_cells: FAIL ($faults faults)"
    exit 1
}
puts "check_banned_cells: PASS, none of [join $banned {, }] is instantiated"
