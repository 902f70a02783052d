source flow/setup.tcl
source flow/names.tcl

# CLOCK_DB names the routed database, as for the clock report.
read_db $::env(CLOCK_DB)
rename_clashing_nets
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set started [clock seconds]
set failures {}

proc stop {message} {
    puts "FAIL $message"
    puts "trunk spacing: not judged"
    exit 1
}

# TRUNK RULE
set rule [$block findNonDefaultRule grade3_trunk]
if {$rule eq "NULL"} {
    stop "the database has no grade3_trunk rule"
}
set widths {}
set spacings {}
foreach name $grade3::trunk_layers {
    set layer_rule [$rule getLayerRule [$tech findLayer $name]]
    if {$layer_rule eq "NULL" || [$layer_rule getSpacing] <= 0} {
        stop "grade3_trunk sets no spacing on $name"
    }
    dict set widths $name [$layer_rule getWidth]
    dict set spacings $name [$layer_rule getSpacing]
    puts [format "rule grade3_trunk on %s: width %.3f um, spacing %.3f um" $name \
        [microns [$layer_rule getWidth]] [microns [$layer_rule getSpacing]]]
}

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    stop "nothing is routed in $::env(CLOCK_DB)"
}

# TRUNK NETS
# Every net that carries the rule is judged. A tree net without the rule is
# left to the clock report, which fails it. Each net is counted under the
# clock port whose tree reaches it through the cells that trunk nets drive.
set ports {clk_dsp hclk}
array set clock_of {}
foreach net [$block getNets] {
    set net_rule [$net getNonDefaultRule]
    if {$net_rule ne "NULL" && [$net_rule getName] eq "grade3_trunk"} {
        set clock_of([$net getName]) ""
    }
}
foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "no clock port $port"
    }
    set nets [list [$bterm getNet]]
    if {[info exists clock_of([[$bterm getNet] getName])]} {
        set clock_of([[$bterm getNet] getName]) $port
    }
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set name [[$output getNet] getName]
                if {[info exists clock_of($name)] && $clock_of($name) eq ""} {
                    set clock_of($name) $port
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
set groups $ports
foreach name [array names clock_of] {
    if {$clock_of($name) eq ""} {
        set clock_of($name) unreached
        if {"unreached" ni $groups} {
            lappend groups unreached
        }
    }
}

# WIRE PATCHES
# The path iterator skips the router's patches (RECT in DEF), and the Tcl
# binding of dbWireDecoder::getRect returns nothing. The four offsets are
# therefore read from the wire's data, at the patch's opcode (14) and the
# three operands (11) after it, and added to the last point.
set decoder [odb::new_dbWireDecoder]
proc patches {wire} {
    global decoder
    set rects {}
    set point {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set point {}
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set index [$decoder getJunctionId]
            set codes [lmap offset {0 1 2 3} {expr {[$wire getOpcode [expr {$index + $offset}]] & 0x1f}}]
            if {$codes ne {14 11 11 11} || ![llength $point]} {
                stop "cannot read a patch of net [[$wire getNet] getName]"
            }
            lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x0 y0 x1 y1
            lassign $point x y
            lappend rects [list [[$decoder getLayer] getName] [expr {$x + min($x0, $x1)}] [expr {$y + min($y0, $y1)}] \
                [expr {$x + max($x0, $x1)}] [expr {$y + max($y0, $y1)}]]
        }
    }
    return $rects
}

# TRUNK SHAPES
# Tapered pieces and pieces below met3 are left to the clock report, which
# judges their width and length.
set search [expr {2 * [tcl::mathfunc::max {*}[dict values $spacings]]}]
set bin_size [dbu 10]
set trunk_shapes {}
array set bins {}
array set tally {}
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
proc block_via {via} {
    if {[$via isViaRotated]} {
        stop "rotated via [$via getName] is not read"
    }
    return $via
}

proc wire_shapes {wire} {
    global paths path path_shape
    set shapes [patches $wire]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [block_via [$shape getVia]]
                }
                lappend shapes [list via $via {*}[$shape getViaXY]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

foreach name [array names clock_of] {
    set clock $clock_of($name)
    incr tally($clock,nets)
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ni $grade3::trunk_layers} continue
        if {min($x1 - $x0, $y1 - $y0) < [dict get $widths $layer]} {
            incr tally($clock,tapered)
            continue
        }
        set index [llength $trunk_shapes]
        lappend trunk_shapes [list $layer $x0 $y0 $x1 $y1 $name $clock]
        incr tally($clock,$layer)
        for {set x [expr {($x0 - $search) / $bin_size}]} {$x <= ($x1 + $search) / $bin_size} {incr x} {
            for {set y [expr {($y0 - $search) / $bin_size}]} {$y <= ($y1 + $search) / $bin_size} {incr y} {
                lappend bins($layer,$x,$y) $index
            }
        }
    }
}

# NEIGHBOURS
# Each shape of another net, or of no net, on a trunk layer is measured
# against the trunk shapes of its bins. The nearest neighbour of every trunk
# shape is kept, and every place below the rule.
array set nearest {}
array set places {}
array set neighbours {}

proc judge {source layer x0 y0 x1 y1 net label} {
    global bins bin_size trunk_shapes nearest places spacings neighbours
    incr neighbours($source)
    set candidates {}
    for {set x [expr {$x0 / $bin_size}]} {$x <= $x1 / $bin_size} {incr x} {
        for {set y [expr {$y0 / $bin_size}]} {$y <= $y1 / $bin_size} {incr y} {
            if {[info exists bins($layer,$x,$y)]} {
                lappend candidates {*}$bins($layer,$x,$y)
            }
        }
    }
    foreach index [lsort -integer -unique $candidates] {
        lassign [lindex $trunk_shapes $index] - trunk_x0 trunk_y0 trunk_x1 trunk_y1 trunk_net
        if {$trunk_net eq $net} continue
        set distance [expr {hypot(max(0, $trunk_x0 - $x1, $x0 - $trunk_x1), max(0, $trunk_y0 - $y1, $y0 - $trunk_y1))}]
        if {[info exists nearest($index)] && $distance >= [lindex $nearest($index) 0]} {
            if {$distance >= [dict get $spacings $layer]} continue
        }
        set x [expr {(max($x0, $trunk_x0) + min($x1, $trunk_x1)) / 2}]
        set y [expr {(max($y0, $trunk_y0) + min($y1, $trunk_y1)) / 2}]
        if {![info exists nearest($index)] || $distance < [lindex $nearest($index) 0]} {
            set nearest($index) [list $distance $label $x $y]
        }
        if {$distance < [dict get $spacings $layer]} {
            if {![info exists places($index,$label)] || $distance < [lindex $places($index,$label) 0]} {
                set places($index,$label) [list $distance $label $x $y]
            }
        }
    }
}

# Via metal on the trunk layers, relative to the via's origin
array set via_cache {}
proc via_boxes {via} {
    global via_cache
    if {![info exists via_cache($via)]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $grade3::trunk_layers} {
                lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set via_cache($via) $boxes
    }
    return $via_cache($via)
}

proc judge_via {source via origin net label} {
    lassign $origin x y
    foreach box [via_boxes $via] {
        lassign $box layer x0 y0 x1 y1
        judge $source $layer [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}] $net $label
    }
}

foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape - via x y
            judge_via wires $via [list $x $y] $name $name
            continue
        }
        lassign $shape layer x0 y0 x1 y1
        if {$layer in $grade3::trunk_layers} {
            judge wires $layer $x0 $y0 $x1 $y1 $name $name
        }
    }
}

foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [block_via [$box getBlockVia]]
                }
                judge_via special $via [$box getViaXY] $name $name
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in $grade3::trunk_layers} {
                judge special $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name $name
            }
        }
    }
}

# Macro pins and obstructions
# The transform is applied by hand because the Tcl binding of
# dbTransform::apply takes no Rect. The master's outline is placed the same
# way and must land on the instance's own box.
proc turn {orient x y} {
    switch $orient {
        R0 {list $x $y}
        R90 {list [expr {-$y}] $x}
        R180 {list [expr {-$x}] [expr {-$y}]}
        R270 {list $y [expr {-$x}]}
        MY {list [expr {-$x}] $y}
        MX {list $x [expr {-$y}]}
        MXR90 {list $y $x}
        MYR90 {list [expr {-$y}] [expr {-$x}]}
    }
}

proc place {inst x0 y0 x1 y1} {
    lassign [$inst getOrigin] x y
    lassign [turn [$inst getOrient] $x0 $y0] a0 b0
    lassign [turn [$inst getOrient] $x1 $y1] a1 b1
    return [list [expr {min($a0, $a1) + $x}] [expr {min($b0, $b1) + $y}] [expr {max($a0, $a1) + $x}] [expr {max($b0, $b1) + $y}]]
}

array set master_shapes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists master_shapes([$master getName])]} {
        set shapes {}
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $grade3::trunk_layers} {
                lappend shapes [list "" [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $grade3::trunk_layers} {
                        lappend shapes [list [$mterm getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        set master_shapes([$master getName]) $shapes
    }
    if {![llength $master_shapes([$master getName])]} continue
    set outline [$master getPlacementBoundary]
    set bbox [$inst getBBox]
    if {[place $inst [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] ne
        [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
        stop "cannot place the shapes of [$inst getName], orient [$inst getOrient]"
    }
    foreach item $master_shapes([$master getName]) {
        lassign $item pin layer x0 y0 x1 y1
        set net ""
        set label "[$inst getName] obstruction"
        if {$pin ne ""} {
            set label [$inst getName]/$pin
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set net [[$iterm getNet] getName]
                set label $net
            }
        }
        judge macros [$layer getName] {*}[place $inst $x0 $y0 $x1 $y1] $net $label
    }
}

foreach bterm [$block getBTerms] {
    set net [expr {[$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName]}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $grade3::trunk_layers} {
                judge ports [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net [$bterm getName]
            }
        }
    }
}

puts [format "neighbour shapes on %s: %s" [join $grade3::trunk_layers " and "] \
    [join [lmap source {wires special macros ports} {
        format "%d %s" [expr {[info exists neighbours($source)] ? $neighbours($source) : 0}] $source
    }] ", "]]

# SUMMARY
foreach group $groups {
    set read 0
    foreach layer $grade3::trunk_layers {
        if {[info exists tally($group,$layer)]} {
            incr read $tally($group,$layer)
        }
    }
    puts [format "%s: %d trunk nets, %d trunk shapes read, %d tapered shapes not judged" $group \
        [expr {[info exists tally($group,nets)] ? $tally($group,nets) : 0}] $read \
        [expr {[info exists tally($group,tapered)] ? $tally($group,tapered) : 0}]]
    if {$read == 0 && $group ne "unreached"} {
        lappend failures [list -1 "$group: no trunk shape at the rule's width on [join $grade3::trunk_layers " or "]"]
    }
    foreach layer $grade3::trunk_layers {
        set closest ""
        set below 0
        foreach item [array names nearest] {
            lassign [lindex $trunk_shapes $item] shape_layer - - - - - clock
            if {$clock ne $group || $shape_layer ne $layer} continue
            if {$closest eq "" || [lindex $nearest($item) 0] < [lindex $closest 0]} {
                set closest [concat $nearest($item) [lindex $trunk_shapes $item 5]]
            }
        }
        foreach key [array names places] {
            lassign [lindex $trunk_shapes [lindex [split $key ,] 0]] shape_layer - - - - trunk_net clock
            if {$clock ne $group || $shape_layer ne $layer} continue
            incr below
            lassign $places($key) distance label x y
            lappend failures [list $distance [format "%s: %s spacing %.3f um, under %.3f um, from trunk net %s to %s at (%.3f, %.3f)" \
                $group $layer [microns $distance] [microns [dict get $spacings $layer]] $trunk_net $label [microns $x] [microns $y]]]
        }
        set count [expr {[info exists tally($group,$layer)] ? $tally($group,$layer) : 0}]
        if {$count == 0} {
            puts "$group $layer: no trunk shapes"
        } elseif {$closest eq "" || [lindex $closest 0] > $search} {
            puts [format "%s %s: %d trunk shapes, no other shape within %.3f um, %d below the rule" \
                $group $layer $count [microns $search] $below]
        } else {
            lassign $closest distance label x y trunk_net
            puts [format "%s %s: %d trunk shapes, minimum spacing %.3f um (rule %.3f um) from %s to %s at (%.3f, %.3f), %d below the rule" \
                $group $layer $count [microns $distance] [microns [dict get $spacings $layer]] $trunk_net $label [microns $x] [microns $y] $below]
        }
    }
}

# VERDICT
foreach failure [lsort -real -index 0 $failures] {
    puts "FAIL [lindex $failure 1]"
}
puts "trunk spacing: [expr {[clock seconds] - $started}] s"
if {[llength $failures]} {
    puts "trunk spacing: [llength $failures] failures"
    exit 1
}
puts "trunk spacing: pass"
