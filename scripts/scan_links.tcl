# Scan links and their hold buffers

proc links_fail {message} {
    puts "scan_links: $message"
    puts "scan_links: FAIL"
    exit 1
}

# Check the inputs
foreach name {LINKS_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        links_fail "missing input: $name is not set"
    }
}
set lefs {}
if {[info exists ::env(LINKS_LEF)]} {
    set lefs $::env(LINKS_LEF)
}
foreach file [concat $::env(LINKS_DEF) $lefs] {
    if {![file readable $file]} {
        links_fail "missing input: $file can't be read"
    }
}

# Read the kit's cells, the SRAMs, any block views, and the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach sram {fakeram7_2048x39 fakeram_256x128 fakeram7_128x64} {
    read_lef $platform/lef/$sram.lef
}
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(LINKS_DEF)
set block [ord::get_db_block]
puts "scan_links: [$block getName] from $::env(LINKS_DEF)"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follow each scan input back through buffers and inverters to the pin that launches it
set kinds {leaves one_leaf other}
foreach kind $kinds {
    set links($kind) 0
    set buffered($kind) 0
    set buffers($kind) 0
}
set wire 0
set flops 0
foreach inst [$block getInsts] {
    set input [$inst findITerm SI]
    if {$input eq "NULL"} continue
    incr flops
    set net [$input getNet]
    if {$net eq "NULL"} {
        links_fail "[$inst getName]/SI is open"
    }
    set holds 0
    set source NULL
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
            set source $cell
            break
        }
        if {[string match hold* [$cell getName]]} {
            incr holds
        }
        set net [[$cell findITerm A] getNet]
        if {$net eq "NULL"} break
    }

    # Sort the link by the clock leaves of its two flops
    set kind other
    if {$source ne "NULL" && [$source findITerm SI] ne "NULL"} {
        set kind leaves
        if {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
            set kind one_leaf
        }
        lassign [centre $source] from_x from_y
        lassign [centre $inst] to_x to_y
        incr wire [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
    }
    incr links($kind)
    incr buffers($kind) $holds
    if {$holds} {
        incr buffered($kind)
    }
}
if {!$flops} {
    links_fail "no scan flop in [$block getName]"
}

# Count every hold buffer for comparison
set all_holds 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        incr all_holds
    }
}

set total_links [expr {$links(leaves) + $links(one_leaf) + $links(other)}]
set total_buffers [expr {$buffers(leaves) + $buffers(one_leaf) + $buffers(other)}]
puts [format "scan_links: %-40s %8s %18s %12s" "Links" count "with hold buffers" "hold buffers"]
foreach {kind label} {leaves "Flops on different leaf nets" one_leaf "Both flops on one leaf net" \
    other "From a port or another cell"} {
    puts [format "scan_links: %-40s %8d %18d %12d" $label $links($kind) $buffered($kind) $buffers($kind)]
}
puts [format "scan_links: %-40s %8d %18d %12d" "All links" $total_links \
    [expr {$buffered(leaves) + $buffered(one_leaf) + $buffered(other)}] $total_buffers]
puts [format "scan_links: link wire %.0f um between flop centres, %.2f um a link between flops" \
    [ord::dbu_to_microns $wire] [expr {[ord::dbu_to_microns $wire] / max(1, $links(leaves) + $links(one_leaf))}]]
puts "scan_links: $all_holds hold buffers in [$block getName], $total_buffers of them on scan links"
