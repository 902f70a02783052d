source flow/setup.tcl

# AGING DERATE IN THE SDC
# Reads DERATE_DB (default: the placed database) with the Liberty views,
# reads the mode's SDC (DERATE_SDC), and writes the constraints back out
# as OpenSTA holds them. The derates found there must be the Grade 3
# factors of the plan: late cell delay 1.05 x 1.08 aging = 1.134, early
# 0.95, nets 1.05 late and 0.95 early, and on each SRAM (typical view
# only) 1.10 x 1.08 = 1.188 late and 0.90 early. A derate line that is
# not understood fails the check. One SDC is read in each session.
set database [expr {[info exists ::env(DERATE_DB)] ? $::env(DERATE_DB) : "$build/place.odb"}]
set sdc $::env(DERATE_SDC)
set tolerance 0.0005

foreach file [list $database $sdc] {
    if {![file exists $file]} {
        puts "FAIL derate: no $file"
        exit 1
    }
}
read_db $database
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach sram $grade3::srams {
    read_liberty [grade3::lib_path $kit $sram]
}
set ::clock_tree_built 1
read_sdc $sdc
set written $build/derate_[file rootname [file tail $sdc]].sdc
write_sdc $written

# Expected factor for each (delay kind, edge, object); "*" is the design.
set expected [dict create]
foreach {kind edge value} {cell late 1.134 cell early 0.95 net late 1.05 net early 0.95} {
    dict set expected "$kind $edge *" $value
}
foreach sram $grade3::srams {
    dict set expected "cell late $sram" 1.188
    dict set expected "cell early $sram" 0.90
}

set found [dict create]
set failures {}
set in [open $written]
while {[gets $in line] >= 0} {
    if {![string match "set_timing_derate *" $line]} continue
    if {![regexp {^set_timing_derate((?: -(?:cell_delay|net_delay|cell_check|early|late))+) ([0-9.]+)(?: \[get_lib_cells \{[^/]+/([A-Za-z0-9_]+)\}\])?$} $line -> flags value object]} {
        lappend failures "unparsed line: $line"
        continue
    }
    if {$object eq ""} {
        set object "*"
    }
    set kinds [lmap flag {cell_delay net_delay} {expr {[string match "*-$flag*" $flags] ? [string map {_delay ""} $flag] : [continue]}}]
    if {[string match "*-cell_check*" $flags]} {
        lappend failures "unexpected cell check derate: $line"
        continue
    }
    if {![llength $kinds]} {
        set kinds {cell net}
    }
    set edges [lmap edge {early late} {expr {[string match "*-$edge*" $flags] ? $edge : [continue]}}]
    if {![llength $edges]} {
        set edges {early late}
    }
    foreach kind $kinds {
        foreach edge $edges {
            dict set found "$kind $edge $object" $value
        }
    }
}
close $in

dict for {key value} $expected {
    if {![dict exists $found $key]} {
        lappend failures "no $key derate (expected $value)"
        continue
    }
    set actual [dict get $found $key]
    puts [format "%s: %-48s %.4f (expected %.4f)" [file tail $sdc] $key $actual $value]
    if {abs($actual - $value) > $tolerance} {
        lappend failures [format "%s derate %.4f, expected %.4f" $key $actual $value]
    }
}
dict for {key value} $found {
    if {![dict exists $expected $key]} {
        lappend failures "unexpected $key derate $value"
    }
}

foreach failure $failures {
    puts "FAIL [file tail $sdc]: $failure"
}
if {[llength $failures]} {
    puts "derate check: [llength $failures] failures in [file tail $sdc]"
    exit 1
}
puts "derate check: pass for [file tail $sdc]"
