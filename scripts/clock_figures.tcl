# Clock figures of a routed level

set flow_root $::env(FLOW_ROOT)
set flow_block $::env(CHECK_BLOCK)
source [file join $flow_root flow common kit.tcl]
source [file join $flow_root flow common parasitics.tcl]
source [file join $flow_root flow common tree.tcl]
set corner $::env(CHECK_CORNER)
set tag [dict get $kit_corner_tag $corner]
set views $::env(CHECK_VIEWS)

# Read the final layout with its own extraction of this corner
set block_libs {}
set block_lefs {}
if {$flow_block eq "caldera_lsu"} {
    set block_libs [list [file join $::env(BANK_VIEWS) lsu_bank_@.lib]]
    set block_lefs [list [file join $::env(BANK_VIEWS) lsu_bank.lef]]
}
read_kit_libs $corner $block_libs
read_db $::env(CHECK_DB)

# Drive the clock pins with an ideal edge when asked, else with the constraints' driving cell
set driver "BUFx4 driver"
if {[info exists ::env(CHECK_IDEAL)] && $::env(CHECK_IDEAL)} {
    set driving_cell ""
    set driver "ideal edge"
}
read_sdc [mode_sdc $flow_root $flow_block func [session_grade]]
set_propagated_clock [all_clocks]
set_kit_layers_rc
read_spef_checked [file join $views ${flow_block}_$tag.spef]

# Arrivals at the level's own registers
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
    if {![get_property [$pin instance] is_macro]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
if {[llength $arrivals] == 0} {
    error "clock figures: no register clock pins of clk in $flow_block"
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clock figures: %s %s registers %d, arrival min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
    $flow_block $tag [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

# Each bank's registers against the spine's, from the bank's clock pin and the latency of its view
if {$flow_block eq "caldera_lsu"} {
    set latency [block_view_latency [file join $::env(BANK_VIEWS) lsu_bank_$tag.lib] clk]
    foreach inst [get_cells -filter "ref_name == lsu_bank"] {
        set pin_arrival [get_property [get_pins [get_full_name $inst]/clk] arrival_max_rise]
        puts [format "clock figures: %s %s pin %.1f ps, registers %.1f ps, %+.1f ps against the spine's mean" \
            [get_full_name $inst] $tag $pin_arrival [expr {$pin_arrival + $latency}] \
            [expr {$pin_arrival + $latency - $mean}]]
    }
}

# Early and late arrivals at each clock's own registers, macros and blocks left out
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
        if {![get_property [$pin instance] is_macro]} {
            lappend early [get_property $pin arrival_min_rise]
            lappend late [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $late] == 0} {
        continue
    }
    set late [lsort -real $late]
    puts [format "clock figures: %s %s %s, %s: %d registers, early min %.1f, late mean %.1f, late max %.1f ps" \
        $flow_block $tag $clock $driver [llength $late] [lindex [lsort -real $early] 0] \
        [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [lindex $late end]]
}

# Cells by kind, without taps and fill
set counts [dict create cells 0 hold 0 clock 0 gates 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    dict incr counts cells
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        dict incr counts hold
    }
    if {[string match ICG* $master]} {
        dict incr counts gates
    }
    if {[string match BUF* $master] && [string match CLOCK [[[$inst findITerm A] getNet] getSigType]]} {
        dict incr counts clock
    }
}
puts "clock figures: $flow_block cells [dict get $counts cells], hold buffers [dict get $counts hold],\
 clock buffers [dict get $counts clock], clock gates [dict get $counts gates]"
