source flow/setup.tcl
source flow/names.tcl
source flow/held_wires.tcl
source flow/diodes.tcl
source flow/trunk_guides.tcl

# The reroute runs on eight threads, pinned so that a rerun repeats.
set_thread_count 8

# Twelve access points a pin, as in the antenna stage, which stopped on
# a long met1 pin with none inside a worker's box (DRT-1231) at 3.
set access_points 12

# The ECO runs twice. The first pass patches the routed database from its
# extraction; the second patches the first pass's result from the
# extraction of that result, where the nets that the first pass made are
# routed and measured. ECO_SOURCE names the database that a pass reads
# and ECO_TAG the files that it writes.
set source_stage [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route"}]
set tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : "eco"}]
set antenna_report [dict get {route route_antennas.txt eco_patched eco_antennas.txt} $source_stage]
read_db $build/$source_stage.odb
rename_clashing_nets
read_corners {slow typical fast}
read_wire_rc
set block [ord::get_db_block]
set start [clock seconds]
set_routing_layers -signal met1-met4 -clock met3-met4

set ::scan_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use {*__probe* *__lpflow* *__clkbuf* *__clkinv* *__clkdly* *__dlymetal* *__edf* *__sedf*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The same adjustments as the global route of the route stage. Without
# them the incremental routes below stop in GRT-0232.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# PARASITICS
# The routed database's extraction comes from a session of its own. Nets
# that the repair below makes are not in it, and without an estimate the
# repair judged them with no wire at all (EST-0027): three buf_1 drivers
# that it inserted in signoff-3 drove routed nets at up to 1.19 ns. Every
# net therefore gets a placement estimate first, and the extraction is read
# over it, so that only new and changed nets keep an estimate.
estimate_parasitics -placement
foreach corner {slow typical fast} {
    read_spef -corner $corner $build/${source_stage}_$corner.spef
}

proc report_state {label file} {
    puts "eco: $label"
    foreach corner {slow typical fast} {
        puts [format "eco: %s %-7s setup %7.3f ns  hold %7.3f ns" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
}

report_state before $build/${tag}_electrical_before.txt

# CLOCK NETWORK
# Nothing that touches a clock net may change. The clock nets and the
# tree's cells are dont_touch for the repair. Registers and SRAMs cannot
# be, because a dont_touch load pin stops buffering with an error, so
# every register and latch cell is dont_use instead and no register can
# be resized. A resized one would leave its clock net dirty, and the
# incremental global route would take that net's wire. The check below
# fails the stage if any cell on a clock net still moved or changed.
set clock_nets {}
set clock_terms {}
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets $net
    set terms {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terms [$inst getName]/[[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} continue
        dict set clock_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set clock_terms [$net getName] [lsort $terms]
}
set tree_cells {}
dict for {name cell} $clock_cells {
    if {![[[$block findInst $name] getMaster] isSequential]} {
        lappend tree_cells $name
    }
}
set_dont_touch [get_nets [lmap net $clock_nets {$net getName}]]
set_dont_touch [get_cells $tree_cells]
set dont_use {*__probe* *__lpflow* *__clkbuf* *__clkinv* *__clkdly* *__dlymetal* *__edf* *__sedf* *__df* *__sdf* *__dl*}
set_dont_use $dont_use
puts "eco: [llength $clock_nets] clock nets, [llength $tree_cells] tree cells held, [dict size $clock_cells] cells on clock nets watched"

# REPAIR
# Cells that stay are locked around legalization, so that only new and
# resized cells move. Hold is repaired at every corner with a margin that
# sign-off's own extraction keeps.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# SRAM OUTPUTS
# An SRAM output can't be sized, and the buffer that repair_design puts on
# its net stands along the wire, so a reroute can lengthen the part that
# the macro still drives: u_buf_a1/u_macro/dout0[14] ended at 28.82 fF
# against its 27.56 fF limit after the second pass of signoff-10, where
# this flow's extraction gave 27.6 fF. An SRAM output over 80% of its
# Liberty limit by the extraction drives a buf_4 beside its pin instead,
# which takes every load.
proc output_limit {master_name} {
    global kit
    set channel [open [grade3::lib_path $kit $master_name]]
    set text [read $channel]
    close $channel
    if {![regexp {bus\(dout0\)\s*\{[^\}]*?max_capacitance\s*:\s*([\d.eE+-]+)} $text -> limit]} {
        error "eco: no output capacitance limit in the Liberty of $master_name"
    }
    return $limit
}
set slow_scene [sta::find_scene slow]
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set limit [output_limit [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set net [get_nets -of_objects $pin]
        if {[$net capacitance $slow_scene max] <= 0.8 * $limit * 1e-12} continue
        set loads [lmap load [get_pins -of_objects $net] {expr {[get_property $load direction] eq "input" ? $load : [continue]}}]
        lassign [beside_pin $iterm [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]] x y
        insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name sram_output_buffer \
            -net_name sram_output_net -location [list [microns $x] [microns $y]]
        incr sram_buffers
    }
}
puts "eco: $sram_buffers SRAM outputs over 80% of their capacitance limit buffered at the pin"

repair_design -slew_margin 10 -cap_margin 20

# ANTENNA BUFFERS
# Diodes cannot bring the pins that the antenna stage left over the rule
# under it. The limit rises by only about 400 for each um2 of diode, and
# an SRAM address pin at 14,096 against 8,181 would need some 60 diodes.
# Each such pin gets a buf_8 beside it instead, whose input has twelve
# times the gate area of an SRAM pin (0.7425 um2), so that the long wire
# ends on the buffer.
set antenna_buffers 0
foreach entry [violated_pins $build/$antenna_report] {
    lassign $entry net_name pin_name
    set slash [string last / $pin_name]
    set inst [find_object Inst [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set pins [get_pins -quiet [string map {\\ {}} $pin_name]]
    if {[llength $pins] != 1} {
        error "eco: antenna pin $pin_name not found for its buffer"
    }
    lassign [beside_pin $iterm [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]] x y
    insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__buf_8 -buffer_name antenna_buffer \
        -net_name antenna_net -location [list [microns $x] [microns $y]]
    incr antenna_buffers
}
puts "eco: $antenna_buffers buffers at pins that $source_stage left over the antenna rule"

# SLEW FROM THE ROUTED EXTRACTION
# repair_design judges the nets that it repairs without wire parasitics
# here (EST-0027), and it left buf_1 drivers of routed 60 fF nets at
# 1.12 ns. Drivers of nets over 80% of the data limit by the extraction are
# sized up one step a round. Registers are dont_use, and nets driven by
# registers, macros, ports or cells on a clock net are only counted.
proc slow_drivers {limit file} {
    global clock_cells
    set_max_transition $limit [current_design]
    report_check_types -max_slew -violators > $file
    set_max_transition $grade3::data_transition [current_design]
    set drivers {}
    set others {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} continue
        set slash [string last / $pin]
        if {$slash < 0} {
            dict set others $pin 1
            continue
        }
        set inst [find_object Inst [string range $pin 0 [expr {$slash - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]
            || [dict exists $clock_cells [$driver getName]]} {
            dict set others [$net getName] 1
        } else {
            dict set drivers [$driver getName] $driver
        }
    }
    close $channel
    return [list [dict values $drivers] [dict keys $others]]
}

proc size_up {inst dont_use} {
    if {![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> base size]} {
        return 0
    }
    foreach step {1 2 3 4 6 8 12 16} {
        if {$step <= $size} continue
        set name $base$step
        set barred 0
        foreach pattern $dont_use {
            set barred [expr {$barred || [string match $pattern $name]}]
        }
        if {$barred} continue
        set master [[ord::get_db] findMaster $name]
        if {$master ne "NULL"} {
            $inst swapMaster $master
            return 1
        }
    }
    return 0
}

proc size_rounds {label} {
    global build dont_use tag
    for {set round 1} {$round <= 3} {incr round} {
        lassign [slow_drivers [expr {0.8 * $grade3::data_transition}] $build/${tag}_slew_${label}_$round.txt] drivers others
        set sized 0
        foreach inst $drivers {
            incr sized [size_up $inst $dont_use]
        }
        puts "eco: slew round $label $round, [llength $drivers] drivers over 80% of the limit, $sized sized up, [llength $others] nets with a register, macro or port driver"
        if {!$sized} break
    }
}
size_rounds sizing

# NETS LEFT OVER 90%
# A net still over 90% of the limit once its driver is at its largest size,
# or whose driver may not change, is split: the half of its loads farther
# from the driver moves onto a buf_8 at their centre. Diodes are loads and
# move with the pins beside them. In signoff-3 two buf_16 nets in u_solver
# with 34 and 48 loads, most of them diodes, ended at 1.06 ns. A net of
# fewer than four loads is one long wire, and its buffer stands halfway
# between the driver and the loads' centre and takes them all: in a trial,
# a nand3_4 drove a repeater that the first pass had put far away at
# 1.10 ns.
proc split_far_half {net_name pin} {
    set loads {}
    set driver ""
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
        set iterm [sta::sta_to_db_pin $load]
        if {$iterm eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
        } else {
            lappend loads [list $load $x $y]
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        return 0
    }
    lassign $driver dx dy
    if {[llength $loads] < 4} {
        set far $loads
    } else {
        set far [lrange [lsort -integer -index 3 [lmap item $loads {
            lassign $item load x y
            list $load $x $y [expr {abs($x - $dx) + abs($y - $dy)}]
        }]] [expr {[llength $loads] / 2}] end]
    }
    set sum_x 0
    set sum_y 0
    foreach item $far {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
    }
    set x [expr {$sum_x / [llength $far]}]
    set y [expr {$sum_y / [llength $far]}]
    if {[llength $loads] < 4} {
        set x [expr {($dx + $x) / 2}]
        set y [expr {($dy + $y) / 2}]
    }
    insert_buffer -load_pins [lmap item $far {lindex $item 0}] -buffer_cell sky130_fd_sc_hd__buf_8 \
        -buffer_name slew_split -net_name slew_split_net -location [list [microns $x] [microns $y]]
    return 1
}

set_max_transition [expr {0.9 * $grade3::data_transition}] [current_design]
report_check_types -max_slew -violators > $build/${tag}_slew_over90.txt
set_max_transition $grade3::data_transition [current_design]
# The nets are listed before any is split, so that loads moved onto a new
# buffer are not split again.
set over {}
set channel [open $build/${tag}_slew_over90.txt]
while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] != 1} continue
    set db_net [sta::sta_to_db_net [get_nets -of_objects $pins]]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || [dict exists $over [$db_net getName]]} continue
    dict set over [$db_net getName] $pins
}
close $channel
set split_nets {}
set split 0
dict for {name pins} $over {
    incr split [split_far_half $name $pins]
    lappend split_nets $name
}
puts "eco: [llength $split_nets] nets over 90% of the limit after sizing, $split split: $split_nets"
size_rounds split

# Setup is repaired to a margin, since the reroute of the patch moves the
# slack from the repair's own figure (+0.017 ns estimated against -0.040 ns
# extracted on the decision loop in a trial with 935 nets rerouted).
# Buffer removal is left out. With the global router's incremental session
# open, the first removal in signoff-12's second pass stopped the stage
# (GRT-0703, no route segment at the pin).
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 3

# Tie cells stay free as well. The route stage's diodes may stand against
# one without its padding, which the legalizer then repairs by moving the
# tie cell and not the routed diode. Placement blockages over the trunk
# wires, as in the antenna stage, keep new and resized cells off them.
set trunk_nets [trunk_nets]
set trunk_names [lmap net $trunk_nets {$net getName}]
set blockages [wire_blockages $trunk_nets 0.5]
puts "eco: [llength $blockages] placement blockages over the trunk wires below met3"
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
remove_blockages $blockages
check_placement -verbose
set blockages [wire_blockages $trunk_nets 0.5]

set moved {}
dict for {name cell} $clock_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $cell} {
        lappend moved $name
    }
}
foreach net $clock_nets {
    set terms [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
    if {$terms ne [dict get $clock_terms [$net getName]]} {
        lappend moved [$net getName]
    }
}
if {[llength $moved]} {
    error "eco: the repair changed the clock network at [llength $moved] cells or nets: [lrange $moved 0 9]"
}

# Nets whose pins were added, resized or moved lose their wires and are
# routed again.
set touched 0
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    lappend changed_cells $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} {
            error "eco: clock net [$net getName] would lose its wire at $name"
        }
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: $touched nets unrouted for the patch"

# CHANGED CELLS BESIDE TRUNK WIRES
# A trunk net freed below is routed again from the incremental global
# route, and in run signoff-4 the two trunk nets that the first pass freed
# (clk_dsp_group_486_net, clk_dsp_second_2_net) came back with three more
# runs below met3, which the comparison with the routed database failed.
# Changed cells with a pin within 0.5 um of a trunk net's li1 or met1 wire
# are therefore moved a row or two away first. Their nets are unrouted
# already; those of tie cells that the legalizer moved are unrouted here.
# The named cells that have a signal pin within margin of the li1 or met1
# wire of one of the nets, other than a pin on that net itself.
proc cells_under_wires {nets insts margin} {
    set grid [low_wire_grid $nets]
    set grow [dbu $margin]
    set found {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set hits [lsearch -all -inline -not -exact [grid_hits $grid $iterm $grow] [$net getName]]
            if {[llength $hits]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Cells with a pin within margin of a trunk net's wire on li1 or met1 are
# moved a row or two up or down from where they stand, one offset a round,
# and legalized alone. Returns the cells moved, the tie cells that the
# legalizer moved, and the cells still beside a trunk wire.
proc cells_off_trunks {trunk_nets cells margin} {
    set row [dbu 2.72]
    set blocking [cells_under_wires $trunk_nets $cells $margin]
    set origin {}
    set ties {}
    foreach offset {1 -1 2 -2} {
        if {![llength $blocking]} break
        foreach cell $blocking {
            if {![dict exists $origin [$cell getName]]} {
                dict set origin [$cell getName] [list $cell {*}[$cell getLocation]]
            }
            lassign [dict get $origin [$cell getName]] - x y
            $cell setLocation $x [expr {$y + $offset * $row}]
        }
        lappend ties {*}[place_alone $blocking]
        set blocking [cells_under_wires $trunk_nets $blocking $margin]
    }
    set moved [lmap item [dict values $origin] {lindex $item 0}]
    return [list $moved [lsort -unique $ties] $blocking]
}

lassign [cells_off_trunks $trunk_nets $changed_cells 0.5] moved_cells moved_ties still
foreach inst $moved_ties {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $moved_cells] changed cells moved off trunk wires, [llength $still] still beside one, [llength $moved_ties] tie cells moved"

# CLOCK NETS AT CHANGED CELLS
# A clock wire on li1 or met1 over the pin of a new or moved cell would
# leave the router no way to that pin, so such a clock net cannot be held.
# Left with its old wire and guides, the first one rerouted stopped the
# router (DRT-0206, a pin not reached). It is routed again from the global
# route instead, named here, and the comparison with the routed database
# judges every clock figure.
set free [nets_over_cells $clock_nets $changed_cells 0.5]
set freed_trunks [lmap name $free {expr {$name in $trunk_names ? $name : [continue]}}]
if {[llength $freed_trunks]} {
    error "eco: [llength $freed_trunks] trunk nets pass over or reach a changed cell and would have to be routed again: $freed_trunks"
}
puts "eco: [llength $free] leaf clock nets pass over or reach a changed cell and are routed again: $free"
foreach name $free {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
# The incremental route can end with a few gcell edges over capacity at
# the patch. Unless congestion is allowed, the router then reroutes every
# net across those edges, held trunk nets among them, and drops a trunk
# net's double-width rule to make room: in signoff-9 it took up
# clk_dsp_gated_group_270 (GRT-0273) to clear 4 edges over capacity. The
# detailed router settles edges that few; its violation count, the
# routing check and the clock report judge the result.
# The report's name stays in a variable for the whole session. The router
# keeps the name and writes the report again after later detailed routes,
# and a name built in the call itself had been freed by then: signoff-11
# and signoff-12 wrote their congestion reports to files with garbage
# names in the clone's root, and a rerun of signoff-12's second pass
# stopped on one (ODB-0269).
set congestion_report $build/${tag}_congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
report_trunk_guides "after the incremental route"
puts "eco: [grade3::assign_trunks] trunk nets on the rule after the incremental route"
set lost {}
foreach net $clock_nets {
    if {[$net getName] ni $free && [$net getWire] eq "NULL"} {
        lappend lost [$net getName]
    }
}
# A clock net that the incremental route took up (clk_dsp_tap_139_net
# in a trial of the ECO with slew sizing) has new guides and is routed again
# like the nets above.
set lost_trunks [lmap name $lost {expr {$name in $trunk_names ? $name : [continue]}}]
if {[llength $lost_trunks]} {
    error "eco: the incremental global route took up [llength $lost_trunks] trunk nets: $lost_trunks"
}
puts "eco: [llength $lost] more leaf clock nets taken up by the incremental global route are routed again: $lost"
lappend free {*}$lost

# The repair is done, and antenna repair below may have to give a clock
# net that is not held a diode.
unset_dont_touch [get_nets [lmap net $clock_nets {$net getName}]]
unset_dont_touch [get_cells $tree_cells]

# REROUTE WITH THE CLOCK HELD
# The held set is chosen before the router runs, since a net taken out of
# it between two router runs in one session has no pin access in the
# second.
set held_nets [lmap net $clock_nets {expr {[$net getName] in $free ? [continue] : $net}}]
write_def $build/${tag}_held.def
set patches [wire_patches $build/${tag}_held.def [lmap net $held_nets {$net getName}]]
set held [hold_wires $held_nets $patches]
set keep [keep_out $held]
puts "eco: [dict size $held] clock nets held as fixed metal, with [llength [concat {*}[dict values $patches]]] patches and [llength $keep] keep-out boxes"
detailed_route -min_access_points $access_points -output_drc $build/${tag}_drc.rpt -droute_end_iter 64 -verbose 1

# The global router still holds the incremental route's usage, with the
# edges that it left over capacity, and its antenna repair would write
# guides marked congested, which the detailed router refuses (DRT-0352 on
# signoff-9's routed database). An incremental route with nothing changed
# reads the usage again from the routed wires: 0 edges over capacity there.
global_route -start_incremental
global_route -end_incremental

# Rerouted nets can break antenna rules again. The first round is the
# global router's repair, once, as it asks when it reads detailed routes,
# and the trunk rule that its incremental route may drop (GRT-0273) is
# given back. It passes over nets that have a diode already, so later
# rounds give each pin still over the rule a diode of its own.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $build/${tag}_antennas.txt]
    if {!$violations} break
    remove_keep_out $keep
    if {$round == 1} {
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -iterations 1
        set added "global router's repair"
    } else {
        set added [pin_diode_round $build/${tag}_antennas.txt $held $congestion_report]
    }
    set keep [keep_out $held]
    puts "eco: antenna round $round, $violations nets over the rule, $added, [grade3::assign_trunks] trunk nets on the rule"
    detailed_route -min_access_points $access_points -output_drc $build/${tag}_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "eco: [check_antennas -report_file $build/${tag}_antennas.txt] nets over the antenna rule after the last round"
remove_keep_out $keep
remove_blockages $blockages
set changed [release_wires $held]
if {[llength $changed]} {
    error "eco: [llength $changed] clock nets changed while held: [lrange $changed 0 9]"
}
check_placement -verbose
global_connect

# CHECKS
# The router's last report must hold no violation, and every signal net
# with two or more pins must have a wire.
set violations [router_violations $build/${tag}_drc.rpt]
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
puts "eco: $violations router violations, [llength $open_nets] unrouted nets"
if {$violations || [llength $open_nets]} {
    error "eco: routing not clean: $violations violations, unrouted [lrange $open_nets 0 9]"
}

puts [format "time: eco done at %d s" [expr {[clock seconds] - $start}]]
write_db $build/${tag}_patched.odb
