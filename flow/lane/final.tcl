# Lane hand-off netlist, DEF and parasitics, and its timing at both corners

set flow_dir [file dirname [file dirname [info script]]]
set build $::env(LANE_BUILD)
source $flow_dir/lane/settings.tcl
set timing_corners $lane_timing_corners
source $flow_dir/common/platform.tcl
source $flow_dir/common/constraints.tcl
source $flow_dir/common/checks.tcl

read_db $build/recover.odb
set ::clock_tree_built 1
read_mode_constraints $::env(LANE_SDC) $::env(LANE_SHIFT_SDC) $lane_timing_corners
source $platform/setRC.tcl

# Write the netlist without the fillers, and the DEF before extraction
write_verilog -remove_cells $lane_fill_cells $build/final.v
write_def $build/final.def

# Extract the routed wires. The kit has one set of extraction rules, so every corner's file holds the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach kit_corner $lane_spef_corners {
    write_spef $build/final_$kit_corner.spef
}
dict for {name kit_corner} $lane_timing_corners {
    foreach scene [list $name shift_$name] {
        read_spef -corner $scene $build/final_$kit_corner.spef
    }
}

# Report
report_scene_slack final
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup
report_clock_latency
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $build/final_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 > $build/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout} -digits 1 > $build/final_hold_paths.rpt
