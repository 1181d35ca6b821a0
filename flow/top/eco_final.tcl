# Top ECO hand-off netlist, DEF and parasitics, and its timing at both corners

set flow_dir [file dirname [file dirname [info script]]]
set eco_build $::env(ECO_BUILD)
source $flow_dir/top/settings.tcl
set timing_corners $top_timing_corners
source $flow_dir/common/platform.tcl
source $flow_dir/top/views.tcl
source $flow_dir/common/constraints.tcl
source $flow_dir/common/checks.tcl

read_db $eco_build/eco.odb
set ::clock_tree_built 1
read_top_mode_constraints $::env(TOP_SDC) $::env(TOP_SHIFT_SDC) $top_timing_corners
source $platform/setRC.tcl

# Write the netlist without the fillers, and the DEF before extraction
write_verilog -remove_cells $top_fill_cells $eco_build/final.v
write_def $eco_build/final.def

# Extract the routed wires; every corner's file holds the same values, as in the release
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach kit_corner $top_spef_corners {
    write_spef $eco_build/final_$kit_corner.spef
}
dict for {name kit_corner} $top_timing_corners {
    foreach scene [list $name shift_$name] {
        read_spef -corner $scene $eco_build/final_$kit_corner.spef
    }
}

# Report
report_scene_slack eco_final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1 > $eco_build/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout} -digits 1 > $eco_build/final_hold_paths.rpt
