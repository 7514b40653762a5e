# Capacitance ratios of the probe nets

set before $::env(PROBE_BEFORE)
set after_files $::env(PROBE_AFTER)
set nets $::env(PROBE_NETS)
set factors $::env(PROBE_FACTORS)
set tolerance $::env(PROBE_TOLERANCE)
set corner_scales $::env(PROBE_CORNER_SCALES)
set faults 0

proc fault {text} {
    puts "FAIL: $text"
    incr ::faults
}

# Read each net's total capacitance in pF
# The SPEF's capacitance unit is applied, so a corner that scales it is compared in the same unit.
proc net_totals {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "kit_update_ratios: $path is missing or empty"
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $text -> unit scale]} {
        error "kit_update_ratios: $path has no capacitance unit"
    }
    if {$scale eq "FF"} {
        set unit [expr {$unit / 1000.0}]
    }
    set names {}
    foreach {match index name} [regexp -all -inline -line {^(\*\d+)\s+(\S+)$} $text] {
        dict set names $index $name
    }
    set totals {}
    foreach {match net total} [regexp -all -inline -line {^\*D_NET\s+(\S+)\s+(\S+)} $text] {
        if {[dict exists $names $net]} {
            set net [dict get $names $net]
        }
        dict set totals $net [expr {$total * $unit}]
    }
    return $totals
}

# Compare the probe nets, layer by layer
set reference [net_totals $before]
puts "kit_update_ratios: before $before"
foreach after $after_files {
    set updated [net_totals $after]
    set corner [file rootname [file tail $after]]
    set scale [expr {[dict exists $corner_scales $corner] ? [dict get $corner_scales $corner] : 1.0}]
    puts "kit_update_ratios: after $after, corner scale $scale"
    puts [format "    %-10s %-16s %10s %10s %8s %6s" layer net "before fF" "after fF" ratio expect]
    foreach {layer net} $nets {
        set expect [expr {$scale * ([dict exists $factors $layer] ? [dict get $factors $layer] : 1.0)}]
        if {![dict exists $reference $net] || ![dict exists $updated $net]} {
            fault "$layer net $net was not extracted in both runs"
            continue
        }
        set old [dict get $reference $net]
        set new [dict get $updated $net]
        if {$old <= 0.0} {
            fault "$layer net $net has no capacitance before the update"
            continue
        }
        set ratio [expr {$new / $old}]
        puts [format "    %-10s %-16s %10.4f %10.4f %8.5f %6.2f" $layer $net [expr {$old * 1000}] [expr {$new * 1000}] $ratio $expect]
        if {abs($ratio - $expect) > $tolerance} {
            fault [format "%s net %s changes by x%.4f in %s, expected x%.4f within %.4f" $layer $net $ratio [file tail $after] $expect $tolerance]
        }
    }
}

if {$faults} {
    puts "kit_update_ratios: FAIL ($faults faults)"
    exit 1
}
puts "kit_update_ratios: PASS, every layer within $tolerance of its factor times its corner's scale"
