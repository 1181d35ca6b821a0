# Lane, scan shift mode

set constraints_dir [file dirname [info script]]

# One scan clock on both clock ports, as the tester drives them together
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk}]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Select the scan path and bypass the reset synchronizers for shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drive and load
source [file join $constraints_dir ulc_ports.tcl]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Tester ports, a fifth of the scan period each way
source /opt/signoff/sdc.tcl
set tester_inputs [all_inputs -no_clocks]
set tester_outputs [all_outputs]
set tester_outside [at_mean_arrival scan_clk]
set_input_delay {*}$tester_outside -max 2000 $tester_inputs
set_input_delay {*}$tester_outside -min 0 $tester_inputs
set_output_delay {*}$tester_outside -max 2000 $tester_outputs
set_output_delay {*}$tester_outside -min 0 $tester_outputs

# Paths into the D pins of scan flops
# In shift, scan_en holds SE at 1 on every scan flop, so a flop takes SI and its D pin is not selected. The paths below
# reach flops only at their D pins, so they carry nothing here, and the functional mode times them.
# scripts/shift_enable.tcl checks SE on the routed netlist.
set flop_data_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "name == D"]

# The elastic buffer's entries, write pointer and overflow toggle reach core_clk flops only at their D pins
set write_side [get_cells {u_ebuf.g_entry* u_ebuf.wr_gray* u_ebuf.overflow_toggle*}]
set_false_path -hold -from $write_side -to $flop_data_pins
