# Lane, functional mode

set constraints_dir [file dirname [info script]]

# Clocks
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name rx_clk -period 2034.505 [get_ports rx_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_clk}]

# Hold the scan controls at their functional values, as the tester does outside scan
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load
source [file join $constraints_dir ulc_ports.tcl]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Core interfaces, straight from and into flops, with half the period left to the top. The scan ports keep this
# budget too, so that the lane's timing views carry their arcs into the top's shift mode.
source /opt/signoff/sdc.tcl
set core_inputs [get_ports -filter "direction == input" {blk_* err_* upd_* tap_* cfg_* scan_in*}]
set core_outputs [get_ports -filter "direction == output" {blk_* sub_* hist_* tap_* sts_* scan_out*}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 471 $core_inputs
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" {blk_* upd_* tap_* scan_in*}]

# The error bus and the step size come from top registers that every lane shares. At FF they reach the lane's pins at
# least 26 ps after the lane's mean clock arrival (flat timing of release 1.0, all eight lanes), so take 15 ps of it
# here and keep the rest as margin. A minimum of 0 cost each lane copy about a hundred hold buffers on these inputs.
set shared_inputs [get_ports -filter "direction == input" {err_* cfg_*}]
set_input_delay {*}$core_outside -min 15 $shared_inputs
set_output_delay {*}$core_outside -max 471 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Converter inputs, centred on both edges of rx_clk at the pins
ulc_rx_window rx_clk [get_ports {rx_data* rx_frame}]

# Both resets enter reset synchronizers and have no clock of their own; bound the wire to the first stage by one core period
set_max_delay 941.176 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports core_rst_n]

# The lane's timing views keep the hold check of rx_rst_n. In shift the tester drives it against the lanes' clock
# trees, and a view without the check leaves the top's hold repair blind to it while flat timing still times it. The
# top's functional constraints drop the check at their rx*_rst_n ports.
if {![info exists ::ulc_views]} {
    set_false_path -hold -from [get_ports rx_rst_n]
}

# The elastic buffer's write pointer and entries reach core_clk through a synchronizer or a synchronized select; bound them by one core period
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# The read pointer and the core reset's handshake reach rx_clk through synchronizers; bound them by one core period
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
