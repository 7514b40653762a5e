# Estimated parasitics of a placed level

set level $::env(ESTIMATE_LEVEL)
set def $::env(ESTIMATE_DEF)
set spef [file normalize $::env(ESTIMATE_SPEF)]
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/$level.tcl
source $flow_dir/views.tcl
file mkdir [file dirname $spef]

# Read the placed layout with the slow corner's views
read_layers
read_liberty $::env(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty [macro_file lib ${macro}_slow_1p08V_125C.lib]
}
foreach block $blocks {
    read_liberty $::env(BLOCK_DIR)/${block}_slow.lib
}
read_def $def

# Estimate the wires from the placement
# The router's own estimate leaves the reset and scan enable trees without wires (2,204 drivers in the
# partition), so this estimate is made in OpenROAD from the DEF.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $spef
report_parasitic_annotation
puts "estimate_parasitics $level: wrote $spef"
