# Macro clock pins

# Take the clock pins of every instance of a master off their nets, and return {instance pin net} for each
proc detach_macro_clocks {master_name pin_name} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        $iterm disconnect
        lappend detached [list $inst $pin_name $net]
    }
    puts "clock: [llength $detached] clock pins of $master_name taken off the tree"
    return $detached
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Print the clock arrival at each block's clock pin beside the mean arrival at the level's own registers
# Spare flops have their clock pins tied, so only the registers that a clock reaches are counted.
proc report_block_clock_arrivals {master_name pin_name} {
    set arrivals {}
    foreach pin [all_registers -clock [all_clocks] -clock_pins -edge_triggered] {
        if {![get_property [$pin instance] is_macro]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set line [format "clock: registers %.1f ps on average" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    foreach inst [get_cells -filter "ref_name == $master_name"] {
        set pin [get_pins [get_full_name $inst]/$pin_name]
        append line [format ", %s pin %.1f ps" [get_full_name $inst] [get_property $pin arrival_max_rise]]
    }
    puts $line
}

# Return the mean latency of a block's registers, from the clock tree paths of its timing view
# The view's earliest and latest paths include the derates, so their mean stands for the registers' mean arrival.
proc block_view_latency {liberty pin_name} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        error "clock: no pin $pin_name in $liberty"
    }
    set latencies {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        if {$at < 0 || ![regexp -start $at {values\("([0-9.]+)} $text -> first]} {
            error "clock: no $kind for $pin_name in $liberty"
        }
        lappend latencies $first
    }
    return [expr {([lindex $latencies 0] + [lindex $latencies 1]) / 2.0}]
}

# Return the mean clock arrival at the level's own registers
# Return the nets of a clock's tree below a net, with the arrival at each net's driver
# Return the feed whose arrival is nearest the target, the nearest to a point among those within 10 ps of the best
# Drive each detached block clock pin from a buffer of its own, halfway along its wire, fed from the tree net that lets the block's registers
# meet the level's registers: the net's arrival plus the buffer's delay should equal their mean less the block's latency.
# The buffers are first hung on a guess of their delay, which also loads the tree, then the feeds are picked again.
#   buffer_delay: the first guess of the delay of a new buffer and its wire, in ps
# Put a buffer halfway between the driver of its feed and the pin that it drives, to split the long wire in two
proc place_between {buffer feed x y} {
    lassign [pin_centre [$feed getFirstOutput]] fx fy
    $buffer setLocation [expr {int(($fx + $x) / 2)}] [expr {int(($fy + $y) / 2)}]
    $buffer setPlacementStatus PLACED
}

# Return the late arrival of a rising clock edge at a pin in one corner
proc corner_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "clock: no arrival at [get_full_name $pin] in $corner"
    }
    return $late
}

# Return the mean clock arrival at every twentieth clocked register of the level in one corner
proc corner_register_mean {corner} {
    set arrivals {}
    set index 0
    foreach pin [all_registers -clock [all_clocks] -clock_pins -edge_triggered] {
        if {[incr index] % 20 == 0 && ![get_property [$pin instance] is_macro]} {
            lappend arrivals [corner_arrival $pin $corner]
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Return how far a block's registers lead the level's mean in each corner, as {corner lead ...}
#   latencies: {corner latency ...} of the block's registers behind its clock pin
proc block_clock_leads {pin latencies} {
    set leads {}
    dict for {corner latency} $latencies {
        dict set leads $corner [expr {[corner_register_mean $corner] - [corner_arrival $pin $corner] - $latency}]
    }
    return $leads
}

proc largest_lead {leads} {
    return [tcl::mathfunc::max {*}[lmap {corner lead} $leads {expr {abs($lead)}}]]
}

# Delay each block's clock pin, one buffer at a time, while that brings its registers nearer the level's mean in the
# corner where they are furthest from it
# The builder balances a block by the latest clock path of its view, which leaves the block's registers on average
# earlier than the level's own, and by a different amount in each corner, because the block's tree and the added
# buffers do not scale alike between corners.
proc delay_block_clocks {master_name pin_name buffer_master latencies {most 6}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    foreach inst [get_cells -filter "ref_name == $master_name"] {
        set name [get_full_name $inst]
        set iterm [[$block findInst $name] findITerm $pin_name]
        lassign [pin_centre $iterm] px py
        set leads [block_clock_leads [get_pins $name/$pin_name] $latencies]
        set count 0
        while {$count < $most} {
            incr count
            set net [$iterm getNet]
            set buffer [odb::dbInst_create $block $master ${name}_clock_delay_$count]
            set next [odb::dbNet_create $block ${name}_clock_delay_${count}_out]
            $next setSigType CLOCK
            $iterm disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $next
            $iterm connect $next
            $buffer setLocation [expr {int($px)}] [expr {int($py)}]
            $buffer setPlacementStatus PLACED
            estimate_parasitics -placement
            set new_leads [block_clock_leads [get_pins $name/$pin_name] $latencies]

            # Take the buffer out again where it made the worse corner worse
            if {[largest_lead $new_leads] >= [largest_lead $leads]} {
                $iterm disconnect
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $next
                $iterm connect $net
                estimate_parasitics -placement
                incr count -1
                break
            }
            set leads $new_leads
        }
        puts [format "clock: %s/%s behind %d delay buffers, registers ahead of the mean by %s" $name $pin_name $count \
            [join [lmap {corner lead} $leads {format "%.1f ps (%s)" $lead $corner}] ", "]]
    }
}

# Return the input pins that a net drives
proc net_input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Create a placed buffer that drives a new clock net, and return {instance net}
# The net must not take the buffer's name, or a timer that reads the SPEF takes the net's nodes for the buffer's pins.
proc clock_buffer_at {name master_name x y} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x * $unit)}] [expr {int($y * $unit)}]
    $buffer setPlacementStatus PLACED
    return [list $buffer $net]
}

# Build a balanced binary tree of buffers on a vertical line, from taps at the given heights up to one node, and
# return {top-node-instance tap-nets}
# Each node stands midway between its two children, so every tap lies the same wire length below the top node.
#   heights: heights of the taps in um, a power of two of them, in order
proc build_spine_tree {prefix x heights node_master tap_master} {
    set level {}
    set taps {}
    set index 0
    foreach y $heights {
        lassign [clock_buffer_at ${prefix}_tap_$index $tap_master $x $y] buffer net
        lappend level [list $buffer $y]
        lappend taps $net
        incr index
    }
    set depth 0
    while {[llength $level] > 1} {
        incr depth
        set parents {}
        set index 0
        foreach {left right} $level {
            lassign $left left_buffer left_y
            lassign $right right_buffer right_y
            set y [expr {($left_y + $right_y) / 2.0}]
            lassign [clock_buffer_at ${prefix}_node_${depth}_$index $node_master $x $y] buffer net
            [$left_buffer findITerm A] connect $net
            [$right_buffer findITerm A] connect $net
            lappend parents [list $buffer $y]
            incr index
        }
        set level $parents
    }
    puts [format "clock: spine tree of %d taps and %d levels at x %.1f um, top node at y %.1f um" \
        [llength $taps] $depth $x [lindex $level 0 1]]
    return [list [lindex $level 0 0] $taps]
}

# Move every register and clock gate pin of a net to the tap nearest in height
proc hang_on_taps {net taps} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set heights {}
    foreach tap $taps {
        lassign [pin_centre [$tap getFirstOutput]] x y
        lappend heights [expr {$y / double($unit)}]
    }
    set counts [lrepeat [llength $taps] 0]
    foreach iterm [net_input_pins $net] {
        lassign [pin_centre $iterm] x y
        set y [expr {$y / double($unit)}]
        set best 0
        for {set index 1} {$index < [llength $taps]} {incr index} {
            if {abs([lindex $heights $index] - $y) < abs([lindex $heights $best] - $y)} {
                set best $index
            }
        }
        $iterm disconnect
        $iterm connect [lindex $taps $best]
        lset counts $best [expr {[lindex $counts $best] + 1}]
    }
    puts "clock: sinks on the taps from south to north: $counts"
}

# Remove the buffer that the tree builder put on a clock port's net ahead of a given buffer, and drive that buffer from
# the port
# The tree builder roots every clock net it builds, and the port's net holds only the entry buffer, so its root buffer
# stands back to back with the entry.
proc drop_port_root_buffer {port_name entry_name} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port_name] getNet]
    set entry [$block findInst $entry_name]
    set entry_input [$entry findITerm A]
    set entry_net [$entry_input getNet]
    if {$entry_net eq $port_net} {
        puts "clock: $entry_name already hangs on $port_name"
        return
    }
    set driver [$entry_net getFirstOutput]
    if {$driver eq "NULL" || [llength [$entry_net getITerms]] != 2 || [$entry_net getBTerms] ne ""} {
        error "clock: [$entry_net getName] does not join one driver to $entry_name alone"
    }
    set root [$driver getInst]
    set root_input [$root findITerm A]
    if {$root_input eq "NULL" || [$root_input getNet] ne $port_net || ![string match BUF* [[$root getMaster] getName]]} {
        error "clock: $entry_name is driven by [$root getName], not by a buffer on $port_name"
    }
    puts "clock: removing [$root getName] ([[$root getMaster] getName]) between $port_name and $entry_name"
    set kept [$entry isDoNotTouch]
    $entry setDoNotTouch 0
    $entry_input disconnect
    odb::dbInst_destroy $root
    odb::dbNet_destroy $entry_net
    $entry_input connect $port_net
    $entry setDoNotTouch $kept
}

# Drive each detached block clock pin from a buffer of its own on a feed net, placed halfway along the wire
proc feed_block_clocks {detached feed buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    foreach item $detached {
        lassign $item inst pin_name net
        set iterm [$inst findITerm $pin_name]
        lassign [pin_centre $iterm] px py
        set name [$inst getName]_clock_buffer
        set buffer [odb::dbInst_create $block $master $name]
        set pin_net [odb::dbNet_create $block ${name}_out]
        $pin_net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $pin_net
        $iterm connect $pin_net
        place_between $buffer $feed $px $py
        puts "clock: [$inst getName]/$pin_name fed from [$feed getName] through $name"
    }
}
