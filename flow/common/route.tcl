# Detailed route

load_stage global_route $flow_corners
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
adjust_routing_layers $layer_adjustments

# Route globally again for the guides, which the database does not keep
global_route -allow_congestion

# Protect gates against long wires before the detailed route
repair_antennas

# Fill the free sites before the router draws its wires, with decap cells, the widest first, and filler cells where no
# decap fits
filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
report_decap_fill

# Route in detail within the block's layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [file join $flow_out reports route_drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas

check_placement

# Save before extraction, which drops the router's patches
save_stage route
extract_routed route
report_stage route
