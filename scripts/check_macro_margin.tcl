# Setup margin at the SRAM pins

set flow_root $::env(FLOW_ROOT)
source [file join $flow_root flow common kit.tcl]
source [file join $flow_root flow common parasitics.tcl]
set block_name $::env(CHECK_BLOCK)
set block_lefs {}
set block_libs {}
if {$block_name eq "caldera_lsu"} {
    set block_lefs [list [file join $::env(BANK_VIEWS) lsu_bank.lef]]
    set block_libs [list [file join $::env(BANK_VIEWS) lsu_bank_@.lib]]
}
set margin_ps 40.0
if {[info exists ::env(CHECK_MARGIN_PS)]} {
    set margin_ps $::env(CHECK_MARGIN_PS)
}

# Read the kit at the slow corner and the design
read_kit_lefs $block_lefs
read_kit_libs slow $block_libs
if {[info exists ::env(CHECK_DEF)]} {
    puts "macro margin: reading $::env(CHECK_DEF)"
    read_def $::env(CHECK_DEF)
    set placed 1
} elseif {[info exists ::env(CHECK_NETLIST)]} {
    puts "macro margin: reading $::env(CHECK_NETLIST), without wires"
    read_verilog $::env(CHECK_NETLIST)
    link_design $block_name
    set placed 0
} else {
    error "macro margin: set CHECK_DEF or CHECK_NETLIST"
}

# Apply the functional constraints as written, scan held off
read_sdc [mode_sdc $flow_root $block_name func [session_grade]]
if {[info exists ::env(CHECK_PROPAGATED)] && $::env(CHECK_PROPAGATED)} {
    set_propagated_clock [all_clocks]
    puts "macro margin: propagated clocks"
} else {
    puts "macro margin: ideal clocks"
}

# Take wire parasitics from a SPEF where one is given, else estimate them from the placement
set_kit_layers_rc
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef_checked $::env(CHECK_SPEF)
    require_annotation $::env(CHECK_SPEF)
    puts "macro margin: parasitics from $::env(CHECK_SPEF)"
} elseif {$placed} {
    estimate_parasitics -placement
    puts "macro margin: parasitics estimated from the placement"
}

# Collect the SRAM instances
set macros [get_cells -hierarchical -filter "ref_name == $kit_macro"]
if {[llength $macros] == 0} {
    error "macro margin: no $kit_macro instance in $block_name"
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
puts "macro margin: [llength $macros] instances of $kit_macro, [llength $macro_inputs] input pins"

# Find the worst setup path into or out of one macro
proc worst_path {direction objects} {
    set paths [find_timing_paths $direction $objects -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return {}
    }
    return [lindex $paths 0]
}

# Judge every macro on both sides
set failed 0
set worst_in {}
set worst_out {}
foreach macro $macros {
    set name [get_full_name $macro]
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    foreach {direction objects side} [list -to $inputs in -from $macro out] {
        set path [worst_path $direction $objects]
        if {$path eq {}} {
            puts "macro margin: no constrained path $side of $name"
            set failed 1
            continue
        }
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "macro margin: %s %s %.1f ps, from %s to %s" $name $side $slack $start $end]
        set worst_var worst_$side
        if {[set $worst_var] eq {} || $slack < [set $worst_var]} {
            set $worst_var $slack
        }
        if {$slack < $margin_ps} {
            puts [format "macro margin: %.1f ps is below the margin of %.1f ps" $slack $margin_ps]
            report_checks $direction $objects -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
            set failed 1
        }
    }
}
foreach side {in out} {
    set worst [set worst_$side]
    if {$worst ne {}} {
        puts [format "macro margin: worst setup slack %s of the macros %.1f ps" $side $worst]
    }
}

if {$failed} {
    puts "MACRO MARGIN FAIL"
    exit 1
}
puts "MACRO MARGIN PASS"
