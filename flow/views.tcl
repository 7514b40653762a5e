# Kit views

# Find a macro's view
# Sign-off reads the platform's copy first, so the layout is made with the same one.
proc macro_file {kind name} {
    set platform $::env(PLATFORM_DIR)/$kind/$name
    if {[file exists $platform]} {
        return $platform
    }
    return $::env(SRAM_DIR)/$kind/$name
}

proc read_layers {} {
    global macros blocks
    read_lef $::env(KIT_DIR)/lef/sg13g2_tech.lef
    read_lef $::env(KIT_DIR)/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef [macro_file lef $macro.lef]
    }
    foreach block $blocks {
        read_lef $::env(BLOCK_DIR)/$block.lef
    }
}
