# Scan chain stitching by location

# Return the placed scan flops of one clock, as {instance x y} in microns
proc scan_flops_of_clock {clock} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SI] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
        lappend flops [list $inst $x $y]
    }
    return $flops
}

# Order one strip of flops out from the pin edge on its first half and back on its second
proc scan_strip_order {flops along across outward} {
    set by_across [lsort -real -index $across $flops]
    set half [expr {([llength $by_across] + 1) / 2}]
    if {$outward eq "-increasing"} {
        set inward -decreasing
    } else {
        set inward -increasing
    }
    set out_leg [lsort -real $outward -index $along [lrange $by_across 0 $half-1]]
    set back_leg [lsort -real $inward -index $along [lrange $by_across $half end]]
    return [concat $out_leg $back_leg]
}

# Move a synchronizer's first stage away from the end of a chain
proc scan_avoid_last {order pattern} {
    if {$pattern eq ""} {
        return $order
    }
    set last [llength $order]
    incr last -1
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $pattern [[lindex $order $index 0] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan: every flop of a chain matches $pattern"
    }
    if {$index != $last} {
        set keeper [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $keeper
    }
    return $order
}

# Return the index of the coordinate along the chains and across them in {instance x y}, and the sort order away from the pin edge
proc scan_edge_axes {edge} {
    switch $edge {
        left   { return {1 2 -increasing} }
        right  { return {1 2 -decreasing} }
        bottom { return {2 1 -increasing} }
        top    { return {2 1 -decreasing} }
        default { error "scan: unknown edge $edge" }
    }
}

# Split the flops into strips along the pin edge, one chain a strip
proc scan_split_chains {flops count edge} {
    lassign [scan_edge_axes $edge] along across outward
    set sorted [lsort -real -index $across $flops]
    set total [llength $sorted]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        lappend chains [scan_strip_order [lrange $sorted $first $last] $along $across $outward]
    }
    return $chains
}

# Remove a tie cell, buffer or inverter that drives nothing, and then the drivers of its inputs that this leaves idle
proc scan_remove_idle {inst} {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
        return
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" \
            && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $inputs] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                scan_remove_idle [$iterm getInst]
            }
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# Hang a port on a net, removing the constant or buffer that drove it before
proc scan_attach_output {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old_net [$bterm getNet]
    $bterm disconnect
    if {$old_net ne "NULL" && $old_net ne $net} {
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                scan_remove_idle $driver
            }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    $bterm connect $net
}

# Connect one chain from its input port through its flops to its output port
proc scan_connect_chain {order in_port out_port} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm $in_port] getNet]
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
    scan_attach_output $out_port $previous
}

# Stitch the flops of each clock into chains on the given port bits
#   clock_chains: {clock first_bit count ...}
proc scan_stitch {in_bus out_bus edge clock_chains {avoid_last ""} {limit 300}} {
    set report {}
    foreach {clock first count} $clock_chains {
        set flops [scan_flops_of_clock $clock]
        if {[llength $flops] == 0} {
            error "scan: no scan flops on clock $clock"
        }
        set chains [scan_split_chains $flops $count $edge]
        set bit $first
        foreach order $chains {
            set order [scan_avoid_last $order $avoid_last]
            if {[llength $order] > $limit} {
                puts "scan: chain $bit holds [llength $order] flops, over the limit of $limit"
            }
            scan_connect_chain $order "$in_bus\[$bit\]" "$out_bus\[$bit\]"
            lappend report $bit [llength $order]
            incr bit
        }
        puts "scan: [llength $flops] flops of $clock in $count chains from bit $first"
    }
    return $report
}

# Share a run of chain bits among clocks in proportion to their scan flops, at least one each
proc scan_share_chains {clocks first total} {
    set counts {}
    set flops 0
    foreach clock $clocks {
        set count [llength [scan_flops_of_clock $clock]]
        if {$count > 0} {
            dict set counts $clock $count
            incr flops $count
        }
    }
    set plan {}
    set left $total
    set bit $first
    set clocks_left [dict size $counts]
    dict for {clock count} $counts {
        incr clocks_left -1
        if {$clocks_left == 0} {
            set chains $left
        } else {
            set chains [expr {max(1, min($left - $clocks_left, round(double($total) * $count / $flops)))}]
        }
        lappend plan $clock $bit $chains
        incr bit $chains
        incr left -$chains
    }
    return $plan
}
