# Kit update views

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "kit_update: $name is not set"
    }
    return $::env($name)
}

proc read_kit_file {path} {
    if {![file isfile $path]} {
        error "kit_update: kit file $path is missing"
    }
    set file [open $path rb]
    set text [read $file]
    close $file
    if {$text eq ""} {
        error "kit_update: kit file $path is empty"
    }
    return $text
}

# Write through a temporary file, so that a failed run leaves no partial view
proc write_view {path text} {
    set file [open $path.tmp wb]
    puts -nonewline $file $text
    close $file
    file rename -force $path.tmp $path
    puts "kit_update: wrote $path"
}

set out [setting KIT_UPDATE_OUT]
set banned [setting KIT_UPDATE_BANNED]
set factors [setting KIT_UPDATE_FACTORS]
set corners [setting KIT_UPDATE_CORNERS]
file mkdir $out

# Number the routing layers as the tech LEF orders them
# The extraction rules name a layer by this number, counted from 1 above the substrate.
set tech_lef [read_kit_file [setting KIT_UPDATE_TECH_LEF]]
set routing_layers {}
foreach {match name type} [regexp -all -inline {\nLAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)} $tech_lef] {
    if {$type eq "ROUTING"} {
        lappend routing_layers $name
    }
}
set level_factor {}
set level 0
foreach name $routing_layers {
    incr level
    dict set level_factor $level [expr {[dict exists $factors $name] ? [dict get $factors $name] : 1.0}]
}
puts "kit_update: routing layers [join $routing_layers {, }]"
dict for {name factor} $factors {
    if {$name ni $routing_layers} {
        error "kit_update: $name is not a routing layer of the tech LEF ($routing_layers)"
    }
    puts "kit_update: $name capacitance x$factor"
}

# Drop the banned cells from each corner's Liberty
# Each cell group is cut from its first line through the line of its closing brace, and nothing else changes.
foreach source [setting KIT_UPDATE_LIBERTY] {
    set text [read_kit_file $source]
    set cuts {}
    foreach cell $banned {
        set pattern "(?n)^\[ \\t\]*cell\[ \\t\]*\\(\[ \\t\]*\"?$cell\"?\[ \\t\]*\\)\[ \\t\]*\\x7b"
        set found [regexp -all -indices -inline $pattern $text]
        if {[llength $found] != 1} {
            error "kit_update: $source holds [llength $found] cell groups named $cell, not one"
        }
        lassign [lindex $found 0] start open
        set depth 0
        set position $open
        while 1 {
            if {![regexp -start $position -indices {[{}"]|/\*} $text token]} {
                error "kit_update: cell $cell in $source has no closing brace"
            }
            set position [lindex $token 0]
            switch -- [string index $text $position] {
                "\{" { incr depth }
                "\}" { incr depth -1 }
                "\"" {
                    set position [string first "\"" $text [expr {$position + 1}]]
                }
                "/" {
                    set position [string first "*/" $text $position]
                    if {$position >= 0} {
                        incr position
                    }
                }
            }
            if {$position < 0} {
                error "kit_update: open string or comment in cell $cell of $source"
            }
            if {$depth == 0} {
                break
            }
            incr position
        }
        set end [string first "\n" $text $position]
        if {$end < 0} {
            set end [expr {[string length $text] - 1}]
        }
        lappend cuts [list $start $end $cell]
    }
    foreach cut [lsort -integer -decreasing -index 0 $cuts] {
        lassign $cut start end cell
        set text [string replace $text $start $end]
    }
    write_view $out/[file tail $source] $text
    puts "kit_update: removed [llength $cuts] cells from [file tail $source]: [join [lsort $banned] {, }]"
}

# Scale the layer capacitances of the flow's RC settings
# The averages of set_wire_rc take the factor shared by every layer that signals use.
set signal_factors [lsort -unique [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    expr {[dict exists $factors $name] ? [dict get $factors $name] : 1.0}
}]]
if {[llength $signal_factors] != 1} {
    error "kit_update: signal layers change by different factors ($signal_factors), so set_wire_rc has no single scale"
}
set source [setting KIT_UPDATE_SETRC]
set lines {}
foreach line [split [read_kit_file $source] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} {
        lappend lines $line
        continue
    }
    if {[regexp {^\s*set_layer_rc\s+-via\s} $line]} {
        lappend lines $line
        continue
    }
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s} $line -> name]} {
        set factor [expr {[dict exists $factors $name] ? [dict get $factors $name] : 1.0}]
    } elseif {[regexp {^\s*set_wire_rc\s} $line]} {
        set factor [lindex $signal_factors 0]
    } else {
        error "kit_update: unexpected line in $source: $line"
    }
    if {![regexp -indices {\s-capacitance\s+(\S+)} $line -> span]} {
        error "kit_update: no capacitance in $source: $line"
    }
    set value [string range $line {*}$span]
    if {[regexp {^[-+]?\d\.(\d+)[eE]} $value -> decimals]} {
        set scaled [format "%.[string length $decimals]E" [expr {$value * $factor}]]
    } else {
        set scaled [format %g [expr {$value * $factor}]]
    }
    lappend lines [string replace $line {*}$span $scaled]
}
set header "# Written by scripts/kit_update.tcl from $source, layer capacitance scaled by the kit update"
write_view $out/setRC.tcl "$header\n[join $lines \n]"

# Scale the extraction rules
# A table headed "Metal N OVER a UNDER b" (or OVER, UNDER, DIAGUNDER alone) holds the patterns of a
# wire on routing layer N with planes on layers a and b. A row gives the spacing to the next wire on
# layer N, the coupling to that wire, the capacitance to the planes and the resistance, per length.
# OpenRCX takes a wire's capacitance from the tables of its own layer alone, so both capacitance
# columns scale by the factor of layer N, whatever layers the planes belong to. Coupling between two
# wires of one layer thus scales once, by their shared factor, and where Metal5 runs under TopMetal1
# each wire keeps its own factor (1.10 below, 1.05 above). A DIAGUNDER table belongs to the lower
# wire and follows its factor. RESOVER tables hold resistance alone (their first three columns are
# spacings), so they stay as they are, as does every resistance.
set source [setting KIT_UPDATE_RULES]
set corner_scales [setting KIT_UPDATE_CORNER_SCALES]
set lines {}
set table ""
set scaled_count [dict create]
set layer_count ""
foreach line [split [read_kit_file $source] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 4 && [string is double -strict [lindex $fields 0]]
            && [string is double -strict [lindex $fields 3]]} {
        if {$table eq ""} {
            error "kit_update: pattern row outside a table in $source: $line"
        }
        lassign $table level kind
        if {$kind ne "RESOVER"} {
            lappend lines [list row $fields [dict get $level_factor $level]]
            dict incr scaled_count [lindex $routing_layers $level-1]
            continue
        }
    } elseif {[regexp {^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\M} $line -> level kind]} {
        if {![dict exists $level_factor $level]} {
            error "kit_update: $source names layer $level, which the tech LEF lacks"
        }
        set table [list $level $kind]
    } elseif {[regexp {^DIST count \d+ width [\d.]+$} $line]} {
        if {$table eq ""} {
            error "kit_update: table without a header in $source: $line"
        }
    } elseif {[regexp {^LayerCount (\d+)} $line -> layer_count]} {
        if {$layer_count != [llength $routing_layers]} {
            error "kit_update: $source has $layer_count layers, the tech LEF [llength $routing_layers]"
        }
    } elseif {[regexp {^(END DIST|END DensityModel \d+|WIDTH Table \d+ entries:.*|Extraction Rules for OpenRCX|DIAGMODEL \w+|DensityRate .*|DensityModel \d+|\s*)$} $line]} {
    } else {
        error "kit_update: unparsed line in $source: $line"
    }
    lappend lines [list text $line]
}
if {$layer_count eq ""} {
    error "kit_update: $source has no LayerCount line"
}
dict for {name factor} $factors {
    if {$factor != 1.0 && ![dict exists $scaled_count $name]} {
        error "kit_update: $source has no capacitance row for $name"
    }
}
dict for {name count} $scaled_count {
    puts "kit_update: $count capacitance rows of $name"
}

# Write each corner's rules
# Sign-off scales the capacitance of the kit's rules by 1.12 at the slow corner and 0.88 at the fast one, but
# takes a corner's own rules as they stand, so each corner's file carries that scale on top of the update.
foreach corner $corners {
    if {![dict exists $corner_scales $corner]} {
        error "kit_update: no capacitance scale for corner $corner"
    }
    set scale [dict get $corner_scales $corner]
    set text {}
    foreach entry $lines {
        lassign $entry kind value factor
        if {$kind eq "text"} {
            lappend text $value
        } else {
            lassign $value spacing coupling plane resistance
            set coupling [format %g [expr {$coupling * $factor * $scale}]]
            set plane [format %g [expr {$plane * $factor * $scale}]]
            lappend text "$spacing $coupling $plane $resistance"
        }
    }
    write_view $out/rcx_$corner.rules [join $text \n]
    puts "kit_update: rcx_$corner.rules with the corner's capacitance scale $scale"
}
puts "kit_update: done"
