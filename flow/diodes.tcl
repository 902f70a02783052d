# The global router's antenna repair gives up on a net that already has a
# diode (GRT-0243), and a second repair round after detailed routing stops
# in GRT-0232. Pins that still break the rule get one more diode each,
# placed beside the pin, here.

# Pins marked VIOLATED in a check_antennas report, as {net pin diodes}.
# The rule's limit rises with the diffusion area on the net, by about 400
# per um2 (174 for each diode). A pin gets one diode, and one more for
# each half of the limit by which its ratio is over, up to four. Pins far
# over the limit need a buffer instead, which the ECO places.
proc violated_pins {report} {
    set pins {}
    set net ""
    set pin ""
    set ratio ""
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {ratio:\s+([\d.]+)\s*$} $line -> ratio]} {
        } elseif {[string match "*(VIOLATED)*" $line]} {
            if {$net eq "" || $pin eq "" || ![regexp {Required ratio:\s+([\d.]+)} $line -> required] || $ratio eq ""} {
                close $channel
                error "diodes: a violation without its net, pin or ratios in $report: $line"
            }
            set count [expr {min(4, 1 + int(ceil(2.0 * ($ratio / max($required, 1.0) - 1.0))))}]
            if {![dict exists $pins $net,$pin] || [lindex [dict get $pins $net,$pin] 2] < $count} {
                dict set pins $net,$pin [list $net $pin $count]
            }
        }
    }
    close $channel
    return [dict values $pins]
}

# Names in the report and in the database may differ in escaped brackets.
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "diodes: no [string tolower $kind] $name in the database"
}

# A location for a cell of the given master at a pin, or just outside the
# nearest edge of the pin's macro
proc beside_pin {iterm master} {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
        set outline [$inst getBBox]
        set gap [dbu 2.0]
        set distances [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
            [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
        switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
            0 {set x [expr {[$outline xMin] - $gap - [$master getWidth]}]}
            1 {set x [expr {[$outline xMax] + $gap}]}
            2 {set y [expr {[$outline yMin] - $gap - [$master getHeight]}]}
            3 {set y [expr {[$outline yMax] + $gap}]}
        }
    }
    return [list $x $y]
}

# Adds the diodes beside each named pin and returns them. A pin on a macro
# gets its diodes just outside the macro's nearest edge.
proc add_pin_diodes {pairs master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set diodes {}
    foreach pair $pairs {
        lassign $pair net_name pin_name count
        set net [find_object Net $net_name]
        set slash [string last / $pin_name]
        set inst [find_object Inst [string range $pin_name 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        lassign [beside_pin $iterm $master] x y
        for {set copy 0} {$copy < $count} {incr copy} {
            set index 0
            while {[$block findInst ANTENNA_PIN_$index] ne "NULL"} {
                incr index
            }
            set diode [odb::dbInst_create $block $master ANTENNA_PIN_$index]
            [$diode findITerm DIODE] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            lappend diodes $diode
        }
    }
    return $diodes
}

# Legalizes the named cells with every other cell locked, so that only
# they move. Tie cells stay free, since a diode of the global router's
# repair may stand against one without its padding (DPL-0033), and the
# tie cells that moved are returned. The placement is not checked here,
# because the check fails every cell under a held wire (special metal on
# li1 and met1). The caller checks it once the wires are released.
proc place_alone {insts} {
    set block [ord::get_db_block]
    set new {}
    foreach inst $insts {
        dict set new [$inst getName] 1
    }
    set locked {}
    set ties {}
    foreach inst [$block getInsts] {
        if {[dict exists $new [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            dict set ties [$inst getName] [$inst getLocation]
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved {}
    dict for {name location} $ties {
        set inst [$block findInst $name]
        if {[$inst getLocation] ne $location} {
            lappend moved $inst
        }
    }
    return $moved
}

# Diodes whose pin lies within margin of a held wire on li1 or met1, which
# the router could not reach, are taken out again and returned by pin.
proc diodes_under_held {diodes held margin} {
    set block [ord::get_db_block]
    set boxes {}
    dict for {name item} $held {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni {li1 met1}} continue
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set grow [dbu $margin]
    set removed {}
    foreach diode $diodes {
        set pin [[$diode findITerm DIODE] getBBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= [$pin xMax] + $grow && $x1 >= [$pin xMin] - $grow
                && $y0 <= [$pin yMax] + $grow && $y1 >= [$pin yMin] - $grow} {
                lappend removed $diode
                break
            }
        }
    }
    return $removed
}

proc router_violations {report} {
    set count 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[string match "*violation type:*" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

# One round for the pins of a check_antennas report: diodes placed, tie
# cells that moved handled, and the nets concerned routed again globally.
# Held nets are left out, since they are not in the report.
proc pin_diode_round {report held congestion} {
    set block [ord::get_db_block]
    set pairs [violated_pins $report]
    set pairs [lmap pair $pairs {expr {[[find_object Net [lindex $pair 0]] isSpecial] ? [continue] : $pair}}]
    global_route -start_incremental
    set added [add_pin_diodes $pairs sky130_fd_sc_hd__diode_2]
    set moved [place_alone $added]
    set blocked [diodes_under_held $added $held 0.5]
    foreach diode $blocked {
        odb::dbInst_destroy $diode
    }
    set nets {}
    foreach pair $pairs {
        dict set nets [[find_object Net [lindex $pair 0]] getName] 1
    }
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set nets [[$iterm getNet] getName] 1
            }
        }
    }
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $congestion

    # The incremental route writes guides for the held nets again, which
    # the router then stops on (DRT-0218).
    foreach name [dict keys $held] {
        [$block findNet $name] clearGuides
    }
    return "[expr {[llength $added] - [llength $blocked]}] diodes at [llength $pairs] pins, [llength $blocked] left out under held wires, [llength $moved] tie cells moved"
}
