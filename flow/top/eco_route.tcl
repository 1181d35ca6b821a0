# Top ECO: detailed route and fill

set flow_dir [file dirname [file dirname [info script]]]
set eco_build $::env(ECO_BUILD)
source $flow_dir/top/settings.tcl
set timing_corners $top_timing_corners
source $flow_dir/common/platform.tcl
source $flow_dir/top/views.tcl
source $flow_dir/common/constraints.tcl
source $flow_dir/common/checks.tcl

read_db $eco_build/eco_global_route.odb
set ::clock_tree_built 1
read_top_mode_constraints $::env(TOP_SDC) $::env(TOP_SHIFT_SDC) $top_timing_corners
source $platform/setRC.tcl
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# Route in detail on the guides; the rerouted nets have new ones, the others keep their wires
lassign [split $top_signal_layers -] bottom_layer top_layer
detailed_route -output_drc $eco_build/eco_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set antennas [check_antennas]
puts "eco_route: $antennas antenna violations"
if {$antennas} {
    repair_antennas -jumper_only
    detailed_route -output_drc $eco_build/eco_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    puts "eco_route: [check_antennas] antenna violations after repair"
}
set channel [open $eco_build/eco_route_drc.rpt]
puts "eco_route: [regexp -all -line {^\s*violation type} [read $channel]] router violations"
close $channel

# Fill what the new cells left open; each new cell covers whole fillers, so none should be needed
proc fill_count {fill_cells} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} {
            incr count
        }
    }
    return $count
}
set fillers [fill_count $top_fill_cells]
filler_placement $top_fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
puts "eco_route: [expr {[fill_count $top_fill_cells] - $fillers}] fillers added"
check_placement -verbose
check_supplies

# Save
write_db $eco_build/eco.odb
