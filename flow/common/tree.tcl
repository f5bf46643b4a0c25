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

# Return the register clock pins that a clock net reaches through buffers of the tree
proc clock_register_pins {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Drive each detached clock pin from a buffer of its own, beside the pin and beside the leaf buffer of its nearest register
# A buffer on the leaf buffer's input net clocks the macro with its registers, where the builder's own macro tree clocked it
# far earlier, and keeps a long wire off the registers' leaf.
proc attach_macro_clocks {detached buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set unit [$block getDbUnitsPerMicron]
    foreach item $detached {
        lassign $item inst pin_name net
        set iterm [$inst findITerm $pin_name]
        lassign [pin_centre $iterm] x y
        set best ""
        set best_distance 0
        foreach register [clock_register_pins $net] {
            lassign [pin_centre $register] rx ry
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $register
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "clock: no register below [$net getName] for [$inst getName]/$pin_name"
        }

        # Take the input net of the leaf buffer, or the leaf itself where the register hangs on the root
        set feed [$best getNet]
        set driver [$feed getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set feed [[[$driver getInst] findITerm A] getNet]
        }

        set name [$inst getName]_clock_buffer
        set buffer [odb::dbInst_create $block $master $name]
        set pin_net [odb::dbNet_create $block ${name}_out]
        $pin_net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $pin_net
        $iterm connect $pin_net
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        puts [format "clock: %s/%s from %s through %s, nearest register %.1f um away" [$inst getName] $pin_name \
            [$feed getName] $name [expr {$best_distance / double($unit)}]]
    }
}

# Print the clock arrival at each block's clock pin beside the mean arrival at the level's own registers
proc report_block_clock_arrivals {master_name pin_name} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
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
proc register_mean_arrival {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {![get_property [$pin instance] is_macro]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Return the nets of a clock's tree below a net, with the arrival at each net's driver
proc clock_tree_feeds {net} {
    set feeds {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            set next [$output getNet]
            if {$next eq "NULL"} {
                continue
            }
            lappend nets $next
            lassign [pin_centre $output] x y
            lappend feeds [list $next [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $x $y]
        }
    }
    return $feeds
}

# Return the feed whose arrival is nearest the target, the nearest to a point among those within 10 ps of the best
proc pick_clock_feed {feeds target x y} {
    set ranked [lsort -real -index 0 [lmap feed $feeds {list [expr {abs([lindex $feed 1] - $target)}] {*}$feed}]]
    set bound [expr {[lindex $ranked 0 0] + 10.0}]
    set best ""
    foreach candidate $ranked {
        lassign $candidate gap net arrival fx fy
        if {$gap > $bound} {
            break
        }
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $net $arrival $distance]
        }
    }
    return $best
}

# Drive each detached block clock pin from a buffer of its own, halfway along its wire, fed from the tree net that lets the block's registers
# meet the level's registers: the net's arrival plus the buffer's delay should equal their mean less the block's latency.
# The buffers are first hung on a guess of their delay, which also loads the tree, then the feeds are picked again.
#   buffer_delay: the first guess of the delay of a new buffer and its wire, in ps
proc attach_block_clocks {detached buffer_master latency buffer_delay} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set unit [$block getDbUnitsPerMicron]
    set aim [expr {[register_mean_arrival] - $latency}]
    set tree_feeds {}
    foreach item $detached {
        set net [lindex $item 2]
        if {![dict exists $tree_feeds $net]} {
            dict set tree_feeds $net [clock_tree_feeds $net]
        }
    }
    set hung {}
    foreach item $detached {
        lassign $item inst pin_name net
        set iterm [$inst findITerm $pin_name]
        lassign [pin_centre $iterm] px py
        set feeds [dict get $tree_feeds $net]
        lassign [pick_clock_feed $feeds [expr {$aim - $buffer_delay}] $px $py] feed arrival
        set name [$inst getName]_clock_buffer
        set buffer [odb::dbInst_create $block $master $name]
        set pin_net [odb::dbNet_create $block ${name}_out]
        $pin_net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $pin_net
        $iterm connect $pin_net
        place_between $buffer $feed $px $py
        lappend hung [list $inst $pin_name $buffer $feeds $px $py $arrival]
    }
    estimate_parasitics -placement

    # Pick every feed again with the measured delays and mean, three times, since each move changes the tree's load
    for {set round 1} {$round <= 3} {incr round} {
        set aim [expr {[register_mean_arrival] - $latency}]
        set moved {}
        foreach item $hung {
            lassign $item inst pin_name buffer feeds px py arrival
            set output [get_pins [get_full_name [get_cells [$inst getName]]]/$pin_name]
            set delay [expr {[get_property $output arrival_max_rise] - $arrival}]
            lassign [pick_clock_feed $feeds [expr {$aim - $delay}] $px $py] feed arrival distance
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $feed
            place_between $buffer $feed $px $py
            lappend moved [list $inst $pin_name $buffer $feeds $px $py $arrival]
            puts [format "clock: round %d, %s/%s from %s at %.1f ps, buffer %.1f ps, aim %.1f ps, %.1f um away" $round \
                [$inst getName] $pin_name [$feed getName] $arrival $delay $aim [expr {$distance / double($unit)}]]
        }
        set hung $moved
        estimate_parasitics -placement
    }
}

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

# Return the mean clock arrival at every twentieth register of the level in one corner
proc corner_register_mean {corner} {
    set arrivals {}
    set index 0
    foreach pin [all_registers -clock_pins -edge_triggered] {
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
