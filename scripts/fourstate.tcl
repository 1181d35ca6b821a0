#!/usr/bin/env tclsh
# Four-state reset check

set usage "usage: fourstate.tcl --work DIR --simulate COMMAND \[--seed N\] \[--drop-reset FILE:REGISTER\] \[--rtl DIR\]
COMMAND holds %FILES% (an argument file), %TOP% (the bench) and %SEED%. DIR defaults to the checkout's rtl folder."

set options [dict create --seed 1 --drop-reset "" --rtl ""]
foreach {name value} $argv {
    if {$name ni {--work --simulate --seed --drop-reset --rtl}} {
        puts stderr $usage
        exit 2
    }
    dict set options $name $value
}
foreach name {--work --simulate} {
    if {![dict exists $options $name]} {
        puts stderr $usage
        exit 2
    }
}

proc fail {message} {
    puts "fourstate: $message"
    puts "fourstate: FAIL"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "missing file $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

set here [file dirname [file dirname [file normalize [info script]]]]
set work [file normalize [dict get $options --work]]
file mkdir $work

# Collect the RTL, packages first, and the bench's SRAM and clock gate models. An ECO's patched copy of the RTL
# can stand in for the checkout's own.
set rtl [expr {[dict get $options --rtl] eq "" ? "$here/rtl" : [file normalize [dict get $options --rtl]]}]
set packages {}
set modules {}
foreach path [lsort [glob -nocomplain $rtl/*.sv]] {
    if {[regexp -line {^\s*package\s} [read_text $path]]} {
        lappend packages $path
    } else {
        lappend modules $path
    }
}
set models [lsort [glob -nocomplain $here/tb/models/*.sv]]
if {![llength $modules] || ![llength $models]} {
    fail "no RTL in $rtl or no models in $here/tb/models"
}

# Take one register's reset out of a copy of its file, for the check's own test
set drop [dict get $options --drop-reset]
if {$drop ne ""} {
    lassign [split $drop :] file register
    set source [file normalize $file]
    set index [lsearch -exact $modules $source]
    if {$index < 0} {
        fail "no RTL file $file"
    }
    set lines [split [read_text $source] \n]
    set in_reset 0
    set removed -1
    foreach line $lines number [lsearch -all $lines *] {
        if {[regexp {if \(!rst_n} $line]} {
            set in_reset 1
        } elseif {$in_reset && [regexp "^\\s*$register\\s*<=" $line]} {
            set removed $number
            break
        }
    }
    if {$removed < 0} {
        fail "no reset of $register in $file"
    }
    set copy $work/[file tail $source]
    write_text $copy [join [lreplace $lines $removed $removed] \n]
    lset modules $index $copy
    puts "fourstate: [file tail $source] without '[string trim [lindex $lines $removed]]' (line [incr removed]) in $copy"
}

# Run each bench: the lane alone, whose control outputs are inside the top, then the top
set failed {}
foreach bench {fourstate_lane fourstate_top} {
    set files [concat $packages $modules $models [list $here/tests/fourstate/$bench.sv]]
    write_text $work/$bench.f [join $files \n]\n
    set command [string map [list %FILES% $work/$bench.f %TOP% $bench %SEED% [dict get $options --seed]] \
        [dict get $options --simulate]]
    puts "fourstate: $command"
    set log $work/$bench.log
    set status [catch {exec -ignorestderr {*}$command >& $log} message]
    set text [read_text $log]
    set reported [lsearch -all -inline -regexp [split $text \n] {^(fourstate|FOURSTATE)}]
    if {[llength $reported]} {
        puts [join $reported \n]
    } else {
        puts [join [lrange [split [string trim $text] \n] end-10 end] \n]
    }
    if {$status || ![regexp -line {^FOURSTATE PASS} $text]} {
        lappend failed $bench
    }
}
if {[llength $failed]} {
    fail "[join $failed {, }] did not pass (logs in $work)"
}
puts "fourstate: PASS"
