source flow/setup.tcl
source flow/held_wires.tcl
source flow/diodes.tcl
source flow/trunk_guides.tcl

# The trunk nets are routed alone on the clock-tree database, with the
# route stage's layers, guide cut, keep-out and antenna rounds, so that
# the clock report can count their runs below met3 in minutes. Four
# threads, pinned so that a rerun repeats.
set_thread_count 4

set round [expr {[info exists ::env(TRIAL_ROUND)] ? $::env(TRIAL_ROUND) : 1}]
set rounds 8
read_db [expr {$round == 1 ? "$build/cts.odb" : "$build/trunk_trial_[expr {$round - 1}].odb"}]
read_corners
read_wire_rc
set block [ord::get_db_block]
set start [clock seconds]
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The global router finds the clock nets through the SDC.
set ::scan_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# TRUNK NETS ALONE
set trunks [trunk_nets]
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
puts "trial: round $round, [llength $trunks] trunk nets, [dict size $others] nets left out"

# GLOBAL ROUTE
# No pin_access ahead of it: the detailed router reads obstructions only
# when it first loads the design, which must come after the keep-out.
# Later rounds keep the guides that the previous round wrote.
if {$round == 1} {
    global_route -congestion_iterations 100
    report_trunk_guides "after global route"
}
set cut [round_cut $trunks $round $build/trunk_trial_cut.txt trial]
if {$round == 1} {
    puts "trial: [cut_trunk_guides $trunks $cut] trunk guides below met3 cut to pin windows"
}
set keep [low_keep_out $trunks $cut]
puts "trial: [llength $keep] obstructions on met1 and met2 outside the pin windows"

# DETAILED ROUTE
# Twenty iterations, against 64 in the route stage, keep the trial short.
detailed_route -output_drc $build/trunk_trial_drc.rpt -droute_end_iter 20 -verbose 1
puts [format "time: trunk nets routed at %d s" [expr {[clock seconds] - $start}]]

# ANTENNAS
# The route stage's rounds. Where the stage would fail in its last round,
# the trial reports the nets that the repair still takes.
set taken [trunk_antenna_round $trunks $cut trial [expr {$round < $rounds}]]
remove_keep_out $keep
bring_back_others $others
if {[llength $taken] && $round < $rounds} {
    write_db $build/trunk_trial_$round.odb
} else {
    puts "trial: [llength $taken] trunk nets that the repair would still take after round $round: $taken"
    puts "trial: [trunk_diode_count $trunks] diodes on trunk nets"
    write_db $build/trunk_trial_rounds.odb
}
