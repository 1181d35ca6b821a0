# Lane clock trees and timing repair at both corners

set flow_dir [file dirname [file dirname [info script]]]
set build $::env(LANE_BUILD)
source $flow_dir/lane/settings.tcl
set timing_corners $lane_timing_corners
source $flow_dir/common/platform.tcl
source $flow_dir/common/constraints.tcl
source $flow_dir/common/checks.tcl

read_db $build/place.odb
read_constraints $::env(LANE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $lane_signal_layers -clock $lane_clock_layers

# Price clock wires on the layer that the trees are routed on, not at the platform's mean of all layers
set_wire_rc -clock -layer $lane_clock_wire_layer

# Build both trees with a bound on skew, since the tree builder otherwise spends skew on data paths
estimate_parasitics -placement
clock_tree_synthesis -max_skew $lane_clock_max_skew
detailed_placement

# Time the port budgets from the mean arrival of the built trees, in both modes
set ::clock_tree_built 1
read_mode_constraints $::env(LANE_SDC) $::env(LANE_SHIFT_SDC) $lane_timing_corners
estimate_parasitics -placement

# Stitch the chains again leaf by leaf, latest leaf first, so that links between leaves need no hold buffers
source $flow_dir/common/scan_stitch.tcl
stitch_scan_chains_by_leaf $lane_scan_chains $lane_scan_async_ports [get_ports scan_en] $build/scan_chains.txt \
    $lane_scan_leaf_window
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_scene_slack cts "before repair, "
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# Repair setup and hold at both corners and in both modes, and legalize
repair_timing -setup
repair_timing -hold -hold_margin $lane_hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
check_supplies
report_scene_slack cts
report_clock_latency
report_clock_skew -setup
report_design_area
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $build/cts_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout} -digits 1 > $build/cts_hold_paths.rpt

# Save
write_db $build/cts.odb
write_def $build/cts.def
