# Power and area recovery on a routed database

# Extract the routed wires as the final stage does, and read them into every scene
proc read_routed_parasitics {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
}

# List a master's site, size, pins and the shapes of its pins and of its obstructions on routing and cut layers
proc master_outline {master} {
    set outline [list [[$master getSite] getName] [$master getWidth] [$master getHeight] [$master getSymmetryX] \
        [$master getSymmetryY] [$master getSymmetryR90]]
    set shapes {}
    foreach mterm [$master getMTerms] {
        set pin [list [$mterm getName] [$mterm getIoType] [$mterm getSigType]]
        lappend shapes $pin
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [concat $pin [box_outline $box]]
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box isVia] || [[$box getTechLayer] getType] in {ROUTING CUT}} {
            lappend shapes [concat OBS [box_outline $box]]
        }
    }
    concat $outline [lsort $shapes]
}
proc box_outline {box} {
    set layer [expr {[$box isVia] ? [[$box getTechVia] getName] : [[$box getTechLayer] getName]}]
    list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Return the LVT twin of an SLVT master, or nothing where the twin is missing or differs in site, size, pins or
# metal. Only the implant layers may differ, so that a swap needs no new routing.
proc lvt_twin {name} {
    global lvt_twins
    if {[info exists lvt_twins($name)]} {
        return $lvt_twins($name)
    }
    set db [ord::get_db]
    set master [$db findMaster $name]
    set twin_name [regsub {_SL$} $name _L]
    set twin [$db findMaster $twin_name]
    set lvt_twins($name) ""
    if {$twin eq "NULL" || ![llength [get_lib_cells -quiet */$twin_name]]} {
        puts "recover: refused $name, which has no LVT twin"
    } elseif {[master_outline $master] ne [master_outline $twin]} {
        puts "recover: refused $name, whose footprint or pin shapes differ from $twin_name"
    } else {
        set lvt_twins($name) $twin_name
    }
    return $lvt_twins($name)
}

# Sort a cell into buffers and inverters, adder cells or other logic
proc cell_kind {master} {
    if {[regexp {^(BUF|INV|HB)} $master]} {
        return "buffers and inverters"
    }
    if {[regexp {^(FA|HA|MAJ)} $master]} {
        return "adder cells"
    }
    return "other logic"
}

# Worst setup and hold slack at a cell's pins over every scene, 1e30 where nothing is timed
proc cell_slack {cell} {
    set setup 1e30
    set hold 1e30
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $setup} {
            set setup $slack
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < $hold} {
            set hold $slack
        }
    }
    list $setup $hold
}

# Give each scene a floor at the lower of its worst slack and the margin, so that no slack that meets the margin falls
# below it, and the worst slack of a scene that misses it gets no worse
proc slack_floors {scenes kind margin} {
    set floors {}
    foreach scene $scenes {
        dict set floors $scene [expr {min([worst_slack -$kind -scene $scene], $margin)}]
    }
    return $floors
}

# Mark the cells that must stay as they are. The clocks reach the trees' buffers and gates and the registers, whose
# twins and smaller sizes load or drive the trees differently, which moves insertion, skew and the port budgets that
# follow the mean clock arrival. Hold buffers and dont_touch cells stay too.
proc held_cells {} {
    set sources {}
    foreach clock [all_clocks] {
        lappend sources {*}[get_property $clock sources]
    }
    set held {}
    foreach cell [get_fanout -from $sources -only_cells -trace_arcs all] {
        dict set held $cell 1
    }
    foreach cell [get_cells *] {
        if {[regexp {^hold[0-9]+$} [get_full_name $cell]] || [[sta::sta_to_db_inst $cell] isDoNotTouch]} {
            dict set held $cell 1
        }
    }
    return $held
}

# List the SLVT cells that may take their LVT twin
proc swap_candidates {held} {
    set candidates {}
    set kept 0
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {![string match *_ASAP7_75t_SL $master] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
        if {[dict exists $held $cell]} {
            incr kept
        } elseif {[lvt_twin $master] ne ""} {
            lappend candidates $cell
        }
    }
    puts "recover: [llength $candidates] SLVT cells may change, $kept are held"
    return $candidates
}

# Swap candidates to LVT, those of most setup slack first. A swap stays only while every slack at the cell's pins keeps
# above the floors, and the cells with less slack than least_slack are not tried. Returns the swapped cells with their
# former masters.
proc swap_to_lvt {candidates least_slack setup_floor hold_floor} {
    set ranked {}
    foreach cell $candidates {
        set setup [lindex [cell_slack $cell] 0]
        if {$setup >= $least_slack} {
            lappend ranked [list $cell $setup]
        }
    }
    set swapped {}
    set refused 0
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        set cell [lindex $entry 0]
        if {[lindex [cell_slack $cell] 0] < $least_slack} {
            incr refused
            continue
        }
        set master [get_property $cell ref_name]
        replace_cell $cell [lvt_twin $master]
        lassign [cell_slack $cell] setup hold
        if {$setup < $setup_floor || $hold < $hold_floor} {
            replace_cell $cell $master
            incr refused
            continue
        }
        dict set swapped $cell $master
        if {[dict size $swapped] % 1000 == 0} {
            puts "recover: [dict size $swapped] cells swapped, $refused refused"
        }
    }
    puts "recover: [dict size $swapped] of [llength $ranked] cells tried swapped, $refused refused by their slack"
    return $swapped
}

# Find the swapped cells on a path, or failing that in the fan-in of its endpoint or on the nets of that fan-in, whose
# side inputs, slews and loads move the path's delays too
proc path_swaps {end swapped} {
    set cells {}
    foreach point [get_property $end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell] && [dict exists $swapped $cell]} {
            dict set cells $cell 1
        }
    }
    if {![dict size $cells]} {
        set fanin [get_fanin -to [get_property $end endpoint] -only_cells]
        foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $fanin]] {
            foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
                if {[dict exists $swapped $cell]} {
                    dict set cells $cell 1
                }
            }
        }
    }
    dict keys $cells
}

# Undo the swaps on every path that ends below its scene's floor, until none does. Returns the swaps that stay.
proc back_out_swaps {swapped setup_floors hold_floors} {
    set undone 0
    while {1} {
        set culprits {}
        foreach {kind floors} [list max $setup_floors min $hold_floors] {
            dict for {scene floor} $floors {
                foreach end [find_timing_paths -path_delay $kind -scenes $scene -slack_max [expr {$floor - 0.001}] \
                        -group_path_count 100000 -endpoint_path_count 1] {
                    set cells [path_swaps $end $swapped]
                    if {![llength $cells]} {
                        error [format "recover: %s ends at %.3f ps in %s, below its floor of %.3f ps, with no swapped\
                            cell in its fan-in or on its nets" [get_full_name [get_property $end endpoint]] [get_property $end slack] \
                            $scene $floor]
                    }
                    foreach cell $cells {
                        dict set culprits $cell 1
                    }
                }
            }
        }
        if {![dict size $culprits]} break
        foreach cell [dict keys $culprits] {
            replace_cell $cell [dict get $swapped $cell]
            dict unset swapped $cell
            incr undone
        }
        puts "recover: [dict size $culprits] swaps undone on paths below their floor"
    }
    puts "recover: $undone swaps undone in all"
    return $swapped
}

# Count the swaps by kind of cell
proc report_swaps {swapped} {
    set kinds {"buffers and inverters" 0 "adder cells" 0 "other logic" 0}
    dict for {cell master} $swapped {
        dict incr kinds [cell_kind $master]
    }
    puts "recover: [dict size $swapped] cells swapped from SLVT to LVT:\
        [join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]"
}

# Print each scene's worst slacks, each clock's latency at the first scene, the SLVT share, cell area and power. Cells
# are counted as the layout reports count them, without fillers, taps and blocks.
proc report_recovery {when scenes power_scene} {
    global timing_corners
    foreach scene $scenes {
        puts [format "recover: %s: %s setup %.1f ps, hold %.1f ps" $when $scene [worst_slack -max -scene $scene] \
            [worst_slack -min -scene $scene]]
    }
    with_output_to_variable latency { report_clock_latency -scenes [lindex $scenes 0] }
    set clock ""
    foreach line [split $latency \n] {
        if {[regexp {^Clock (\S+)} $line -> clock]} continue
        if {$clock ne "" && [regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+latency$} $line -> low high]} {
            puts "recover: $when: $clock latency $low to $high ps at [lindex $scenes 0], rising edge"
            set clock ""
        }
    }
    set logic 0
    set slvt 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
        incr logic
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    puts [format "recover: %s: %d SLVT of %d cells (%.1f%%), cell area %.1f um2" $when $slvt $logic \
        [expr {100.0 * $slvt / $logic}] $area]
    lassign [sta::design_power [sta::find_scene $power_scene]] internal switching leakage total
    puts [format "recover: %s: power at %s %.3f mW (internal %.3f, switching %.3f), leakage %.2f uW" $when \
        [dict get $timing_corners $power_scene] [expr {1e3 * $total}] [expr {1e3 * $internal}] \
        [expr {1e3 * $switching}] [expr {1e6 * $leakage}]]
}

# Count the pins and nets over their slew, capacitance or fanout limit
proc electrical_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Write the swaps, one cell a line with its former and its new master
proc write_swaps {swapped file} {
    set channel [open $file w]
    dict for {cell master} $swapped {
        puts $channel "[get_full_name $cell] $master [get_property $cell ref_name]"
    }
    close $channel
}
