# Top ECO: new cones placed in the filler gaps and routed globally

set flow_dir [file dirname [file dirname [info script]]]
set eco_build $::env(ECO_BUILD)
source $flow_dir/top/settings.tcl
set timing_corners $top_timing_corners
source $flow_dir/common/platform.tcl
source $flow_dir/top/views.tcl
source $flow_dir/common/constraints.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/top/eco.tcl

read_db $::env(ECO_START)/recover.odb
set ::clock_tree_built 1
read_top_mode_constraints $::env(TOP_SDC) $::env(TOP_SHIFT_SDC) $top_timing_corners
source $platform/setRC.tcl
set block [ord::get_db_block]

# Keep the ECO's routes below the frozen layers. The detailed router takes a net one layer above its guides where it
# must, so the guides end a layer lower, on M4.
set eco_signal_layers M2-M5
set ::eco_frozen_layers {M6 M7 M8 M9}
set_routing_layers -signal $eco_signal_layers -clock $top_clock_layers

# Read the cones that the patched synthesis gives the changed registers
set description [read_eco_description $::env(ECO_CONES)]
set loads [dict get $description loads]
puts "eco: [dict size [dict get $description cells]] cells in the new cones, [llength $loads] register inputs to move"

# Lock every placed cell but the fillers, so that only the new cells take sites
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ni $top_fill_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $locked] placed cells locked"

# Estimate the release on its global routes, the reference for the ECO's figures below
estimate_parasitics -global_routing
report_scene_slack eco_global_route "start, estimated on the global routes, "

# Start the incremental global route on the release's routes
global_route -start_incremental

# Create the cells and nets of the cones, and take each routed net that they read at its copy nearest the registers
set centre [registers_centre $loads]
lassign [create_cones $description $centre] created touched
puts "eco: [llength $created] cells added, [llength $touched] nets new or with changed pins"

# Put one hold buffer beside each pin that ECO_BUFFER_PINS names (INST/PIN), for a hold miss that flat timing finds
# only across the hierarchy, where the top's own repair does not see it
set targets {}
foreach item $::env(ECO_BUFFER_PINS) {
    lassign [split $item /] inst_name pin_name
    lassign [buffer_pin $inst_name $pin_name $top_hold_buffer] buffer net old target
    lappend created $buffer
    lappend touched $net $old
    dict set targets [$buffer getName] $target
}

# Place each new cell over whole fillers near its pins, and take out the fillers that it covers
set removed [place_in_fillers $created $top_fill_cells $centre $targets]
puts "eco: [llength $removed] fillers removed"
write_names $removed $eco_build/fillers_removed.txt
write_names [lmap inst $created {$inst getName}] $eco_build/cells_added.txt
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Reroute only the nets whose pins changed
foreach net $touched {
    set high [lmap layer [wire_layers $net] {expr {$layer in $::eco_frozen_layers ? $layer : [continue]}}]
    if {[llength $high]} {
        puts "eco: WARNING net [$net getName] loses its wires on [join $high {, }]"
    }
}
set rerouted [reroute_nets $touched]
write_names $rerouted $eco_build/nets_rerouted.txt
global_route -end_incremental -congestion_report_file $eco_build/eco_global_route_congestion.rpt
puts "eco: [llength $rerouted] nets rerouted"

# Report timing on the global routes, the new cells' paths first
estimate_parasitics -global_routing
report_eco_paths $created
report_scene_slack eco_global_route "ECO, estimated on the global routes, "
puts "eco_global_route: [check_antennas] antenna violations"

# Unlock the cells of the release
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Save
write_db $eco_build/eco_global_route.odb
