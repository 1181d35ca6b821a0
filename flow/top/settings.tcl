# Top settings

# Outline, in microns, and the utilization of the top's own core that sizes the spine
set top_utilization 52
set top_core_space 0.54
set top_south_strip 4.05
set top_north_band 30.0
set top_lane_gap 3.0
set top_keepout_width 40.0
set top_keepout_height 30.0

# SRAM channels: hold buffers for each SRAM input, the share of a channel, in percent, that cells may fill, and the
# least width of a channel's rows, which must hold their end caps and a few cells
set top_hold_buffers 5
set top_hold_buffer BUFx2_ASAP7_75t_L
set top_channel_density 45
set top_channel_min 2.0
set top_column_gap 0.54

# Halos and channel mouths
set top_sram_halo 1.08
set top_sram_stack_gap 0.288
set top_lane_halo 0.54
set top_mouth_depth 6.0
set top_converter_window 4.0

# Pins
set top_pin_hor_layers M4
set top_pin_ver_layers M5

# Taps
set top_tap_distance 25

# Layers
set top_signal_layers M2-M7
set top_clock_layers M4-M7

# Placement
set top_place_density 0.60
set top_routability_target 0.8
set top_place_seed 2

# Band's foot at the spine's edges during global placement: half width and height in um, and the density in percent
set top_corner_half_width 12.0
set top_corner_height 9.0
set top_corner_density 35

# Spare cells, placed after global placement, with the groups of flow/common/spares.tcl. The grid pitch {x y} and its
# first row below the core's top are in um, and each domain group {clock flop_patterns} sits near the centre of that
# clock's matching flops. The dense row is centred over the control registers, just above the band's foot, where the
# global route overflows. The strip under the lanes gets gate-only groups at their own pitch.
set spare_pitch {72.0 72.0}
set spare_first_row 15.0

# Leave the band row's points in columns 2 and 3 (x 180 and 252 um, counted from 0 in the west) to the dense row and
# the hclk group, as release 1.3 did under the half-pitch rule. With bit 21 in synthesis the control registers moved
# 48 um west, that rule dropped only the first, and the extra group took the top over its 1% of spare cells.
set spare_first_row_skipped {2 3}

set spare_domains {{hclk {u_ahb.*}}}
set spare_partition ulc_lane
set spare_band_foot 13.0
set spare_dense_patterns {u_ahb.ctrl_*}
set spare_dense_groups 4
set spare_dense_pitch 10.8
set spare_strip_pitch 110.0

# Scan chains, each {index clock}, and the asynchronous inputs that stay off their ends
set top_scan_chains {{16 core_clk} {17 hclk}}
set top_scan_async_ports {core_rst_n hresetn rx*_rst_n}

# Power grid
set grid_m5_pitch 5.4
set grid_m5_offset 1.35
set grid_m6_pitch 10.8
set grid_m6_offset 1.35
set grid_m7_width 0.544
set grid_m7_pitch 10.8
set grid_m7_offset 2.7
set grid_v6_cut_pitch {0.34 0.08}
set grid_band_via_reach 6.0

# Clock trees, in ps
set top_clock_max_skew 40
set top_clock_wire_layer M5
set top_clock_buffer BUFx12_ASAP7_75t_L
set top_clock_delay_cell BUFx2_ASAP7_75t_L
set top_clock_delay_step 20
set top_sram_clock_buffer BUFx4_ASAP7_75t_L
set top_sram_branch_buffer BUFx4_ASAP7_75t_L
set top_sram_clock_buffer_offset 1.0 ;# um

# Scan links between clock leaves whose fast-corner arrivals lie this close may launch from the earlier leaf, in ps
set top_scan_leaf_window 2.0

# Lead of the SRAMs' clock over the mean core register, in ps at SS. Each SRAM's branch leaves the register tree at the
# lowest net from which it can meet this lead, so that it shares the trunk with the registers beside it. The history
# SRAMs' write data come from staging flops on gated leaves about 45 ps ahead of the mean at FF, and an SRAM input
# needs its 50 ps hold time, 8 ps of uncertainty, the 10 ps margin and about 8 ps of OCV on the unshared branches,
# against about 60 ps of clock to output and inverter.
set top_sram_clock_lead 90

# Timing repair at both corners, in ps: the hold margin, the setup floor of the repairs after routing, and the delay
# that one hold buffer gives at each corner where flat timing finds an end short
set top_timing_corners {slow SS fast FF}
set top_hold_margin 10
set top_setup_floor 10
set top_hold_fix_step {SS 18 FF 10}

# Routing
set top_route_adjustment 0.25
set top_fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Hold buffer recovery, in ps: the guard that a buffer's removal must leave above the hold margin for the change of
# wire and load that the delays don't show, the setup that the drivers of removed buffers must keep above the setup
# floor, the least flat hold at the exit, and the most rounds of hold repair after the reroute
set top_hold_recover_guard 2.0
set top_hold_recover_setup_guard 5.0
set top_hold_recover_flat_target 9.3
set top_hold_recover_repair_rounds 3

# Power and area recovery, in ps: the least slack of a cell that is tried, and the corner of the power figures. The
# swaps leave the setup floor above.
set top_recover_least_slack 13
set top_recover_power_corner TT

# Hand-off views
set top_spef_corners {SS TT FF}
