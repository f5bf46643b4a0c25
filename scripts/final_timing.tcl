# Final layout under one mode

# Read a level's final layout at one corner, the banks as their timing views, with its own extraction of that corner,
# and constrain the mode as sign-off does, with the clock tree built
proc load_final_layout {flow_root block mode corner database views} {
    global kit_corner_tag
    set tag [dict get $kit_corner_tag $corner]
    set block_libs {}
    if {$block eq "caldera_lsu"} {
        set block_libs [list [file join $::env(BANK_VIEWS) lsu_bank_@.lib]]
    }
    read_kit_libs $corner $block_libs
    read_db $database
    set_kit_layers_rc
    read_spef_checked [file join $views ${block}_$tag.spef]
    require_annotation [file join $views ${block}_$tag.spef]

    set ::clock_tree_built 1
    read_sdc [mode_sdc $flow_root $block $mode [session_grade]]
    set_propagated_clock [all_clocks]
}
