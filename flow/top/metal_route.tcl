# Metal-only ECO: route the changed nets

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/platform.tcl
foreach sram {fakeram7_2048x39 fakeram_256x128 fakeram7_128x64} {
    read_lef $platform/lef/$sram.lef
}
read_lef $::env(LANE_LEF)

# Read the scratch DEF, in which every net but the changed ones is special wiring. Its .odb would crash the
# reader, so the DEF is read.
read_def $::env(METAL_ROUTE_DEF)
set out $::env(METAL_ROUTE_OUT)
set report_dir [file dirname $out]
set threads 4
if {[info exists ::env(METAL_ROUTE_THREADS)]} {
    set threads $::env(METAL_ROUTE_THREADS)
}
set_thread_count $threads

# List the nets left to route
set block [ord::get_db_block]
set routed_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend routed_nets $net
    }
}
set instances [llength [$block getInsts]]
set held [expr {[llength [$block getNets]] - [llength $routed_nets]}]
puts "metal_route: [llength $routed_nets] regular nets to route, $held held, $instances instances"

# Route on M2 to M5 only. The detailed router is given the top layer too, since it took nets onto M6 past guides
# that ended on M5. Its antenna cure is kept to metal bridges and to no timing, since a repeater or a diode would
# change the base layers.
set bottom_layer M2
set top_layer M5
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
# Keep the new wires twice the layer's spacing from every other shape. The clock nets are held as special wiring,
# which loses their own rule of double spacing, and a wire at single spacing beside a clock trunk moved its arrival.
create_ndr -name metal_eco_spacing -spacing *2
foreach net $routed_nets {
    assign_ndr -ndr metal_eco_spacing -net [$net getName]
}

set start [clock milliseconds]
global_route -verbose
set drc_report $report_dir/metal_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -bridge_antennas -no_timing -verbose 1
puts [format "metal_route: routed in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Count the router's violations
set violations [detailed_route_num_drvs]
puts "metal_route: $violations router violations"

# Check antennas; no diode may be added, so only the routing can meet them
set antennas [check_antennas -report_file $report_dir/metal_route_antenna.rpt]
puts "metal_route: $antennas antenna violations"

# Check that no cell came in and that every net with two pins or more has wiring without opens
set faults 0
set added [expr {[llength [$block getInsts]] - $instances}]
if {$added} {
    puts "metal_route: $added instances added by the router"
    incr faults
}
foreach net $routed_nets {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {$pins > 1} {
            puts "metal_route: [$net getName] has $pins pins and no wiring"
            incr faults
        }
        continue
    }
    set length [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]
    puts [format "metal_route: %s %d pins, %.2f um" [$net getName] $pins $length]
}
set wiring_faults [check_wiring]
puts "metal_route: $wiring_faults wiring faults"

# Save only a clean route
if {$violations || $antennas || $faults || $wiring_faults} {
    error "metal_route: $violations router violations, $antennas antenna violations, $wiring_faults wiring faults\
        and $faults other faults"
}
write_def $out
puts "metal_route: wrote $out"
