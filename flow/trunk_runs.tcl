source flow/setup.tcl
source flow/held_wires.tcl
source flow/diodes.tcl
source flow/trunk_guides.tcl

# The route stage runs this with eight threads and the trunk trial with
# four, each pinned so that a rerun repeats.
set tag $::env(RUNS_TAG)
set session [expr {[info exists ::env(RUNS_SESSION)] ? $::env(RUNS_SESSION) : 1}]
set sessions 6
set_thread_count $::env(RUNS_THREADS)

# TRUNK RUNS BELOW MET3
# A trunk net with a run over the clock report's access length below met3,
# or left unrouted by the previous session's antenna repair, is routed
# again alone, with every other trunk wire held and met1 and met2
# obstructed outside its own pin windows. Nets whose windows lie near
# each other go to separate sessions. The router reads obstructions only
# when it first loads the design, so each session is a process of its own.
read_db [expr {$session == 1 ? "$build/${tag}_rounds.odb" : "$build/${tag}_runs_[expr {$session - 1}].odb"}]
set block [ord::get_db_block]
set start [clock seconds]
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

set channel [open $build/${tag}_cut.txt]
set cut [string trim [read $channel]]
close $channel
set access_length 5.0
set trunks [trunk_nets]
set runs [low_runs $trunks $access_length]
dict for {net run} $runs {
    puts [format "runs: session %d, %s runs %.1f um on %s" $session [$net getName] {*}$run]
}

# A net that still runs after a session of its own is not tried again,
# and the clock report judges it.
set tried {}
if {$session > 1} {
    set channel [open $build/${tag}_runs_tried.txt]
    set tried [string trim [read $channel]]
    close $channel
}
set pending {}
foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
        puts "runs: session $session, [$net getName] is not routed"
        lappend pending $net
    } elseif {[dict exists $runs $net] && [$net getName] ni $tried} {
        lappend pending $net
    }
}
if {![llength $pending]} {
    puts "runs: session $session, [dict size $runs] trunk nets run over $access_length um below met3 and none is left to route"
    write_db $build/${tag}.odb
    exit
}
if {$session > $sessions} {
    error "runs: [llength $pending] trunk nets still run below met3 after $sessions sessions"
}
set group [lindex [window_sessions $pending $cut [dbu 10.0]] 0]
set channel [open $build/${tag}_runs_tried.txt w]
puts $channel [lsort -unique [concat $tried [lmap net $group {$net getName}]]]
close $channel
puts "runs: session $session routes [llength $group] of [llength $pending] nets: [lmap net $group {$net getName}]"

# HELD TRUNK WIRES
set group_names [lmap net $group {$net getName}]
set kept [lmap net $trunks {expr {[$net getName] in $group_names ? [continue] : $net}}]
write_def $build/${tag}_runs.def
set patches [wire_patches $build/${tag}_runs.def [lmap net $kept {$net getName}]]
set held [hold_wires $kept $patches]
set others [leave_out_others $trunks]
foreach net $group {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![llength [$net getGuides]]} {
        error "runs: [$net getName] has no guides"
    }
}

# The trunk rule's spacing holds against the held wires without keep-out
# boxes, since the routed nets carry the rule. Their windows are wider
# than in the trunk pass, because the held wires take met3 tracks that
# the cut counted on, but stay under the access length.
set window [expr {$cut + [dbu 0.6]}]
set low [low_keep_out $group $window]
puts "runs: [dict size $held] trunk nets held, [dict size $others] nets left out, [llength $low] obstructions on met1 and met2"

# DETAILED ROUTE
detailed_route -output_drc $build/${tag}_runs_drc.rpt -droute_end_iter 64 -verbose 1
puts [format "time: session %d routed at %d s" $session [expr {[clock seconds] - $start}]]
set router [router_violations $build/${tag}_runs_drc.rpt]
set open_nets [lmap net $group {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {$router || [llength $open_nets]} {
    error "runs: routing not clean: $router violations, unrouted $open_nets"
}
set left [low_runs $group $access_length]
dict for {net run} $left {
    puts [format "runs: %s still runs %.1f um on %s" [$net getName] {*}$run]
}

# ANTENNAS
# A net that the repair gives diodes loses its wire and is routed in the
# next session.
set taken [trunk_antenna_round $group $cut runs 1]
remove_keep_out $low
set changed [release_wires $held]
if {[llength $changed]} {
    error "runs: [llength $changed] trunk nets changed while held: [lrange $changed 0 9]"
}
bring_back_others $others
write_db $build/${tag}_runs_$session.odb
