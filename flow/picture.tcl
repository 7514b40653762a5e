# Layout picture

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
source [file join [file dirname [file normalize [info script]]] $level.tcl]

read_lef $::env(KIT_DIR)/lef/sg13g2_tech.lef
read_lef $::env(KIT_DIR)/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
foreach block $blocks {
    read_lef $::env(BLOCK_DIR)/$block.lef
}
read_def $build/7_place_detail.def

# Show cells, macros, pins and the supply straps, without the rails
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Instances/Physical/*" visible true
save_image -width 900 $::env(PICTURE)
