# Synthesis with gatesyn

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set kit [setting KIT_DIR]
source flow/$top.tcl
source flow/views.tcl
file mkdir $out

# Fix the thread count
set_thread_count [setting THREADS]

# Read the slow corner, cells first
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty [macro_file lib ${macro}_slow_1p08V_125C.lib]
}
foreach block $blocks {
    read_liberty [setting BLOCK_DIR]/${block}_slow.lib
}

# Read the LEF views
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef [macro_file lef $macro.lef]
}
foreach block $blocks {
    read_lef [setting BLOCK_DIR]/$block.lef
}

# Bar cells
set_dont_use [concat $dont_use $synthesis_dont_use]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL under its name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $resets

# Read the RTL
read_rtl -top $top {*}[setting SYNTH_RTL]

# Read func constraints
set ::env(HDUC_MODE) func
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# Synthesize with proof stages
synthesize -stages $out/stages

# Write netlist and reports
write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_checks -path_count 10 > $out/synth_paths.txt
