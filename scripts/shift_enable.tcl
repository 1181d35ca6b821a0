# Scan enable of a level in shift

set report_name shift_enable

proc report_fail {message} {
    puts "$::report_name: $message"
    puts "$::report_name: FAIL"
    exit 1
}

# Check the inputs
foreach name {CHECK_DEF CHECK_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        report_fail "missing input: $name is not set"
    }
    if {![file readable $::env($name)]} {
        report_fail "missing input: $name $::env($name) can't be read"
    }
}
puts "$report_name: $::env(CHECK_DEF) with $::env(CHECK_SDC)"

# Read the kit's LVT and SLVT cells
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_211120.lib.gz
    }
}

# Read the macros' views, which a level's DEF may name, as lists of files
foreach {name command} {CHECK_LEFS read_lef CHECK_LIBS read_liberty} {
    if {![info exists ::env($name)]} continue
    foreach file $::env($name) {
        if {![file readable $file]} {
            report_fail "missing input: $name file $file can't be read"
        }
        $command $file
    }
}

# Read the layout and the shift constraints, whose case analysis sets scan_en
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {[sta::pin_sim_logic_value [sta::get_port_pin_error port [get_ports scan_en]]] ne "1"} {
    report_fail "the constraints do not hold scan_en at 1"
}

# Every scan flop must see 1 at SE, since the shift constraints leave its D pin out of the hold checks
set flops 0
set missed {}
foreach cell [get_cells *] {
    if {![regexp {^SDF} [get_property $cell ref_name]]} continue
    incr flops
    set enable [get_pins -quiet [get_full_name $cell]/SE]
    if {![llength $enable] || [sta::pin_sim_logic_value $enable] ne "1"} {
        lappend missed [get_full_name $cell]
    }
}
if {$flops == 0} {
    report_fail "no scan flop in $::env(CHECK_DEF)"
}
puts "$report_name: $flops scan flops, [llength $missed] without SE at 1"
foreach name [lrange $missed 0 9] {
    puts "$report_name: SE is not 1 at $name"
}
if {[llength $missed]} {
    report_fail "[llength $missed] scan flops would take D in shift"
}
puts "$report_name: PASS"
