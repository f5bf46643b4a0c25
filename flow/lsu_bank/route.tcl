# lsu_bank routing

load_stage clock
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Route globally, keeping the congestion report for the picture
set congestion_file [file join $flow_out reports congestion.rpt]
global_route -congestion_report_file $congestion_file -allow_congestion
estimate_parasitics -global_routing
report_stage global_route

# Repair on the global routes and route the changed nets again
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $congestion_file -allow_congestion
estimate_parasitics -global_routing

# Route in detail within the bank's layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [file join $flow_out reports route_drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

report_stage route
save_stage route
