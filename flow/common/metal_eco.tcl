# Metal-only ECO on a routed base

# Report the slack of each corner after the stage's headline
proc report_corners {stage} {
    global flow_corners flow_out
    set channel [open [file join $flow_out reports $stage.rpt] a]
    foreach corner $flow_corners {
        set line [format "%s %s: setup %.1f ps, hold %.1f ps" $stage $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
        puts $line
        puts $channel $line
    }
    close $channel
}

# Centre of an instance in um
proc inst_centre {inst} {
    global unit
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

proc manhattan {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the base"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $inst_name/$pin is not connected"
    }
    return $net
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# Walk up through buffers to the first net that a buffer does not drive
proc net_above_buffers {net} {
    while {[set iterm [driver_iterm $net]] ne "NULL" && [is_buffer [$iterm getInst]]} {
        set net [[[$iterm getInst] findITerm A] getNet]
    }
    return $net
}

# Return the input pins that a net reaches, through buffers
proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Return the net that carries a register's true output, an inverter fed from its QN through buffers
proc register_output {register} {
    foreach iterm [loads_through_buffers [pin_net $register QN]] {
        set inst [$iterm getInst]
        if {[string match INV* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    error "eco: no inverter on the output of $register"
}

# Read a flat netlist into a dict of instance name to {master {pin net ...}}
proc read_netlist {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set cells [dict create]
    foreach {match master name body} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s+\(([^;]*)\);} $text] {
        if {$master in {module input output wire}} {
            continue
        }
        set pins {}
        foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            lappend pins $pin [string trim $net]
        }
        dict set cells [string trimleft $name \\] [list $master $pins]
    }
    return $cells
}

proc is_register_master {master} {
    return [regexp {^(DFF|SDF)} $master]
}

# Return the registers under a prefix that a netlist has and the base lacks
proc new_registers {cells prefix} {
    set base {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_register_master [[$inst getMaster] getName]]} {
            dict set base [string map {\\ {}} [$inst getName]] 1
        }
    }
    set found {}
    dict for {name cell} $cells {
        if {[string match $prefix* $name] && [is_register_master [lindex $cell 0]] && ![dict exists $base $name]} {
            lappend found $name
        }
    }
    return [lsort $found]
}

# Print the logic in front of a net of a netlist, down to registers or the given depth
proc print_cone {cells net depth {indent "  "}} {
    set db [ord::get_db]
    dict for {name cell} $cells {
        lassign $cell master pins
        set master_object [$db findMaster $master]
        if {$master_object eq "NULL"} {
            continue
        }
        dict for {pin pin_net} $pins {
            set mterm [$master_object findMTerm $pin]
            if {$pin_net ne $net || $mterm eq "NULL" || [$mterm getIoType] ne "OUTPUT"} {
                continue
            }
            puts "$indent$net = $master $name/$pin"
            if {$depth == 0 || [is_register_master $master]} {
                return
            }
            dict for {input input_net} $pins {
                if {$input ne $pin && [[$master_object findMTerm $input] getSigType] eq "SIGNAL"} {
                    puts "$indent  $input:"
                    print_cone $cells $input_net [expr {$depth - 1}] "$indent    "
                }
            }
            return
        }
    }
    puts "$indent$net from a port"
}

# Spare clusters by number, each with its centre
proc spare_clusters {} {
    set boxes [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
            continue
        }
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $boxes $cluster]} {
            lassign [dict get $boxes $cluster] x0 y0 x1 y1
            set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set boxes $cluster $edges
    }
    global unit
    set centres [dict create]
    dict for {cluster edges} $boxes {
        lassign $edges x0 y0 x1 y1
        dict set centres $cluster [list [expr {($x0 + $x1) / 2.0 / $unit}] [expr {($y0 + $y1) / 2.0 / $unit}]]
    }
    return $centres
}

proc is_tie_net {net} {
    return [regexp {^spare_\d+_(low|high)$} [$net getName]]
}

# A spare is free while every input sits on a tie net and every output is open
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![is_tie_net $net])} {
            return 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Return the first free spare of a kind in a cluster, or an empty string
proc free_spare {cluster kind} {
    set block [ord::get_db_block]
    for {set index 0} {[set inst [$block findInst spare_${cluster}_${kind}_$index]] ne "NULL"} {incr index} {
        if {[spare_is_free $inst]} {
            return [$inst getName]
        }
    }
    return ""
}

# Move one pin onto a net, clearing dont_touch on the cell for good and on the old net for the moment
proc move_pin {inst_name pin net} {
    set inst [find_inst $inst_name]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    $iterm connect $net
}

# Print every pin of a used cell with its net and the distance to the cells at the other end
proc report_spare_pins {inst_name role} {
    set inst [find_inst $inst_name]
    set centre [inst_centre $inst]
    puts [format "eco: %s (%s) at (%.2f, %.2f) um: %s" $inst_name [[$inst getMaster] getName] {*}$centre $role]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL"} {
            puts "  $pin open"
            continue
        }
        set ends {}
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
                continue
            }
            set other_inst [$other getInst]
            lappend ends [format "%s %.1f um" [$other_inst getName] [manhattan $centre [inst_centre $other_inst]]]
        }
        if {[is_tie_net $net]} {
            set ends [list "tied"]
        }
        puts "  $pin on [$net getName]: [join $ends {, }]"
    }
}

# Return the encoded wire of each signal net, opcode and value of every entry
proc wire_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        set entries {}
        if {$wire ne "NULL"} {
            for {set index 0} {$index < [$wire length]} {incr index} {
                lappend entries [$wire getOpcode $index] [$wire getCoord $index]
            }
        }
        dict set signatures [$net getName] $entries
    }
    return $signatures
}

# Return {master x y orient status} of every instance
proc cell_signatures {} {
    set signatures [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set signatures [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $signatures
}

# Read the base's routed database at both corners
set eco_base $::env(ECO_BASE)
set block_name $flow_block
define_corners {*}$flow_corners
foreach corner $flow_corners {
    read_kit_libs $corner $block_libs $corner
}
read_db [file join $eco_base $block_name final $block_name.odb]
set ::clock_tree_built 1
read_flow_sdc
set_kit_layers_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
adjust_routing_layers $layer_adjustments
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Open the incremental route before timing, since opening it drops the parasitics
global_route -start_incremental

# Time the base on its own extraction of each corner
foreach corner $flow_corners {
    set tag [dict get $kit_corner_tag $corner]
    read_spef_checked [file join $eco_base $block_name views ${block_name}_$tag.spef] -corner $corner
}
report_stage eco_base
report_corners eco_base
set base_setup [worst_slack -max]
set base_hold [worst_slack -min]

# Make the change, which names the spare cells it uses in eco_used
set cells_before [cell_signatures]
set pins_before [net_pin_signatures $block]
set wires_before [wire_signatures]
set eco_used {}
source $::env(ECO_CHANGE)

# Take the wires off every net whose pins changed, so that the router draws them again
set touched {}
dict for {name signature} [net_pin_signatures $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $signature} {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend touched $name
    }
}
puts "eco: [llength $touched] nets with changed pins: [join $touched {, }]"
global_route -end_incremental

# Route the touched nets in detail, leaving every other wire where it lies unless it must make way
lassign [split $signal_layers -] bottom_layer top_layer
set drc_file [file join $flow_out reports eco_drc.rpt]
detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set markers [count_drc_markers $drc_file]
check_antennas

# Count the nets whose wires differ from the base
set rerouted {}
dict for {name signature} [wire_signatures] {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
        lappend rerouted $name
    }
}
set neighbours [lmap name $rerouted {expr {$name in $touched ? [continue] : $name}}]
puts "eco: [llength $rerouted] nets rerouted, [llength $neighbours] of them untouched neighbours: [join $neighbours {, }]"
puts "eco: $markers router markers"

# Time the result on a fresh extraction, read into each corner
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
set spef [file join $flow_out $block_name.spef]
write_spef $spef
foreach corner $flow_corners {
    read_spef_checked $spef -corner $corner
}
report_stage eco
report_corners eco

# Report the worst paths through the used cells and into the used registers
set outputs {}
set data_pins {}
foreach name $eco_used {
    foreach iterm [[find_inst $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $name/[[$iterm getMTerm] getName]
        } elseif {[[$iterm getMTerm] getName] eq "D"} {
            lappend data_pins $name/D
        }
    }
}
foreach corner $flow_corners {
    foreach delay {max min} {
        report_checks -corner $corner -path_delay $delay -through [get_pins $outputs] -fields {slew cap} -digits 1
        if {[llength $data_pins]} {
            report_checks -corner $corner -path_delay $delay -to [get_pins $data_pins] -fields {slew cap} -digits 1
        }
    }
}

# Write the changed layout
write_db [file join $flow_out $block_name.odb]
write_def [file join $flow_out $block_name.def]
write_verilog [file join $flow_out $block_name.v]
set channel [open [file join $flow_out spares_used.txt] w]
puts $channel [join $eco_used "\n"]
close $channel
puts "eco: layout written to $flow_out"

# Stop on a changed cell, a router marker, or slack below both the base's and the flow's ECO margin
set changed_cells [expr {[cell_signatures] ne $cells_before}]
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_floor [expr {min($eco_setup_margin, $base_setup)}]
set hold_floor [expr {min($eco_hold_margin, $base_hold)}]
puts [format "eco: setup %.1f ps and hold %.1f ps, floors %.1f and %.1f ps; %d router markers; cells %s" \
    $setup $hold $setup_floor $hold_floor $markers [expr {$changed_cells ? "changed" : "unchanged"}]]
if {$changed_cells || $markers > 0 || $setup < $setup_floor || $hold < $hold_floor} {
    error "eco: the changed layout misses its bounds"
}
