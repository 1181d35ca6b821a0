# Top ECO procedures

# Read the cone description: {cells {NAME {master M pins {PIN REF ...}}} loads {{INST PIN REF} ...}}, where a REF is
# "new NET" or "routed NET ...", the routed nets that carry the function
proc read_eco_description {path} {
    if {![file exists $path]} {
        error "eco: missing input $path"
    }
    set cells [dict create]
    set loads {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set words [split $line " "]
        switch -- [lindex $words 0] {
            cell {
                dict set cells [lindex $words 1] [dict create master [lindex $words 2] pins {}]
            }
            connect {
                dict with cells [lindex $words 1] {
                    lappend pins [lindex $words 2] [lrange $words 3 end]
                }
            }
            load {
                lappend loads [list [lindex $words 1] [lindex $words 2] [lrange $words 3 end]]
            }
            default {
                error "eco: unread line in $path: $line"
            }
        }
    }
    close $channel
    if {![dict size $cells] || ![llength $loads]} {
        error "eco: $path holds no cells or no register inputs"
    }
    return [dict create cells $cells loads $loads]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the routed top"
    }
    return $inst
}

# Mean place of the registers whose inputs move
proc registers_centre {loads} {
    set x 0
    set y 0
    foreach load $loads {
        lassign [inst_centre [find_inst [lindex $load 0]]] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# Layers that a net's wires and vias reach
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set via [expr {$via eq "NULL" ? [$shape getVia] : $via}]
            set layer [[$via getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $layers} {
            lappend layers $layer
        }
    }
    return $layers
}

proc net_driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [inst_centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "eco: net [$net getName] has no driver"
}

# Of the routed nets that carry one function, the one whose driver lies nearest a point among those with no wire on
# the frozen layers, since a net that gains a pin is routed again below them
proc pick_routed_net {names point frozen_layers} {
    set block [ord::get_db_block]
    lassign $point x y
    set best {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name in the routed top"
        }
        lassign [net_driver_place $net] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        set high [llength [lmap layer [wire_layers $net] {expr {$layer in $frozen_layers ? $layer : [continue]}}]]
        if {![llength $best] || $high < [lindex $best 0] || ($high == [lindex $best 0] && $distance < [lindex $best 1])} {
            set best [list $high $distance $net]
        }
    }
    lassign $best high distance net
    if {$high} {
        puts "eco: WARNING net [$net getName] reaches the frozen layers and is routed again"
    }
    return $net
}

# Net of a cone reference: a new net by its synthesized name, or one of the routed nets that carry its function. The
# nets made and the routed nets read are kept in ::eco_nets and ::eco_touched.
proc cone_net {reference centre} {
    set block [ord::get_db_block]
    if {[lindex $reference 0] eq "new"} {
        set name eco_net[string trim [lindex $reference 1] _]
        if {![dict exists $::eco_nets $name]} {
            dict set ::eco_nets $name [odb::dbNet_create $block $name]
        }
        return [dict get $::eco_nets $name]
    }
    if {![dict exists $::eco_routed $reference]} {
        if {[lindex $reference 0] ne "routed"} {
            error "eco: unknown reference $reference"
        }
        set names [lrange $reference 1 end]
        set net [pick_routed_net $names $centre $::eco_frozen_layers]
        dict set ::eco_routed $reference $net
        if {[lsearch -exact $::eco_touched $net] < 0} {
            lappend ::eco_touched $net
        }
        puts "eco: read net [$net getName] of [llength $names] that carry its function"
    }
    return [dict get $::eco_routed $reference]
}

# Create the cones' cells and nets, connect them, and move the registers' inputs onto them.
# Returns {created touched}: the new instances, and the nets whose pins changed, new ones first.
proc create_cones {description centre} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set ::eco_nets [dict create]
    set ::eco_routed [dict create]
    set ::eco_touched {}
    set created {}
    dict for {name cell} [dict get $description cells] {
        set master [$db findMaster [dict get $cell master]]
        if {$master eq "NULL"} {
            error "eco: no master [dict get $cell master]"
        }
        set inst [odb::dbInst_create $block $master eco[string trim $name _]]
        lappend created $inst
        foreach {pin reference} [dict get $cell pins] {
            [$inst findITerm $pin] connect [cone_net $reference $centre]
        }
    }
    foreach load [dict get $description loads] {
        lassign $load inst_name pin reference
        set iterm [[find_inst $inst_name] findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL" && [lsearch -exact $::eco_touched $old] < 0} {
            lappend ::eco_touched $old
        }
        $iterm disconnect
        $iterm connect [cone_net $reference $centre]
        puts "eco: $inst_name/$pin moved from net [expr {$old eq "NULL" ? "none" : [$old getName]}]"
    }
    return [list $created [concat [dict values $::eco_nets] $::eco_touched]]
}

# Mean place of the routed pins on a cell's nets, or an empty list for a cell that meets only new nets
proc pins_centre {inst created} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[lsearch -exact $created [$other getInst]] >= 0} {
                continue
            }
            lassign [inst_centre [$other getInst]] other_x other_y
            incr x $other_x
            incr y $other_y
            incr count
        }
    }
    return [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : {}}]
}

# Fillers by row, each row a list of {x width inst} in order of x
proc filler_rows {fill_cells} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ni $fill_cells} {
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [$master getWidth] $inst]
    }
    dict for {y fillers} $rows {
        dict set rows $y [lsort -integer -index 0 $fillers]
    }
    return $rows
}

# Place each cell over a run of abutting fillers exactly its width, the run nearest its pins or else the centre, and
# remove those fillers. Returns the names of the removed fillers.
proc place_in_fillers {created fill_cells centre {targets {}}} {
    set rows [filler_rows $fill_cells]
    set removed {}
    foreach inst $created {
        if {[dict exists $targets [$inst getName]]} {
            set target [dict get $targets [$inst getName]]
        } else {
            set target [pins_centre $inst $created]
        }
        if {![llength $target]} {
            set target $centre
        }
        lassign $target target_x target_y
        set width [[$inst getMaster] getWidth]

        # Search the rows nearest the target first, and stop at the first row farther than the best run
        set order [lsort -integer -index 1 [lmap y [dict keys $rows] {list $y [expr {abs($y - $target_y)}]}]]
        set best {}
        foreach row $order {
            lassign $row y row_distance
            if {[llength $best] && $row_distance >= [lindex $best 0]} {
                break
            }
            set fillers [dict get $rows $y]
            set count [llength $fillers]
            for {set first 0} {$first < $count} {incr first} {
                set x [lindex $fillers $first 0]
                set distance [expr {abs($x + $width / 2 - $target_x) + $row_distance}]
                if {[llength $best] && $distance >= [lindex $best 0]} {
                    continue
                }
                set end $x
                set last $first
                while {$last < $count && $end - $x < $width} {
                    lassign [lindex $fillers $last] filler_x filler_width
                    if {$filler_x != $end} {
                        break
                    }
                    incr end $filler_width
                    incr last
                }
                if {$end - $x == $width} {
                    set best [list $distance $y $first $last]
                }
            }
        }
        if {![llength $best]} {
            error "eco: no run of fillers as wide as [[$inst getMaster] getName]"
        }

        # Take the fillers' row and orientation
        lassign $best distance y first last
        set fillers [dict get $rows $y]
        $inst setOrient [[lindex $fillers $first 2] getOrient]
        $inst setLocation [lindex $fillers $first 0] $y
        $inst setPlacementStatus PLACED
        foreach filler [lrange $fillers $first [expr {$last - 1}]] {
            set filler_inst [lindex $filler 2]
            lappend removed [$filler_inst getName]
            odb::dbInst_destroy $filler_inst
        }
        dict set rows $y [lreplace $fillers $first [expr {$last - 1}]]
        puts [format "eco: %s (%s) placed at %.3f %.3f um, %.1f um from its target" [$inst getName] \
            [[$inst getMaster] getName] [ord::dbu_to_microns [lindex $fillers $first 0]] [ord::dbu_to_microns $y] \
            [ord::dbu_to_microns $distance]]
    }
    return $removed
}

# Take the wires off the nets whose pins changed, so that the incremental global route routes them again
proc reroute_nets {nets} {
    set names {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend names [$net getName]
    }
    return [lsort $names]
}

proc write_names {names path} {
    set channel [open $path w]
    foreach name [lsort $names] {
        puts $channel $name
    }
    close $channel
}

# Worst setup and hold through the new cells, in each scene
proc report_eco_paths {created} {
    set pins [get_pins -of_objects [get_cells [lmap inst $created {$inst getName}]]]
    foreach scene [sta::scenes] {
        set name [$scene name]
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -through $pins -path_delay $delay -scenes $name -group_path_count 1]
            if {![llength $paths]} {
                puts "eco: $name $check, no path through the new cells"
                continue
            }
            set worst [lindex $paths 0]
            puts [format "eco: %s %s through the new cells %.1f ps, from %s to %s" $name $check \
                [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
                [get_full_name [get_property $worst endpoint]]]
        }
    }
}

# Put a buffer ahead of a macro's input pin, on a net of its own. Returns {buffer new_net old_net target}, the target
# being the pin, so that the buffer goes next to it.
proc buffer_pin {inst_name pin_name master_name} {
    set block [ord::get_db_block]
    set iterm [[find_inst $inst_name] findITerm $pin_name]
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        error "eco: $inst_name/$pin_name has no net"
    }
    set master [[ord::get_db] findMaster $master_name]
    set name eco_hold_${inst_name}_$pin_name
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    set box [$iterm getBBox]
    set target [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts "eco: $name ($master_name) ahead of $inst_name/$pin_name on net [$old getName]"
    return [list $buffer $net $old $target]
}
