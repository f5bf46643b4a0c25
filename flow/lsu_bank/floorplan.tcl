# lsu_bank floorplan

read_kit_lefs
read_kit_libs slow
read_verilog $::env(FLOW_NETLIST)
link_design lsu_bank
read_flow_sdc

# Swap in scan flops first, so that the outline counts their area
source [file join $flow_root scripts scan_insert.tcl]
scan_replace_flops scan_en

# Measure the cells and macros of the netlist
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($unit * $unit)}]
    if {[$master getName] eq $kit_macro} {
        lappend macros [$inst getName]
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 8} {
    error "floorplan: expected 8 macros of $kit_macro, found [llength $macros]"
}

# Check that the frozen core holds the macro stack, the strip and the netlist at the starting utilization
set macro_master [[ord::get_db] findMaster $kit_macro]
set macro_width [expr {[$macro_master getWidth] / double($unit)}]
set macro_height [expr {[$macro_master getHeight] / double($unit)}]
set stack_height [expr {4 * $macro_height + 3 * $macro_row_gap}]
set least_width [expr {2 * $macro_width + $macro_column_gap + $least_strip_width}]
set needed_width [expr {($cell_area + $macro_area) / ($start_utilization / 100.0) / $core_height}]
puts "floorplan: the netlist needs [format %.3f $needed_width] um of width at $start_utilization%,\
    the strip [format %.3f $least_width] um and the macro stack [format %.3f $stack_height] um of height"
if {$stack_height > $core_height} {
    error "floorplan: the macro stack needs [format %.3f $stack_height] um, more than the core's height of $core_height um"
}
if {$least_width > $core_width} {
    error "floorplan: the macros and the strip need [format %.3f $least_width] um, more than the core's width of $core_width um"
}
if {$needed_width > $core_width} {
    error "floorplan: the netlist needs [format %.3f $needed_width] um at $start_utilization% utilization,\
        more than the core's width of $core_width um fixed at RTL freeze"
}
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
make_kit_tracks
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2,\
    core [format %.3f $core_width] x [format %.3f $core_height] um"

# Take macros in name order, so that macro m holds half m%2 of sample m/2
# Put half 0 in the west column (pins east) and half 1 flush east (pins west), sample 0 at the south
# The 48 um pitch keeps every macro pin on an M4 track, and the stack then ends 0.03 um short of the north edge.
set pitch [expr {$macro_height + $macro_row_gap}]
set east_x [expr {$core_width - $macro_width}]
set west_x [expr {$east_x - $macro_column_gap - $macro_width}]
set index 0
foreach name [lsort -dictionary $macros] {
    set y [expr {($index / 2) * $pitch}]
    if {$index % 2 == 0} {
        place_macro -macro_name $name -location [list $west_x $y] -orientation MY
    } else {
        place_macro -macro_name $name -location [list $east_x $y] -orientation R0
    }
    [$block findInst $name] setPlacementStatus FIRM
    incr index
}

# Cut rows around the macros and place taps
tapcell -distance $tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Place the pins where release 1.1.1 put them, so that the top keeps its bank abstract
# The pin plan (scan pairs spread along the spine edge, the clock at its middle, the lanes at the south end and the
# rest north of them) was placed by the pin placer up to that release, whose choice follows the netlist.
place_table_pins [file join $flow_root flow abstracts lsu_bank.txt]

report_stage floorplan
save_stage floorplan
