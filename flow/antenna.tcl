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

read_db $build/route_drt.odb
set block [ord::get_db_block]
set start [clock seconds]
set_routing_layers -signal met1-met4 -clock met3-met4

# Rerouted trunk nets keep the route stage's guide rule below met3.
set cut [trunk_guide_cut [trunk_nets]]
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
    # Only the trunk nets are held, as in the route stage's signal pass,
    # and the leaf nets are routed again with the signal nets. A trunk net
    # that gets a diode, or whose wire on li1 or met1 passes over a new
    # diode's pin, cannot be held, since the router could not reach that
    # pin. Left with its old wire, such a net ended open in three places
    # after the router reported no violation. Its wire is destroyed and it
    # is routed again from the global route.
    set trunks [trunk_nets]
    set free [nets_over_cells $trunks $diodes 0.5]
    puts "antenna: [llength $free] trunk nets at the diodes are routed again: $free"
    global_route -start_incremental
    foreach name $free {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $build/antenna_congestion.rpt
    puts "antenna: [grade3::assign_trunks] trunk nets on the rule after the incremental route"
    set lost {}
    foreach net $trunks {
        if {[$net getName] ni $free && [$net getWire] eq "NULL"} {
            lappend lost [$net getName]
        }
    }
    # A clock net that the incremental route took up (clk_dsp_tap_139_net
    # in a trial of the ECO with slew sizing) has new guides and is routed again
    # like the nets above.
    puts "antenna: [llength $lost] more trunk nets taken up by the incremental global route are routed again: $lost"
    lappend free {*}$lost

    # HELD TRUNK WIRES
    # The held set is chosen before the router runs, since a net taken out
    # of it between two router runs in one session has no pin access in the
    # second.
    set held_nets [lmap net $trunks {expr {[$net getName] in $free ? [continue] : $net}}]
    write_def $build/route_held.def
    set patches [wire_patches $build/route_held.def [lmap net $held_nets {$net getName}]]
    set held [hold_wires $held_nets $patches]
    set keep [keep_out $held]
    puts "antenna: [dict size $held] trunk nets held, with [llength [concat {*}[dict values $patches]]] patches and [llength $keep] keep-out boxes"
    puts "antenna: [cut_trunk_guides [free_trunk_nets] $cut] guides of rerouted trunk nets cut to pin windows"
    detailed_route -min_access_points $access_points -output_drc $build/antenna_drc.rpt -droute_end_iter 64 -verbose 1
    puts [format "time: diodes routed at %d s" [expr {[clock seconds] - $start}]]

    # PINS LEFT OVER THE RULE
    # Mostly nets that had a diode already, which the repair above passes
    # over. Each pin gets a diode of its own, and the net is routed again.
    for {set round 1} {$round <= 2} {incr round} {
        set violations [check_antennas -report_file $build/route_antennas_$round.txt]
        if {!$violations} break
        remove_keep_out $keep
        set added [pin_diode_round $build/route_antennas_$round.txt $held $build/antenna_congestion.rpt]
        set keep [keep_out $held]
        puts "antenna: round $round, $violations nets over the rule, $added, [grade3::assign_trunks] trunk nets on the rule"
        puts "antenna: [cut_trunk_guides [free_trunk_nets] $cut] guides of rerouted trunk nets cut to pin windows"
        detailed_route -min_access_points $access_points -output_drc $build/antenna_drc.rpt -droute_end_iter 64 -verbose 1
    }

    remove_keep_out $keep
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

report_design_area
write_db $build/route.odb
