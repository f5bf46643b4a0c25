# Layout pictures

source [file join $::env(FLOW_ROOT) flow common kit.tcl]
source [file join $::env(FLOW_ROOT) flow $::env(FLOW_BLOCK) setup.tcl]

# Read the abstracts and the DEF
read_kit_lefs $block_lefs
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set long_side [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]

# Draw the placed or routed block without the supply nets, which would hide the cells at this scale, and mark the
# spare cells
if {$::env(FLOW_PICTURE) in {placed routed}} {
    set ::picture_image $::env(FLOW_IMAGE)
    set ::picture_resolution $picture_resolution
    gui::show {
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
        set spares [select -type Inst -name "spare_*" -highlight 2]
        gui::clear_selections
        puts "picture: $spares spare cells marked"
        gui::fit
        save_image -resolution $::picture_resolution $::picture_image
    } false
    puts "picture: $::env(FLOW_IMAGE)"
    exit
}

# Draw the area of a metal-only change on the routed block: the spare cells that it used, the nets on their pins,
# and the other spare cells of the area, at a scale where single wires show
if {$::env(FLOW_PICTURE) eq "eco"} {
    set used [split [string trim [read [set spares_file [open $::env(FLOW_SPARES)]]]] "\n"]
    close $spares_file
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    set box {}
    foreach name $used {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts stderr "picture: used spare cell $name is not in $::env(FLOW_DEF)"
            exit 1
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
        set b [$inst getBBox]
        set box [expr {$box eq "" ? [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] :
            [list [expr {min([lindex $box 0], [$b xMin])}] [expr {min([lindex $box 1], [$b yMin])}] \
                  [expr {max([lindex $box 2], [$b xMax])}] [expr {max([lindex $box 3], [$b yMax])}]]}]
    }
    # The view reaches the fix's farthest driver or load, about 30 um from the cluster
    set margin [expr {$::env(FLOW_ECO_MARGIN) * $dbu}]
    set ::eco_area [list [expr {([lindex $box 0] - $margin) / double($dbu)}] [expr {([lindex $box 1] - $margin) / double($dbu)}] \
        [expr {([lindex $box 2] + $margin) / double($dbu)}] [expr {([lindex $box 3] + $margin) / double($dbu)}]]
    set ::eco_used $used
    set ::eco_nets [lsort -unique $nets]
    set ::picture_image $::env(FLOW_IMAGE)
    puts "picture: [llength $used] used spare cells, [llength $::eco_nets] nets on their pins, area $::eco_area um"
    gui::show {
        # Only the highlighted nets are drawn, since the area's other wiring would hide them
        gui::set_display_controls "Nets/*" visible false
        select -type Inst -name "spare_*" -highlight 2
        foreach name $::eco_used {
            select -type Inst -name $name -highlight 0
        }
        foreach name $::eco_nets {
            select -type Net -name $name -highlight 1
        }
        gui::clear_selections
        save_image -area $::eco_area -resolution 0.05 $::picture_image
    } false
    puts "picture: $::env(FLOW_IMAGE)"
    exit
}

# Draw the routed clock nets alone over the cells
if {$::env(FLOW_PICTURE) eq "clock"} {
    save_image -resolution $picture_resolution \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} -display_option {Nets/Clock true} \
        $::env(FLOW_IMAGE)
    puts "picture: $::env(FLOW_IMAGE)"
    exit
}

# Route globally with the flow's layers, since the heat map needs this tool's own routes
# Take the clock nets' non-default rules off first, because this router gives them up one net at a time and
# took over half an hour so on the top.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
make_kit_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -allow_congestion

# Draw the congestion map in the window, where heat maps are filled
set ::congestion_image $::env(FLOW_IMAGE)
set ::congestion_resolution [expr {$long_side / 500.0}]
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing rebuild
    gui::fit
    save_image -resolution $::congestion_resolution $::congestion_image
} false
puts "picture: $::env(FLOW_IMAGE)"
