# Top abstract: the LEF, or one corner's Liberty view of the routed top

set flow_dir [file dirname [file dirname [info script]]]
set build $::env(TOP_BUILD)
set view $::env(ABSTRACT_VIEW)
set corner [expr {$view eq "lef" ? "SS" : $view}]
source $flow_dir/top/settings.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/top/views.tcl
source $flow_dir/common/constraints.tcl

read_db $build/recover.odb
file mkdir $build/abstract
# Block every layer that the top routes on over its whole outline, since the chip must route no wire through it
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/ulc_top.lef
    exit
}

# Leave the port drivers out of the constraints, since the model would add their delay to every arc, and time the
# ports from the built trees
set ::ulc_views 1
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
source $platform/setRC.tcl
read_spef $build/final_$corner.spef

# Write the view of this corner
write_timing_model -library_name ulc_top_$corner $build/abstract/ulc_top_$corner.lib
