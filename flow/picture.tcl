# Layout picture

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$level.tcl
source $flow_dir/views.tcl

read_layers
read_def $build/final.def

save_image -width 600 $::env(PICTURE)
