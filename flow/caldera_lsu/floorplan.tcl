# caldera_lsu floorplan

read_kit_lefs $block_lefs
read_kit_libs slow $block_libs
read_verilog $::env(FLOW_NETLIST)
link_design caldera_lsu
read_flow_sdc

# Stack the bands, banks and gap in whole rows, and put the spine between the bank columns
set row_height 0.27
set site_width 0.054
set bank_master [[ord::get_db] findMaster lsu_bank]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set bank_width [expr {[$bank_master getWidth] / double($unit)}]
set bank_height [expr {[$bank_master getHeight] / double($unit)}]
set die_width [expr {2 * $bank_width + $spine_sites * $site_width}]
set south_band [expr {$south_band_rows * $row_height}]
set bank_gap [expr {$bank_gap_rows * $row_height}]
set north_band [expr {$north_band_rows * $row_height}]
set die_height [expr {$south_band + 2 * $bank_height + $bank_gap + $north_band}]
# Keep the core one row inside the north and south edges, so that the straps and their via stacks end short of the pins
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
make_kit_tracks
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, banks [format %.3f $bank_width] x [format %.3f $bank_height] um"

# Swap in scan flops in the spine while nothing is placed
source [file join $flow_root scripts scan_insert.tcl]
scan_replace_flops scan_en

# Place the banks in their quadrants, on track
set south_y $south_band
set north_y [expr {$south_band + $bank_height + $bank_gap}]
set east_x [expr {$die_width - $bank_width}]
foreach {name row column orientation} $bank_plan {
    set x [expr {$column eq "west" ? 0.0 : $east_x}]
    set y [expr {$row eq "south" ? $south_y : $north_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Cut rows around the banks, clearing the gap between north and south banks, and place taps
tapcell -distance $tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Place the pins where release 1.1.1 put them, so that the chip keeps its abstract
# The pin plan (clock on the west edge between the west banks, raster, request and return on the north edge, the
# rest on the south edge) was placed by the pin placer up to that release, whose choice follows the netlist.
place_table_pins [file join $flow_root flow abstracts caldera_lsu.txt]

report_stage floorplan
save_stage floorplan
