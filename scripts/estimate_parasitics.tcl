# Estimated parasitics of a placed level

source [file join [file dirname [info script]] .. flow common.tcl]
set spef [file normalize $::env(ESTIMATE_SPEF)]
file mkdir [file dirname $spef]

# Estimate the wires from the placement
open_stage 7_place_detail
estimate_parasitics -placement -spef_file $spef
puts "estimate_parasitics $level: wrote $spef"
