# Earliest arrival at the lanes' core_clk inputs

set report_name top_lane_inputs
source [file join [file dirname [info script]] top_session.tcl]

# Mean core_clk arrival at each lane's registers, midway between early and late, as the lane's budgets count from it
set flops [clock_flops core_clk]
foreach lane $lanes {
    set total 0.0
    set count 0
    foreach pin $flops {
        if {[level_of [get_full_name $pin]] ne $lane} continue
        lassign [register_latency $pin] early late
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
    }
    if {$count == 0} {
        report_fail "u_lane$lane has no core_clk register"
    }
    set mean($lane) [expr {$total / $count}]
    puts [format "%s: u_lane%d mean core_clk arrival %.1f ps over %d registers" $report_name $lane $mean($lane) $count]
}

# Earliest arrival at each input of a lane's core interfaces, less that lane's mean, by port group over all lanes.
# Tied inputs have no arrival and are left out.
set groups {}
foreach lane $lanes {
    foreach pin [get_pins -filter "direction == input" u_lane$lane/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {![regexp {^(blk|err|upd|tap|cfg)_} $port]} continue
        set arrivals {}
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_min_$edge]
            if {$arrival ne "" && $arrival < 1e6} {
                lappend arrivals $arrival
            }
        }
        if {![llength $arrivals]} continue
        set delivered [expr {[tcl::mathfunc::min {*}$arrivals] - $mean($lane)}]
        regsub {\[\d+\]$} $port {} group
        if {![dict exists $groups $group] || $delivered < [lindex [dict get $groups $group] 0]} {
            dict set groups $group [list $delivered u_lane$lane/$port]
        }
    }
}
if {![dict size $groups]} {
    report_fail "no lane input has an arrival"
}
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] delivered pin
    puts [format "%s: %-12s earliest %7.1f ps after the lane's mean, at %s" $report_name $group $delivered $pin]
}
puts "$report_name: PASS"
