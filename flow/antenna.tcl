source flow/setup.tcl
source flow/held_wires.tcl

# The reroute runs on eight threads, pinned so that a rerun repeats.
set_thread_count 8

read_db $build/route_drt.odb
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
# One round of repair only, as the global router asks when it reads
# detailed routes. Further rounds reroute the diode nets globally again and
# stopped in GRT-0232 in the first run of this stage. The incremental route
# may also drop the trunk rule of a congested net (GRT-0273), so the rule
# is given back before the detailed router runs.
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
    set lost_rule {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
            lappend lost_rule [$net getName]
        }
    }
    set trunks [grade3::assign_trunks]
    puts "antenna: [llength $diodes] diodes added; $trunks trunk nets on the rule, clock nets without a rule before: [llength $lost_rule]"
    puts [format "time: diodes placed at %d s" [expr {[clock seconds] - $start}]]

    # HELD CLOCK WIRES
    # A clock net that gets a diode, or whose wire on li1 or met1 passes
    # over a new diode's pin, is not held, since the router could not reach
    # that pin. The set is chosen before the router runs.
    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets $net
        }
    }
    set free [nets_over_cells $clock_nets $diodes 0.5]
    puts "antenna: [llength $free] clock nets at the diodes are not held: $free"
    set held_nets [lmap net $clock_nets {expr {[$net getName] in $free ? [continue] : $net}}]
    write_def $build/route_held.def
    set patches [wire_patches $build/route_held.def [lmap net $held_nets {$net getName}]]
    set held [hold_wires $held_nets $patches]
    puts "antenna: [dict size $held] clock nets held, with [llength [concat {*}[dict values $patches]]] patches"
    detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
    set changed [release_wires $held]
    if {[llength $changed]} {
        error "antenna: [llength $changed] clock nets changed while held: [lrange $changed 0 9]"
    }
    puts [format "time: diodes routed at %d s" [expr {[clock seconds] - $start}]]
    set violations [check_antennas -report_file $build/route_antennas.txt]
    puts "antenna: $violations nets over the antenna rule after the reroute"
}

report_design_area
write_db $build/route.odb
