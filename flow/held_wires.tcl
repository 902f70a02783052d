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
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        }
        $wire detach
        $net clearGuides
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }
        $net setSpecial
        dict set held [$net getName] [list $wire $shapes $guides]
    }
    return $held
}

# Held nets that the router's report names in a violation. A new or
# resized cell whose pin lies under a held wire cannot be reached, and the
# router cannot move the held wire to make room.
proc held_conflicts {report held} {
    set names {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            if {[dict exists $held $name]} {
                lappend names $name
            }
        }
    }
    close $channel
    return [lsort -unique $names]
}

# The named nets get their wires and guides back as ordinary nets, so
# that the router may move them, and leave the held set.
proc free_wires {held names} {
    set block [ord::get_db_block]
    foreach name $names {
        lassign [dict get $held $name] wire shapes guides
        set net [$block findNet $name]
        $net destroySWires
        $net clearSpecial
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 congested
            odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
        }
        set held [dict remove $held $name]
    }
    return $held
}

# Puts every held wire back and returns the names of nets whose shapes
# differ from what was held.
proc release_wires {held} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name item} $held {
        lassign $item wire shapes guides
        set net [$block findNet $name]
        $net destroySWires
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            lappend changed $name
            odb::dbWire_destroy [$net getWire]
        }
        $wire attach $net
        if {[wire_shapes [$net getWire]] ne $shapes} {
            lappend changed $name
        }
    }
    return [lsort -unique $changed]
}
