# Block views for the level above

# Read the constraints without a driving cell, which the model would count into every arc
set driving_cell ""
set corner $::env(FLOW_CORNER)
set tag [dict get $kit_corner_tag $corner]
set views $::env(FLOW_VIEWS)
file mkdir $views
load_stage $::env(FLOW_FINAL) $corner

# Extract the routed wires in a session of this corner alone, so that no other corner's delays reach the model
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
write_spef [file join $views ${flow_block}_$tag.spef]
read_spef [file join $views ${flow_block}_$tag.spef]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${flow_block}_$tag -cell_name $flow_block [file join $views ${flow_block}_$tag.lib]

# Write the abstract and the constraints once, with the slow view, the constraints with their driving cells
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $flow_block.lef]
    unset driving_cell
    read_flow_sdc
    write_sdc [file join $views $flow_block.sdc]
}
puts "views: $corner of $flow_block written to $views"
