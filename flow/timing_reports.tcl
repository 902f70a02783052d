source flow/setup.tcl
source flow/names.tcl

# TIMING_MODE is func or shift, TIMING_CORNER a corner of the hand-off
# views, and TIMING_SDC replaces the mode's SDC for the fault case. One
# mode and one corner are loaded in each session.
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set database $build/final.odb
set spef $build/views/${top}_$corner.spef
set sdc [expr {[info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : "constraints/$mode.sdc"}]
set cell_lib $cell_libs/sky130_fd_sc_hd__$corner.lib
set folder $build/timing
set report $folder/${mode}_$corner.rpt
set digits 3

proc fail {message} {
    global mode corner report out
    puts "FAIL timing $mode $corner: $message"
    if {[info exists out]} {
        close $out
        file delete $report.part
    }
    exit 1
}

proc capture {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    if {$status} {
        fail $result
    }
    return $text
}

proc ns {value} {
    if {$value eq "-"} {
        return -
    }
    return [format %.3f $value]
}

# INPUTS
set srams [grade3::sram_libs]
foreach file [list $database $spef $sdc $cell_lib {*}$srams] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
file mkdir $folder

read_db $database
rename_clashing_nets
read_liberty $cell_lib
foreach lib $srams {
    read_liberty $lib
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

set out [open $report.part w]
puts $out "Timing of $top, mode $mode, corner $corner"
puts $out ""
puts $out "database     $database"
puts $out "parasitics   $spef"
puts $out "constraints  $sdc, read with clock_tree_built 1"
puts $out "cells        $cell_lib"
foreach lib $srams {
    puts $out "SRAM         $lib"
}
puts $out ""
puts $out "The SRAMs have a typical (1.8 V, 25 C) Liberty only, which is read at every"
puts $out "corner. SRAM arcs and the paths through them are estimates."
puts $out ""
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> unannotated partial]} {
    fail "unparsed parasitic annotation report"
}
puts $out $annotation

# DERATES AND UNCERTAINTIES
# The constraints are written back out as the timer holds them and read
# from there, so that the table shows what is in force.
set written $folder/${mode}_$corner.sdc
write_sdc -no_timestamp $written
set derates {}
set uncertainties {}
set transitions {}
set delays {}
set cases [dict create]
set max_delays [dict create]
set in [open $written]
set text [string map [list "\\\n" " "] [read $in]]
close $in
foreach line [split $text \n] {
    regsub -all { +} $line " " line
    switch -glob -- $line {
        "set_timing_derate *" {
            if {![regexp {^set_timing_derate((?: -(?:cell_delay|net_delay|early|late))+) ([0-9.]+)(?: \[get_lib_cells \{([^\}]+)\}\])?$} \
                    $line -> flags value object]} {
                fail "unparsed derate: $line"
            }
            set kinds [lmap kind {cell net} {expr {[string match "*-${kind}_delay*" $flags] ? $kind : [continue]}}]
            set edges [lmap edge {late early} {expr {[string match "*-$edge*" $flags] ? $edge : [continue]}}]
            if {![llength $kinds]} {
                set kinds {cell net}
            }
            if {![llength $edges]} {
                set edges {late early}
            }
            if {$object eq ""} {
                set object design
            }
            foreach kind $kinds {
                foreach edge $edges {
                    lappend derates [list $kind $edge $object $value]
                }
            }
        }
        "set_clock_uncertainty *" {
            if {![regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$} $line -> check value clock]} {
                fail "unparsed uncertainty: $line"
            }
            lappend uncertainties [list $clock $check $value]
        }
        "set_max_transition *" {
            if {![regexp {^set_max_transition( -clock_path)? ([0-9.]+) (.+)$} $line -> clock_path value object]} {
                fail "unparsed transition limit: $line"
            }
            lappend transitions [list [expr {$clock_path ne "" ? "clock path" : "data"}] $object $value]
        }
        "set_input_delay *" - "set_output_delay *" {
            if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\]((?: -(?:clock_fall|rise|fall|min|max|add_delay))*)(?: -reference_pin \[get_pins \{[^\}]+\}\])? \[get_ports \{(\S+)\}\]$} \
                    $line -> direction value clock flags port]} {
                fail "unparsed port delay: $line"
            }
            set sides [lmap side {max min} {expr {[string match "*-$side*" $flags] ? $side : [continue]}}]
            if {![llength $sides]} {
                set sides {max min}
            }
            foreach side $sides {
                dict set delays $port $clock $side $value
            }
        }
        "set_case_analysis *" {
            if {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
                dict set cases $port $value
            }
        }
        "set_max_delay *" {
            if {![regexp {^set_max_delay((?: -ignore_clock_latency)?)((?: -(?:from|to) \[get_(?:ports|pins|clocks) \{[^\}]+\}\])+) ([0-9.]+)$} \
                    $line -> flags ends value]} {
                fail "unparsed max delay: $line"
            }
            foreach {-> port} [regexp -all -inline {\-(?:from|to) \[get_ports \{(\S+)\}\]} $ends] {
                dict set max_delays $port $value
            }
        }
    }
}
if {![llength $derates] || ![llength $uncertainties]} {
    fail "no derate or no clock uncertainty in $written"
}

puts $out "DERATES"
puts $out [format "%-6s %-6s %-7s %s" delay edge factor object]
foreach derate [lsort -index 2 $derates] {
    lassign $derate kind edge object value
    puts $out [format "%-6s %-6s %-7.4f %s" $kind $edge $value $object]
}
puts $out ""
puts $out "CLOCK UNCERTAINTY"
puts $out [format "%-12s %-6s %s" clock check ns]
foreach uncertainty [lsort $uncertainties] {
    puts $out [format "%-12s %-6s %.3f" {*}$uncertainty]
}
puts $out ""
puts $out "TRANSITION LIMITS"
foreach transition $transitions {
    puts $out [format "%-12s %-36s %.3f ns" {*}$transition]
}
puts $out ""

# WORST PATHS
# Each clock group's worst setup and hold paths, clock paths expanded.
foreach {side title} {max "SETUP PATHS" min "HOLD PATHS"} {
    set text [capture {report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits $digits}]
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        fail "no [string tolower $title] found"
    }
    puts $out $title
    puts $out $text
}
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# PORTS
# Each port's worst setup and hold path against the delays the SDC gives
# it. Clock ports and ports held by case analysis have no budget.
proc port_slacks {port direction} {
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    set slacks {max - min -}
    foreach end [find_timing_paths $option [get_ports $port] -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set side [$end min_max]
        set slack [sta::time_sta_ui [$end slack]]
        if {[dict get $slacks $side] eq "-" || $slack < [dict get $slacks $side]} {
            dict set slacks $side $slack
        }
    }
    return $slacks
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set row "%-18s %-4s %-10s %7s %7s %9s %9s  %s"
puts $out "PORTS"
puts $out [format $row port dir clock "max ns" "min ns" setup hold note]
set budgeted 0
set untimed 0
set port_failures 0
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
    set direction [string map {input in output out} [get_property [get_ports $port] direction]]
    if {$port in $clock_ports} {
        puts $out [format $row $port $direction - - - - - "clock source"]
        continue
    }
    if {[dict exists $cases $port]} {
        puts $out [format $row $port $direction - - - - - "case analysis [dict get $cases $port]"]
        continue
    }
    set slacks [port_slacks $port $direction]
    set notes {}
    foreach {side check} {max setup min hold} {
        set slack [dict get $slacks $side]
        if {$slack eq "-"} {
            lappend notes "no $check path"
        } elseif {$slack < 0} {
            lappend notes "$check violated"
            incr port_failures
        }
    }
    set shown [list [ns [dict get $slacks max]] [ns [dict get $slacks min]]]
    if {[dict exists $delays $port]} {
        incr budgeted
        if {[dict get $slacks max] eq "-" && [dict get $slacks min] eq "-"} {
            incr untimed
        }
        dict for {clock sides} [dict get $delays $port] {
            set budget [lmap side {max min} {ns [expr {[dict exists $sides $side] ? [dict get $sides $side] : "-"}]}]
            puts $out [format $row $port $direction $clock {*}$budget {*}$shown [join $notes ", "]]
        }
    } elseif {[dict exists $max_delays $port]} {
        incr budgeted
        lappend notes "set_max_delay"
        puts $out [format $row $port $direction - [ns [dict get $max_delays $port]] - {*}$shown [join $notes ", "]]
    } else {
        puts $out [format $row $port $direction - - - {*}$shown [join [linsert $notes 0 "no budget"] ", "]]
    }
}
puts $out ""
if {!$budgeted} {
    fail "no port has an input or output delay"
}

# CLOCKS
# Late arrivals at every register, latch and macro clock pin, with the
# derates of the SDC, aging included.
puts $out "CLOCKS"
puts $out [format "%-10s %6s %9s %9s %9s  %s" clock sinks latest earliest skew "latest and earliest pin"]
set clock_summary {}
foreach clock [lmap clock [all_clocks] {get_full_name $clock}] {
    set count 0
    set missing 0
    set latest ""
    set earliest ""
    foreach pin [all_registers -clock_pins] {
        if {$clock ni [lmap found [get_property $pin clocks] {get_full_name $found}]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            incr missing
            continue
        }
        incr count
        if {$latest eq "" || $arrival > [lindex $latest 1]} {
            set latest [list [get_full_name $pin] $arrival]
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
            set earliest [list [get_full_name $pin] $arrival]
        }
    }
    if {!$count} {
        fail "clock $clock reaches no register clock pin"
    }
    set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    puts $out [format "%-10s %6d %9.3f %9.3f %9.3f  %s, %s" $clock $count [lindex $latest 1] [lindex $earliest 1] $skew \
        [lindex $latest 0] [lindex $earliest 0]]
    if {$missing} {
        puts $out [format "%-10s %d clock pins without an arrival" $clock $missing]
    }
    lappend clock_summary [format "%s insertion %.3f skew %.3f" $clock [lindex $latest 1] $skew]
}
puts $out ""

# ELECTRICAL
# The worst pin of each check shows that the limits are there, the
# violators follow.
set worst [capture {report_check_types -max_slew -max_capacitance -max_fanout -digits $digits}]
foreach check {"max slew" "max capacitance"} {
    if {[string first $check $worst] < 0} {
        fail "no $check check"
    }
}
set slew_count [sta::max_slew_violation_count]
set capacitance_count [sta::max_capacitance_violation_count]
set fanout_count [sta::max_fanout_violation_count]
puts $out "ELECTRICAL"
puts $out [format "violators: %d slew, %d capacitance, %d fanout" $slew_count $capacitance_count $fanout_count]
puts $out ""
puts $out "Worst pin of each check"
puts $out $worst
puts $out "Violators"
puts $out [capture {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits $digits}]
close $out
file rename -force $report.part $report

puts [format "timing %s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $mode $corner \
    $setup_wns $setup_tns $hold_wns $hold_tns]
puts [format "timing %s %s: %d budgeted ports, %d without a timed path, %d port slacks negative" $mode $corner \
    $budgeted $untimed $port_failures]
puts "timing $mode $corner: [join $clock_summary {, }]"
puts "timing $mode $corner: $unannotated unannotated and $partial partly annotated drivers in the SPEF"
puts [format "timing %s %s: %d slew, %d capacitance, %d fanout violators (SRAM arcs are typical-only estimates)" \
    $mode $corner $slew_count $capacitance_count $fanout_count]
puts "timing $mode $corner: written $report"
