# Scan chain reordering by clock leaf

source [file join [file dirname [info script]] scan_stitch.tcl]

# Return the centre of a pin or port, in microns
proc scan_pin_centre {term} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

proc scan_distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Follow one chain back from its output port, through buffers and inverters, and return its flops in shift order
proc scan_trace_chain {in_port out_port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $out_port] getNet]
    set flops {}
    set links {}
    while {1} {
        if {$net eq "NULL"} {
            error "scan: chain to $out_port is open after [llength $flops] flops"
        }
        lappend links [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[$block findBTerm $in_port] ni [$net getBTerms]} {
                error "scan: chain to $out_port starts at [$net getName], not at $in_port"
            }
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$driver getMTerm] getName] eq "QN" && [$inst findITerm SI] ne "NULL"} {
            lappend flops $inst
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: chain to $out_port passes [$inst getName] ($master)"
        }
        if {[llength $links] > 100000} {
            error "scan: chain to $out_port does not end"
        }
    }
    return [list [lreverse $flops] $links]
}

# Return the net that a chain starts from: the output of the input port's buffer, else the port's own net
proc scan_head_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Drive an output port from a net, through the port's own buffer where it has one
proc scan_drive_output {port net} {
    set port_net [[[ord::get_db_block] findBTerm $port] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [llength [$port_net getITerms]] == 1
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        [[$driver getInst] findITerm A] connect $net
    } else {
        scan_attach_output $port $net
    }
}

# Return the wire of a chain in microns, port to SI, QN to SI and QN to port, and the links that change clock leaf
proc scan_chain_wire {in_port flops out_port} {
    set block [ord::get_db_block]
    set wire 0.0
    set changes 0
    set from [scan_pin_centre [$block findBTerm $in_port]]
    set leaf ""
    foreach inst $flops {
        set wire [expr {$wire + [scan_distance $from [scan_pin_centre [$inst findITerm SI]]]}]
        set from [scan_pin_centre [$inst findITerm QN]]
        set inst_leaf [[$inst findITerm CLK] getNet]
        if {$leaf ne "" && $inst_leaf ne $leaf} {
            incr changes
        }
        set leaf $inst_leaf
    }
    set wire [expr {$wire + [scan_distance $from [scan_pin_centre [$block findBTerm $out_port]]]}]
    return [list $wire $changes]
}

# Order flops from a point, each time to the nearest one left
proc scan_nearest_order {flops from} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach item $flops {
            set distance [scan_distance $from [lrange $item 1 2]]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order $item
        set from [lrange $item 1 2]
    }
    return $order
}

# Order the flops of one chain, leaf by leaf, out from the pin edge on the lower half and back on the upper
#   flops: {instance x y leaf}
proc scan_leaf_order {flops start along across outward} {
    set groups [dict create]
    foreach item $flops {
        dict lappend groups [lindex $item 3] $item
    }
    set centres {}
    dict for {leaf members} $groups {
        set x 0.0
        set y 0.0
        foreach item $members {
            set x [expr {$x + [lindex $item 1]}]
            set y [expr {$y + [lindex $item 2]}]
        }
        set count [llength $members]
        lappend centres [list $leaf [expr {$x / $count}] [expr {$y / $count}] $count]
    }

    # Split the leaves into the two legs by their centres, half the flops each
    set half [expr {[llength $flops] / 2.0}]
    set out_leg {}
    set back_leg {}
    set taken 0
    foreach centre [lsort -real -index $across $centres] {
        if {$taken < $half} {
            lappend out_leg $centre
        } else {
            lappend back_leg $centre
        }
        incr taken [lindex $centre 3]
    }
    set inward [expr {$outward eq "-increasing" ? "-decreasing" : "-increasing"}]
    set leaves [concat [lsort -real $outward -index $along $out_leg] [lsort -real $inward -index $along $back_leg]]

    # Walk each leaf's flops from the nearest to the last one placed in the chain
    set order {}
    set from $start
    foreach centre $leaves {
        foreach item [scan_nearest_order [dict get $groups [lindex $centre 0]] $from] {
            lappend order $item
            set from [lrange $item 1 2]
        }
    }
    return $order
}

# Shorten a chain by reversing runs of it, where no more links change clock leaf, with its ends at the ports fixed
#   order: {instance x y leaf}
proc scan_untangle {order start end} {
    set points [concat [list [list {} {*}$start {}]] $order [list [list {} {*}$end {}]]]
    set last [expr {[llength $points] - 1}]
    set improved 1
    for {set pass 0} {$improved && $pass < 20} {incr pass} {
        set improved 0
        for {set i 0} {$i < $last - 1} {incr i} {
            lassign [lindex $points $i] - ax ay aleaf
            lassign [lindex $points $i+1] - bx by bleaf
            for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
                lassign [lindex $points $j] - cx cy cleaf
                lassign [lindex $points $j+1] - dx dy dleaf
                set changes [expr {[scan_leaf_change $aleaf $cleaf] + [scan_leaf_change $bleaf $dleaf]
                    - [scan_leaf_change $aleaf $bleaf] - [scan_leaf_change $cleaf $dleaf]}]
                set gain [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)
                    - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
                if {$changes < 0 || ($changes == 0 && $gain > 0.01)} {
                    set points [concat [lrange $points 0 $i] [lreverse [lrange $points $i+1 $j]] [lrange $points $j+1 end]]
                    lassign [lindex $points $i+1] - bx by bleaf
                    set improved 1
                }
            }
        }
    }
    return [lrange $points 1 end-1]
}

# Return 1 where a link joins flops of two clock leaves, and 0 where it joins one leaf or a port
proc scan_leaf_change {from to} {
    return [expr {$from ne "" && $to ne "" && $from ne $to}]
}

# Restitch the chains on a run of port bits after the clock tree, each clock's flops on the chains that it had
proc scan_reorder {in_bus out_bus edge first count {avoid_last ""} {limit 300}} {
    set block [ord::get_db_block]
    lassign [scan_edge_axes $edge] along across outward

    # Find the clock of every scan flop
    set clock_of [dict create]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach item [scan_flops_of_clock $name] {
            set inst [lindex $item 0]
            set leaf [[[$inst findITerm CLK] getNet] getName]
            dict set clock_of [$inst getName] [list $name [concat $item [list $leaf]]]
        }
    }

    # Trace the chains as they stand, and share their bits and flops by clock
    set links {}
    set wire_before 0.0
    set changes_before 0
    set bits_of [dict create]
    set flops_of [dict create]
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        set in_port "$in_bus\[$bit\]"
        set out_port "$out_bus\[$bit\]"
        lassign [scan_trace_chain $in_port $out_port] flops chain_links
        lappend links {*}$chain_links
        lassign [scan_chain_wire $in_port $flops $out_port] wire changes
        set wire_before [expr {$wire_before + $wire}]
        incr changes_before $changes
        set clocks {}
        foreach inst $flops {
            if {![dict exists $clock_of [$inst getName]]} {
                error "scan: [$inst getName] on chain $bit has no clock"
            }
            lassign [dict get $clock_of [$inst getName]] clock item
            lappend clocks $clock
            dict lappend flops_of $clock $item
        }
        set clocks [lsort -unique $clocks]
        if {[llength $clocks] != 1} {
            error "scan: chain $bit holds flops of [llength $clocks] clocks"
        }
        dict lappend bits_of [lindex $clocks 0] $bit
    }

    # Stop on a flop that two chains share
    set traced [concat {*}[dict values $flops_of]]
    if {[llength [lsort -unique -index 0 $traced]] != [llength $traced]} {
        error "scan: a flop lies on more than one chain"
    }

    # Cut each clock's leaves, sorted across the edge, into chains of equal length, and order each chain by leaf
    set lengths [dict create]
    set wire_after 0.0
    set changes_after 0
    dict for {clock bits} $bits_of {
        set flops [dict get $flops_of $clock]
        set total [llength $flops]
        set chains [llength $bits]

        # Take the clock's port bits in the order of their input pins across the edge
        set bits [lsort -real -index 1 [lmap bit $bits {
            list $bit [lindex [scan_pin_centre [$block findBTerm "$in_bus\[$bit\]"]] $across-1]
        }]]

        # Sort the leaves by their centres across the edge, keeping the flops of a leaf together
        set leaves [dict create]
        foreach item $flops {
            dict lappend leaves [lindex $item 3] $item
        }
        set sorted {}
        foreach leaf [lsort -real -index 1 [lmap {leaf members} $leaves {
            list $leaf [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item $across}]] / [llength $members]}]
        }]] {
            lappend sorted {*}[lsort -real -index $across [dict get $leaves [lindex $leaf 0]]]
        }

        for {set chain 0} {$chain < $chains} {incr chain} {
            set bit [lindex $bits $chain 0]
            set in_port "$in_bus\[$bit\]"
            set out_port "$out_bus\[$bit\]"
            set members [lrange $sorted [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
            set start [scan_pin_centre [$block findBTerm $in_port]]
            set end [scan_pin_centre [$block findBTerm $out_port]]
            set order [scan_untangle [scan_leaf_order $members $start $along $across $outward] $start $end]
            set order [scan_avoid_last $order $avoid_last]
            if {[llength $order] > $limit} {
                error "scan: chain $bit holds [llength $order] flops, over the limit of $limit"
            }

            # Connect the chain from the input port's buffer to the output port's buffer
            set previous [scan_head_net $in_port]
            foreach item $order {
                set inst [lindex $item 0]
                [$inst findITerm SI] connect $previous
                set output [$inst findITerm QN]
                set previous [$output getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block [$inst getName]_scan]
                    $output connect $previous
                }
            }
            scan_drive_output $out_port $previous

            lassign [scan_chain_wire $in_port [lmap item $order {lindex $item 0}] $out_port] wire changes
            set wire_after [expr {$wire_after + $wire}]
            incr changes_after $changes
            dict set lengths $bit [llength $order]
        }
        puts "scan: reordered [llength $flops] flops of $clock in $chains chains"
    }

    # Remove the buffers and inverters that the old links leave idle, and the nets left with a driver alone
    set cells {}
    foreach name [lsort -unique $links] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set inst [[$net getFirstOutput] getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend cells [$inst getName]
        }
    }
    foreach name [lsort -unique $links] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"
            || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            continue
        }
        set inst [[$net getFirstOutput] getInst]
        if {[$inst getName] in $cells} {
            scan_remove_idle $inst
        } else {
            odb::dbNet_destroy $net
        }
    }
    set removed [llength [lmap name $cells {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]

    puts [format "scan: wire %.0f um before, %.0f um after, links across clock leaves %d before, %d after, %d idle cells removed" \
        $wire_before $wire_after $changes_before $changes_after $removed]
    return [lsort -integer -stride 2 -index 0 $lengths]
}
