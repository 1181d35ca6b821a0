# Top placement at the SS corner

set flow_dir [file dirname [file dirname [info script]]]
set build $::env(TOP_BUILD)
source $flow_dir/common/platform.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/views.tcl
source $flow_dir/common/constraints.tcl

read_db $build/grid.odb
read_constraints $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# Buffer every port that switches, so that the converter ports' buffers sit in the strip under their lane
buffer_ports

# Place for timing and for room to route, then buffer the scan enable and other heavy nets and legalize.
# The band is near its capacity where it meets the spine, so the placer aims below full use of the routes there.
# Hold the band's foot at the spine's two edges to a partial density while the placer spreads the cells. Every net
# from the band over a lane to the spine's logic below the band turns there, and cells packed into those gcells took
# the tracks that the turns need. The legalizer would treat a partial blockage as a full one, so it goes before that.
set block [ord::get_db_block]
set west_box [[$block findInst u_lane3] getBBox]
set east_box [[$block findInst u_lane4] getBBox]
set corner_half [ord::microns_to_dbu $top_corner_half_width]
set corner_top [expr {[$west_box yMax] + [ord::microns_to_dbu $top_corner_height]}]
set corner_blockages {}
foreach edge [list [$west_box xMax] [$east_box xMin]] {
    set blockage [odb::dbBlockage_create $block [expr {$edge - $corner_half}] [$west_box yMax] \
        [expr {$edge + $corner_half}] $corner_top]
    $blockage setMaxDensity $top_corner_density
    lappend corner_blockages $blockage
}
global_placement -timing_driven -routability_driven -routability_target_rc_metric $top_routability_target \
    -density $top_place_density -random_seed $top_place_seed
foreach blockage $corner_blockages {
    odb::dbBlockage_destroy $blockage
}

# Add the spare cell groups ahead of the stitch, which puts their flops on their domain's chain
source $flow_dir/common/spares.tcl

# Stitch the top's two chains by location, one for each of its clock domains, for placement; the tree stage stitches
# them again by leaf
source $flow_dir/common/scan_stitch.tcl
set reset_ports [lmap port [get_ports $top_scan_async_ports] { get_name $port }]
stitch_scan_chains $top_scan_chains $reset_ports [get_ports scan_en] $build/scan_chains_place.txt

# Buffer the top's scan inputs, which had no load when the ports were buffered
source $flow_dir/common/pins.tcl
buffer_bare_inputs [get_ports {scan_in[16] scan_in[17]}] BUFx4f_ASAP7_75t_L
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Repair setup and legalize again
repair_timing -setup
detailed_placement
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $build/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1 > $build/place_paths.rpt
report_failing_paths -format tsv -slack_max 100 -max_count 50 -file $build/place_failing.tsv
report_logic_depth_histogram -exclude_buffers -exclude_inverters
report_design_area

# Report utilization against the top's own core: the core less the lanes and the keep-out
set block [ord::get_db_block]
set core [$block getCoreArea]
set own_core [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set lane_area 0.0
set sram_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getName] eq "ulc_lane"} {
        set lane_area [expr {$lane_area + $area}]
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set own_core [expr {$own_core - $lane_area - $top_keepout_width * $top_keepout_height}]
puts [format "place: utilization %.1f %% of the top's own core (%.0f um2 of cells and taps, %.0f um2 of SRAMs in %.0f um2)" \
    [expr {100.0 * ($cell_area + $sram_area) / $own_core}] $cell_area $sram_area $own_core]

# Report the cell density in the history channels beside the upper SRAM of each column pair
set histories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {(?:^|[./\\])u_hist(\d)(?:[./\\]|$)} [$inst getName] -> k]} {
        dict set histories $k [$inst getBBox]
    }
}
foreach {west east} {1 3 5 7} {
    set x0 [[dict get $histories $west] xMax]
    set x1 [[dict get $histories $east] xMin]
    set y0 [[dict get $histories $west] yMin]
    set y1 [[dict get $histories $west] yMax]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$width > 0 && $height > 0} {
            set row_area [expr {$row_area + [ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
        }
    }
    set channel_cells 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set master [$inst getMaster]
            set channel_cells [expr {$channel_cells + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    puts [format "place: channel beside u_hist%d and u_hist%d, %.0f um2 of cells in %.0f um2 of rows (%.1f%%)" \
        $west $east $channel_cells $row_area [expr {100.0 * $channel_cells / max($row_area, 1e-9)}]]
}

# Save
write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v

# Check the macros and the constraints last, so that a failure leaves the database to look at
source $flow_dir/common/checks.tcl
check_macros {R0 MY}
check_constrained
