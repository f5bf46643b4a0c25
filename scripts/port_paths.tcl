# Port paths of a routed level

set flow_root $::env(FLOW_ROOT)
set flow_block $::env(CHECK_BLOCK)
source [file join $flow_root flow common kit.tcl]
source [file join $flow_root flow common parasitics.tcl]
source [file join $flow_root scripts final_timing.tcl]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set tag [dict get $kit_corner_tag $corner]
set views $::env(CHECK_VIEWS)
set ports $::env(CHECK_PORTS)

# Read the final layout and constrain the mode
load_final_layout $flow_root $flow_block $mode $corner $::env(CHECK_DB) $views

# Report the worst setup and hold path through the ports of each pattern, inputs and outputs apart,
# and stop on a pattern whose ports have no such path
set missing 0
foreach name $ports {
    set inputs [get_ports -quiet $name -filter "direction == input"]
    set outputs [get_ports -quiet $name -filter "direction == output"]
    if {[llength $inputs] + [llength $outputs] == 0} {
        error "port paths: no port matches $name"
    }
    foreach {side group direction} [list -from $inputs inputs -to $outputs outputs] {
        if {[llength $group] == 0} {
            continue
        }
        foreach {delay check} {max setup min hold} {
            set paths [find_timing_paths $side $group -path_delay $delay -group_path_count 1]
            if {[llength $paths] == 0} {
                puts "port paths: $flow_block $mode $tag $name $direction no $check path"
                incr missing
                continue
            }
            set path [lindex $paths 0]
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            puts [format "port paths: %s %s %s %s %s %s slack %.1f ps, from %s to %s" $flow_block $mode $tag $name $direction \
                $check [get_property $path slack] $start $end]
            report_checks $side $group -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 1
        }
    }
}
if {$missing} {
    error "port paths: $missing checks without a path"
}
