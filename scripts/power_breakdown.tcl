# Power of each instance of a routed level

set flow_root $::env(FLOW_ROOT)
set flow_block $::env(CHECK_BLOCK)
source [file join $flow_root flow common kit.tcl]
source [file join $flow_root flow common parasitics.tcl]
set corner $::env(CHECK_CORNER)
set tag [dict get $kit_corner_tag $corner]
set spef $::env(CHECK_SPEF)
set out $::env(CHECK_OUT)

# Read the final layout, the banks as their Liberty views, and this corner's extraction
set block_libs {}
if {$flow_block eq "caldera_lsu"} {
    set block_libs [list [file join $::env(BANK_VIEWS) lsu_bank_@.lib]]
}
read_kit_libs $corner $block_libs
read_db $::env(CHECK_DB)
read_sdc [mode_sdc $flow_root $flow_block func [session_grade]]
set_propagated_clock [all_clocks]
set_kit_layers_rc
read_spef_checked $spef
require_annotation $spef

# Collect the workload activity, one call for each density and duty
# The activity file applies its figures through two setters of OpenSTA's own that this timer lacks, so they are
# defined here on set_power_activity. Densities come in transitions a second.
namespace eval ::so {}
set pin_groups [dict create]
set port_groups [dict create]
set pin_duty [dict create]
proc ::sta::set_power_pin_activity {pin density duty} {
    dict lappend ::pin_groups [list $density $duty] $pin
    dict set ::pin_duty $pin $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
    dict lappend ::port_groups [list $density $duty] $port
}
source $::env(CHECK_ACTIVITY)
if {[dict size $pin_groups] == 0} {
    error "power breakdown: $::env(CHECK_ACTIVITY) set no pin activity"
}

# Apply it in the session's time unit
set time_unit [sta::unit_scale time]
set annotated 0
dict for {key pins} $pin_groups {
    lassign $key density duty
    set_power_activity -pins $pins -density [expr {$density * $time_unit}] -duty $duty
    incr annotated [llength $pins]
}
dict for {key ports} $port_groups {
    lassign $key density duty
    set_power_activity -input_ports $ports -density [expr {$density * $time_unit}] -duty $duty
    incr annotated [llength $ports]
}
puts "power breakdown: $flow_block $tag activity of $annotated pins and ports applied"

# Stop on a connected pin whose activity came from neither the workload, a clock nor a constant
set origins [dict create]
set guessed {}
foreach pin [get_pins -hierarchical *] {
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ni {user clock constant} && [get_nets -quiet -of_objects $pin] ne ""} {
        lappend guessed [get_full_name $pin]
    }
}
puts "power breakdown: $flow_block $tag pin activity by origin: $origins"
if {[llength $guessed]} {
    error "power breakdown: [llength $guessed] connected pins have no workload activity, such as [lrange $guessed 0 4]"
}

# Write the power of every leaf instance
set registers [dict create]
foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] $inst
}
set table [open $out/cells_$tag.tsv w]
puts $table "instance\tcell\tregister\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] \
        [dict exists $registers $name] {*}$power] \t]
    incr count
}
close $table
puts "power breakdown: $flow_block $tag power of $count instances written"

# Write the activity of the clock gates' pins and of the register clock pins
set table [open $out/pins_$tag.tsv w]
puts $table "pin\tdensity_per_s\tduty\torigin"
set pins [all_registers -clock_pins]
foreach inst [sta::network_leaf_instances] {
    if {[get_property $inst is_clock_gate]} {
        lappend pins {*}[get_pins -of_objects $inst]
    }
}
foreach pin $pins {
    puts $table [join [list [string map {\\ {}} [get_full_name $pin]] {*}[get_property $pin activity]] \t]
}
close $table

# Silence every register pin but its clock, keeping the duty, so that what a register still draws is its clock pin's
set silenced [dict create]
dict for {name inst} $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            continue
        }
        if {[dict exists $pin_duty $pin]} {
            dict lappend silenced [dict get $pin_duty $pin] $pin
        } else {
            dict lappend silenced [lindex [get_property $pin activity] 1] $pin
        }
    }
}
dict for {duty pins} $silenced {
    set_power_activity -pins $pins -density 0 -duty $duty
}

# Write the registers' power with their clock pins alone toggling
set table [open $out/clock_pins_$tag.tsv w]
puts $table "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
dict for {name inst} $registers {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} $name] {*}$power] \t]
}
close $table
puts "power breakdown: $flow_block $tag clock pin power of [dict size $registers] registers written"

# Write the driver and loads of every signal net, once for both corners
if {[info exists ::env(CHECK_NETS)] && $::env(CHECK_NETS) ne ""} {
    set table [open $::env(CHECK_NETS) w]
    puts $table "net\tdriver\tloads"
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set drivers {}
        set loads {}
        foreach term [$net getITerms] {
            set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
            if {[$term isOutputSignal]} {
                lappend drivers $pin
            } else {
                lappend loads $pin
            }
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                lappend drivers "port:[$term getName]"
            } else {
                lappend loads "port:[$term getName]"
            }
        }
        puts $table [string map {\\ {}} [join [list [$net getName] [join $drivers " "] [join $loads " "]] \t]]
    }
    close $table
    puts "power breakdown: $flow_block nets written to $::env(CHECK_NETS)"
}
