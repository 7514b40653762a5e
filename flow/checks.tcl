# Placement checks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fault {text} {
    puts "CHECK FAIL: $text"
    incr ::faults
}

# Check the constraints
puts "checking constraints"
if {![check_setup -unconstrained_endpoints]} {
    fault "unconstrained endpoints"
}
if {![check_setup -no_input_delay -no_output_delay -no_clock]} {
    fault "ports or registers without constraints"
}

# Check the macros
# IHP SRAMs are never turned by 90 degrees, as their pins and supply straps need their own orientation.
puts "checking macros"
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fault "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fault "$name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "$name is not fixed"
    }
    foreach other $macros {
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            fault "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {![llength $macros]} {
    fault "no macro found"
}

# Check the supplies
puts "checking supplies"
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open} {
    fault "$open supply pins are on no net"
}
# Before legalization the cells stand off the rails, so only the grid itself is checked then.
set grid_check [expr {$legalized ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_check} message]} {
        fault "grid of $net: $message"
    }
}

if {$faults} {
    error "checks: $faults faults"
}
puts "checks passed"
