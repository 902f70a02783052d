namespace eval timing_model {
    variable launch views_launch        ;# virtual clock of the input search
    variable check_limit 0.001          ;# ns, written value against the timer
    variable load_limit 0.005           ;# ns, output table at the port's own load
}

proc timing_model::ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc timing_model::edge_name {mark} {
    return [dict get {^ rise v fall} $mark]
}

# Clock of each clock port, {port clock}
proc timing_model::clock_ports {} {
    set found {}
    foreach clock [all_clocks] {
        if {[get_name $clock] eq $timing_model::launch} continue
        foreach source [get_property $clock sources] {
            dict set found [get_full_name $source] [get_name $clock]
        }
    }
    return $found
}

# DRIVING CELLS
# The SDC view's driving cells on the inputs, clock pins included, with
# the wire from each input to its loads held at the delay it has from an
# ideal source. The arcs then see the driving cell's transition at the
# pins but not its delay, which a parent adds in its own netlist.
proc timing_model::drive_inputs {view_sdc} {
    set lines {}
    foreach line [sdc_lines $view_sdc] {
        if {[regexp {^set_driving_cell } $line]} {
            lappend lines $line
        }
    }
    if {![llength $lines]} {
        error "$view_sdc sets no driving cell"
    }
    set wires {}
    foreach line $lines {
        if {![regexp {\[get_ports (?:\{([^\}]+)\}|([^\s\{\}\]]+))\]\s*$} $line -> braced bare]} {
            error "unparsed driving cell: $line"
        }
        set port [get_ports $braced$bare]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set load [get_full_name [$edge to_pin]]
            foreach side {min max} {
                foreach edge_name {rise fall} {
                    lappend wires [list $port $load $side $edge_name [get_property $edge delay_${side}_$edge_name]]
                }
            }
        }
        $edges finish
    }
    foreach line $lines {
        eval $line
    }
    foreach wire $wires {
        lassign $wire port load side edge_name delay
        set_assigned_delay -net -$edge_name -$side -from $port -to [get_pins $load] $delay
    }
    return [list [llength $lines] [expr {[llength $wires] / 4}]]
}

# Data inputs with a zero delay against a virtual clock, as the model
# writer launches them.
proc timing_model::launch_inputs {} {
    variable launch
    set clock_ports [clock_ports]
    set inputs {}
    foreach port [all_inputs] {
        if {[dict exists $clock_ports [get_full_name $port]]} continue
        lappend inputs $port
    }
    # A period of one of the block's clocks gives the search a common
    # period with each of them.
    create_clock -name $launch -period [get_property [lindex [all_clocks] 0] period]
    set_input_delay 0.0 -clock [get_clocks $launch] $inputs
    return $inputs
}

# SETUP AND HOLD
# {port input_edge clock clock_edge side} -> margin in ns. Setup takes the
# late data path less the early capture clock, hold the late capture clock
# less the early data path, each with the register's own check.
proc timing_model::input_margins {inputs} {
    set margins {}
    foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_from $port -path_delay min_max \
                -group_path_count 1000000 -endpoint_path_count 2]
            foreach end $ends {
                set clock_edge [$end target_clk_edge]
                if {$clock_edge eq "NULL"} continue
                set path [$end path]
                set data [expr {[$path arrival] - [[$path start_path] arrival]}]
                set clock [$end target_clk_delay]
                set side [$end min_max]
                if {$side eq "max"} {
                    set margin [ns [expr {$data - $clock + [$end margin]}]]
                } else {
                    set margin [ns [expr {$clock - $data + [$end margin]}]]
                }
                set key [list $name $edge [get_name [$clock_edge clock]] [edge_name [$clock_edge transition]] $side]
                if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
                    dict set margins $key $margin
                }
            }
        }
    }
    return $margins
}

# Latest and earliest arrival of each path tag at a pin, {clock clock_edge
# pin_edge side} -> ns from the clock edge.
proc timing_model::pin_arrivals {pin {clock_paths 0}} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) (.*)$} [$path tag] -> clock mark rest]} continue
                if {$clock_paths != [string match "(clock *" $rest]} continue
                if {$clock eq $timing_model::launch || [catch {sta::find_clock $clock} object] || $object eq "NULL"} continue
                set clock_edge [edge_name $mark]
                set time [ns [expr {[$path arrival] - [$object time $clock_edge]}]]
                set key [list $clock $clock_edge $edge $side]
                if {![dict exists $found $key] || [tcl::mathfunc::$side $time [dict get $found $key]] != [dict get $found $key]} {
                    dict set found $key $time
                }
            }
            $paths finish
        }
    }
    return $found
}

# CLOCK TO OUTPUT
# {port clock clock_edge output_edge side} -> ns
proc timing_model::output_arrivals {} {
    set arrivals {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        dict for {key time} [pin_arrivals [sta::get_port_pin $port]] {
            dict set arrivals [list $name {*}$key] $time
        }
    }
    return $arrivals
}

# CLOCK TREE PATHS
# {clock clock_edge side} -> the earliest (min) or latest (max) arrival over
# the register, latch and macro clock pins, for the pins that see the
# clock edge unchanged.
proc timing_model::tree_paths {} {
    set tree {}
    foreach pin [all_registers -clock_pins] {
        dict for {key time} [pin_arrivals $pin 1] {
            lassign $key clock clock_edge edge side
            if {$edge ne $clock_edge} continue
            set key [list $clock $clock_edge $side]
            if {![dict exists $tree $key] || [tcl::mathfunc::$side $time [dict get $tree $key]] != [dict get $tree $key]} {
                dict set tree $key $time
            }
        }
    }
    return $tree
}

proc timing_model::figures {inputs} {
    return [dict create checks [input_margins $inputs] outputs [output_arrivals] tree [tree_paths]]
}

# Cell delay factors {early late} of the cell that drives each output
proc timing_model::driver_derates {} {
    set aging $grade3::aging
    set cells [list [expr {1.0 - $grade3::ocv}] [expr {(1.0 + $grade3::ocv) * $aging}]]
    set macros [list [expr {1.0 - $grade3::typical_only_ocv}] [expr {(1.0 + $grade3::typical_only_ocv) * $aging}]]
    set factors {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        set drivers {}
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            lappend drivers [[$edges next] from_pin]
        }
        $edges finish
        if {[llength $drivers] != 1} {
            error "output $name has [llength $drivers] driving pins, not one"
        }
        set cell [[[lindex $drivers 0] instance] cell]
        if {$cell eq "NULL"} {
            error "output $name is driven from a port"
        }
        set cell [$cell name]
        dict set factors $name [expr {[string match sky130_sram_* $cell] ? $macros : $cells}]
    }
    return $factors
}

proc timing_model::interpolate {axis values at} {
    set count [llength $axis]
    for {set index 1} {$index < $count - 1 && [lindex $axis $index] < $at} {incr index} {}
    set x0 [lindex $axis [expr {$index - 1}]]
    set x1 [lindex $axis $index]
    set y0 [lindex $values [expr {$index - 1}]]
    set y1 [lindex $values $index]
    return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

proc timing_model::figure {figures group key} {
    if {![dict exists $figures $group $key]} {
        error "the timer gives no figure for $group $key"
    }
    return [dict get $figures $group $key]
}

# LIBERTY
# The written model is read line by line as write_timing_model lays it out,
# and each values line gets the derated figure. Every written figure is
# first held against the timer's own without derates. SIDE is late or
# early: it selects the clock-to-output arrival, the only figure that
# differs between the two files.
proc timing_model::write {raw target library nominal derated side} {
    set clock_ports [clock_ports]
    set factors [driver_derates]
    set position [expr {$side eq "late" ? 1 : 0}]
    set arrival [expr {$side eq "late" ? "max" : "min"}]
    set in [open $raw]
    set out [open $target w]
    set pin ""
    set related ""
    set type ""
    set table ""
    set axis {}
    set capacitance ""
    set count 0
    set worst 0.0
    while {[gets $in line] >= 0} {
        if {[regexp {^(\s*)library\s*\(\s*"?[^\s")]+"?\s*\)\s*\{\s*$} $line -> indent]} {
            set line "${indent}library ($library) \{"
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{} $line -> pin]} {
            set capacitance ""
        } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> value]} {
            set capacitance $value
        } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"?([^\s";]+)"?\s*;} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\s*\(\s*[\w]+\s*\)\s*\{\s*$} $line -> table]} {
            set axis {}
        } elseif {[regexp {^\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;} $line -> text]} {
            set axis [lmap value [split $text ,] {string trim $value}]
        } elseif {[regexp {^(\s*)values\s*\(\s*"([^"]*)"\s*\)\s*;\s*$} $line -> indent text]} {
            set values [lmap value [split $text ,] {string trim $value}]
            set written [model_values $pin $related $type $table $axis $values $capacitance $nominal $derated \
                $clock_ports $factors $position $arrival worst]
            if {[llength $written]} {
                incr count
                set line "${indent}values(\"[join [lmap value $written {format %.5f $value}] {,}]\");"
            }
        } elseif {[regexp {^\s*values\s*\(} $line]} {
            error "$raw: unparsed values line: $line"
        }
        puts $out $line
    }
    close $in
    close $out
    return [list $count $worst]
}

# New values of one table, or none for a table that keeps its values
proc timing_model::model_values {pin related type table axis values capacitance nominal derated
                                 clock_ports factors position arrival worst_name} {
    variable check_limit
    variable load_limit
    upvar $worst_name worst
    set clock ""
    if {$related ne ""} {
        if {![dict exists $clock_ports $related]} {
            error "$pin: related pin $related is no clock port"
        }
        set clock [dict get $clock_ports $related]
    }
    switch -regexp -matchvar match -- $type {
        {^(setup|hold)_(rising|falling)$} {
            lassign $match -> check clock_edge
            set clock_edge [string map {rising rise falling fall} $clock_edge]
            set side [expr {$check eq "setup" ? "max" : "min"}]
            set edge [dict get {rise_constraint rise fall_constraint fall} $table]
            set key [list $pin $edge $clock $clock_edge $side]
            set held [figure $nominal checks $key]
            set error [expr {abs([lindex $values 0] - $held)}]
            set worst [expr {max($worst, $error)}]
            if {[llength $values] != 1 || $error > $check_limit} {
                error "$pin $type $table: written $values, the timer gives [format %.5f $held] without derates"
            }
            return [list [figure $derated checks $key]]
        }
        {^(rising|falling)_edge$} {
            if {$table in {rise_transition fall_transition}} {
                return {}
            }
            lassign $match -> clock_edge
            set clock_edge [string map {rising rise falling fall} $clock_edge]
            set edge [dict get {cell_rise rise cell_fall fall} $table]
            set key [list $pin $clock $clock_edge $edge]
            set held [figure $nominal outputs [list {*}$key max]]
            if {[llength $axis] != [llength $values] || [llength $axis] < 2 || $capacitance eq ""} {
                error "$pin $type $table: no load axis or no pin capacitance"
            }
            set error [expr {abs([interpolate $axis $values $capacitance] - $held)}]
            set worst [expr {max($worst, $error)}]
            if {$error > $load_limit} {
                error "$pin $type $table: written [interpolate $axis $values $capacitance] at the pin's own load, the timer gives [format %.5f $held] without derates"
            }
            set factor [lindex [dict get $factors $pin] $position]
            set time [figure $derated outputs [list {*}$key $arrival]]
            return [lmap value $values {expr {$time + $factor * ($value - $held)}}]
        }
        {^(min|max)_clock_tree_path$} {
            lassign $match -> side
            set clock [dict get $clock_ports $pin]
            set edge [dict get {cell_rise rise cell_fall fall} $table]
            set key [list $clock $edge $side]
            set held [figure $nominal tree $key]
            set error [expr {abs([lindex $values 0] - $held)}]
            set worst [expr {max($worst, $error)}]
            if {[llength $values] != 1 || $error > $check_limit} {
                error "$pin $type $table: written $values, the timer gives [format %.5f $held] without derates"
            }
            return [list [figure $derated tree $key]]
        }
        default {
            error "$pin: timing type '$type' is not handled"
        }
    }
}
