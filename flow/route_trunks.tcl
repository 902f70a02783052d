source flow/setup.tcl
source flow/held_wires.tcl
source flow/diodes.tcl
source flow/trunk_guides.tcl

# Eight threads, pinned so that a rerun repeats.
set_thread_count 8

# The trunk nets are routed alone in a session of their own, because the
# detailed router reads obstructions only when it first loads the design,
# and the route stage loaded it for pin access before global routing.
# Each further round routes again, in a new session, the trunk nets that
# the previous round's antenna repair gave diodes.
set round [expr {[info exists ::env(TRUNK_ROUND)] ? $::env(TRUNK_ROUND) : 1}]
set rounds 8
read_db [expr {$round == 1 ? "$build/grt.odb" : "$build/route_trunks_[expr {$round - 1}].odb"}]
set block [ord::get_db_block]
set start [clock seconds]
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The same adjustments as the route stage's global route, for the
# incremental route behind the diodes
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# TRUNK NETS ALONE
set trunks [trunk_nets]
set cut [round_cut $trunks $round $build/route_trunks_cut.txt trunks]
if {$round == 1} {
    puts "trunks: [cut_trunk_guides $trunks $cut] guides below met3 cut to pin windows"
    puts "trunks: [trunk_diode_count $trunks] diodes on trunk nets from the global route's repair"
}
set others [leave_out_others $trunks]

# A later round routes every trunk net again from its guides. Kept from
# the previous session, their wires gave the router over a thousand
# violations when it loaded them again, and in the third round it left
# pins of untouched nets open (DRT-0206).
if {$round > 1} {
    foreach net $trunks {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set keep [low_keep_out $trunks $cut]
set unrouted [llength [lmap net $trunks {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]]
puts "trunks: round $round, $unrouted of [llength $trunks] trunk nets to route alone, [dict size $others] nets left out, [llength $keep] obstructions on met1 and met2"

detailed_route -output_drc $build/route_trunks_drc.rpt -droute_end_iter 64 -verbose 1
puts [format "time: trunk nets routed at %d s" [expr {[clock seconds] - $start}]]

set router [router_violations $build/route_trunks_drc.rpt]
set open_nets [lmap net $trunks {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
puts "trunks: $router router violations, [llength $open_nets] trunk nets unrouted"
if {$router || [llength $open_nets]} {
    error "trunks: routing not clean: $router violations, unrouted [lrange $open_nets 0 9]"
}

# ANTENNAS
# A repair in the last round that still takes a trunk net fails the
# stage, since no later stage may route a trunk net again.
set taken [trunk_antenna_round $trunks $cut trunks [expr {$round < $rounds}]]
if {[llength $taken] && $round == $rounds} {
    error "trunks: the repair still takes [llength $taken] trunk nets in round $rounds: $taken"
}
remove_keep_out $keep
bring_back_others $others
if {[llength $taken]} {
    puts "trunks: round $round gave diodes to [llength $taken] trunk nets, which round [expr {$round + 1}] routes again"
    write_db $build/route_trunks_$round.odb
} else {
    puts "trunks: [trunk_diode_count $trunks] diodes on trunk nets after round $round, none more taken by the repair"
    write_db $build/route_trunks_rounds.odb
}
