# Stage set-up

proc flow_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flow: $name is not set"
    }
    return $::env($name)
}

set level [flow_setting FLOW_LEVEL]
set build [flow_setting FLOW_BUILD]
set kit_dir [flow_setting KIT_DIR]
set platform_dir [flow_setting PLATFORM_DIR]
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$level.tcl
source $flow_dir/views.tcl

# Fix the thread count
set_thread_count [flow_setting THREADS]

# Name each corner's Liberty
set stdcell_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

# Read the Liberty of one corner, or of several
# Stages from the clock tree on repair hold at the fast corner as well as setup at the slow one.
proc read_views {{corners {}}} {
    global kit_dir stdcell_corner sram_corner macros blocks
    if {![llength $corners]} {
        set corners [list $::corner]
    }
    set scene {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set scene [list -corner $corner]
        }
        read_liberty {*}$scene $kit_dir/lib/sg13g2_stdcell_[dict get $stdcell_corner $corner].lib
        foreach macro $macros {
            read_liberty {*}$scene [macro_file lib ${macro}_[dict get $sram_corner $corner].lib]
        }
        foreach block $blocks {
            read_liberty {*}$scene [flow_setting BLOCK_DIR]/${block}_$corner.lib
        }
    }
}

# Fail on empty queries
proc strict_queries {} {
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[info commands ::loose_$query] ne ""} continue
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
}

proc read_constraints {} {
    global level mode
    strict_queries
    set ::env(HDUC_MODE) $mode
    read_sdc $::flow_dir/../constraints/$level.sdc
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use
}

# Open a stage's database
proc open_stage {name {corners {}}} {
    read_views $corners
    read_db $::build/$name.odb
    read_constraints
    set_routing_layers -signal $::signal_layers
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Record a stage figure
proc record {stage key value} {
    set path $::build/figures.txt
    set figures {}
    if {[file exists $path]} {
        set file [open $path]
        foreach line [split [read $file] \n] {
            if {[llength $line] == 3} {
                dict set figures "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
            }
        }
        close $file
    }
    dict set figures "$stage $key" $value
    set file [open $path w]
    dict for {name figure} $figures {
        puts $file "$name $figure"
    }
    close $file
    puts "FIGURE $stage $key $value"
}
