namespace eval clock_tree {
    variable trunk_buffer sky130_fd_sc_hd__clkbuf_16
    variable trunk_inverter sky130_fd_sc_hd__clkinv_16
    variable delay_buffer sky130_fd_sc_hd__clkbuf_2
    variable macro_margin 6.0       ;# a trunk buffer keeps this far from a macro's edge
    variable count 0                ;# cells added, for their names
    variable target                 ;# clock -> middle arrival that balancing aims at
    array set target {}
    variable stage_delay 0.18       ;# one clkbuf_2 into a tap, slow corner, aged
    variable taps                   ;# clock -> {inst ...}, the cells that head the leaf trees
    array set taps {}
    variable heads                  ;# clock -> {inst ...}, group buffers and gates below the inverters
    array set heads {}
    variable corrections            ;# cell name -> routed minus estimated arrival at its input, ns
    array set corrections {}
    variable tree_rows {}           ;# row y -> {x0 x1} spans of tree cells, for chain_points
}

# SINKS

proc clock_tree::port_net {clock} {
    set bterm [[ord::get_db_block] findBTerm $clock]
    if {$bterm eq "NULL"} {
        error "no clock port $clock"
    }
    return [$bterm getNet]
}

proc clock_tree::location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc clock_tree::is_gate {inst} {
    return [string match *dlclkp* [[$inst getMaster] getName]]
}

proc clock_tree::is_tree_cell {inst} {
    return [regexp {__clk(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

proc clock_tree::input_pin {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "[$inst getName]: no clock input"
}

proc clock_tree::output_pin {inst} {
    foreach name {X Y GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "[$inst getName]: no clock output"
}

proc clock_tree::loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend found $iterm
        }
    }
    return $found
}

proc clock_tree::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

proc clock_tree::drives_macro {gate} {
    set net [[output_pin $gate] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [loads $net] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# Unit gates drive registers, port gates an SRAM clock pin.
proc clock_tree::gates {clock} {
    set found {}
    foreach iterm [loads [port_net $clock]] {
        set inst [$iterm getInst]
        if {[is_gate $inst] && ![drives_macro $inst]} {
            lappend found $inst
        }
    }
    return $found
}

proc clock_tree::port_gates {clock} {
    set found {}
    foreach iterm [loads [port_net $clock]] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is on the clock port net, not behind a port gate"
        }
        if {[is_gate $inst] && [drives_macro $inst]} {
            lappend found $inst
        }
    }
    return $found
}

# The registers that launch into a port gate's macro port are the drivers
# of the port's address, data and control pins and of the gate's enable,
# traced back through buffers and inverters.
proc clock_tree::launch_registers {clock gate} {
    set port_net [port_net $clock]
    set macro_pin [lindex [loads [[output_pin $gate] getNet]] 0]
    set macro [$macro_pin getInst]
    set port [string index [[$macro_pin getMTerm] getName] end]
    set starts [list [$gate findITerm GATE]]
    foreach iterm [$macro getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[regexp "^(csb|web|wmask|addr|din)${port}(\\\[|$)" $name] && [$iterm getNet] ne "NULL"} {
            lappend starts $iterm
        }
    }
    set found {}
    foreach start $starts {
        set net [$start getNet]
        while {$net ne "NULL"} {
            set inst [driver $net]
            if {$inst eq "NULL"} break
            if {[[$inst getMaster] isSequential]} {
                set clock_pin [$inst findITerm CLK]
                if {$clock_pin ne "NULL" && [$clock_pin getNet] eq $port_net && $clock_pin ni $found} {
                    lappend found $clock_pin
                }
                break
            }
            if {![regexp {__(buf|inv|clkbuf|clkinv|dlygate\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]]} break
            set net "NULL"
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
    }
    return $found
}

# GEOMETRY

proc clock_tree::centroid {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set count [llength $items]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc clock_tree::span {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Items {object x y} are halved across the wider side of their spread until
# each group holds at most limit items and spans at most reach um.
proc clock_tree::bisect {items limit reach} {
    lassign [span $items] width height
    if {[llength $items] <= 1 || ([llength $items] <= $limit && [microns [expr {max($width, $height)}]] <= $reach)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 $half-1] $limit $reach] [bisect [lrange $sorted $half end] $limit $reach]]
}

# A point inside a macro or its margin moves to the nearest edge outside.
proc clock_tree::macro_boxes {} {
    variable macro_margin
    variable macro_boxes
    if {![info exists macro_boxes]} {
        set margin [dbu $macro_margin]
        set macro_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    return $macro_boxes
}

proc clock_tree::clear_of_macros {x y} {
    foreach box [macro_boxes] {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [dbu 20.0])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [dbu 3.0])}]
    return [list $x $y]
}

proc clock_tree::add_cell {master name x y} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "cannot create $name"
    }
    lassign [clear_of_macros $x $y] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm VPWR] connect [$block findNet vccd1]
    [$cell findITerm VPB] connect [$block findNet vccd1]
    [$cell findITerm VGND] connect [$block findNet vssd1]
    [$cell findITerm VNB] connect [$block findNet vssd1]
    return $cell
}

proc clock_tree::add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# TAPS

proc clock_tree::centre_gate {gate} {
    set items {}
    foreach iterm [loads [[output_pin $gate] getNet]] {
        lappend items [list $iterm {*}[location $iterm]]
    }
    lassign [centroid $items] x y
    lassign [clear_of_macros $x $y] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}

# A gate stands at the centre of its registers. Its taps stand at the
# middle of their clusters and hang on group buffers beside the gate, so
# that the gate drives a few short loads. A gate with more than
# direct_limit group buffers drives one clkbuf_16 beside it, the gated
# root, which drives them. The sdlclkp_4 output is a weak driver: with
# the 11 group buffers of the feedback gate (0.10 to 0.11 pF) its routed
# slew was 0.514 ns at ss, over the 0.5 ns limit. At ss the Liberty gives
# the gate 0.63 ns into 0.11 pF and 0.29 ns into one clkbuf_16, and the
# root 0.30 ns into the 0.11 pF, while the group buffers' input slew
# falls from 0.5 to about 0.15 ns (0.14 ns less delay in each), so the
# branch comes out faster, not later.
proc clock_tree::gate_head {clock gate limit reach group_size group_reach direct_limit} {
    variable trunk_buffer
    variable count
    centre_gate $gate
    set output [[output_pin $gate] getNet]
    $output setSigType CLOCK
    set taps [make_taps $clock $output $limit $reach]
    set groups [group_taps ${clock}_gated $taps $group_size $group_reach]
    set cells [lmap item $groups {[lindex $item 0] getInst}]
    if {[llength $groups] > $direct_limit} {
        set name ${clock}_gated_root_[incr count]
        set root [add_cell $trunk_buffer $name {*}[$gate getLocation]]
        connect_loads $root $name $groups
        [input_pin $root] connect $output
        set cells [linsert $cells 0 $root]
    } else {
        foreach item $groups {
            [lindex $item 0] connect $output
        }
    }
    gather $cells {*}[$gate getLocation]
    set clock_pin [$gate findITerm CLK]
    return [list $clock_pin {*}[location $clock_pin]]
}

# Taps are grouped under clkbuf_16 group buffers at the middle of each
# group.
proc clock_tree::group_taps {name taps group_size reach} {
    variable trunk_buffer
    variable count
    set groups {}
    foreach group [bisect $taps $group_size $reach] {
        set group_name ${name}_group_[incr count]
        lassign [centroid $group] x y
        set cell [add_cell $trunk_buffer $group_name $x $y]
        connect_loads $cell $group_name $group
        lappend groups [list [input_pin $cell] {*}[location [input_pin $cell]]]
    }
    return $groups
}

# Cells are set beside a point in columns of four, 14 um apart, on every
# other row, for the legalizer to settle. The route keeps a trunk net
# below met3 only in windows of about 1.4 um around its pins, and where
# the windows of two such cells touched, the router ran met1 from one to
# the other. Spaced so, no two windows meet.
proc clock_tree::gather {cells x y} {
    set index 0
    foreach cell $cells {
        lassign [clear_of_macros [expr {$x + [dbu [expr {14.0 * (1 + $index / 4)}]]}] \
            [expr {$y + [dbu [expr {5.44 * ($index % 4)}]]}]] cell_x cell_y
        $cell setLocation $cell_x $cell_y
        incr index
    }
}

# The loads of a net are clustered under taps. Registers in the edge
# channels, below or above every macro, form clusters of their own.
proc clock_tree::make_taps {clock source limit reach} {
    variable trunk_buffer
    variable taps
    variable count
    set block [ord::get_db_block]
    set bottom ""
    set top ""
    foreach box [macro_boxes] {
        lassign $box x0 y0 x1 y1
        if {$bottom eq "" || $y0 < $bottom} {
            set bottom $y0
        }
        if {$top eq "" || $y1 > $top} {
            set top $y1
        }
    }
    set regions [dict create south {} band {} north {}]
    foreach iterm [loads $source] {
        set inst [$iterm getInst]
        if {[is_gate $inst] || [[$inst getMaster] isBlock]} continue
        lassign [location $iterm] x y
        set region [expr {$y < $bottom ? "south" : ($y > $top ? "north" : "band")}]
        dict lappend regions $region [list $iterm $x $y]
    }
    set made {}
    dict for {region items} $regions {
        if {![llength $items]} continue
        foreach group [bisect $items $limit $reach] {
            set name ${clock}_tap_[incr count]
            lassign [centroid $group] x y
            set tap [add_cell $trunk_buffer $name $x $y]
            set net [add_net $name]
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            [output_pin $tap] connect $net
            [input_pin $tap] connect $source
            lappend taps($clock) $tap
            lappend made [list [input_pin $tap] {*}[location [input_pin $tap]]]
        }
    }
    return $made
}

# TRUNK

# The trunk has four levels: one clkbuf_16 at the clock port, two levels
# of clkinv_16 on the long runs, and clkbuf_16 group buffers over the
# taps. Gates take the place of group buffers. The inverters
# drive the long runs because a clkinv_16 is about 0.25 ns faster than a
# clkbuf_16 on a millimetre of trunk at the slow corner, and two levels of
# them keep the polarity. A first-level inverter drives at most
# first_fanout second-level ones and a root at most root_fanout first-level
# ones, since each load adds its share of the long runs.
proc clock_tree::build_trunk {clock taps gates group_size fanout first_fanout root_fanout fractions reaches} {
    variable trunk_buffer
    variable trunk_inverter
    variable heads
    set block [ord::get_db_block]
    set port [port_net $clock]
    set bterm [$block findBTerm $clock]
    set port_box [[lindex [$bterm getBPins] 0] getBBox]
    set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set root_y [expr {[[$block getCoreArea] yMin] + [dbu 2.72]}]

    lassign $reaches group_reach second_reach
    set leaves [group_taps $clock $taps $group_size $group_reach]
    lappend leaves {*}$gates
    set heads($clock) [lmap item $leaves {[lindex $item 0] getInst}]

    # Inverter levels, grouped from the bottom and placed from the top
    set seconds [bisect $leaves $fanout $second_reach]
    set second_points [lmap group $seconds {centroid $group}]
    set firsts [bisect [lmap group $seconds point $second_points {list $group {*}$point}] $first_fanout 100000.0]
    lassign $fractions first_fraction second_fraction
    set first_count 0
    set second_count 0
    set first_pins {}
    foreach first $firsts {
        lassign [centroid $first] x y
        set first_x [expr {round($root_x + $first_fraction * ($x - $root_x))}]
        set first_y [expr {round($root_y + $first_fraction * ($y - $root_y))}]
        set name ${clock}_first_[incr first_count]
        set first_cell [add_cell $trunk_inverter $name $first_x $first_y]
        set second_pins {}
        foreach item $first {
            lassign $item group x y
            lassign [$first_cell getLocation] first_x first_y
            set x [expr {round($first_x + $second_fraction * ($x - $first_x))}]
            set y [expr {round($first_y + $second_fraction * ($y - $first_y))}]
            set name ${clock}_second_[incr second_count]
            set second_cell [add_cell $trunk_inverter $name $x $y]
            connect_loads $second_cell $name $group
            lappend second_pins [list [input_pin $second_cell]]
        }
        connect_loads $first_cell ${clock}_first_$first_count $second_pins
        lappend first_pins [list [input_pin $first_cell] {*}[$first_cell getLocation]]
    }

    # Root buffers side by side at the port, each over its share of the
    # first-level inverters
    set root_cells {}
    set root_count 0
    foreach group [bisect $first_pins $root_fanout 100000.0] {
        set root [add_cell $trunk_buffer ${clock}_root_[incr root_count] $root_x $root_y]
        connect_loads $root ${clock}_root_$root_count $group
        [input_pin $root] connect $port
        lappend root_cells $root
    }
    gather $root_cells $root_x $root_y
    $port setSigType CLOCK
    return "[llength $taps] taps, [llength $gates] gates, [llength $leaves] group buffers and gates, $second_count second and $first_count first level inverters, $root_count root buffers"
}

# The listed input pins leave their nets for a new net driven by the cell.
proc clock_tree::connect_loads {cell name items} {
    set net [add_net $name]
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
    [output_pin $cell] connect $net
    return $net
}

# LEAVES

# Every net below the tree cells and port gates that heads reach, with the
# sinks on it.
proc clock_tree::below {net} {
    set nets [list $net]
    set sinks {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [loads [lindex $nets $index]] {
            set inst [$iterm getInst]
            if {[is_tree_cell $inst] || [is_gate $inst]} {
                set next [[output_pin $inst] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $nets $sinks]
}

# PORT GATES

# A port gate takes the place of a tap. It stands beside its macro clock
# pin, and a group buffer of its own drives it together with the taps of
# the registers that launch into the port, so that launch and capture
# share the tree down to the last stage.
# The clk1 pins are on the macro's far edge from the logic, so a port
# group can run around a 416 um macro to its gate and out to launch
# registers placed far from the macro: the group net of u_buf_b0's port 1
# carried 0.33 pF of routed wire and gave 0.567 ns at ss. Where the gate
# and its launch registers span more than span_limit um (half perimeter),
# the registers more than near_reach um further from the gate than the
# nearest one get taps of their own among them, and relays, clkbuf_16
# buffers beside the group buffer, drive those taps over the long run.
# A relay is driven from the group buffer's own input net, so the far
# registers keep a tap's depth and share the tree with the gate down to
# that net. Relays that drove the registers directly gave 257 ps at their
# clock pins at tt (release run signoff-10), over the 150 ps that taps
# are sized for. Relays under the group buffer that drove taps put those
# registers a stage late, 0.10 to 0.15 ns past every other sink at the
# tree stage.
proc clock_tree::port_head {clock gate registers limit reach span_limit near_reach relay_size relay_reach} {
    variable taps
    variable trunk_buffer
    variable count
    set macro_pin [lindex [loads [[output_pin $gate] getNet]] 0]
    lassign [clear_of_macros {*}[pin_point $macro_pin]] x y
    [input_pin $gate] disconnect
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [[output_pin $gate] getNet] setSigType CLOCK
    set gate_item [list [input_pin $gate] {*}[location [input_pin $gate]]]
    set register_items {}
    foreach iterm $registers {
        $iterm disconnect
        lappend register_items [list $iterm {*}[location $iterm]]
    }
    set near $register_items
    set far {}
    lassign [span [concat [list $gate_item] $register_items]] width height
    if {[llength $register_items] > 1 && [microns [expr {$width + $height}]] > $span_limit} {
        lassign $gate_item - gate_x gate_y
        set distances [lmap item $register_items {
            expr {abs([lindex $item 1] - $gate_x) + abs([lindex $item 2] - $gate_y)}
        }]
        set bound [expr {[tcl::mathfunc::min {*}$distances] + [dbu $near_reach]}]
        set near {}
        foreach item $register_items distance $distances {
            if {$distance <= $bound} {
                lappend near $item
            } else {
                lappend far $item
            }
        }
    }
    set items [list $gate_item]
    foreach group [bisect $near $limit $reach] {
        lappend items [port_tap $clock $group]
    }
    lappend taps($clock) $gate
    set name ${clock}_port_group_[incr count]
    lassign [centroid $items] x y
    set group [add_cell $trunk_buffer $name $x $y]
    connect_loads $group $name $items
    set cells [list $group]
    if {[llength $far]} {
        set far_taps [lmap cluster [bisect $far $limit $reach] {port_tap $clock $cluster}]
        foreach relay_taps [bisect $far_taps $relay_size $relay_reach] {
            set relay_name ${clock}_port_relay_[incr count]
            set relay [add_cell $trunk_buffer $relay_name $x $y]
            connect_loads $relay $relay_name $relay_taps
            lappend cells $relay
        }
    }
    gather $cells $x $y
    return [lmap cell $cells {list [input_pin $cell] {*}[location [input_pin $cell]]}]
}

proc clock_tree::port_tap {clock group} {
    variable taps
    variable trunk_buffer
    variable count
    set name ${clock}_tap_[incr count]
    lassign [centroid $group] x y
    set tap [add_cell $trunk_buffer $name $x $y]
    connect_loads $tap $name $group
    lappend taps($clock) $tap
    return [list [input_pin $tap] {*}[location [input_pin $tap]]]
}

proc clock_tree::pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
        return [list $x $y]
    }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# BALANCE

# Routed minus estimated arrival at each listed cell's input, from a file
# of name and value lines that flow/clock_corrections.tcl writes.
proc clock_tree::read_corrections {file} {
    variable corrections
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string match "#*" $line]} continue
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "$file: cannot read line: $line"
        }
        set corrections([lindex $line 0]) [lindex $line 1]
    }
    close $in
    return [array size corrections]
}

proc clock_tree::correction {cell} {
    variable corrections
    set name [$cell getName]
    if {[info exists corrections($name)]} {
        return $corrections($name)
    }
    return 0.0
}

# {cell middle} for each listed cell with sinks below it: the middle of
# its sinks' earliest and latest arrival, plus the cell's correction.
proc clock_tree::middles {cells} {
    set arrival [arrivals]
    set middles {}
    foreach cell $cells {
        lassign [below [[output_pin $cell] getNet]] nets sinks
        set values {}
        foreach iterm $sinks {
            if {[dict exists $arrival $iterm]} {
                lappend values [dict get $arrival $iterm]
            }
        }
        if {![llength $values]} continue
        set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0 + [correction $cell]}]
        lappend middles [list $cell $middle]
    }
    return $middles
}

# Points for a chain of stages in front of a cell at x y, width wide, 6 um
# apart in its row, leftwards, else rightwards past the cell, else every
# other row down or up:
# the first way whose points all stay clear of the macros and the core's
# edge. A chain that ran into a macro's margin was pushed onto one spot,
# the legalizer stacked its stages in adjacent rows, and the router
# joined two of them with 5.2 um of met2 (clk_dsp_delay_749, route of the
# held outline).
# The points also stay off every other tree cell. Two stages of one chain
# that the legalizer set on either side of a group buffer were joined over
# that buffer's pin windows by 7.0 um of met1 (clk_dsp_delay_902, trunk
# trial of 1898e1d).
proc clock_tree::chain_points {x y width stages} {
    variable delay_buffer
    set stage_width [[[ord::get_db] findMaster $delay_buffer] getWidth]
    set ways [list [list 0 [dbu -6.0] 0] [list $width [dbu 6.0] 0] [list 0 0 [dbu -10.88]] [list 0 0 [dbu 10.88]]]
    foreach way $ways {
        lassign $way offset step_x step_y
        set points {}
        set clear 1
        for {set stage 0} {$stage < $stages} {incr stage} {
            set point [list [expr {$x + $offset + $step_x * ($stage + 1)}] [expr {$y + $step_y * ($stage + 1)}]]
            if {[clear_of_macros {*}$point] ne $point || [over_tree_cell {*}$point $stage_width]} {
                set clear 0
                break
            }
            lappend points $point
        }
        if {$clear} {
            return $points
        }
    }
    set points {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        lappend points [list [expr {$x - [dbu [expr {6.0 * ($stage + 1)}]]}] $y]
    }
    return $points
}


# Tree cells and gates by the y of their row, as {x0 x1} spans
proc clock_tree::find_tree_rows {} {
    variable tree_rows
    set tree_rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_tree_cell $inst] && ![is_gate $inst]} continue
        set box [$inst getBBox]
        dict lappend tree_rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc clock_tree::over_tree_cell {x y width} {
    variable tree_rows
    if {![dict exists $tree_rows $y]} {
        return 0
    }
    foreach span [dict get $tree_rows $y] {
        lassign $span x0 x1
        if {$x < $x1 && $x + $width > $x0} {
            return 1
        }
    }
    return 0
}

# Late arrival at the slow corner of every clock pin of a register, latch
# or macro, keyed by instance and pin.
proc clock_tree::arrivals {} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set found $iterm [get_property $pin arrival_max_rise]
    }
    return $found
}

# The sinks below each listed cell are brought towards a common middle
# arrival by clkbuf_2 stages in front of the cell. The target is set once,
# by the latest cell before any stage is added (or by the caller), and stages may carry a
# cell's middle at most overshoot past it, so that rounding can't ratchet
# the insertion up. Each stage stands 6 um from the one it drives, so
# that a chain keeps to its row and the pin windows of the route stay
# apart (chain_points). Stacked on one spot, the legalizer put the stages
# of a chain in adjacent rows, where the router joined them on met2. A
# later round adds its stages at the upstream end of the chain, so that
# no net of the chain passes over one of its own stages.
proc clock_tree::balance {clock cells overshoot} {
    variable target
    variable delay_buffer
    set middles [middles $cells]
    if {![info exists target($clock)]} {
        set target($clock) [tcl::mathfunc::max {*}[lmap item $middles {lindex $item 1}]]
    }
    variable stage_delay
    variable count
    variable tree_rows
    find_tree_rows
    set added 0
    foreach item $middles {
        lassign $item cell middle
        set stages [expr {int(floor(($target($clock) - $middle + $overshoot) / $stage_delay))}]
        if {$stages < 1} continue
        # A later round carries on from the far end of the cell's chain
        set pin [input_pin $cell]
        set from $cell
        while {1} {
            set driver [driver [$pin getNet]]
            if {$driver eq "NULL" || ![string match ${clock}_delay_* [$driver getName]] || [llength [loads [$pin getNet]]] != 1} break
            set from $driver
            set pin [input_pin $driver]
        }
        lassign [$from getLocation] x y
        set points [chain_points $x $y [[$from getMaster] getWidth] $stages]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set name ${clock}_delay_[incr count]
            set delay [add_cell $delay_buffer $name {*}[lindex $points $stage]]
            set box [$delay getBBox]
            dict lappend tree_rows [$box yMin] [list [$box xMin] [$box xMax]]
            set net [add_net $name]
            set upstream [$pin getNet]
            $pin disconnect
            $pin connect $net
            [output_pin $delay] connect $net
            [input_pin $delay] connect $upstream
            set pin [input_pin $delay]
            incr added
        }
    }
    return $added
}

# Every buffer, inverter and gate of a clock's tree is made FIRM, so that
# later legalization and repair leave the tree where it was balanced and
# its nets are not rerouted.
proc clock_tree::fix_cells {clock} {
    set nets [list [port_net $clock]]
    set fixed 0
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [loads [lindex $nets $index]] {
            set inst [$iterm getInst]
            if {![is_tree_cell $inst] && ![is_gate $inst]} continue
            $inst setPlacementStatus FIRM
            incr fixed
            set next [[output_pin $inst] getNet]
            if {$next ne "NULL"} {
                lappend nets $next
            }
        }
    }
    return $fixed
}

# Each buffer, inverter and gate of a clock's tree is mirrored in place
# where that shortens its input and output nets, in the order of the walk
# from the clock port, and kept as it is on a tie. A stage that stands right of the
# cell it drives then has its output pin on the near side. With the
# output on the far side, the router ran met1 across the stage's own
# joined pin windows (7.0 um on clk_dsp_delay_648 in a route of the tree
# stage without mirroring).
proc clock_tree::net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc clock_tree::mirror_cells {clock} {
    set flips {R0 MY MY R0 MX R180 R180 MX}
    set nets [list [port_net $clock]]
    set mirrored 0
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [loads [lindex $nets $index]] {
            set inst [$iterm getInst]
            if {![is_tree_cell $inst] && ![is_gate $inst]} continue
            set output [[output_pin $inst] getNet]
            set cell_nets [list [lindex $nets $index]]
            if {$output ne "NULL"} {
                lappend nets $output
                lappend cell_nets $output
            }
            set before 0
            foreach net $cell_nets {
                incr before [net_span $net]
            }
            set orient [$inst getOrient]
            lassign [$inst getLocation] x y
            $inst setOrient [dict get $flips $orient]
            $inst setLocation $x $y
            set after 0
            foreach net $cell_nets {
                incr after [net_span $net]
            }
            if {$after < $before} {
                incr mirrored
            } else {
                $inst setOrient $orient
                $inst setLocation $x $y
            }
        }
    }
    return $mirrored
}

# REPORT

# Insertion and spread of each clock over its sinks, and the same for each
# tap, into a file.
proc clock_tree::report_arrivals {clocks file} {
    variable taps
    set arrival [arrivals]
    set out [open $file w]
    foreach clock $clocks {
        set all {}
        set corrected {}
        set lines {}
        foreach tap $taps($clock) {
            lassign [below [[output_pin $tap] getNet]] nets sinks
            set values {}
            foreach iterm $sinks {
                if {[dict exists $arrival $iterm]} {
                    lappend values [dict get $arrival $iterm]
                }
            }
            if {![llength $values]} continue
            set correction [correction $tap]
            lappend all {*}$values
            lappend corrected {*}[lmap value $values {expr {$value + $correction}}]
            lappend lines [format "  %-40s %5d sinks  %6.3f .. %6.3f ns  correction %+.3f ns" [$tap getName] [llength $values] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $correction]
        }
        set summary [format "%s: %d sinks, insertion %.3f ns, skew %.3f ns (slow corner, late derate)" $clock [llength $all] \
            [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
        puts "cts: $summary"
        puts $out $summary
        set summary [format "%s: with the taps' corrections, insertion %.3f ns, skew %.3f ns" $clock \
            [tcl::mathfunc::max {*}$corrected] [expr {[tcl::mathfunc::max {*}$corrected] - [tcl::mathfunc::min {*}$corrected]}]]
        puts "cts: $summary"
        puts $out $summary
        puts $out [join $lines "\n"]
    }
    close $out
}
