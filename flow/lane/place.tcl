# Lane placement at the SS corner

set flow_dir [file dirname [file dirname [info script]]]
set build $::env(LANE_BUILD)
source $flow_dir/common/platform.tcl
source $flow_dir/lane/settings.tcl
source $flow_dir/common/constraints.tcl

read_db $build/floorplan.odb
read_constraints $::env(LANE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $lane_signal_layers -clock $lane_clock_layers

# Buffer every port that switches
buffer_ports

# Keep the converter capture flops beside the converter pins, found as the first flops behind the rx ports and their buffers
set block [ord::get_db_block]
set rx_ports [get_ports {rx_data* rx_frame}]
set capture {}
set port_buffers {}
set waiting [lmap port $rx_ports { [$block findBTerm [get_name $port]] getNet }]
while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            dict set capture [$inst getName] $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            dict set port_buffers [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend waiting [$output getNet]
                }
            }
        }
    }
}
set pin_xs {}
foreach port $rx_ports {
    set box [[lindex [[$block findBTerm [get_name $port]] getBPins] 0] getBBox]
    lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
}
set centre [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
set core [$block getCoreArea]
set half_width [ord::microns_to_dbu [expr {$lane_capture_box_width / 2.0}]]
set region [odb::dbRegion_create $block rx_capture]
odb::dbBox_create $region [expr {$centre - $half_width}] [$core yMin] \
    [expr {$centre + $half_width}] [expr {[$core yMin] + [ord::microns_to_dbu $lane_capture_box_height]}]
set group [odb::dbGroup_create $region rx_capture]
foreach inst [concat [dict values $capture] [dict values $port_buffers]] {
    $group addInst $inst
}
puts "place: [dict size $capture] converter capture flops and [dict size $port_buffers] port buffers kept beside the rx pins"

# Place for timing
global_placement -timing_driven -density $lane_place_density

# Add the spare cell groups ahead of the stitch, which puts their flops on their domain's chain
source $flow_dir/common/spares.tcl

# Stitch one scan chain per clock domain by location, for placement; the tree stage stitches them again by leaf
source $flow_dir/common/scan_stitch.tcl
stitch_scan_chains $lane_scan_chains $lane_scan_async_ports [get_ports scan_en] $build/scan_chains_place.txt

# Buffer the scan inputs, which had no load when the ports were buffered
source $flow_dir/common/pins.tcl
buffer_bare_inputs [get_ports scan_in*] BUFx4f_ASAP7_75t_L

# Buffer the scan enable and other heavy nets and legalize
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Repair setup and legalize again
estimate_parasitics -placement
puts "place: before setup repair, worst slack [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
repair_timing -setup
detailed_placement

# Check
source $flow_dir/common/checks.tcl
check_placement -verbose
check_macros {R0 MY}
check_supplies
estimate_parasitics -placement
check_constrained

# Report
set taps 0
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
        incr taps
    } else {
        incr cells
    }
}
puts "place: $cells placed cells and $taps taps"
puts "place: worst slack [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps at $corner"
report_design_area
report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end -digits 1 > $build/place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout} -digits 1 > $build/place_paths.rpt

# Save
write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
