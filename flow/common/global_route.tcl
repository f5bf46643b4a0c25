# Global route

load_stage clock $flow_corners
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
adjust_routing_layers $layer_adjustments

# Route globally and time on the routes
set congestion_file [file join $flow_out reports congestion.rpt]
file delete -force $congestion_file
global_route -congestion_report_file $congestion_file -allow_congestion
estimate_parasitics -global_routing
add_corner_input_holds
report_stage global_route_start

# Repair on the global routes in the block's order, then route the changed nets again
set setup_options {}
if {[info exists ::env(PNR_ROUTE_SETUP_ARGS_$::env(FLOW_BLOCK))]} {
    set setup_options $::env(PNR_ROUTE_SETUP_ARGS_$::env(FLOW_BLOCK))
}
foreach kind $route_repairs {
    if {$kind eq "setup"} {
        repair_timing -setup -setup_margin $setup_margin {*}$setup_options
    } else {
        repair_timing -hold -hold_margin $route_hold_margin {*}$hold_options
    }
}
detailed_placement
check_placement

# Judge the routes before detailed routing, and stop on overflow or a wide setup miss
judge_global_route $congestion_file $route_slack_floor
report_stage global_route
save_stage global_route
