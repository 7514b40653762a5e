# Layout picture

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$level.tcl
source $flow_dir/views.tcl

read_layers
read_def $build/7_place_detail.def

# Show cells, macros, pins and the supply straps, without the rails
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Instances/Physical/*" visible true
save_image -width 900 $::env(PICTURE)
