source flow/setup.tcl
source flow/names.tcl

# CLOCK_DB names the database and CLOCK_CORNER the corner, slow or fast.
# One corner is loaded in each session, so that no figure mixes corners.
set database $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
set limits {insertion 4.0 skew 0.6 slew 0.5}
set targets {insertion 3.5 skew 0.25}
set access_length 5.0           ;# longest trunk segment below met3, for pin access
set allowed {clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 clkinv_2 clkinv_4 clkinv_8 clkinv_16 sdlclkp_4}

read_db $database
rename_clashing_nets
set block [ord::get_db_block]
set library [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
read_liberty $cell_libs/sky130_fd_sc_hd__$library.lib
foreach sram $grade3::srams {
    read_liberty [grade3::lib_path $kit $sram]
}
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set failures {}
set summary {}

# PARASITICS
# A routed database is extracted with the kit's rules for the corner, an
# unrouted one is estimated from placement.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get {slow max fast min} $corner].calibre
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    # Timing takes the parasitics only from a SPEF read back.
    set spef $build/clock_report_$corner.spef
    write_spef $spef
    read_spef $spef
    puts "parasitics: extracted with [file tail $rules]"
} else {
    set_wire_rc -clock -resistance 3.0e-4 -capacitance 1.55e-4
    estimate_parasitics -placement
    puts "parasitics: estimated from placement, clock wires as the tree stage estimates them (not routed)"
}

# CLOCK NETWORK
# Nets are followed from each clock port through buffers, inverters and
# gates. A net that reaches a register, latch or macro clock pin is a leaf,
# every other one is trunk.
proc tree_cell {inst} {
    return [regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf\w*|dlygate\w*|sdlclkp|dlclkp)_\d+$} [[$inst getMaster] getName]]
}

proc clock_nets {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set nets [list [$bterm getNet]]
    set kinds {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[tree_cell $inst]} {
                foreach name {X Y GCLK} {
                    set output [$inst findITerm $name]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
                set leaf 1
            }
        }
        lappend kinds [expr {$leaf ? "leaf" : "trunk"}]
    }
    return [list $nets $kinds]
}

set tech [ord::get_db_tech]
set trunk_layers {}
foreach name $grade3::trunk_layers {
    lappend trunk_layers [$tech findLayer $name]
}
foreach port {clk_dsp hclk} {
    lassign [clock_nets $port] nets kinds
    set trunk 0
    set cells 0
    foreach net $nets kind $kinds {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "NULL"} {
            incr cells
            set master [string map {sky130_fd_sc_hd__ ""} [[$driver getMaster] getName]]
            if {$master ni $allowed} {
                lappend failures "$port: [$driver getName] is $master, not a clock cell of the list"
            }
        }
        if {$kind ne "trunk" || $driver eq "NULL"} continue
        incr trunk
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "grade3_trunk"} {
            lappend failures "$port: trunk net [$net getName] has no double-width rule"
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            if {$routed} {
                lappend failures "$port: trunk net [$net getName] is not routed"
            }
            continue
        }
        set paths [odb::new_dbWirePathItr]
        set path [odb::new_dbWirePath]
        set path_shape [odb::new_dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} continue
                set layer [$shape getTechLayer]
                # The router tapers a trunk wire to the default width where
                # it meets a pin, so only runs longer than an access count.
                if {$layer in $trunk_layers} {
                    set width [expr {min([$shape getDX], [$shape getDY])}]
                    set length [microns [expr {max([$shape getDX], [$shape getDY])}]]
                    if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL" && $width < [[$rule getLayerRule $layer] getWidth]
                        && $length > $access_length} {
                        lappend failures [format "%s: trunk net %s has a %.2f um wire on %s" $port [$net getName] [microns $width] [$layer getName]]
                        dict incr summary ${port}_narrow_trunk
                    }
                    continue
                }
                set length [microns [expr {max([$shape getDX], [$shape getDY])}]]
                if {$length > $access_length} {
                    lappend failures [format "%s: trunk net %s runs %.1f um on %s" $port [$net getName] $length [$layer getName]]
                    dict incr summary ${port}_low_trunk
                }
            }
        }
    }
    puts [format "%s: %d clock nets, %d trunk nets, %d clock cells" $port [llength $nets] $trunk $cells]

    # SLEW
    # Every pin of every clock net is judged, the port's own net included,
    # and each net over the limit counts once, at its worst pin.
    set worst ""
    set over 0
    set net_slews {}
    foreach net $nets {
        set pins [lmap iterm [$net getITerms] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        foreach bterm [$net getBTerms] {
            lappend pins [get_ports [$bterm getName]]
        }
        set net_worst ""
        foreach pin $pins {
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$net_worst eq "" || $slew > [lindex $net_worst 1]} {
                set net_worst [list [get_full_name $pin] $slew]
            }
        }
        if {$net_worst eq ""} continue
        lappend net_slews [lindex $net_worst 1]
        if {$worst eq "" || [lindex $net_worst 1] > [lindex $worst 1]} {
            set worst $net_worst
        }
        if {[lindex $net_worst 1] > [dict get $limits slew]} {
            incr over
            if {$over <= 20} {
                lappend failures [format "%s: slew %.3f ns over %.1f ns at %s" $port [lindex $net_worst 1] [dict get $limits slew] [lindex $net_worst 0]]
            }
        }
    }
    if {$over > 20} {
        lappend failures [format "%s: %d clock nets over the %.1f ns slew limit in all" $port $over [dict get $limits slew]]
    }
    dict set summary ${port}_slew [list [lindex $worst 1] $over]
    if {[llength $net_slews] < 2} {
        lappend failures "$port: the port drives no clock tree"
    } else {
        puts [format "%s %s: slew %.3f ns on the port net, %.3f ns on the root's output, worst %.3f ns at %s" $port $corner \
            [lindex $net_slews 0] [lindex $net_slews 1] [lindex $worst 1] [lindex $worst 0]]
    }
    if {!$routed} {
        puts "note: $port trunk layers not judged, since nothing is routed"
    }
}

# ARRIVALS
# Late arrivals with the SDC's derates, aging included, at every register,
# latch and macro clock pin.
foreach clock {clk_dsp hclk} {
    set values {}
    set latest ""
    set earliest ""
    foreach pin [all_registers -clock_pins] {
        if {[lsearch -exact [lmap found [get_property $pin clocks] {get_full_name $found}] $clock] < 0} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            lappend failures "$clock: no arrival at [get_full_name $pin]"
            continue
        }
        lappend values $arrival
        if {$latest eq "" || $arrival > [lindex $latest 1]} {
            set latest [list [get_full_name $pin] $arrival]
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
            set earliest [list [get_full_name $pin] $arrival]
        }
    }
    if {![llength $values]} {
        lappend failures "$clock: no clock pins found"
        continue
    }
    set insertion [lindex $latest 1]
    set skew [expr {$insertion - [lindex $earliest 1]}]
    dict set summary $clock [list $insertion $skew]
    puts [format "%s %s: %d sinks, insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns" \
        $clock $corner [llength $values] $insertion [lindex $latest 0] [lindex $earliest 1] [lindex $earliest 0] $skew]
    if {$corner eq "slow" && $insertion > [dict get $limits insertion]} {
        lappend failures [format "%s: insertion %.3f ns over %.1f ns" $clock $insertion [dict get $limits insertion]]
    } elseif {$corner eq "slow" && $insertion > [dict get $targets insertion]} {
        puts [format "note: %s insertion %.3f ns is over the %.2f ns target" $clock $insertion [dict get $targets insertion]]
    }
    if {$skew > [dict get $limits skew]} {
        lappend failures [format "%s: skew %.3f ns over %.2f ns at the %s corner" $clock $skew [dict get $limits skew] $corner]
    } elseif {$skew > [dict get $targets skew]} {
        puts [format "note: %s skew %.3f ns is over the %.2f ns target" $clock $skew [dict get $targets skew]]
    }
}

# SUMMARY
# CLOCK_SUMMARY names a file for the figures, two to a line, that the
# ECO's comparison reads.
if {[info exists ::env(CLOCK_SUMMARY)]} {
    set channel [open $::env(CLOCK_SUMMARY) w]
    foreach port {clk_dsp hclk} {
        foreach key [list ${port}_low_trunk ${port}_narrow_trunk] {
            if {![dict exists $summary $key]} {
                dict set summary $key 0
            }
            dict set summary $key [list [dict get $summary $key] 0]
        }
    }
    dict for {key values} $summary {
        puts $channel "$key $values"
    }
    close $channel
}

# VERDICT
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "clock report: [llength $failures] failures at the $corner corner"
    exit 1
}
puts "clock report: pass at the $corner corner"
