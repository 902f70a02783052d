# The detailed router reroutes any net near a change, clock trunks
# included, and neither FIXED wires nor dont_touch stop it. A held net is
# therefore turned into a special net for the duration: its wire leaves
# the net, its shapes stand in as special wires, which the router treats
# as fixed metal, and the wire is put back afterwards. Its guides go, since
# the router stops on a guide that no routed net connects. The special
# boxes are STRIPE shapes, because the router extends a box of shape type
# NONE by half its width at both ends. The pins of a held net lose their
# preferred access points, which the router finds no more and stops on
# (DRT-0300) when it writes its result back.

proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } else {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

# The wire path iterator leaves out the router's patches (RECT), and a
# held net without them shows minimum-area violations that the router can
# neither mend nor ignore. The patches are read from a DEF of the same
# database, as {layer x0 y0 x1 y1} for each named net.
proc wire_patches {def names} {
    set wanted {}
    foreach name $names {
        dict set wanted $name {}
    }
    set tech [ord::get_db_tech]
    set patches {}
    set channel [open $def]
    set in_nets 0
    set current ""
    while {[gets $channel line] >= 0} {
        if {!$in_nets} {
            set in_nets [regexp {^NETS\s} $line]
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
            set current [expr {[dict exists $wanted $name] ? $name : ""}]
        }
        if {$current eq "" || ![string match "*RECT*" $line]} continue
        foreach {- layer x y x0 y0 x1 y1} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)(?:\s+(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+))*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} $line] {
            dict lappend patches $current [list [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
    }
    close $channel
    return $patches
}

# Returns a dict of net name -> {wire shapes} for the nets it holds.
proc hold_wires {nets {patches {}}} {
    set held {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes [wire_shapes $wire]
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x0 y0
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {$x0 - [$box xMin]}] [expr {$y0 - [$box yMin]}] STRIPE
            } else {
                lassign $shape layer x0 y0 x1 y1
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
            }
        }
        if {[dict exists $patches [$net getName]]} {
            foreach patch [dict get $patches [$net getName]] {
                lassign $patch layer x0 y0 x1 y1
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
            }
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }
        $wire detach
        $net clearGuides
        $net setSpecial
        dict set held [$net getName] [list $wire $shapes $guides]
    }
    return $held
}

# The li1 and met1 shapes and the vias of the named nets' wires, in
# buckets of 20 um, as {net x0 y0 x1 y1}.
proc low_wire_grid {nets} {
    set bucket [dbu 20.0]
    set grid {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x0 y0 x1 y1
            } else {
                lassign $shape layer x0 y0 x1 y1
                if {[$layer getName] ni {li1 met1}} continue
            }
            for {set gx [expr {$x0 / $bucket}]} {$gx <= $x1 / $bucket} {incr gx} {
                for {set gy [expr {$y0 / $bucket}]} {$gy <= $y1 / $bucket} {incr gy} {
                    dict lappend grid $gx,$gy [list [$net getName] $x0 $y0 $x1 $y1]
                }
            }
        }
    }
    return $grid
}

# Names of the nets in a grid whose shapes come within margin of a pin.
proc grid_hits {grid iterm grow} {
    set bucket [dbu 20.0]
    set names {}
    set box [$iterm getBBox]
    set px0 [expr {[$box xMin] - $grow}]
    set py0 [expr {[$box yMin] - $grow}]
    set px1 [expr {[$box xMax] + $grow}]
    set py1 [expr {[$box yMax] + $grow}]
    for {set gx [expr {$px0 / $bucket}]} {$gx <= $px1 / $bucket} {incr gx} {
        for {set gy [expr {$py0 / $bucket}]} {$gy <= $py1 / $bucket} {incr gy} {
            if {![dict exists $grid $gx,$gy]} continue
            foreach item [dict get $grid $gx,$gy] {
                lassign $item name x0 y0 x1 y1
                if {$x0 <= $px1 && $x1 >= $px0 && $y0 <= $py1 && $y1 >= $py0} {
                    lappend names $name
                }
            }
        }
    }
    return $names
}

# Clock nets that cannot be held around the named cells: those with a pin
# on one of them, and those whose wire on li1 or met1 passes within margin
# of one of their pins, since the router could then reach that pin only
# through the held wire.
proc nets_over_cells {nets insts margin} {
    set grid [low_wire_grid $nets]
    set names {}
    set grow [dbu $margin]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] eq "CLOCK"} {
                lappend names [$net getName]
            }
            lappend names {*}[grid_hits $grid $iterm $grow]
        }
    }
    return [lsort -unique $names]
}

proc restore_wire {name item} {
    lassign $item wire shapes guides
    set net [[ord::get_db_block] findNet $name]
    $net destroySWires
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
        set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $copy setIsConnectedToTerm $to_term
        $copy setIsJumper $jumper
    }
}

# Puts every held wire back and returns the names of nets whose shapes
# differ from what was held.
proc release_wires {held} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name item} $held {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            lappend changed $name
        }
        restore_wire $name $item
        if {[wire_shapes [$net getWire]] ne [lindex $item 1]} {
            lappend changed $name
        }
    }
    return [lsort -unique $changed]
}

# A held wire is fixed metal of the default rule to the router, which then
# routes new wires at the layer's own spacing beside a trunk. Obstructions
# on the trunk layers, as wide as each held trunk shape plus the rule's
# extra spacing on every side, keep new wires at the rule's spacing. They
# must be removed before any placement, whose check fails every cell under
# them, and before the database is written.
proc keep_out {held} {
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule grade3_trunk]
    set obstructions {}
    dict for {name item} $held {
        set net [$block findNet $name]
        set net_rule [$net getNonDefaultRule]
        if {$net_rule eq "NULL" || [$net_rule getName] ne "grade3_trunk"} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {[$layer getName] ni $grade3::trunk_layers} continue
                set extra [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
                if {$extra <= 0} continue
                lappend obstructions [odb::dbObstruction_create $block $layer \
                    [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
                    [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]]
            }
        }
    }
    return $obstructions
}

proc remove_keep_out {obstructions} {
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
}

# Trunk nets may touch met1 and met2 only in the gcells of their pins.
# A longer guide box on either layer means the net runs there.
proc report_trunk_guides {label} {
    set low 0
    set nets 0
    set examples {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "grade3_trunk"} continue
        incr nets
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ni {met1 met2}} continue
            set box [$guide getBox]
            if {max([$box dx], [$box dy]) > min([$box dx], [$box dy])} {
                incr low
                if {[llength $examples] < 5} {
                    lappend examples [format "%s %.1f um on %s" [$net getName] [microns [expr {max([$box dx], [$box dy])}]] [[$guide getLayer] getName]]
                }
            }
        }
    }
    puts "guides $label: $low met1/met2 boxes longer than one gcell on $nets trunk nets"
    foreach example $examples {
        puts "  $example"
    }
}

# TRUNK WIRE BLOCKAGES
# Placement blockages over the same shapes that nets_over_cells reads
# (li1 and met1 wires and every via), grown by its margin, so that no
# diode, tie cell or changed cell is legalized where a trunk net would
# have to give up its wire. The diode repair reads hard blockages too.
# They must go before check_placement, which fails every cell under one.
proc wire_blockages {nets margin} {
    set block [ord::get_db_block]
    set grow [dbu $margin]
    set boxes {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x0 y0 x1 y1
            } else {
                lassign $shape layer x0 y0 x1 y1
                if {[$layer getName] ni {li1 met1}} continue
            }
            dict set boxes "$x0 $y0 $x1 $y1" 1
        }
    }
    set blockages {}
    foreach box [dict keys $boxes] {
        lassign $box x0 y0 x1 y1
        lappend blockages [odb::dbBlockage_create $block [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
            [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    }
    return $blockages
}

proc remove_blockages {blockages} {
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
}
