# Setup margin at the SRAM pins

set flow_root $::env(FLOW_ROOT)
source [file join $flow_root flow common kit.tcl]
set block_name $::env(CHECK_BLOCK)
set block_lefs {}
set block_libs {}
if {$block_name eq "caldera_lsu"} {
    set block_lefs [list $::env(BANK_LEF)]
    set block_libs [list $::env(BANK_LIB)]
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
read_sdc [file join $flow_root constraints $block_name func.sdc]
if {[info exists ::env(CHECK_PROPAGATED)] && $::env(CHECK_PROPAGATED)} {
    set_propagated_clock [all_clocks]
    puts "macro margin: propagated clocks"
} else {
    puts "macro margin: ideal clocks"
}

# Take wire parasitics from a SPEF where one is given, else estimate them from the placement
set_kit_layers_rc
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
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

# Find the worst setup path into the macros and the worst out of them
proc worst_path {direction pins_or_cells} {
    set paths [find_timing_paths $direction $pins_or_cells -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return {}
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

set failed 0
foreach {direction objects label} [list -to $macro_inputs "into the macros" -from $macros "out of the macros"] {
    set path [worst_path $direction $objects]
    if {$path eq {}} {
        puts "macro margin: no constrained path $label"
        set failed 1
        continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "macro margin: worst setup slack %s %.1f ps, from %s to %s" $label $slack $start $end]
    if {$slack < $margin_ps} {
        puts [format "macro margin: %.1f ps is below the margin of %.1f ps" $slack $margin_ps]
        report_checks $direction $objects -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
        set failed 1
    }
}

if {$failed} {
    puts "MACRO MARGIN FAIL"
    exit 1
}
puts "MACRO MARGIN PASS"
