# Block views for the level above

set views $::env(FLOW_VIEWS)
file mkdir $views

# Write one mode's constraints in a session of its own, because the timer cannot drop a mode once it is read
# The clock tree is marked as built, so that the port budgets refer to the mean arrival on the extracted tree.
if {[info exists ::env(FLOW_MODE)]} {
    set mode $::env(FLOW_MODE)
    read_kit_libs slow $block_libs
    read_db [stage_file $::env(FLOW_FINAL) odb]
    set_kit_layers_rc
    read_spef_checked [file join $views ${flow_block}_SS.spef]
    set ::clock_tree_built 1
    read_sdc [file join $flow_root constraints $flow_block $mode.sdc]
    set_propagated_clock [all_clocks]
    write_sdc [file join $views ${flow_block}_$mode.sdc]
    puts "views: $mode constraints of $flow_block written to $views"
    return
}

# Read the constraints without a driving cell, which the model would count into every arc
set driving_cell ""
set corner $::env(FLOW_CORNER)
set tag [dict get $kit_corner_tag $corner]
load_stage $::env(FLOW_FINAL) $corner

# Extract the routed wires in a session of this corner alone, so that no other corner's delays reach the model
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
write_spef [file join $views ${flow_block}_$tag.spef]
read_spef_checked [file join $views ${flow_block}_$tag.spef]
require_annotation [file join $views ${flow_block}_$tag.spef]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${flow_block}_$tag -cell_name $flow_block [file join $views ${flow_block}_$tag.lib]

# Write the abstract and the flow's constraints once, with the slow view, the constraints with their driving cells
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $flow_block.lef]
    unset driving_cell
    read_flow_sdc
    write_sdc [file join $views $flow_block.sdc]
}
puts "views: $corner of $flow_block written to $views"
