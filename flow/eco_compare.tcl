# The patched database may be no worse than the routed one in any mode at
# any corner, nor in any clock figure. Every summary must be present and
# complete, or the comparison fails.
set build $::env(BUILD)
# PATCHED names the patched database that is compared with the routed one.
set patched [expr {[info exists ::env(PATCHED)] ? $::env(PATCHED) : "eco_patched"}]
set tolerance 0.005
set failures {}

proc read_summary {file} {
    if {![file exists $file]} {
        error "missing summary $file"
    }
    set values {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![string length [string trim $line]]} continue
        if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
            error "unparsed line in $file: $line"
        }
        dict set values [lindex $line 0] [lrange $line 1 2]
    }
    close $channel
    return $values
}

# TIMING
foreach mode {func shift} {
    set route [read_summary $build/timing_route_$mode.txt]
    set eco [read_summary $build/timing_${patched}_$mode.txt]
    foreach corner {slow typical fast} {
        if {![dict exists $route $corner] || ![dict exists $eco $corner]} {
            error "no $corner figures for $mode"
        }
        foreach check {setup hold} before [dict get $route $corner] after [dict get $eco $corner] {
            set line [format "%-5s %-7s %-5s route %7.3f  eco %7.3f" $mode $corner $check $before $after]
            if {$after < min($before, 0.0) - $tolerance || ($before >= 0.0 && $after < -$tolerance)} {
                lappend failures "worse: $line"
            }
            puts $line
        }
    }
}

# CLOCKS
# Each line of a clock summary holds two figures for which lower is better.
# The clock wires are held, but rerouted neighbours change their coupling,
# so clock times may move by up to 0.02 ns. Counts may not rise at all.
set clock_tolerance 0.02
foreach corner {slow fast} {
    set route [read_summary $build/clock_route_$corner.txt]
    set eco [read_summary $build/clock_${patched}_$corner.txt]
    foreach key [dict keys $route] {
        if {![dict exists $eco $key]} {
            error "no $key figures in the patched clock report at $corner"
        }
        foreach before [dict get $route $key] after [dict get $eco $key] {
            set line [format "%-18s %-5s route %8.3f  eco %8.3f" $key $corner $before $after]
            if {$after > $before + $clock_tolerance} {
                lappend failures "worse: $line"
            }
            puts $line
        }
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "eco comparison: [llength $failures] figures worse than the routed database"
    exit 1
}
puts "eco comparison: no figure worse than the routed database"
