source flow/setup.tcl
source flow/names.tcl
source flow/view_budgets.tcl

# The block's own derated port slacks under the budgets that a parent
# reads: the mode's SDC view with each budget moved from its reference
# register to the clock pin, by the middle of the clock tree paths of the
# model of the same mode and corner. PORTS_MODE is func or shift,
# PORTS_CORNER a corner of the views.
set mode $::env(PORTS_MODE)
set corner $::env(PORTS_CORNER)
set views $build/views
set name [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${corner}_$mode"}]
set folder $build/port_slacks
file mkdir $folder

proc fail {message} {
    puts "FAIL port slacks $::mode $::corner: $message"
    exit 1
}

set spef $views/${top}_$corner.spef
set model $views/$name.lib
set view_sdc $views/${top}_$mode.sdc
foreach file [list $build/final.odb $spef $model $view_sdc] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
read_db $build/final.odb
rename_clashing_nets
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
foreach lib [grade3::sram_libs] {
    read_liberty $lib
}
read_spef $spef

# BUDGETS AT THE CLOCK PIN
# The wrapper counts from the model's clock pin, behind the driving cell.
# Here the same point is a cell pin on the clock port's net; the root
# buffers on that net sit together at the pin, so the first one is taken.
proc clock_entry {port} {
    set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    set loads {}
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        lappend loads [get_full_name [[$edges next] to_pin]]
    }
    $edges finish
    if {![llength $loads]} {
        fail "clock port $port drives no pin"
    }
    return [lindex [lsort -dictionary $loads] 0]
}

set file [open $model]
set liberty [read $file]
close $file
set references {}
set constants {}
set moved 0
set sdc [open $folder/${mode}_$corner.sdc w]
foreach line [sdc_lines $view_sdc] {
    set clock [view_clock $line]
    if {$clock ne ""} {
        lassign $clock clock ports
        set tree [tree_path $liberty [lindex $ports 0]]
        if {$tree eq ""} {
            fail "$model has no clock tree paths on [lindex $ports 0]"
        }
        dict set references $clock [list [tree_reference $tree] [clock_entry [lindex $ports 0]]]
        puts $sdc $line
        continue
    }
    set budget [view_budget $line]
    if {$budget ne ""} {
        lassign $budget command value clock side targets
        if {![dict exists $references $clock]} {
            fail "budget against unknown clock $clock: $line"
        }
        lassign [dict get $references $clock] reference pin
        set value [budget_at_clock_pin $budget $reference]
        puts $sdc "$command $value -clock \[get_clocks $clock\] $side -add_delay -reference_pin \[get_pins {$pin}\] $targets"
        incr moved
        continue
    }
    if {[regexp {^set_case_analysis \S+ \[get_ports (?:\{([^\}]+)\}|([^\s\{\}\]]+))\]\s*$} $line -> braced bare]} {
        lappend constants {*}$braced {*}$bare
    }
    puts $sdc $line
}
close $sdc
if {!$moved} {
    fail "no port budget with a reference pin in $view_sdc"
}
read_sdc $folder/${mode}_$corner.sdc

# PORT SLACKS
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set table [open $folder/${mode}_$corner.tsv.part w]
puts $table [join {port direction class setup hold} \t]
set timed 0
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
    set direction [get_property [get_ports $port] direction]
    set slacks {}
    if {$port in $clock_ports} {
        set class clock
    } elseif {$port in $constants} {
        set class constant
    } else {
        set class timed
        foreach property {slack_max slack_min} {
            set slack [get_property [get_ports $port] $property]
            if {[string is double -strict $slack] && abs($slack) < 1e29} {
                set slack [format %.4f $slack]
                incr timed
            } else {
                set slack ""
            }
            lappend slacks $slack
        }
    }
    lassign $slacks setup hold
    puts $table [join [list $port $direction $class $setup $hold] \t]
}
close $table
if {!$timed} {
    fail "no port has a slack"
}
file rename -force $folder/${mode}_$corner.tsv.part $folder/${mode}_$corner.tsv
puts "port slacks $mode $corner: $moved budgets at the clock pin, $timed slacks, written $folder/${mode}_$corner.tsv"
