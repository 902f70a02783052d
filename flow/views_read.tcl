set part $::env(VIEWS_READ_PART)
set out $::env(VIEWS_READ_OUT)
set label $part
if {$part eq "timing"} {
    set label timing_$::env(VIEWS_READ_CORNER)
    if {$::env(VIEWS_READ_MODE) ne "func"} {
        append label _$::env(VIEWS_READ_MODE)
    }
}
set summary $out/$label.txt
set top riverain_dfe
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
file mkdir $out
file delete $summary

set faults {}
set notes {}
proc fault {message} {
    lappend ::faults $message
    puts "FAIL $::label: $message"
}
proc note {message} {
    lappend ::notes $message
}
proc finish {} {
    global label summary faults notes
    set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
    set file [open $summary w]
    puts $file [join $notes \n]
    if {[llength $faults]} {
        puts $file "\nFaults:"
        foreach message $faults { puts $file "  $message" }
    }
    puts $file "\nviews-read $label: $verdict"
    close $file
    puts "views-read $label: $verdict ([llength $faults] faults)"
    exit [expr {[llength $faults] ? 1 : 0}]
}

proc um {dbu} {
    return [format %.3f [expr {$dbu / 1000.0}]]
}

# Split a Verilog bit name into its bus and index; a scalar has no index.
proc bus_of {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { return [list $base $bit] }
    return [list $name ""]
}

# A wrapper that brings every port of the block to a top port of the same
# name. Ports come as {name direction} with bus bits named name[i].
proc write_wrapper {path ports} {
    global top
    set buses {}
    foreach port $ports {
        lassign $port name direction
        lassign [bus_of $name] base bit
        dict lappend buses $base [list $bit $direction]
    }
    set names {}
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
        set direction [lindex $bits 0 1]
        set range ""
        if {[lindex $bits 0 0] ne ""} {
            set indices [lmap bit $bits { lindex $bit 0 }]
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        lappend names $base
        lappend declarations "  $direction $range$base;"
        lappend connections "    .$base\($base\)"
    }
    set file [open $path w]
    puts $file "module views_read_top ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $top u_block (\n[join $connections ",\n"]\n  );"
    puts $file "endmodule"
    close $file
}

source [file join [file dirname [info script]] view_budgets.tcl]

# Port names in an SDC object list such as [get_ports {smp_data[0]}].
proc port_names {targets} {
    if {![regexp {^\[get_ports (?:\{([^\}]+)\}|([^\s\{\}\]]+))\]$} $targets -> braced bare]} {
        return ""
    }
    return [concat $braced $bare]
}

switch $part {
    lef {
        set_thread_count 4

        # BLOCK ABSTRACT
        read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
        read_lef $kit/lef/sky130_fd_sc_hd.lef
        read_lef $::env(VIEWS_READ_LEF)
        set master [[ord::get_db] findMaster $top]
        if {$master eq "NULL"} {
            fault "no macro $top in $::env(VIEWS_READ_LEF)"
            finish
        }
        set width [$master getWidth]
        set height [$master getHeight]
        note "macro $top: CLASS [$master getType], SIZE [um $width] x [um $height] um, ORIGIN [$master getOrigin]"
        if {[$master getType] ne "BLOCK"} {
            fault "macro class is [$master getType], not BLOCK"
        }

        # DIE OF THE ROUTED DESIGN
        set def [open $::env(VIEWS_READ_DEF)]
        set scale ""
        set die ""
        while {[gets $def line] >= 0 && $die eq ""} {
            regexp {^\s*UNITS DISTANCE MICRONS (\d+)\s*;} $line -> scale
            if {[regexp {^\s*DIEAREA\s} $line]} {
                if {![regexp {^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;\s*$} $line -> x0 y0 x1 y1]} {
                    fault "unparsed DIEAREA: $line"
                    finish
                }
                set die [list $x0 $y0 $x1 $y1]
            }
        }
        close $def
        if {$scale eq "" || $die eq ""} {
            fault "$::env(VIEWS_READ_DEF) has no UNITS or DIEAREA"
            finish
        }
        set die [lmap value $die { expr {round($value * 1000.0 / $scale)} }]
        lassign $die die_x0 die_y0 die_x1 die_y1
        note "routed die: ([um $die_x0] [um $die_y0]) ([um $die_x1] [um $die_y1]) um"
        if {$die_x1 - $die_x0 != $width || $die_y1 - $die_y0 != $height} {
            fault "LEF SIZE [um $width] x [um $height] differs from the routed die [um [expr {$die_x1 - $die_x0}]] x [um [expr {$die_y1 - $die_y0}]]"
        }
        if {[$master getOrigin] ne [list [expr {-$die_x0}] [expr {-$die_y0}]]} {
            fault "LEF ORIGIN [$master getOrigin] does not put the die corner ($die_x0 $die_y0) at the macro origin"
        }

        # NETLIST PORTS
        set netlist [open $::env(VIEWS_READ_NETLIST)]
        set inside 0
        set netlist_ports {}
        while {[gets $netlist line] >= 0} {
            if {[regexp "^\\s*module\\s+$top\\M" $line]} { set inside 1 }
            if {!$inside} continue
            if {[regexp {^\s*endmodule} $line]} break
            if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;\s*$} $line -> direction msb lsb name]} {
                if {$msb eq ""} {
                    dict set netlist_ports $name $direction
                } else {
                    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                        dict set netlist_ports "$name\[$bit\]" $direction
                    }
                }
            } elseif {[regexp {^\s*(input|output|inout)\M} $line]} {
                fault "unparsed port declaration: $line"
            }
        }
        close $netlist
        if {![dict size $netlist_ports]} {
            fault "no ports of module $top in $::env(VIEWS_READ_NETLIST)"
        }
        note "netlist ports: [dict size $netlist_ports] bits"

        # PIN TABLE
        # The table of the integration notes that flow/pin_table.py writes,
        # found by its header. Columns are cut at the rule line's spans.
        set notes_file [open $::env(VIEWS_READ_PINS)]
        set lines [split [read $notes_file] \n]
        close $notes_file
        set rules [lsearch -all -regexp $lines {^=+(\s+=+)*\s*$}]
        set tables {}
        foreach index $rules {
            set spans [regexp -all -inline -indices {=+} [lindex $lines $index]]
            set header [lmap span $spans { string trim [string range [lindex $lines [expr {$index + 1}]] {*}$span] }]
            if {$header eq {port dir pins edge layer {from (um)} {to (um)} {bit order}}
                && [lindex $lines [expr {$index + 2}]] eq [lindex $lines $index]} {
                lappend tables $index $spans
            }
        }
        set rows {}
        if {[llength $tables] != 2} {
            fault "$::env(VIEWS_READ_PINS) holds [expr {[llength $tables] / 2}] pin tables, not one"
        } else {
            lassign $tables first spans
            for {set index [expr {$first + 3}]} {$index < [llength $lines]} {incr index} {
                set text [lindex $lines $index]
                if {$text eq [lindex $lines $first]} break
                set cells {}
                foreach span $spans {
                    lassign $span from to
                    if {$span eq [lindex $spans end]} { set to end }
                    lappend cells [string trim [string range $text $from $to]]
                }
                lassign $cells port direction count edge layer start end order
                if {![regexp {^``(\w+)``$} $port -> port] || ![string is integer -strict $count]
                    || ![string is double -strict $start] || ![string is double -strict $end]} {
                    fault "unparsed pin table row: $text"
                    continue
                }
                dict set rows [list $port $edge $layer] [dict create direction $direction count $count \
                    start $start end $end order $order places {}]
            }
            if {$index >= [llength $lines]} {
                fault "the pin table has no end rule"
            }
        }
        note "pin table rows: [dict size $rows]"

        # PINS
        set signal_pins 0
        set supply_pins 0
        set shapes 0
        set by_edge {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set type [$mterm getSigType]
            set direction [string tolower [$mterm getIoType]]
            if {$type in {POWER GROUND}} {
                incr supply_pins
            } else {
                incr signal_pins
                if {![dict exists $netlist_ports $name]} {
                    fault "LEF pin $name is no port of the netlist"
                } elseif {[dict get $netlist_ports $name] ne $direction} {
                    fault "LEF pin $name is $direction, the netlist port [dict get $netlist_ports $name]"
                }
            }
            set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
            if {![llength $boxes]} {
                fault "LEF pin $name has no shape"
            }
            lassign [bus_of $name] base bit
            foreach box $boxes {
                incr shapes
                set layer [[$box getTechLayer] getName]
                set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
                set touching {}
                if {$x0 <= 0} { lappend touching west [expr {($y0 + $y1) / 2.0}] }
                if {$x1 >= $width} { lappend touching east [expr {($y0 + $y1) / 2.0}] }
                if {$y0 <= 0} { lappend touching south [expr {($x0 + $x1) / 2.0}] }
                if {$y1 >= $height} { lappend touching north [expr {($x0 + $x1) / 2.0}] }
                set place "$layer ([um $x0] [um $y0]) ([um $x1] [um $y1])"
                if {[llength $touching] != 2} {
                    fault "pin $name shape $place touches [expr {[llength $touching] / 2}] block edges, not one"
                    continue
                }
                lassign $touching edge position
                set position [um $position]
                dict set by_edge "$edge $layer" $name 1
                set key [list $base $edge $layer]
                if {![dict exists $rows $key]} {
                    fault "pin $name shape $place is on the $edge edge and $layer, which the pin table does not give for $base"
                    continue
                }
                set row [dict get $rows $key]
                if {[dict get $row direction] ne $direction} {
                    fault "pin $name is $direction, the pin table says [dict get $row direction]"
                }
                if {$position < [dict get $row start] - 0.005 || $position > [dict get $row end] + 0.005} {
                    fault "pin $name at $position um on the $edge edge is outside [dict get $row start] to [dict get $row end]"
                }
                set places [dict get $row places]
                if {[dict exists $places $position] && [dict get $places $position] ne $bit} {
                    fault "$base bits $bit and [dict get $places $position] share $edge $position"
                }
                dict set rows $key places $position $bit
            }
        }
        dict for {name direction} $netlist_ports {
            if {[$master findMTerm $name] eq "NULL"} {
                fault "netlist port $name has no LEF pin"
            }
        }

        # Counts and bit order as the table gives them.
        dict for {key row} $rows {
            set places [lsort -real -index 0 -stride 2 [dict get $row places]]
            set found [expr {[llength $places] / 2}]
            if {$found != [dict get $row count]} {
                fault "pin table gives [dict get $row count] pins for [join $key { }], the LEF has $found places"
                continue
            }
            set bits [lmap {position bit} $places { if {$bit eq ""} continue; set bit }]
            set order ""
            if {[llength $bits]} {
                set order mixed
                if {$bits eq [lsort -integer $bits]} { set order ascending }
                if {$bits eq [lsort -integer -decreasing $bits] && [llength $bits] > 1} { set order descending }
            }
            if {$order ne [dict get $row order]} {
                fault "bit order of [join $key { }] is '$order', the pin table says '[dict get $row order]'"
            }
        }
        note "LEF pins: $signal_pins signal, $supply_pins supply, $shapes shapes"
        dict for {edge names} [lsort -stride 2 $by_edge] {
            lassign $edge side layer
            note "  pins on the $side edge in $layer: [dict size $names]"
        }

        # OBSTRUCTIONS
        # The open part of each layer is the die less its obstructions. The
        # GDS part of this check looks for layout in that part.
        set die_set [odb::newSetFromRect 0 0 $width $height]
        set obstructed {}
        foreach box [$master getObstructions] {
            set layer [[$box getTechLayer] getName]
            set rectangle [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[dict exists $obstructed $layer]} {
                set rectangle [odb::orSet [dict get $obstructed $layer] $rectangle]
            }
            dict set obstructed $layer $rectangle
        }
        foreach layer {li1 met1 met2 met3 met4 met5} {
            if {![dict exists $obstructed $layer]} {
                if {$layer in {met1 met2 met3 met4}} {
                    fault "no obstruction on $layer, so the parent can route over the block"
                } else {
                    note "obstruction $layer: none"
                }
                continue
            }
            set open [odb::getRectangles [odb::subtractSet $die_set [dict get $obstructed $layer]]]
            set area 0.0
            set places {}
            foreach rectangle $open {
                set area [expr {$area + [um [expr {[$rectangle xMax] - [$rectangle xMin]}]] * [um [expr {[$rectangle yMax] - [$rectangle yMin]}]]}]
                lappend places "([um [$rectangle xMin]] [um [$rectangle yMin]]) ([um [$rectangle xMax]] [um [$rectangle yMax]])"
            }
            note "obstruction $layer: open [format %.1f $area] um2 [join [lrange $places 0 3] {, }][expr {[llength $places] > 4 ? " ..." : ""}]"
        }

        # TOP FLOORPLAN
        set ports {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            lappend ports [list [$mterm getName] [string tolower [$mterm getIoType]]]
        }
        write_wrapper $out/top_lef.v $ports
        read_verilog $out/top_lef.v
        link_design views_read_top

        set margin 50.0
        set top_width [expr {[um $width] + 2 * $margin}]
        set top_height [expr {[um $height] + 2 * $margin}]
        initialize_floorplan -site unithd -die_area [list 0 0 $top_width $top_height] \
            -core_area [list 10 10 [expr {$top_width - 10}] [expr {$top_height - 10}]]
        make_tracks
        place_pins -hor_layers met3 -ver_layers met2
        if {[catch {place_macro -macro_name u_block -location [list $margin $margin] -orientation R0} message]} {
            fault "place_macro: $message"
            finish
        }
        set instance [[ord::get_db_block] findInst u_block]
        set box [$instance getBBox]
        note "top die [format %.2f $top_width] x [format %.2f $top_height] um, u_block at ([um [$box xMin]] [um [$box yMin]]) [$instance getOrient] [$instance getPlacementStatus]"
        if {[$box xMax] - [$box xMin] != $width || [$box yMax] - [$box yMin] != $height} {
            fault "placed u_block measures [um [expr {[$box xMax] - [$box xMin]}]] x [um [expr {[$box yMax] - [$box yMin]}]]"
        }

        # Every block pin reaches the top port of its own name.
        foreach iterm [$instance getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] [$mterm getName]] < 0} {
                fault "u_block/[$mterm getName] is not wired to top port [$mterm getName]"
            }
        }

        if {[catch {check_placement -verbose} message]} {
            fault "check_placement: $message"
        } else {
            note "check_placement: passed"
        }

        # Pin access from the top router, with the block's obstructions in place.
        if {[catch {pin_access} message]} {
            fault "pin_access: $message"
        }
        set reached 0
        foreach iterm [$instance getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[llength [$iterm getAccessPoints]] || [llength [$iterm getPrefAccessPoints]]} {
                incr reached
            } else {
                fault "u_block/[$mterm getName] has no access point at the top"
            }
        }
        note "pin access at the top: $reached of $signal_pins signal pins"
        finish
    }

    timing {
        set corner $::env(VIEWS_READ_CORNER)
        set lib $::env(VIEWS_READ_LIB)
        set early $::env(VIEWS_READ_EARLY)
        read_liberty $kit/lib/sky130_fd_sc_hd__$corner.lib
        if {![file readable $early]} {
            fault "no early model $early"
            finish
        }
        read_liberty -max $lib

        # WRAPPER FROM THE LIBERTY
        set cell [get_lib_cells -quiet */$top]
        if {[llength $cell] != 1} {
            fault "$lib holds no single cell $top"
            finish
        }
        set ports {}
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            if {[$port is_bus]} {
                set members [$port member_iterator]
                while {[$members has_next]} {
                    set member [$members next]
                    lappend ports [list [get_name $member] [get_property $member direction]]
                }
                $members finish
            } else {
                lappend ports [list [get_name $port] [get_property $port direction]]
            }
        }
        $iterator finish
        read_liberty -min $early
        write_wrapper $out/top_$label.v $ports
        read_verilog $out/top_$label.v
        link_design views_read_top

        set file [open $lib]
        set liberty [read $file]
        close $file

        # SDC VIEW AT THE WRAPPER
        # Port budgets name a register clock pin inside the block as their
        # reference. At the wrapper the reference becomes the block's clock
        # pin plus the middle of the model's clock tree paths. Derates on
        # cells inside the block and exceptions on its pins are dropped,
        # since the model's arcs hold them.
        set clock_ports {}
        set insertion {}
        set constants {}
        set budget_clock {}
        set dropped 0
        set exceptions 0
        foreach line [sdc_lines $::env(VIEWS_READ_SDC)] {
            if {[regexp {^\s*(#.*)?$} $line] || [regexp {^current_design\s} $line]} continue
            set clock [view_clock $line]
            if {$clock ne ""} {
                lassign $clock clock names
                dict set clock_ports $clock $names
                foreach port $names {
                    set tree [tree_path $liberty $port]
                    if {$tree eq ""} {
                        fault "no rising min and max clock tree path on clock pin $port"
                        set tree {0.0 0.0}
                    }
                    dict set insertion $clock $port $tree
                }
                set tree [dict get $insertion $clock [lindex $names 0]]
                note "clock $clock at [join $names {, }]: clock tree path [lindex $tree 0] to [lindex $tree 1] ns, reference [tree_reference $tree] ns"
                eval $line
                continue
            }
            set budget [view_budget $line]
            if {$budget ne ""} {
                lassign $budget command value clock side targets
                if {![dict exists $insertion $clock]} {
                    fault "budget against unknown clock $clock: $line"
                    continue
                }
                set port [lindex [dict get $clock_ports $clock] 0]
                set value [budget_at_clock_pin $budget [tree_reference [dict get $insertion $clock $port]]]
                $command $value -clock [get_clocks $clock] $side -add_delay \
                    -reference_pin [get_pins u_block/$port] {*}[eval list $targets]
                foreach port [port_names $targets] {
                    dict set budget_clock $port $clock
                }
                continue
            }
            if {[regexp {^set_timing_derate .*\[get_lib_cells \{?([^\}\]]+)\}?\]\s*$} $line -> lib_cells]
                && ![llength [get_lib_cells -quiet $lib_cells]]} {
                incr dropped
                continue
            }
            if {[regexp {^set_(false_path|multicycle_path|max_delay|min_delay)\M} $line]
                && [regexp {\[get_pins\M} $line] && ![regexp {\[get_(cells|nets)\M} $line]} {
                incr exceptions
                continue
            }
            if {[regexp {\[get_(pins|cells|nets)\M} $line]} {
                fault "SDC line names objects inside the block: [string range $line 0 160]"
                continue
            }
            if {[regexp {^set_case_analysis \S+ (\[get_ports .*\])\s*$} $line -> targets]} {
                lappend constants {*}[port_names $targets]
            }
            if {[catch {eval $line} message]} {
                fault "SDC line fails at the wrapper: [string range $line 0 160]: $message"
            }
        }

        # The model's arcs carry the grade derates, so the SDC's own must
        # not scale them again.
        foreach edge {-early -late} {
            set_timing_derate -cell_delay $edge 1.0 [get_lib_cells */$top]
        }
        note "mode $::env(VIEWS_READ_MODE), corner $corner, late Liberty $lib, early Liberty $early"
        note "SDC $::env(VIEWS_READ_SDC): [llength $constants] constant ports, $dropped derates on cells and $exceptions exceptions on pins inside the block dropped"
        if {![dict size $clock_ports]} {
            fault "the SDC creates no clock"
        }

        # PORT SLACKS
        # One row per port: its class, worst setup and hold slack, the same
        # with the reference at the worse end of the clock tree paths, and
        # the model's clock-to-output delay at the SDC load.
        set arcs {}
        foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_block]]] {
            dict lappend arcs [get_full_name [get_property $edge to_pin]] $edge
        }
        set table [open $out/$label.tsv w]
        puts $table [join {port direction class clock setup hold window_setup window_hold clock_to_output tree_min tree_max
            pin_early pin_late drive} \t]
        dict for {clock trees} $insertion {
            dict for {port tree} $trees {
                set arrivals [lmap side {min max} {get_property [get_pins u_block/$port] arrival_${side}_rise}]
                puts $table [join [list $port input clock $clock "" "" "" "" "" {*}$tree {*}$arrivals ""] \t]
            }
        }
        set counts {}
        set worst {}
        set misses {}
        set unchecked {}
        set without_arcs {}
        foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
            if {$port in [concat {*}[dict values $clock_ports]]} continue
            set direction [get_property [get_ports $port] direction]
            set clock ""
            set slacks {setup "" hold "" window_setup "" window_hold ""}
            set delay ""
            if {$port in $constants} {
                set class constant
            } elseif {![dict exists $arcs u_block/$port]} {
                set class no_arc
                lassign [bus_of $port] base bit
                dict lappend without_arcs $base {*}$bit
            } else {
                set class timed
                set half 0.0
                if {[dict exists $budget_clock $port]} {
                    set clock [dict get $budget_clock $port]
                    set tree [dict get $insertion $clock [lindex [dict get $clock_ports $clock] 0]]
                    set half [expr {([lindex $tree 1] - [lindex $tree 0]) / 2}]
                }
                if {$direction eq "output"} {
                    set delay 0.0
                    foreach edge [dict get $arcs u_block/$port] {
                        set delay [expr {max($delay, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
                    }
                }
                foreach {check property} {setup slack_max hold slack_min} {
                    set slack [get_property [get_ports $port] $property]
                    if {![string is double -strict $slack] || $slack > 1e29} {
                        lappend unchecked "$port $check"
                        if {$check eq "setup"} {
                            fault "$port has timing arcs but no setup budget"
                        }
                        continue
                    }
                    dict set slacks $check $slack
                    dict set slacks window_$check [expr {$slack - $half}]
                    foreach key [list "$direction $check" "$direction window_$check"] value [list $slack [expr {$slack - $half}]] {
                        if {![dict exists $worst $key] || $value < [lindex [dict get $worst $key] 0]} {
                            dict set worst $key [list $value $port]
                        }
                    }
                    if {$slack < 0} {
                        lappend misses [format "%s %s %s %.3f ns" $port $direction $check $slack]
                    }
                }
            }
            dict incr counts "$direction $class"
            set drive ""
            if {$direction eq "input" && $class eq "timed"} {
                set drive 0.0
                foreach edge [get_timing_edges -from [get_ports $port] -to [get_pins u_block/$port]] {
                    set drive [expr {max($drive, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
                }
            }
            puts $table [join [list $port $direction $class $clock {*}[dict values $slacks] $delay "" "" "" "" $drive] \t]
        }
        close $table

        dict for {key count} [lsort -stride 2 $counts] {
            note "ports $key: $count"
        }
        foreach direction {input output} {
            foreach check {setup hold} {
                if {![dict exists $worst "$direction $check"]} {
                    fault "no $direction port has a $check check"
                    continue
                }
                lassign [dict get $worst "$direction $check"] slack port
                lassign [dict get $worst "$direction window_$check"] window window_port
                note [format "worst %s %s slack: %.3f ns at %s (%.3f ns at %s with the reference at the worse end of the clock tree paths)" \
                    $direction $check $slack $port $window $window_port]
            }
        }
        if {[llength $unchecked]} {
            note "not checked: [join $unchecked {, }]"
        }
        set names {}
        dict for {base bits} $without_arcs {
            if {$bits eq ""} {
                lappend names $base
            } else {
                set bits [lsort -integer $bits]
                if {[llength $bits] > 1 && [lindex $bits end] - [lindex $bits 0] + 1 == [llength $bits]} {
                    lappend names "$base\[[lindex $bits end]:[lindex $bits 0]\]"
                } else {
                    lappend names {*}[lmap bit $bits { string cat $base "\[$bit\]" }]
                }
            }
        }
        if {[llength $names]} {
            note "ports without any arc in the model: [join $names {, }]"
        }
        foreach miss $misses {
            fault "negative slack: $miss"
        }

        # Reports of the worst path of each check, for the record.
        foreach side {max min} {
            report_checks -path_delay $side -format full_clock_expanded -digits 3 > $out/${label}_$side.rpt
        }
        finish
    }

    default {
        error "unknown VIEWS_READ_PART $part"
    }
}
