# Flat timing session of the top at one corner

# Stop with a failure, since a report that can't run must not pass
proc report_fail {message} {
    puts "$::report_name: $message"
    puts "$::report_name: FAIL"
    exit 1
}

# Print one figure against its target and count the misses
proc report_figure {label value target passes} {
    puts [format "%s: %-4s %-50s %10s   (target %s)" $::report_name [expr {$passes ? "PASS" : "FAIL"}] $label $value $target]
    if {!$passes} {
        incr ::report_misses
    }
}

# End with the verdict
proc report_end {} {
    if {$::report_misses} {
        puts "$::report_name: FAIL with $::report_misses misses"
        exit 1
    }
    puts "$::report_name: PASS"
}

set report_misses 0
set lanes {0 1 2 3 4 5 6 7}

# Check the inputs
set inputs {REPORT_TOP_NETLIST REPORT_TOP_SPEF REPORT_LANE_NETLIST REPORT_LANE_SPEF REPORT_SDC}
foreach name [concat $inputs REPORT_CORNER REPORT_MODE] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        report_fail "missing input: $name is not set"
    }
}
foreach name $inputs {
    if {![file readable $::env($name)]} {
        report_fail "missing input: $name $::env($name) can't be read"
    }
}
set report_corner $::env(REPORT_CORNER)
if {$report_corner ni {SS TT FF}} {
    report_fail "REPORT_CORNER is $report_corner, not SS, TT or FF"
}
set report_mode $::env(REPORT_MODE)
if {$report_mode ni {func shift}} {
    report_fail "REPORT_MODE is $report_mode, not func or shift"
}
puts "$report_name: $::env(REPORT_TOP_NETLIST) with $::env(REPORT_TOP_SPEF) at $report_corner"
puts "$report_name: lanes $::env(REPORT_LANE_NETLIST) with $::env(REPORT_LANE_SPEF) in each copy"

# Read the kit's LVT and SLVT cells at the corner, and the SRAMs' typical views
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${report_corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${report_corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${report_corner}_nldm_211120.lib.gz
    }
}
foreach sram {fakeram7_2048x39 fakeram_256x128 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$sram.lib
}

# Link both netlists into one hierarchy; the lane's own netlist takes the place of its timing view
read_verilog $::env(REPORT_LANE_NETLIST)
read_verilog $::env(REPORT_TOP_NETLIST)
link_design -hier ulc_top
foreach lane $lanes {
    set instance [get_cells -quiet u_lane$lane]
    if {![llength $instance] || [get_property $instance ref_name] ne "ulc_lane"} {
        report_fail "u_lane$lane is not an instance of ulc_lane in $::env(REPORT_TOP_NETLIST)"
    }
    if {![llength [get_cells -quiet u_lane$lane/*]]} {
        report_fail "u_lane$lane is empty: the lane netlist did not link into it"
    }
}

# Read the top's wires and each lane copy's wires under its instance
read_spef $::env(REPORT_TOP_SPEF)
foreach lane $lanes {
    read_spef -path u_lane$lane $::env(REPORT_LANE_SPEF)
}

# Read the constraints behind the trees, so that the port budgets follow the flat clock arrivals
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Check that the constraints are the mode's: core_clk in the functional mode, scan_clk on every clock port in shift
set mode_clock [dict get {func core_clk shift scan_clk} $report_mode]
if {![llength [get_clocks -quiet $mode_clock]]} {
    report_fail "$::env(REPORT_SDC) defines no clock $mode_clock, so it is not the constraints of the $report_mode mode"
}

if {$report_mode eq "func"} {
    # Bound the lanes' own crossings between core_clk and their converter clocks, as the lane's constraints do. The
    # top's constraints see each lane as a timing view and leave the crossings inside it unbounded.
    set core_period [get_property [get_clocks core_clk] period]
    foreach lane $lanes {
        set converter [get_clocks rx${lane}_clk]
        set_max_delay $core_period -ignore_clock_latency -from $converter -to [get_clocks core_clk]
        set_false_path -hold -from $converter -to [get_clocks core_clk]
        set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $converter
        set_false_path -hold -from [get_clocks core_clk] -to $converter
    }
} else {
    # Leave the paths from each lane's elastic buffer write side into the lane's D pins out of the hold checks, as the
    # lane's shift constraints do. In shift SE is 1 at every scan flop, so those D pins are not selected, and the top's
    # shift constraints see each lane as a timing view.
    set lane_data_pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name == D"] {
        if {[regexp {^u_lane(\d)/} [get_full_name $pin] -> lane]} {
            dict lappend lane_data_pins $lane $pin
        }
    }
    foreach lane $lanes {
        set write_side [get_cells -quiet [lmap name {g_entry* wr_gray* overflow_toggle*} { string cat u_lane$lane/u_ebuf. $name }]]
        if {![llength $write_side] || ![dict exists $lane_data_pins $lane]} {
            report_fail "u_lane$lane has no elastic buffer write side or no flop D pins for the shift exception"
        }
        set_false_path -hold -from $write_side -to [dict get $lane_data_pins $lane]
    }
}

# Fail where a driver with loads has no parasitics, since the netlists and the SPEF then disagree; tie cells are constant
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    report_fail "the parasitic annotation could not be read"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set driver [get_pins -quiet $name]
    if {[llength $driver] && [regexp {^TIE} [get_property [get_cells -of_objects $driver] ref_name]]} continue
    set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    report_fail "[llength $unannotated] nets with loads have no parasitics, such as [lindex $unannotated 0]"
}

# Latency of a register's active edge at its clock pin, early and late: {early late}. Clocks rise at 0 and fall at half
# the period.
proc register_latency {pin} {
    set falling [regexp {^(SDFL|DFFL)} [get_property [get_cells -of_objects $pin] ref_name]]
    set clock [lindex [get_property $pin clocks] 0]
    set edge [expr {$falling ? [get_property $clock period] / 2.0 : 0.0}]
    set direction [expr {$falling ? "fall" : "rise"}]
    list [expr {[get_property $pin arrival_min_$direction] - $edge}] [expr {[get_property $pin arrival_max_$direction] - $edge}]
}

# Flops of a clock by their clock pins, without clock gates and macros
proc clock_flops {clock} {
    set flops {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend flops $pin
        }
    }
    return $flops
}

# Level of a pin or cell by its name: a lane's number, or top
proc level_of {name} {
    expr {[regexp {^u_lane(\d)/} $name -> lane] ? $lane : "top"}
}
