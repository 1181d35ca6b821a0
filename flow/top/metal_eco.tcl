# Top metal-only ECO: spare binding and connections

set flow_dir [file dirname [file dirname [info script]]]
set eco_build $::env(ECO_BUILD)
source $flow_dir/top/settings.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/scan_stitch.tcl

read_db $::env(ECO_START)/recover.odb
set block [ord::get_db_block]

# Read the taps: each tap with the routed nets that carry it
set taps {}
set channel [open $::env(ECO_TAPS)]
set registers {}
foreach line [split [read $channel] \n] {
    if {[llength $line] != 3} continue
    lassign $line what name value
    if {$what eq "tap"} {
        set net [$block findNet $value]
        if {$net eq "NULL"} {
            error "metal_eco: tap $name names net $value, which the routed top lacks"
        }
        dict lappend taps $name $net
    } elseif {$what eq "register"} {
        dict set registers $name $value
    }
}
close $channel

# Read the gate list
set gates {}
set channel [open $::env(ECO_GATES)]
foreach line [split [read $channel] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
        lappend gates $line
    }
}
close $channel
puts "metal_eco: [llength $gates] lines in $::env(ECO_GATES), [dict size $taps] taps"

# Input pins of each spare kind, in the gate list's order
set kind_inputs {
    inv {A} buf {A} nand2 {A B} nor2 {A B} xor2 {A B} aoi22 {A1 A2 B1 B2} oai22 {A1 A2 B1 B2}
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc tied {iterm} {
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [regexp {^spare_\d+_tie\d+$} [$net getName]]}]
}

# List the free spares: every input still on a tie cell of its group and, for a gate, an output that drives nothing
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] || $kind eq "tie"} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE CLK} && ![tied $iterm]} {
            set free 0
        }
        if {$kind ne "flop" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [llength [[$iterm getNet] getITerms]] > 1} {
            set free 0
        }
    }
    if {!$free} continue
    set clock ""
    if {$kind eq "flop"} {
        set clock [lindex [scan_port_of [$inst findITerm CLK]] 0]
    }
    lappend spares [list $inst $kind $clock]
}
puts "metal_eco: [llength $spares] free spares"

# Return the free spare of a kind nearest a point, on a clock for a flop, and take it from the free list
proc take_spare {kind clock point} {
    global spares
    set best -1
    set best_distance 0
    set index 0
    foreach spare $spares {
        lassign $spare inst spare_kind spare_clock
        if {$spare_kind eq $kind && $spare_clock eq $clock} {
            lassign [centre $inst] x y
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best < 0} {
        error "metal_eco: no free $kind spare [expr {$clock eq {} ? {} : "on $clock"}] is left"
    }
    set inst [lindex $spares $best 0]
    set spares [lreplace $spares $best $best]
    return $inst
}

# Bind each gate, in the list's order, to the free spare of its kind nearest the mean of its known inputs: taps with
# one routed net at their driver, earlier gates at their spare. A tap with several nets then takes the one whose
# driver lies nearest the spare.
set nets {}
set places {}
set bound {}
set changed {}
set spare_flop_clock $spare_clock
foreach line $gates {
    set kind [lindex $line 0]
    if {$kind eq "load"} continue
    set output [lindex $line 1]
    set inputs [expr {$kind eq "flop" ? [list [lindex $line 2]] : [lrange $line 2 end]}]
    set xs {}
    set ys {}
    foreach input $inputs {
        if {[string match tap:* $input]} {
            set tap [string range $input 4 end]
            if {![dict exists $taps $tap]} {
                error "metal_eco: no routed net carries tap $tap on M5 and below"
            }
            if {[llength [dict get $taps $tap]] == 1} {
                set point [centre [[driver_of [lindex [dict get $taps $tap] 0]] getInst]]
            } else {
                continue
            }
        } elseif {[dict exists $places $input]} {
            set point [dict get $places $input]
        } else {
            error "metal_eco: $input is read before the gate list drives it"
        }
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    if {![llength $xs]} {
        error "metal_eco: the gate of $output has no input with a place"
    }
    set target [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set inst [take_spare $kind [expr {$kind eq "flop" ? $spare_flop_clock : ""}] $target]
    dict set places $output [centre $inst]
    dict set bound $output $inst
    lassign [centre $inst] x y
    puts [format "metal_eco: %-18s %-6s %-16s at (%.1f, %.1f) um, %.1f um from its inputs' mean" $output $kind \
        [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [ord::dbu_to_microns [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]]]
}

# Give each gate's output a net; a flop's output is the net of its QN, which its scan chain already reads
foreach line $gates {
    lassign $line kind output
    if {$kind eq "load"} continue
    set inst [dict get $bound $output]
    if {$kind eq "flop"} {
        set pin [$inst findITerm QN]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block eco_$output]
            $pin connect $net
        }
    } else {
        set net [odb::dbNet_create $block eco_$output]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        $inst setDoNotTouch 1
    }
    dict set nets $output $net
    dict set changed [$net getName] $net
}

# Cut each input from its tie and connect it; a tap with several nets takes the one with a pin nearest the spare
proc net_for {input inst} {
    global taps nets
    if {![string match tap:* $input]} {
        return [dict get $nets $input]
    }
    set best NULL
    set best_distance 0
    lassign [centre $inst] x y
    foreach net [dict get $taps [string range $input 4 end]] {
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] net_x net_y
            set distance [expr {abs($x - $net_x) + abs($y - $net_y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}
foreach line $gates {
    set kind [lindex $line 0]
    if {$kind eq "load"} {
        lassign $line - register net_name
        set target {}
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            if {$name eq $register || [string first "$register\$" $name] == 0} {
                lappend target $inst
            }
        }
        if {[llength $target] != 1} {
            error "metal_eco: [llength $target] registers match $register"
        }
        set pin [[lindex $target 0] findITerm D]
        dict set changed [[$pin getNet] getName] [$pin getNet]
        $pin disconnect
        $pin connect [dict get $nets $net_name]
        puts "metal_eco: $register D moves to [[dict get $nets $net_name] getName]"
        continue
    }
    set output [lindex $line 1]
    set inst [dict get $bound $output]
    if {$kind eq "flop"} {
        set pins [list D]
        set inputs [list [lindex $line 2]]
    } else {
        set pins [dict get $kind_inputs $kind]
        set inputs [lrange $line 2 end]
    }
    # Spare gates and their ties are dont_touch, so lift it for the edit and set it again
    $inst setDoNotTouch 0
    foreach pin_name $pins input $inputs {
        set pin [$inst findITerm $pin_name]
        set tie [$pin getNet]
        dict set changed [$tie getName] $tie
        $tie setDoNotTouch 0
        $pin disconnect
        set net [net_for $input $inst]
        $pin connect $net
        dict set changed [$net getName] $net
        $tie setDoNotTouch [expr {$kind ne "flop"}]
    }
    $inst setDoNotTouch [expr {$kind ne "flop"}]
}

# Take the wires off every changed net; the scratch route gives them new ones on M5 and below
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set channel [open $eco_build/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
puts "metal_eco: [dict size $changed] nets changed"

# List the spares used, and give the proof's copy of the netlist the register names of the patched synthesis
set channel [open $eco_build/spares_used.txt w]
set names [open $eco_build/proof_names.sed w]
foreach line $gates {
    lassign $line kind output
    if {$kind eq "load"} continue
    set inst [dict get $bound $output]
    lassign [centre $inst] x y
    puts $channel [format "%s %s %s %.3f %.3f" [$inst getName] $kind $output [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {$kind eq "flop"} {
        set register [lindex $line 3]
        if {![dict exists $registers $register]} {
            error "metal_eco: the taps file names no synthesized register for $register"
        }
        set name [string map {\\ \\\\ / \\/ & \\&} [dict get $registers $register]]
        puts $names "s/\\<[$inst getName] /\\\\$name /g"
    }
}
close $channel
close $names

write_def $eco_build/eco_connect.def
write_db $eco_build/eco_connect.odb
