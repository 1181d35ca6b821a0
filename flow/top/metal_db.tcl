# Top metal-only ECO: database of the spliced DEF

set flow_dir [file dirname [file dirname [info script]]]
set eco_build $::env(ECO_BUILD)
source $flow_dir/top/settings.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/top/views.tcl
source $flow_dir/common/checks.tcl

read_def $eco_build/eco.def
set block [ord::get_db_block]

# Count what the change may not touch
set cells 0
set spares 0
foreach inst [$block getInsts] {
    incr cells
    if {[string match spare_* [$inst getName]]} {
        incr spares
    }
}
puts "metal_db: $cells cells, $spares of them spares, [llength [$block getNets]] nets"
check_placement -verbose
check_supplies

write_db $eco_build/eco.odb
