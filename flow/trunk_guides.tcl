# The global router's gcell is 6.9 um, and a trunk net's guides below met3
# cover the whole gcell of each pin. The detailed router then runs met1
# and met2 across that gcell to reach a met3 track, often for more than
# 5 um. Below met3 a trunk net keeps only windows around its pins, each
# pin's box grown by the cut, so that the net climbs to met3 at the pin.

proc trunk_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "grade3_trunk"} {
            lappend nets $net
        }
    }
    return $nets
}

# Boxes of the power grid on one layer, vias' pads included, in buckets
# of 10 um, as {x0 y0 x1 y1}.
proc grid_boxes {layer_name} {
    set bucket [dbu 10.0]
    set grid {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set shapes [expr {[$box isVia] ? [$box getViaBoxes via_shapes] : [list $box]}]
                foreach shape $shapes {
                    if {[[$shape getTechLayer] getName] ne $layer_name} continue
                    set x0 [$shape xMin]
                    set y0 [$shape yMin]
                    set x1 [$shape xMax]
                    set y1 [$shape yMax]
                    for {set gx [expr {$x0 / $bucket}]} {$gx <= $x1 / $bucket} {incr gx} {
                        for {set gy [expr {$y0 / $bucket}]} {$gy <= $y1 / $bucket} {incr gy} {
                            dict lappend grid $gx,$gy [list $x0 $y0 $x1 $y1]
                        }
                    }
                }
            }
        }
    }
    return $grid
}

# Pin boxes of a net, its ports' included, as {x0 y0 x1 y1}.
proc net_pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Whether a via pad of the given half sizes, plus spacing, can stand on a
# met3 track at y somewhere along the pin's x span without touching the
# grid.
proc track_free {grid pin y half_x half_y spacing} {
    set bucket [dbu 10.0]
    lassign $pin px0 py0 px1 py1
    set low [expr {$y - $half_y - $spacing}]
    set high [expr {$y + $half_y + $spacing}]
    set blocked {}
    for {set gx [expr {($px0 - $half_x - $spacing) / $bucket}]} {$gx <= ($px1 + $half_x + $spacing) / $bucket} {incr gx} {
        for {set gy [expr {$low / $bucket}]} {$gy <= $high / $bucket} {incr gy} {
            if {![dict exists $grid $gx,$gy]} continue
            foreach box [dict get $grid $gx,$gy] {
                lassign $box x0 y0 x1 y1
                if {$y1 <= $low || $y0 >= $high} continue
                lappend blocked [list [expr {$x0 - $half_x - $spacing}] [expr {$x1 + $half_x + $spacing}]]
            }
        }
    }
    set x $px0
    foreach interval [lsort -integer -index 0 $blocked] {
        lassign $interval x0 x1
        if {$x0 > $x} break
        set x [expr {max($x, $x1)}]
    }
    return [expr {$x <= $px1}]
}

# CUT DISTANCE
# For each pin of a trunk net, the nearest met3 tracks on which a via from
# met2 can land within the pin's x span, with the trunk rule's width and
# spacing clear of the grid's pads. The cut must reach the second such
# track from every pin, including the wire's half width, so that the
# router keeps a choice when a neighbour takes the first.
# Returns the cut in dbu.
proc trunk_guide_cut {nets} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set met3 [$tech findLayer met3]
    set tracks [[$block findTrackGrid $met3] getGridY]
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    set pad_x 0
    set pad_y 0
    foreach box [[$tech findVia M2M3_PR] getBoxes] {
        if {[$box getTechLayer] ne $met3} continue
        set pad_x [expr {max($pad_x, [$box getDX])}]
        set pad_y [expr {max($pad_y, [$box getDY])}]
    }
    set rule [[$block findNonDefaultRule grade3_trunk] getLayerRule $met3]
    set half_x [expr {$pad_x / 2}]
    set half_y [expr {max($pad_y, [$rule getWidth]) / 2}]
    set spacing [$rule getSpacing]
    set grid [grid_boxes met3]

    set reaches {}
    set worst ""
    foreach net $nets {
        foreach pin [net_pin_boxes $net] {
            lassign $pin px0 py0 px1 py1
            set middle [expr {round((($py0 + $py1) / 2.0 - $first) / $pitch)}]
            set found {}
            for {set step 0} {$step <= 12 && [llength $found] < 2} {incr step} {
                foreach index [lsort -unique [list [expr {$middle - $step}] [expr {$middle + $step}]]] {
                    set y [expr {$first + $index * $pitch}]
                    if {[track_free $grid $pin $y $half_x $half_y $spacing]} {
                        lappend found [expr {max(0, $y + $half_y - $py1, $py0 - ($y - $half_y))}]
                    }
                }
            }
            if {[llength $found] < 2} {
                error "trunk guides: no two free met3 tracks within 12 of the pin at [microns $px0] [microns $py0] on [$net getName]"
            }
            set reach [tcl::mathfunc::max {*}[lrange [lsort -integer $found] 0 1] $half_x]
            lappend reaches $reach
            if {$worst eq "" || $reach > [lindex $worst 0]} {
                set worst [list $reach [$net getName] [microns $px0] [microns $py0]]
            }
        }
    }
    set sorted [lsort -integer $reaches]
    set grid_step [$tech getManufacturingGrid]
    set cut [expr {int(ceil(double([lindex $sorted end]) / $grid_step)) * $grid_step}]
    puts [format "trunk guides: cut %.3f um from %d pins, median reach %.3f um, worst %.3f um on %s at %.2f %.2f" \
        [microns $cut] [llength $reaches] [microns [lindex $sorted [expr {[llength $sorted] / 2}]]] \
        [microns [lindex $worst 0]] {*}[lrange $worst 1 end]]
    return $cut
}

# GUIDE CUT
# Guides on met3 and above stay as the global router wrote them. A guide
# below met3 is replaced by its overlaps with the net's pin windows, and
# dropped where it overlaps none. Returns the number of guides cut.
proc cut_trunk_guides {nets cut} {
    set tech [ord::get_db_tech]
    set lowest [[$tech findLayer met3] getRoutingLevel]
    set count 0
    foreach net $nets {
        set guides [$net getGuides]
        if {![llength $guides]} continue
        set windows [lmap pin [net_pin_boxes $net] {
            lassign $pin x0 y0 x1 y1
            list [expr {$x0 - $cut}] [expr {$y0 - $cut}] [expr {$x1 + $cut}] [expr {$y1 + $cut}]
        }]
        set kept {}
        foreach guide $guides {
            set layer [$guide getLayer]
            set box [$guide getBox]
            set item [list $layer [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
            if {[$layer getRoutingLevel] >= $lowest} {
                lappend kept $item
                continue
            }
            incr count
            foreach window $windows {
                lassign $window wx0 wy0 wx1 wy1
                set x0 [expr {max($wx0, [$box xMin])}]
                set y0 [expr {max($wy0, [$box yMin])}]
                set x1 [expr {min($wx1, [$box xMax])}]
                set y1 [expr {min($wy1, [$box yMax])}]
                if {$x0 < $x1 && $y0 < $y1} {
                    lappend kept [lreplace $item 2 5 $x0 $y0 $x1 $y1]
                }
            }
        }
        $net clearGuides
        foreach item [lsort -unique $kept] {
            lassign $item layer via_layer x0 y0 x1 y1 congested to_term jumper
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $guide setIsConnectedToTerm $to_term
            $guide setIsJumper $jumper
        }
    }
    return $count
}

# LOW-LAYER KEEP-OUT
# The detailed router leaves its guides where a short run below met3 is
# cheaper than the climb to met3 and back, between pins of one net up to
# about 15 um apart. While the trunk nets are routed alone, met1 and met2
# are therefore obstructed everywhere outside their pin windows. Inside a
# window, met1 is obstructed over every other net's pin, because a held
# trunk wire there would leave that pin no access when the other nets are
# routed. Returns the obstructions, which must go before any other net is
# routed.
proc low_keep_out {nets cut} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set windows {}
    set edges [list [$die yMin] [$die yMax]]
    foreach net $nets {
        foreach pin [net_pin_boxes $net] {
            lassign $pin x0 y0 x1 y1
            set window [list [expr {max($x0 - $cut, [$die xMin])}] [expr {max($y0 - $cut, [$die yMin])}] \
                [expr {min($x1 + $cut, [$die xMax])}] [expr {min($y1 + $cut, [$die yMax])}]]
            lappend windows $window
            lappend edges [lindex $window 1] [lindex $window 3]
        }
    }
    set edges [lsort -integer -unique $edges]
    set windows [lsort -integer -index 1 $windows]
    set obstructions {}

    # Other nets' pins in the windows
    set names {}
    foreach net $nets {
        dict set names [$net getName] 1
    }
    set bucket [dbu 10.0]
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        for {set gx [expr {[$box xMin] / $bucket}]} {$gx <= [$box xMax] / $bucket} {incr gx} {
            for {set gy [expr {[$box yMin] / $bucket}]} {$gy <= [$box yMax] / $bucket} {incr gy} {
                dict lappend cells $gx,$gy $inst
            }
        }
    }
    set met1 [$tech findLayer met1]
    set pins {}
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        for {set gx [expr {$wx0 / $bucket}]} {$gx <= $wx1 / $bucket} {incr gx} {
            for {set gy [expr {$wy0 / $bucket}]} {$gy <= $wy1 / $bucket} {incr gy} {
                if {![dict exists $cells $gx,$gy]} continue
                foreach inst [dict get $cells $gx,$gy] {
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $names [$net getName]]} continue
                        foreach geometry [$iterm getGeometries] {
                            lassign $geometry layer rect
                            if {[$layer getName] ni {li1 met1}} continue
                            set x0 [$rect xMin]
                            set y0 [$rect yMin]
                            set x1 [$rect xMax]
                            set y1 [$rect yMax]
                            if {$x1 <= $wx0 || $x0 >= $wx1 || $y1 <= $wy0 || $y0 >= $wy1} continue
                            dict set pins "$x0 $y0 $x1 $y1" 1
                        }
                    }
                }
            }
        }
    }
    foreach pin [dict keys $pins] {
        lappend obstructions [odb::dbObstruction_create $block $met1 {*}$pin]
    }

    foreach layer_name {met1 met2} {
        set layer [$tech findLayer $layer_name]
        foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
            set covered {}
            foreach window $windows {
                lassign $window x0 y0 x1 y1
                if {$y0 > $low} break
                if {$y1 >= $high} {
                    lappend covered [list $x0 $x1]
                }
            }
            set x [$die xMin]
            foreach interval [lsort -integer -index 0 $covered] {
                lassign $interval x0 x1
                if {$x0 > $x} {
                    lappend obstructions [odb::dbObstruction_create $block $layer $x $low $x0 $high]
                }
                set x [expr {max($x, $x1)}]
            }
            if {$x < [$die xMax]} {
                lappend obstructions [odb::dbObstruction_create $block $layer $x $low [$die xMax] $high]
            }
        }
    }
    return $obstructions
}

# TRUNK NETS ALONE
# Every other signal net is made special, which both routers leave out.
# It loses its preferred access points, on which the detailed router
# would stop when it writes its result back, and its guides, since the
# router stops on a guide of a net that it does not route (DRT-0218).
# Returns a dict of net name -> saved guides.
proc leave_out_others {trunks} {
    set names {}
    foreach net $trunks {
        dict set names [$net getName] 1
    }
    set others {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $names [$net getName]]} continue
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }
        $net clearGuides
        $net setSpecial
        dict set others [$net getName] $guides
    }
    return $others
}

proc bring_back_others {others} {
    set block [ord::get_db_block]
    dict for {name guides} $others {
        set net [$block findNet $name]
        $net clearSpecial
        $net clearGuides
        foreach item $guides {
            lassign $item layer via_layer x0 y0 x1 y1 congested to_term jumper
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $guide setIsConnectedToTerm $to_term
            $guide setIsJumper $jumper
        }
    }
}

# TRUNK DIODES
# A trunk net that leaves the trunk pass within the antenna rule and the
# repair's margin stays within them while its wire is held, since its
# ratio depends on its own wires, gates and diodes only. The repair is
# therefore run on the routed trunk nets alone, with the same margin as
# the antenna stage's repair, and the nets that it gives diodes are routed
# again. The repair places each diode on a free site with every other cell
# fixed, and a diode is a pin of its net like any other, with its own
# window. The router reads obstructions only when it first loads the
# design, so the trunk nets are routed again in a new session, whose
# obstructions open the new windows.

proc is_diode {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc trunk_diode_count {trunks} {
    set count 0
    foreach net $trunks {
        foreach iterm [$net getITerms] {
            if {[is_diode [$iterm getInst]]} {
                incr count
            }
        }
    }
    return $count
}

# One round of the repair, with every net but the trunk nets left out.
# With reroute set, the nets that got diodes lose their wire and get
# guides from the incremental global route, cut to their pin windows.
# Returns those nets.
proc trunk_antenna_round {trunks cut tag reroute} {
    set block [ord::get_db_block]
    set trunk_names {}
    foreach net $trunks {
        dict set trunk_names [$net getName] 1
    }
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -iterations 1
    set diodes [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}]
    set taken [lsort -unique [lmap diode $diodes {[[$diode findITerm DIODE] getNet] getName}]]
    foreach name $taken {
        if {![dict exists $trunk_names $name]} {
            error "$tag: the repair gave a diode to $name, which is not a trunk net"
        }
    }

    puts "$tag: the repair took [llength $taken] trunk nets with [llength $diodes] diodes: $taken"
    foreach diode $diodes {
        lassign [$diode getLocation] x y
        puts [format "$tag: diode %s at %.3f %.3f on %s" [$diode getName] [microns $x] [microns $y] \
            [[[$diode findITerm DIODE] getNet] getName]]
    }
    if {![llength $taken] || !$reroute} {
        return $taken
    }

    global_route -start_incremental
    foreach name $taken {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    foreach net [$block getNets] {
        if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            $net clearGuides
        }
    }

    # The incremental route may take up more trunk nets, which get new
    # guides and are routed in the next session with the others.
    set open_nets [lmap net $trunks {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]
    set lost [lmap net $open_nets {expr {[$net getName] in $taken ? [continue] : [$net getName]}}]
    puts "$tag: [llength $lost] more trunk nets taken up by the incremental global route: $lost"
    puts "$tag: [cut_trunk_guides $open_nets $cut] guides below met3 cut to pin windows"
    return $taken
}

# The first round's cut holds for every later round. A diode that would
# need more stands where the trunk rule cannot reach it from met3 inside
# the window, and the round fails at the pin that trunk_guide_cut names.
proc round_cut {trunks round file tag} {
    set cut [trunk_guide_cut $trunks]
    if {$round == 1} {
        set channel [open $file w]
        puts $channel $cut
        close $channel
        return $cut
    }
    set channel [open $file]
    set first [string trim [read $channel]]
    close $channel
    if {$cut > $first} {
        error [format "$tag: a pin needs a cut of %.3f um, over the first round's %.3f um (worst pin above)" \
            [microns $cut] [microns $first]]
    }
    return $first
}

# LOW RUNS
# Where the pin windows of neighbouring tree cells overlap, the keep-out
# leaves a met1 corridor open to every trunk net, and a net whose two pins
# lie a few windows apart takes it rather than climbing to met3. Returns a
# dict of net -> {length layer} of its longest straight run below met3
# over the limit, the measure of the clock report.
proc low_runs {nets limit} {
    set runs {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} continue
            lassign $shape layer x0 y0 x1 y1
            if {[$layer getName] in $grade3::trunk_layers} continue
            set length [microns [expr {max($x1 - $x0, $y1 - $y0)}]]
            if {$length > $limit && (![dict exists $runs $net] || $length > [lindex [dict get $runs $net] 0])} {
                dict set runs $net [list $length [$layer getName]]
            }
        }
    }
    return $runs
}

# Splits nets into sessions in which no two nets have pin windows within
# the distance of each other, so that each net's keep-out opens its own
# windows only.
proc window_sessions {nets cut distance} {
    set sessions {}
    set reach [expr {$cut + $distance}]
    foreach net $nets {
        set boxes [net_pin_boxes $net]
        set placed 0
        for {set index 0} {$index < [llength $sessions]} {incr index} {
            set clash 0
            foreach other [lindex $sessions $index] {
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    foreach other_box [net_pin_boxes $other] {
                        lassign $other_box ox0 oy0 ox1 oy1
                        if {$x0 - $reach < $ox1 + $cut && $x1 + $reach > $ox0 - $cut
                            && $y0 - $reach < $oy1 + $cut && $y1 + $reach > $oy0 - $cut} {
                            set clash 1
                        }
                    }
                }
            }
            if {!$clash} {
                lset sessions $index [concat [lindex $sessions $index] [list $net]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend sessions [list $net]
        }
    }
    return $sessions
}
