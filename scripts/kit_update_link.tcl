# Netlist link against one Liberty

# Read the cells and the netlist
# OpenROAD links an instance whose cell is missing from the Liberty with a warning (ORD-2011) and
# leaves it without timing, so every instance is looked up again below and a missing one fails.
read_lef $::env(LINK_TECH_LEF)
read_lef $::env(LINK_CELL_LEF)
read_liberty $::env(LINK_LIBERTY)
puts "kit_update_link: [llength [get_lib_cells */*]] cells in $::env(LINK_LIBERTY)"
read_verilog $::env(LINK_NETLIST)
link_design $::env(LINK_TOP)

# Look up each instance's Liberty cell
set missing 0
set instances [get_cells -hierarchical *]
foreach instance $instances {
    if {[get_property $instance is_hierarchical]} {
        continue
    }
    set cell [get_property $instance ref_name]
    if {![llength [get_lib_cells -quiet */$cell]]} {
        puts "FAIL: instance [get_full_name $instance] has no Liberty cell $cell"
        incr missing
    }
}
if {$missing} {
    puts "kit_update_link: FAIL, $missing instances without a Liberty cell"
    exit 1
}
puts "kit_update_link: linked, every instance has a Liberty cell"
