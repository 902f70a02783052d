source flow/setup.tcl
source flow/held_wires.tcl
source flow/diodes.tcl
source flow/trunk_guides.tcl

# The reroute runs on eight threads, pinned so that a rerun repeats.
set_thread_count 8

# The router looks for 12 access points a pin, not 3. A register's
# RESET_B pin on met1 crossed the edge of a first-iteration worker with
# all of its access points on the other side, and the router stopped
# (DRT-1231). With 6 it stopped there too.
set access_points 12

# ANTENNA_SOURCE and ANTENNA_RESULT name other databases for the fault
# case of a trunk diode taken out.
set source_stage [expr {[info exists ::env(ANTENNA_SOURCE)] ? $::env(ANTENNA_SOURCE) : "route_drt"}]
set result_stage [expr {[info exists ::env(ANTENNA_RESULT)] ? $::env(ANTENNA_RESULT) : "route"}]
read_db $build/$source_stage.odb
set block [ord::get_db_block]
set start [clock seconds]
set_routing_layers -signal met1-met4 -clock met3-met4

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The same adjustments as the global route of the route stage. Without
# them the incremental route behind each diode stops in GRT-0232.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# DIODES
# One round of the global router's repair only, as it asks when it reads
# detailed routes. Further rounds reroute the diode nets globally again and
# stopped in GRT-0232 in the first run of this stage. The incremental route
# may also drop the trunk rule of a congested net (GRT-0273), so the rule
# is given back afterwards.
#
# The trunk nets left the route stage within the repair's margin, and
# their wires stay held here. A diode that the repair gives a trunk net,
# or any new cell whose pin comes within 0.5 um of a trunk net's wire
# below met3 or via, would need that net routed again together with the
# signal nets, where met1 and met2 cannot be closed to it. Placement
# blockages over those shapes keep the new cells off them, and the stage
# fails and names the net if one still would have to be freed.
set trunks [trunk_nets]
set blockages [wire_blockages $trunks 0.5]
puts "antenna: [llength $blockages] placement blockages over the trunk wires below met3"
set violations [check_antennas -report_file $build/route_antennas_drt.txt]
puts "antenna: $violations nets over the antenna rule after detailed routing"
if {$violations} {
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] 1
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -iterations 1
    set diodes {}
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]]} {
            lappend diodes $inst
        }
    }
    puts "antenna: [llength $diodes] diodes added; [grade3::assign_trunks] trunk nets on the rule"
    puts [format "time: diodes placed at %d s" [expr {[clock seconds] - $start}]]

    # TRUNK NETS AT THE DIODES
    set trunk_names [lmap net $trunks {$net getName}]
    set taken [lsort -unique [lmap diode $diodes {
        set name [[[$diode findITerm DIODE] getNet] getName]
        expr {$name in $trunk_names ? $name : [continue]}
    }]]
    if {[llength $taken]} {
        error "antenna: the repair gave diodes to [llength $taken] trunk nets: $taken"
    }
    set free [nets_over_cells $trunks $diodes 0.5]
    set freed_trunks [lmap name $free {expr {$name in $trunk_names ? $name : [continue]}}]
    if {[llength $freed_trunks]} {
        error "antenna: [llength $freed_trunks] trunk nets would have to be routed again at new diodes: $freed_trunks"
    }

    # Leaf nets with a new diode lose their wire and are routed again from
    # the incremental global route, as every other net with a diode is.
    puts "antenna: 0 trunk nets at the diodes; [llength $free] leaf clock nets with diodes are routed again: $free"
    global_route -start_incremental
    foreach name $free {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # The name stays in a variable, since the router writes the report
    # again after later detailed routes (see the ECO).
    set congestion_report $build/antenna_congestion.rpt
    global_route -end_incremental -congestion_report_file $congestion_report
    puts "antenna: [grade3::assign_trunks] trunk nets on the rule after the incremental route"
    set lost [lmap net $trunks {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
    if {[llength $lost]} {
        error "antenna: the incremental global route took up [llength $lost] trunk nets: $lost"
    }

    # HELD TRUNK WIRES
    # The held set is chosen before the router runs, since a net taken out
    # of it between two router runs in one session has no pin access in the
    # second.
    set held_nets $trunks
    write_def $build/route_held.def
    set patches [wire_patches $build/route_held.def [lmap net $held_nets {$net getName}]]
    set held [hold_wires $held_nets $patches]
    set keep [keep_out $held]
    puts "antenna: [dict size $held] trunk nets held, with [llength [concat {*}[dict values $patches]]] patches and [llength $keep] keep-out boxes"
    detailed_route -min_access_points $access_points -output_drc $build/antenna_drc.rpt -droute_end_iter 64 -verbose 1
    puts [format "time: diodes routed at %d s" [expr {[clock seconds] - $start}]]

    # PINS LEFT OVER THE RULE
    # Mostly nets that had a diode already, which the repair above passes
    # over. Each pin gets a diode of its own, and the net is routed again.
    for {set round 1} {$round <= 2} {incr round} {
        set violations [check_antennas -report_file $build/route_antennas_$round.txt]
        if {!$violations} break
        remove_keep_out $keep
        set added [pin_diode_round $build/route_antennas_$round.txt $held $congestion_report]
        set keep [keep_out $held]
        puts "antenna: round $round, $violations nets over the rule, $added, [grade3::assign_trunks] trunk nets on the rule"
            detailed_route -min_access_points $access_points -output_drc $build/antenna_drc.rpt -droute_end_iter 64 -verbose 1
    }

    remove_keep_out $keep
    remove_blockages $blockages
    set blockages {}
    set changed [release_wires $held]
    if {[llength $changed]} {
        error "antenna: [llength $changed] trunk nets changed while held: [lrange $changed 0 9]"
    }
    check_placement -verbose

    # CHECKS
    set router [router_violations $build/antenna_drc.rpt]
    set open_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend open_nets [$net getName]
        }
    }
    puts "antenna: $router router violations, [llength $open_nets] unrouted nets"
    if {$router || [llength $open_nets]} {
        error "antenna: routing not clean: $router violations, unrouted [lrange $open_nets 0 9]"
    }
    set violations [check_antennas -report_file $build/route_antennas.txt]
    puts "antenna: $violations nets over the antenna rule after the reroute"
    puts [format "time: antenna stage done at %d s" [expr {[clock seconds] - $start}]]
}

remove_blockages $blockages
report_design_area
write_db $build/$result_stage.odb
