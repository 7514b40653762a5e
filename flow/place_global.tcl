# Global placement

source [file join [file dirname [info script]] common.tcl]
open_stage 5_grid

# Place, stitch, place again
global_placement -timing_driven -density $place_density
source [file join $flow_dir scan_stitch.tcl]

# Buffer every switching port, the stitched scan outputs among them
buffer_ports
global_placement -incremental -timing_driven -density $place_density

global_connect
set legalized 0
source [file join $flow_dir checks.tcl]

save_stage 6_place_global
write_verilog $build/6_place_global.v
