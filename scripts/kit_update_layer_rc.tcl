# Flow layer RC before and after the kit update

set factors $::env(RC_FACTORS)
set tolerance $::env(RC_TOLERANCE)
set faults 0

proc fault {text} {
    puts "FAIL: $text"
    incr ::faults
}

# Read a layout, since the RC commands need a linked design
read_lef $::env(RC_TECH_LEF)
read_lef $::env(RC_CELL_LEF)
read_liberty $::env(RC_LIBERTY)
read_def $::env(RC_DEF)
set tech [ord::get_db_tech]
set scene [sta::cmd_scene]

# Read back the layer and wire capacitance that each settings file leaves
foreach {name path} [list kit $::env(RC_KIT) updated $::env(RC_UPDATED)] {
    if {![file isfile $path]} {
        fault "$path is missing"
        continue
    }
    source $path
    set file [open $path]
    set named($name) [regexp -all -inline {\-layer\s+\S+} [read $file]]
    close $file
    foreach layer [dict keys $factors] {
        set capacitance($name,$layer) [est::layer_capacitance [$tech findLayer $layer] $scene]
    }
    set capacitance($name,signal) [est::wire_signal_capacitance $scene]
    set capacitance($name,clock) [est::wire_clk_capacitance $scene]
}
if {$faults} {
    puts "kit_update_layer_rc: FAIL ($faults faults)"
    exit 1
}

# Compare each layer that the kit's settings name, and the wire averages
# The averages take the factor of the signal layers, which the kit update script holds equal.
set signal_factor [dict get $factors Metal2]
puts [format "    %-10s %14s %14s %8s %6s" layer "kit F/m" "updated F/m" ratio expect]
foreach layer [concat [dict keys $factors] signal clock] {
    if {$layer in {signal clock}} {
        set expect $signal_factor
    } elseif {"-layer $layer" ni $named(kit)} {
        puts "    $layer is not in the kit's settings, so it keeps the LEF value"
        continue
    } else {
        set expect [dict get $factors $layer]
    }
    set old $capacitance(kit,$layer)
    set new $capacitance(updated,$layer)
    set ratio [expr {$old > 0.0 ? $new / $old : 0.0}]
    puts [format "    %-10s %14.6e %14.6e %8.5f %6.2f" $layer $old $new $ratio $expect]
    if {abs($ratio - $expect) > $tolerance} {
        fault [format "%s capacitance changes by x%.4f, expected x%.4f within %.4f" $layer $ratio $expect $tolerance]
    }
}

if {$faults} {
    puts "kit_update_layer_rc: FAIL ($faults faults)"
    exit 1
}
puts "kit_update_layer_rc: PASS, every layer within $tolerance of its factor"
