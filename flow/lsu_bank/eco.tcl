# lsu_bank timing ECO

load_stage route
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed wires from the kit's extraction rules
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
report_stage eco_start

# Lock the placed cells, so that only new and resized cells move
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Repair inside an incremental route, so that the router redoes only the touched nets
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [file join $flow_out reports eco_drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
report_stage eco
save_stage eco
