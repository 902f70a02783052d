# The detailed router reroutes any net near a change, clock trunks
# included, and neither FIXED wires nor dont_touch stop it. A held net is
# therefore turned into a special net for the duration: its wire leaves
# the net, its shapes stand in as special wires, which the router treats
# as fixed metal, and the wire is put back afterwards. Its guides go, since
# the router stops on a guide that no routed net connects.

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

# Returns a dict of net name -> {wire shapes} for the nets it holds.
proc hold_wires {nets} {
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
                odb::dbSBox_create $swire $via [expr {$x0 - [$box xMin]}] [expr {$y0 - [$box yMin]}] NONE
            } else {
                lassign $shape layer x0 y0 x1 y1
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
            }
        }
        $wire detach
        $net clearGuides
        $net setSpecial
        dict set held [$net getName] [list $wire $shapes]
    }
    return $held
}

# Puts every held wire back and returns the names of nets whose shapes
# differ from what was held.
proc release_wires {held} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name item} $held {
        lassign $item wire shapes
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
