# The second ECO pass is kept unless the first is clean and better. A pass
# is clean when both modes meet setup and hold at every corner and its
# electrical reports list no violator. Of two clean passes the one with the
# larger functional setup slack at the slow corner is kept, the second on a
# tie. The choice goes to CHOICE.
set build $::env(BUILD)

proc summary {file} {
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
    foreach corner {slow typical fast} {
        if {![dict exists $values $corner]} {
            error "no $corner figures in $file"
        }
    }
    return $values
}

proc violators {file} {
    if {![file exists $file]} {
        error "missing electrical report $file"
    }
    set channel [open $file]
    set count [regexp -all {VIOLATED} [read $channel]]
    close $channel
    return $count
}

set figures {}
foreach pass {eco_patched eco2_patched} {
    set clean 1
    set notes {}
    foreach mode {func shift} {
        set values [summary $build/timing_${pass}_$mode.txt]
        dict for {corner pair} $values {
            lassign $pair setup hold
            if {$setup < 0.0 || $hold < 0.0} {
                set clean 0
                lappend notes [format "%s %s setup %.3f hold %.3f" $mode $corner $setup $hold]
            }
        }
        set count [violators $build/${pass}_${mode}_electrical.txt]
        if {$count} {
            set clean 0
            lappend notes "$mode $count electrical violators"
        }
    }
    set setup [lindex [dict get [summary $build/timing_${pass}_func.txt] slow] 0]
    dict set figures $pass [list $clean $setup]
    puts [format "eco choice: %-12s %s, func setup at slow %.3f ns%s" $pass [expr {$clean ? "clean" : "not clean"}] $setup \
        [expr {[llength $notes] ? " ([join $notes {, }])" : ""}]]
}

lassign [dict get $figures eco_patched] first_clean first_setup
lassign [dict get $figures eco2_patched] second_clean second_setup
set kept eco2_patched
if {$first_clean && (!$second_clean || $first_setup > $second_setup)} {
    set kept eco_patched
}
puts "eco choice: $kept kept"
set channel [open $::env(CHOICE) w]
puts $channel $kept
close $channel
