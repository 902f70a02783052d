source flow/setup.tcl
source flow/held_wires.tcl
source flow/diodes.tcl
source flow/trunk_guides.tcl

# Eight threads, pinned so that a rerun repeats.
set_thread_count 8

# The trunk nets are routed alone in a session of their own, because the
# detailed router reads obstructions only when it first loads the design,
# and the route stage loaded it for pin access before global routing.
read_db $build/grt.odb
set block [ord::get_db_block]
set start [clock seconds]
set_routing_layers -signal met1-met4 -clock met3-met4

# TRUNK NETS ALONE
set trunks [trunk_nets]
set cut [trunk_guide_cut $trunks]
puts "trunks: [cut_trunk_guides $trunks $cut] guides below met3 cut to pin windows"
set others [leave_out_others $trunks]
set keep [low_keep_out $trunks $cut]
puts "trunks: [llength $trunks] trunk nets routed alone, [dict size $others] nets left out, [llength $keep] obstructions on met1 and met2"

detailed_route -output_drc $build/route_trunks_drc.rpt -droute_end_iter 64 -verbose 1
puts [format "time: trunk nets routed at %d s" [expr {[clock seconds] - $start}]]
remove_keep_out $keep
bring_back_others $others

# CHECKS
set router [router_violations $build/route_trunks_drc.rpt]
set open_nets [lmap net $trunks {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
puts "trunks: $router router violations, [llength $open_nets] trunk nets unrouted"
if {$router || [llength $open_nets]} {
    error "trunks: routing not clean: $router violations, unrouted [lrange $open_nets 0 9]"
}

write_db $build/route_trunks.odb
