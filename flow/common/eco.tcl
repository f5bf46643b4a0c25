# Timing ECO on the routed block

load_stage route $flow_corners
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
adjust_routing_layers $layer_adjustments

# Open an incremental route first, then time the routed wires, since opening it drops the parasitics
remove_fillers
global_route -start_incremental
extract_routed eco_start
report_stage eco_start
set before [list [worst_slack -max] [worst_slack -min]]
puts [format "eco: starting at setup %.1f ps, hold %.1f ps" {*}$before]
if {[lindex $before 0] >= $eco_setup_margin && [lindex $before 1] >= $eco_hold_margin} {
    puts "eco: timing met with the margin, the routed database stays"
    keep_stage route eco
    return
}

# Repair what fails, with every placed cell locked so that only new and resized cells move
set block [ord::get_db_block]
set pins_before [net_pin_signatures $block]
set locked [lock_placed_cells $block]
if {[lindex $before 0] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {[lindex $before 1] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
report_decap_fill
check_placement

# Take the wires off every net whose pins changed or moved, so that the router draws them again
set touched 0
dict for {name signature} [net_pin_signatures $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $signature} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
puts "eco: wires of $touched more nets taken off"
global_route -end_incremental

# Route the touched nets, then fill the rows again
lassign [split $signal_layers -] bottom_layer top_layer
set drc_file [file join $flow_out reports eco_drc.rpt]
detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
repair_antennas
check_placement
save_stage eco

# Keep the routed database instead where the round left a router marker or a new or deeper miss, since slack that stays met may be spent
extract_routed eco
report_stage eco
set after [list [worst_slack -max] [worst_slack -min]]
set markers [count_drc_markers $drc_file]
puts [format "eco: ending at setup %.1f ps, hold %.1f ps, %d router markers" {*}$after $markers]
if {$markers > 0 || [lindex $after 0] < min(0.0, [lindex $before 0]) - 0.5 \
    || [lindex $after 1] < min(0.0, [lindex $before 1]) - 0.5} {
    puts "eco: the round made things worse, the routed database stays"
    keep_stage route eco
}
