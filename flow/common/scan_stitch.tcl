# Scan chain stitching

# Return the driving pin of a net, or NULL
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Return the one signal input of a buffer, inverter or clock gate, or NULL for any other cell
proc scan_through_pin {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
        return [$inst findITerm CLK]
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        return [$inst findITerm A]
    }
    return NULL
}

# Follow a pin back through buffers, inverters and clock gates to a port: {port inversions}, or {} at any other cell
proc scan_port_of {iterm} {
    set inversions 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [scan_through_pin $inst]
        if {$input eq "NULL"} break
        if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
            incr inversions
        }
        set net [$input getNet]
    }
    return {}
}

# Return the clock domains of the flops whose logic reaches a net. An asynchronous port counts only through buffers
# and inverters, because past the reset synchronizers it reaches the flops through the test-mode bypass alone.
proc scan_sources {net} {
    upvar #0 scan_source_cache cache scan_flop_domain domain scan_async_ports async_ports
    set key [$net getId]
    if {[info exists cache($key)]} {
        return $cache($key)
    }
    set cache($key) {}
    set sources {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in $async_ports} {
            lappend sources async
        }
    }
    set driver [scan_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set name [$inst getName]
        set through [scan_through_pin $inst]
        if {[info exists domain($name)]} {
            lappend sources $domain($name)
        } elseif {$through ne "NULL" && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            lappend sources {*}[scan_sources [$through getNet]]
        } elseif {![[$inst getMaster] isBlock]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend sources {*}[lsearch -all -inline -not -exact [scan_sources [$input getNet]] async]
                }
            }
        }
    }
    set cache($key) [lsort -unique $sources]
    return $cache($key)
}

# Return the centre of an instance or of a port's first pin, in database units
proc scan_centre {object} {
    if {[catch {$object getBBox} box]} {
        set box [[lindex [$object getBPins] 0] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops {name x y} as a snake of horizontal bands, starting at the band and the end nearest the point.
# The band height sets the mean link length: about 1/(density x height) along a band and height/3 across it,
# least at a height of sqrt(3 / density).
proc scan_snake {flops from row_height} {
    if {[llength $flops] < 2} {
        return $flops
    }
    set xs [lmap flop $flops { lindex $flop 1 }]
    set ys [lmap flop $flops { lindex $flop 2 }]
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    set area [expr {max(1.0, double($x_high - $x_low)) * max(1.0, double($y_high - $y_low))}]
    set rows [expr {max(1, round(sqrt(3.0 * $area / [llength $flops]) / $row_height))}]
    set band_height [expr {$rows * $row_height}]

    # Start at the band nearest the point and sweep away from it
    lassign $from from_x from_y
    set downward [expr {abs($from_y - $y_high) < abs($from_y - $y_low)}]
    set bands {}
    foreach flop $flops {
        set y [lindex $flop 2]
        set band [expr {$downward ? int(($y_high - $y) / $band_height) : int(($y - $y_low) / $band_height)}]
        dict lappend bands $band $flop
    }
    set rightward [expr {abs($from_x - $x_low) <= abs($from_x - $x_high)}]
    set order {}
    foreach band [lsort -integer [dict keys $bands]] {
        set members [lsort -integer -index 1 [dict get $bands $band]]
        if {!$rightward} {
            set members [lreverse $members]
        }
        lappend order {*}$members
        set rightward [expr {!$rightward}]
    }
    return $order
}

# Order one group of flops from a point towards an end point. Where both points lie on the same side of the group,
# the group is split at its middle column and run out in the half nearer the start and back in the other, so that
# neither end needs a wire across the partition.
proc scan_route {flops from to row_height} {
    set ys [lmap flop $flops { lindex $flop 2 }]
    if {[llength $flops] < 4} {
        return [scan_snake $flops $from $row_height]
    }
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    set y_middle [expr {($y_low + $y_high) / 2}]
    if {([lindex $from 1] > $y_middle) != ([lindex $to 1] > $y_middle)} {
        return [scan_snake $flops $from $row_height]
    }
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set left [lrange $by_x 0 [expr {$half - 1}]]
    set right [lrange $by_x $half end]
    set x_middle [lindex $by_x $half 1]
    if {[lindex $from 0] < $x_middle} {
        set out $left
        set back $right
    } else {
        set out $right
        set back $left
    }
    set first [scan_snake $out $from $row_height]
    set last [lreverse [scan_snake $back $to $row_height]]
    return [concat $first $last]
}

# Move the flop nearest an end of the chain that is not a synchronizer stage to that end, keeping the order otherwise
proc scan_clear_end {order stages at_start} {
    if {$at_start} {
        set order [lreverse $order]
    }
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && [lindex $order $index 0] in $stages} {
        incr index -1
    }
    if {$index < 0} {
        error "scan_stitch: every flop of a chain is a synchronizer stage"
    }
    set flop [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
    if {$at_start} {
        set order [lreverse $order]
    }
    return $order
}

# Find every scan flop with its domain and capture edge, check the scan enable, and find the flops that must stay
# off a chain's ends: those that capture from another domain or from an asynchronous port (the first stages of
# synchronizers), and the flops right after them. Returns {flops crossing synchronizer}, with flops a dict of
# name -> {inst port falling}.
proc scan_find_flops {chains async_ports enable_port} {
    global scan_source_cache scan_flop_domain scan_async_ports
    array unset scan_source_cache
    array unset scan_flop_domain
    set scan_async_ports $async_ports
    set block [ord::get_db_block]
    set clock_ports [lmap chain $chains { lindex $chain 1 }]

    # Find every scan flop, its domain and its capture edge
    set flops {}
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master findMTerm SI] eq "NULL"} {
            if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
                lappend plain $name
            }
            continue
        }
        set root [scan_port_of [$inst findITerm CLK]]
        if {![llength $root] || [lindex $root 0] ni $clock_ports} {
            error "scan_stitch: $name is clocked from '[lindex $root 0]', which no chain takes"
        }
        lassign $root port inversions
        set falling [expr {[regexp {^SDFL} [$master getName]] != ($inversions % 2)}]
        set scan_flop_domain($name) $port
        dict set flops $name [list $inst $port $falling]
    }
    if {[llength $plain]} {
        error "scan_stitch: [llength $plain] flops have no scan input, first [lindex $plain 0]"
    }

    # Check that every scan enable pin is on the scan enable port, through buffers only
    set enable_name [get_name $enable_port]
    set enables 0
    foreach inst [$block getInsts] {
        set pin [$inst findITerm SE]
        if {$pin eq "NULL"} continue
        lassign [scan_port_of $pin] port inversions
        if {$port ne $enable_name || $inversions % 2} {
            error "scan_stitch: [$inst getName]/SE is not driven by $enable_name"
        }
        incr enables
    }
    puts "scan_stitch: $enables scan enable pins on $enable_name, [dict size $flops] scan flops"

    # Find the flops that capture from another domain or an asynchronous port
    set crossing {}
    dict for {name flop} $flops {
        lassign $flop inst port
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL"} continue
        if {[llength [lsearch -all -inline -not -exact [scan_sources $net] $port]]} {
            lappend crossing $name
        }
    }
    puts "scan_stitch: [llength $crossing] flops capture from another domain or an asynchronous port"

    # Keep the stage after each of them off the ends as well
    set synchronizer $crossing
    dict for {name flop} $flops {
        set net [[[lindex $flop 0] findITerm D] getNet]
        while {$net ne "NULL"} {
            set driver [scan_driver $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[$inst getName] in $crossing} {
                lappend synchronizer $name
                break
            }
            if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} break
            set net [[$inst findITerm A] getNet]
        }
    }
    return [list $flops $crossing $synchronizer]
}

# Keep synchronizer stages off both ends of an order of {name ...}, and check that no rising-edge flop comes ahead of
# a falling-edge one
proc scan_check_ends {order flops synchronizer index falling_count} {
    if {[lindex $order end 0] in $synchronizer} {
        set order [scan_clear_end $order $synchronizer 0]
    }
    if {[lindex $order 0 0] in $synchronizer} {
        set order [scan_clear_end $order $synchronizer 1]
    }
    if {$falling_count && $falling_count < [llength $order]} {
        set edges [lmap flop $order { lindex [dict get $flops [lindex $flop 0]] 2 }]
        if {[lsearch -exact [lrange $edges $falling_count end] 1] >= 0} {
            error "scan_stitch: chain $index has a rising-edge flop ahead of a falling-edge one"
        }
    }
    return $order
}

# Connect each scan input of an order of {name x y ...} to the output of the flop before it, the first to a net, and
# write the chain to the chain list. Returns {last_net length wire}, the wire in database units from the start point
# through the flops' centres.
proc scan_link_chain {index order flops crossing first_net start} {
    set previous $first_net
    set length 0
    set inversions 0
    set wire 0
    lassign $start last_x last_y
    set lines {}
    foreach flop $order {
        lassign $flop name x y
        set inst [lindex [dict get $flops $name] 0]
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $previous
        set output [$inst findITerm QN]
        set inverts 1
        if {$output eq "NULL"} {
            set output [$inst findITerm Q]
            set inverts 0
        }
        incr inversions $inverts
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] "scan_${index}_link_$length"]
            $output connect $net
        }
        set previous [$output getNet]
        set edge [expr {[lindex [dict get $flops $name] 2] ? "fall" : "rise"}]
        set crosses [expr {$name in $crossing}]
        lappend lines "$length $name [[$inst getMaster] getName] $edge $inverts $crosses"
        incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        incr length
    }
    return [list $previous $length $inversions $wire $lines]
}

# Stitch one chain per clock domain by location. Each chain is {index clock_port}: it runs from scan_in[index] to
# scan_out[index] through every scan flop clocked from clock_port. Falling-edge flops come first, so that each link
# from a falling-edge flop to a rising-edge one has half a period in shift and no link runs the other way.
# Synchronizer stages stay off both ends. The chain order goes to chain_file for the shift check.
proc stitch_scan_chains {chains async_ports enable_port chain_file} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign [scan_find_flops $chains $async_ports $enable_port] flops crossing synchronizer

    set channel [open $chain_file w]
    puts $channel "# Scan chains of [$block getName], stitched by location"
    puts $channel "# chain INDEX CLOCK LENGTH INVERSIONS, then for each flop from scan_in:"
    puts $channel "# POSITION INSTANCE MASTER EDGE INVERTS CROSSING (captures from another domain or an asynchronous port)"
    foreach chain $chains {
        lassign $chain index clock
        set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set out_bterm [$block findBTerm "scan_out\[$index\]"]
        set start [scan_centre [$block findBTerm "scan_in\[$index\]"]]
        set end [scan_centre $out_bterm]

        # Order falling-edge flops, then rising-edge flops, by location
        set groups {{} {}}
        dict for {name flop} $flops {
            lassign $flop inst port falling
            if {$port ne $clock} continue
            lassign [scan_centre $inst] x y
            lset groups [expr {$falling ? 0 : 1}] end+1 [list $name $x $y]
        }
        lassign $groups falling_flops rising_flops
        if {![llength $falling_flops] && ![llength $rising_flops]} {
            error "scan_stitch: no flop is clocked from $clock"
        }
        set order {}
        set from $start
        if {[llength $falling_flops]} {
            set order [scan_snake $falling_flops $from $row_height]
            set from [lrange [lindex $order end] 1 2]
        }
        if {[llength $rising_flops]} {
            lappend order {*}[scan_route $rising_flops $from $end $row_height]
        }
        set order [scan_check_ends $order $flops $synchronizer $index [llength $falling_flops]]

        # Connect the chain
        lassign [scan_link_chain $index $order $flops $crossing $in_net $start] previous length inversions wire lines
        lassign $end x y
        lassign [lindex $order end] name last_x last_y
        incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]

        # Drive the scan output from the last flop, through the buffer that held it low where there is one
        set out_net [$out_bterm getNet]
        set driver [scan_driver $out_net]
        set tie_net NULL
        if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            set buffer_input [[$driver getInst] findITerm A]
            set tie_net [$buffer_input getNet]
            $buffer_input disconnect
            $buffer_input connect $previous
        } else {
            if {$driver ne "NULL"} {
                set tie [$driver getInst]
                $driver disconnect
                if {[regexp {^TIE} [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
            $buffer setLocation {*}[lrange [lindex $order end] 1 2]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $out_net
        }

        # Remove a tie cell that now drives nothing
        if {$tie_net ne "NULL"} {
            set tie [scan_driver $tie_net]
            if {$tie ne "NULL" && [regexp {^TIE} [[[$tie getInst] getMaster] getName]]
                && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
                odb::dbInst_destroy [$tie getInst]
                odb::dbNet_destroy $tie_net
            }
        }

        puts $channel "chain $index $clock $length $inversions"
        puts $channel [join $lines \n]
        puts [format "scan_stitch: chain %d on %s, %d flops (%d falling-edge), %.0f um of links" \
            $index $clock $length [llength $falling_flops] [ord::dbu_to_microns $wire]]
    }
    close $channel
    scan_check_open $flops
}

# Stop when a scan input is left open
proc scan_check_open {flops} {
    set open 0
    dict for {name flop} $flops {
        if {[[[lindex $flop 0] findITerm SI] getNet] eq "NULL"} {
            incr open
        }
    }
    if {$open} {
        error "scan_stitch: $open scan inputs are left open"
    }
}

# Order flops {name x y leaf arrival} leaf by leaf, in falling order of the leaves' clock arrival, so that a link
# between two leaves launches from the later leaf. Among leaves that arrive within the window of the latest one left,
# the one nearest the chain's present end comes next. Inside a leaf, each flop is followed by the nearest one left.
proc scan_order_by_leaf {flops from window} {
    set leaves {}
    foreach flop $flops {
        dict lappend leaves [lindex $flop 3] $flop
    }
    set remaining {}
    dict for {leaf members} $leaves {
        set total 0.0
        foreach member $members {
            set total [expr {$total + [lindex $member 4]}]
        }
        lappend remaining [list $leaf [expr {$total / [llength $members]}]]
    }
    set remaining [lsort -real -decreasing -index 1 $remaining]

    set order {}
    lassign $from at_x at_y
    while {[llength $remaining]} {
        # Pick the nearest of the leaves that arrive within the window of the latest
        set latest [lindex $remaining 0 1]
        set best_index -1
        set best_distance 0
        set index 0
        foreach entry $remaining {
            lassign $entry leaf arrival
            if {$arrival < $latest - $window} break
            foreach member [dict get $leaves $leaf] {
                set distance [expr {abs([lindex $member 1] - $at_x) + abs([lindex $member 2] - $at_y)}]
                if {$best_index < 0 || $distance < $best_distance} {
                    set best_index $index
                    set best_distance $distance
                }
            }
            incr index
        }
        set leaf [lindex $remaining $best_index 0]
        set remaining [lreplace $remaining $best_index $best_index]

        # Walk the leaf from the flop nearest the present end
        set left [dict get $leaves $leaf]
        while {[llength $left]} {
            set best_index 0
            set best_distance -1
            set index 0
            foreach member $left {
                set distance [expr {abs([lindex $member 1] - $at_x) + abs([lindex $member 2] - $at_y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best_index $index
                    set best_distance $distance
                }
                incr index
            }
            set member [lindex $left $best_index]
            set left [lreplace $left $best_index $best_index]
            lappend order $member
            lassign $member name at_x at_y
        }
    }
    return $order
}

# Return the net that feeds a chain from its scan input port, through the buffers and inverter pairs that repair put
# behind the port, as the net that holds a scan input pin
proc scan_head_net {index} {
    set block [ord::get_db_block]
    set waiting [list [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend waiting [[$inst findITerm Y] getNet]
            }
        }
    }
    error "scan_stitch: no scan input is fed from scan_in\[$index\]"
}

# Return the input pin, on the buffers and inverter pairs ahead of a chain's scan output port, that the chain's last
# flop drives. The walk stops at a net that has other loads, since repair may have put a buffer there that the
# functional logic shares, and that buffer must stay on the old flop; the part left behind must not invert.
proc scan_tail_pin {index} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
    while {1} {
        set driver [scan_driver $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
            error "scan_stitch: scan_out\[$index\] is not driven from the chain through buffers"
        }
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
        set source [scan_driver $net]
        if {$source eq "NULL"} {
            error "scan_stitch: scan_out\[$index\] has an undriven net on its way"
        }
        if {[[[$source getInst] getMaster] findMTerm SI] ne "NULL"} {
            return $input
        }
        if {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]]} {
            break
        }
    }

    # Check that the shared part from the old last flop to this net does not invert
    set inversions 0
    set shared $net
    while {1} {
        set source [scan_driver $shared]
        set inst [$source getInst]
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} break
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            error "scan_stitch: scan_out\[$index\] is fed through [$inst getName], which is no buffer"
        }
        if {[regexp {^INV} [[$inst getMaster] getName]]} {
            incr inversions
        }
        set shared [[$inst findITerm A] getNet]
    }
    if {$inversions % 2} {
        error "scan_stitch: scan_out\[$index\] shares an inverting buffer with the functional logic"
    }
    return $input
}

# Remove buffers and inverters that drive nothing once the links have moved, with their output nets
proc scan_remove_dangling {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set output [$inst findITerm Y]
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
        }
    }
    return $removed
}

# Stitch the chains again leaf by leaf once the clock trees are built, in the same domains and between the same ports
# as stitch_scan_chains. A link between leaves then launches from a leaf whose clock comes no earlier than the
# capturing leaf's, less the window in ps, so that it needs no hold buffer. Arrivals are the early ones of the fast
# corner, where hold is tight. The chain order goes to chain_file for the shift check.
proc stitch_scan_chains_by_leaf {chains async_ports enable_port chain_file window} {
    set block [ord::get_db_block]
    lassign [scan_find_flops $chains $async_ports $enable_port] flops crossing synchronizer

    # Find each chain's head net and the input pin behind its scan output that the last flop drives, before any link
    # moves
    set heads {}
    set tails {}
    foreach chain $chains {
        set index [lindex $chain 0]
        dict set heads $index [scan_head_net $index]
        dict set tails $index [scan_tail_pin $index]
    }

    set channel [open $chain_file w]
    puts $channel "# Scan chains of [$block getName], stitched by clock leaf"
    puts $channel "# chain INDEX CLOCK LENGTH INVERSIONS, then for each flop from scan_in:"
    puts $channel "# POSITION INSTANCE MASTER EDGE INVERTS CROSSING (captures from another domain or an asynchronous port)"
    foreach chain $chains {
        lassign $chain index clock
        set start [scan_centre [$block findBTerm "scan_in\[$index\]"]]
        set out_bterm [$block findBTerm "scan_out\[$index\]"]

        # Group the domain's flops by edge, each with its leaf net and its clock arrival
        set groups {{} {}}
        set leaves {}
        dict for {name flop} $flops {
            lassign $flop inst port falling
            if {$port ne $clock} continue
            lassign [scan_centre $inst] x y
            set leaf [[$inst findITerm CLK] getNet]
            set arrival [get_property [get_pins $name/CLK] arrival_min_rise]
            if {$arrival eq "" || ![string is double $arrival]} {
                error "scan_stitch: $name/CLK has no clock arrival"
            }
            dict set leaves [$leaf getName] 1
            lset groups [expr {$falling ? 0 : 1}] end+1 [list $name $x $y [$leaf getName] $arrival]
        }
        lassign $groups falling_flops rising_flops
        if {![llength $falling_flops] && ![llength $rising_flops]} {
            error "scan_stitch: no flop is clocked from $clock"
        }

        # Order falling-edge flops, then rising-edge flops, leaf by leaf
        set order {}
        set from $start
        if {[llength $falling_flops]} {
            set order [scan_order_by_leaf $falling_flops $from $window]
            set from [lrange [lindex $order end] 1 2]
        }
        if {[llength $rising_flops]} {
            lappend order {*}[scan_order_by_leaf $rising_flops $from $window]
        }
        set order [scan_check_ends $order $flops $synchronizer $index [llength $falling_flops]]

        # Connect the chain, and move the output's buffer to the new last flop's input
        lassign [scan_link_chain $index $order $flops $crossing [dict get $heads $index] $start] previous length inversions wire lines
        set buffer_input [dict get $tails $index]
        set buffer [$buffer_input getInst]
        $buffer_input disconnect
        $buffer_input connect $previous
        lassign [scan_centre $out_bterm] end_x end_y
        lassign [lindex $order end] name last_x last_y
        incr wire [expr {abs($end_x - $last_x) + abs($end_y - $last_y)}]
        $buffer setLocation [expr {($end_x + $last_x) / 2}] [expr {($end_y + $last_y) / 2}]
        $buffer setPlacementStatus PLACED

        # Count the links between leaves
        set crossings 0
        set previous_leaf ""
        foreach flop $order {
            set leaf [lindex $flop 3]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr crossings
            }
            set previous_leaf $leaf
        }
        puts $channel "chain $index $clock $length $inversions"
        puts $channel [join $lines \n]
        puts [format "scan_stitch: chain %d on %s, %d flops (%d falling-edge) on %d leaves, %d links between leaves, %.0f um of links" \
            $index $clock $length [llength $falling_flops] [dict size $leaves] $crossings [ord::dbu_to_microns $wire]]
    }
    close $channel
    scan_check_open $flops
    puts "scan_stitch: [scan_remove_dangling] buffers left without a load were removed"
}
